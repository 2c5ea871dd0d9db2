# Detailed route and antenna repair on the routed wires

source [file join [file dirname [info script]] platform.tcl]

open_stage 4_grt
set top_layer [expr {$design in $partitions ? "M6" : "M7"}]

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The ACK partition's guides come from a global route at a tighter layer
# adjustment than its repairs (flow/grt.tcl). On them its clock tree reads
# up to 34 ps later on the job entries' gated branches and setup reads
# -67.2 ps at SS, hold -35.7 ps at FF; repair inside an incremental route at
# that adjustment mends both in about five minutes, and the detailed router
# then follows the repaired guides.
if {$design eq "frl_ack"} {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.25 M5 0.2 M6 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics -global_routing
  puts "route: guides before repair"
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  repair_timing -setup -setup_margin 45 -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
  check_placement
  estimate_parasitics -global_routing
  puts "route: guides after repair"
  report_worst_slack -max
  report_worst_slack -min
}
set drc $build/5_route_drc.rpt
set route_args [list -output_drc $drc -drc_report_iter_step 10 -verbose 1]
# DROUTE_END_ITER caps the router's repair passes, for a first pass on a
# level whose routing would not converge in the time at hand; the violations
# that remain are reported and the database is kept.
set capped [info exists ::env(DROUTE_END_ITER)]
if {$capped} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_args

# Antennas on the routed wires: diodes, then a new route, up to three times
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $build/5_route_antennas.rpt

# The router's last count of violations, which must be none
set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations routing violations"
if {$violations > 0} {
  if {!$capped} {
    save_stage 5_route_failed
    error "detailed route leaves $violations violations, see $drc"
  }
  utl::warn FLW 4 "detailed route stopped after $::env(DROUTE_END_ITER) passes with $violations violations, see $drc"
}
save_stage 5_route
report_design_area
