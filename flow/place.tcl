# Placement: timing-driven global placement, scan stitching, spares, repair, legalisation

source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clock_gates.tcl]

open_stage 1_5_pdn
set block [ord::get_db_block]
check_macros
check_supplies 1

# A fanout limit makes repair build trees for scan_en and the resets, which
# reach thousands of pins, instead of chains of buffers. The constraints
# may set a tighter one.
set_max_fanout 24 [current_design]
read_constraints func
check_constraints {/SI$}

# Target density: in a partition, the cells' share of the free area with
# room for the repair buffers and the clock tree (0.08), so that the logic
# spreads over the whole partition; 0.15 above the share gave the ACK
# partition 0.67 for 52% of cells, and the placer packed them into the west
# two thirds and left the corner south of the header memories empty. At the
# top, 0.15 above the share and at least 0.6, so that the top's few cells
# gather where they connect rather than spread over the whole strip.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$design in $partitions} {
  set density [expr {min(0.85, $cell_area / $row_area + 0.08)}]
} else {
  set density [expr {min(0.85, max(0.6, $cell_area / $row_area + 0.15))}]
}
puts [format "place: cells %.1f um2 in %.1f um2 of rows, target density %.2f" $cell_area $row_area $density]

global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Clock gates with registers spread over a partition are split by place.
# At the top the tree builder takes every gate as a sink of the partitions'
# tree, and 188 gates there spread that tree's arrivals over 480 ps, so the
# top keeps one gate an enable.
if {$design in $partitions} {
  clone_clock_gates 48 32
}

# Split gates in LVT
# The gates are put in the flavour of the tree's buffers, so that gated and
# free branches scale alike from SS to FF.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && ([string match *_clone* $name] || [$block findInst ${name}_clone1] ne "NULL")} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
  }
}

stitch_scan_chains $build/scan_chains.txt

# Spare cells for the tarpit ECO: muxes (AO22 with an inverted select), AND-OR
# gates, inverters and flops, south-west of the tarpit macro, by its pins.
# Their inputs are tied low. The gates are dont_touch so that repair leaves
# them. The flops stay free so that the clock tree can take them.
if {$design eq "frl_bank"} {
  set tarpit ""
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set tarpit $inst
    }
  }
  if {$tarpit eq ""} {
    error "no tarpit macro for the spares"
  }
  set spares {AO22x1 16 AO21x1 8 AOI22x1 4 INVx1 8 NAND2x1 4 NOR2x1 4 SDFHx1 4}
  set db [ord::get_db]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set clock [[$block findBTerm clk_core] getNet]
  set box [$tarpit getBBox]
  set x0 [expr {[$box xMin] - [dbu 8.0]}]
  set x $x0
  set y [expr {[$box yMin] - [dbu 4.0]}]
  set count 0
  set kept {}
  foreach {kind number} $spares {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    for {set index 0} {$index < $number} {incr index} {
      # One tie for every six spares
      if {$count % 6 == 0} {
        set tie [odb::dbInst_create $block $tie_master spare_tie_[expr {$count / 6}]]
        set tie_net [odb::dbNet_create $block spare_low_[expr {$count / 6}]]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend kept [$tie getName]
        set x [expr {$x + [$tie_master getWidth]}]
      }
      set inst [odb::dbInst_create $block $master spare_[string tolower $kind]_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match SDFH* $kind]} {
        lappend kept [$inst getName]
      }
      set x [expr {$x + [$master getWidth]}]
      incr count
      if {$count % 6 == 0} {
        set x $x0
        set y [expr {$y - [$master getHeight]}]
      }
    }
  }
  global_connect
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets spare_low_*]
  puts "place: $count spare cells beside [$tarpit getName]"
}

# The stitched chains end on scan_out, which the constraints must cover
check_constraints
global_connect
save_stage 2_1_global_place

# Scan enable is a constant in both modes' constraints, and repair_design
# leaves constant nets alone, so it would stay one net to every scan flop.
# It is repaired with the case analysis lifted, which buffers it like any
# other high-fanout net, and the case analysis is set again after.
# Every input and output port gets a buffer of its own at the pin, so that
# the port meets one known load and the logic behind it one known driver;
# the clocks are left to the tree builder. Repair keeps 20% below the slew
# limit, since the scan enable trees, repaired at the limit, ended 8 ps over
# it once routed.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
# Timing repair would take the port buffers out again, so the nets between
# the ports and their buffers are kept as they are
set port_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {clk_core clk_ring} && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
    incr port_nets
  }
}
puts "place: $port_nets port nets kept"
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
global_connect
save_stage 2_2_repair_design

# Setup repair against the ideal clocks, so that each partition's timing
# view, and the top built on it, start from met paths
repair_timing -setup -repair_tns 100
global_connect

detailed_placement
optimize_mirroring
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $build/check_placement.rpt} message]
utl::teeStringEnd
if {$failed} {
  error "placement is not legal: $message"
}
check_supplies 0
save_stage 2_place

# Results
estimate_parasitics -placement
set report $build/2_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
report_cell_usage
report_worst_slack -max
report_tns
report_design_area

# Layout picture
write_def $build/2_place.def
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach lib [[ord::get_db] getLibs] {
  set name [$lib getName]
  if {$name in $partitions} {
    lappend lefs [partition_view $name lef]
  } elseif {[file exists $platform_dir/lef/$name.lef]} {
    lappend lefs $platform_dir/lef/$name.lef
  }
}
set die [$block getDieArea]
set height 900
set width [expr {round($height * [$die dx] / double([$die dy]))}]
exec klayout -zz -r $flow_dir/layout_image.py -rd layout=$build/2_place.def -rd lefs=[join $lefs ,] \
  -rd out=$build/2_place.png -rd width=$width -rd height=$height
puts "place: picture $build/2_place.png"

# Congestion, from a global route with the kit's layer adjustment. The
# router writes its congestion report only where it leaves overflow. The
# routed result is not kept.
set top_layer [expr {$design in $partitions ? "M6" : "M7"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set congestion $build/2_place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  utl::warn FLW 2 "placement leaves routing overflow, see $congestion"
} else {
  puts "place: global route without overflow"
}
