# Clock trees, then setup and hold repair against the propagated clocks

source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir scan.tcl]

open_stage 2_place
set block [ord::get_db_block]
read_constraints func

# Memory clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops beside them and costs hold buffers on every memory
# input. We take the memories' clock pins off the net for the build and hang
# each on the nearest leaf of the register tree afterwards.
set memory_clocks {}
foreach inst [block_insts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins held off the tree"

# Tree
# The kit's clock wire estimate is 51 ohm/um, while the tree runs on M5 at
# 19. LVT buffers match the flops' flavour.
set_wire_rc -clock -layer M5
if {$design eq "frl_top"} {
  source [file join $flow_dir top_clock.tcl]
} else {
  set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  clock_tree_synthesis -dont_use_dummy_load -sink_clustering_enable -repair_clock_nets -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L
}

# Memory clock pins back onto the tree. A memory wants its clock a little
# before the registers that launch its inputs, since its inputs need 50 ps of
# hold, while its outputs, which leave well after the edge, have time to
# spare. So each memory clock pin goes on the tree net, below the net it was
# on, whose arrival at the pin is nearest to the earliest launching
# register's clock less 10 ps, judged at the slow corner with the wire to the
# pin counted at 0.3 ps/um. Only nets within 64 um of the pin are taken: in
# the ACK partition a 96 um wire to a header memory's clock pin, which sits
# at the memory's corner beside its straps, detoured at global route to
# 268 ps and 605 ps of slew, while the bank's wires of up to 63 um routed
# as estimated.
proc tree_source {net stop} {
  for {set depth 0} {$depth < 400} {incr depth} {
    if {[$net getName] eq $stop} {
      return $stop
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Nets that a tree buffer drives below SOURCE, each with its driver pin
proc tree_nets {source} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[tree_source $net $source] ne ""} {
      lappend found [list $net $driver]
    }
  }
  return $found
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set candidates [dict create]
set targets [dict create]
foreach {iterm name} $memory_clocks {
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  if {![dict exists $targets $inst_name]} {
    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[string match */CLK [get_full_name $start]]} {
        set arrival [get_property $start arrival_max_rise]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      }
    }
    if {$arrivals eq {}} {
      error "no register launches the inputs of $inst_name"
    }
    dict set targets $inst_name [expr {[tcl::mathfunc::min {*}$arrivals] - 10.0}]
  }
  set target [dict get $targets $inst_name]
  if {![dict exists $candidates $name]} {
    dict set candidates $name [tree_nets $name]
  }
  lassign [iterm_centre $iterm] mx my
  set best ""
  set best_cost 1e12
  foreach candidate [dict get $candidates $name] {
    lassign $candidate net driver
    lassign [iterm_centre $driver] x y
    set distance [microns [expr {abs($x - $mx) + abs($y - $my)}]]
    if {$distance > 64.0} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set cost [expr {abs($arrival + 0.3 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    # No tree net is near, so the memory goes back on the net it was on
    set best [$block findNet $name]
    set best_distance 0
    set best_arrival 0
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um away, driver at %.1f ps for a target of %.1f ps" \
    $inst_name [[$iterm getMTerm] getName] [$best getName] $best_distance $best_arrival $target]
}

if {$design eq "frl_top"} {
  estimate_parasitics -placement
  balance_port_registers clk_core 30.0
}

estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set hold_args {}
if {$design eq "frl_top"} {
  source [file join $flow_dir top_hold.tcl]
  tighten_input_hold
  set hold_args [list -setup_margin $top_hold_setup_margin]
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair
# The hold margin covers the few picoseconds that flat timing reads worse
# than the partition alone.
# Hold at the memories' inputs (50 ps in their views) and across the
# gated branches of the tree takes many buffers, so the budget is raised from
# the tool's 20% of the cells. Hold misses that remain are reported, and
# repaired again after global route.
repair_timing -setup -setup_margin 5 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 40 {*}$hold_args} message]} {
  utl::warn FLW 3 "hold repair stopped: $message"
}
detailed_placement
utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$failed} {
  error "placement is not legal after repair: $message"
}
global_connect
check_supplies 0
save_stage 3_cts

# Results
estimate_parasitics -placement
set report $build/3_cts_timing.rpt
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
