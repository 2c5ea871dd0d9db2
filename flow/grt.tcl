# Global route, repair against routed wire estimates, antenna repair

source [file join [file dirname [info script]] platform.tcl]

open_stage 3_cts
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {$design eq "frl_top"} {
  source [file join $flow_dir top_hold.tcl]
  tighten_input_hold
}

# Partitions route signals on M2 to M6, the top on M2 to M7. The kit's
# layer adjustment, as at placement
set top_layer [expr {$design in $partitions ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

pin_access
set congestion $build/4_grt_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100

estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair against the routed estimates. Each repair reroutes only the nets it
# touched. The top's nets run between partitions, up to 200 um with four
# loads, and a routed top read 0.393 ns of slew at SS with extracted
# parasitics (req_data[50] into the four banks, 0.32 ns allowed) where this
# repair had found nothing to mend, so the top repairs with a margin. At
# 30% a routed trial still read 0.3236 ns on the scan enables of the
# verdict queue's response gates, so the margin is 40%. The ACK partition's
# routed nets run longer than their estimates where the router detours
# round its crowded west half: with no margin, its first routed run read
# 0.356 ns at SS on 20 pins, so it repairs with a margin of 20%. The bank
# passes without one.
global_route -start_incremental
if {$design eq "frl_top"} {
  repair_design -slew_margin 40
} elseif {$design eq "frl_ack"} {
  repair_design -slew_margin 20
} else {
  repair_design
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
# The ACK partition's data paths read about 6% slower once routed than at
# global route: its first routed run went from +5.5 ps here to -35.4 ps at
# SS, on the job selection's buffer trees across the partition
# (u_jobs.select[0] to second_write_data[56]: 796 ps of data path at global
# route, 845 ps routed, with the clocks within 3 ps). The bank's routed slack
# matched its global route within 0.5 ps. The ACK partition therefore
# repairs setup here with a margin of 45 ps.
set setup_margin [expr {$design eq "frl_ack" ? 45 : 5}]
if {$design in $partitions} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
} else {
  # At the top, setup repair inside an incremental route stopped with
  # GRT-0228 (an edge usage of 65535 against a limit of 3300), so the top
  # repairs on the global-route parasitics first and reroutes the moved and
  # new cells after legalisation.
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 10 -setup_margin $top_hold_setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
}

# The ACK partition's guides for the detailed router. Its header slots are
# 73% of its cell area in flip-flops, read through wide mux trees across the
# partition. At the kit's flat 0.25, its global route leaves M2 55% and M3
# 68% in use with M5 at 34% and M6 at 26%; pin access takes most of M2 in
# this kit, so the detailed router met 29,883 violations after its first
# pass, and each of its first passes took about an hour (the bank: 3,397
# and 3 minutes). With 0.6 on M2, 0.45 on M3 and 0.2 on M5 and M6, a global
# route of the same tree database moved the long wires up (M2 63% of the
# smaller capacity, M3 76%, M4 68%, M5 57%, M6 39%) for 6% more wire and
# no overflow. The repairs above stay at the kit's adjustment: each
# repeater that repair_design inserts reroutes its net at once, and at the
# tighter adjustment the maze router took over 25 minutes inside the first
# repair pass. Once they are done, the partition is routed globally again
# from scratch with the tighter adjustment.
if {$design eq "frl_ack"} {
  foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.25 M5 0.2 M6 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $congestion -congestion_iterations 100
}

# Antennas: diodes where the routed estimate breaks the ratio
repair_antennas -iterations 5 -ratio_margin 20
utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$failed} {
  error "placement is not legal after repair: $message"
}
check_antennas -report_file $build/4_grt_antennas.rpt
global_connect
save_stage 4_grt

# Results
estimate_parasitics -global_routing
set report $build/4_grt_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
