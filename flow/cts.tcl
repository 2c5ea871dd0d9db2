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
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L

# Memory clock pins onto the nearest leaf net below the net they were on.
# A leaf net is one that a tree buffer drives and that reaches a flop's
# clock pin. We walk up through the tree's buffers to find where it starts.
proc tree_source {net stop} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $stop} {
      return $stop
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc leaf_nets {source} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[tree_source $net $source] ne ""} {
      lassign [$driver getLocation] x y
      lappend found [list $net $x $y]
    }
  }
  return $found
}

set leaves [dict create]
foreach {iterm name} $memory_clocks {
  if {![dict exists $leaves $name]} {
    dict set leaves $name [leaf_nets $name]
  }
  lassign [[$iterm getInst] getLocation] mx my
  set best ""
  set distance 1e12
  foreach leaf [dict get $leaves $name] {
    lassign $leaf net x y
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$d < $distance} {
      set best $net
      set distance $d
    }
  }
  if {$best eq ""} {
    # No register shares the net, so the memory goes back on it
    set best [$block findNet $name]
    set distance 0
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [microns $distance]]
}

estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair
# The hold margin covers the few picoseconds that flat timing reads worse
# than the partition alone.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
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
