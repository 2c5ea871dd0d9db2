# Top after the tarpit window ECO
#
# The ECO changes the inside of the bank and none of its pins or its
# outline: make compares the ECO bank's LEF with the frozen one before this
# stage runs. The top's own placement, wires and netlist therefore stay as
# frozen. This stage times the frozen routed top with its extracted
# parasitics against the ECO bank's timing views, at the slow and the fast
# corner in both modes, and passes the database on unchanged when nothing
# fails. A miss stops the stage: repair at the top would then be needed and
# listed under the top's [frozen] exceptions.

source [file join [file dirname [info script]] .. flow platform.tcl]

open_stage 5_frozen
set block [ord::get_db_block]
set spef $build/frozen.spef

# The views read are the ECO bank's, from the folder beside this one
foreach lib [[ord::get_db] getLibs] {
  if {[$lib getName] in $partitions} {
    puts "top_eco: [$lib getName] from [partition_view [$lib getName] lef]"
  }
}

set ::clock_tree_built 1
set failed {}
foreach mode {func shift} {
  read_constraints $mode
  set_propagated_clock [all_clocks]
  # Each corner reads the extraction by name (one read timed the fast
  # corner 6 ps off sign-off)
  foreach session_corner $corners {
    read_spef -corner $session_corner $spef
  }
  foreach session_corner $corners {
    set setup [sta::worst_slack -max -corner $session_corner]
    set hold [sta::worst_slack -min -corner $session_corner]
    puts [format "top_eco: %s %s setup %.1f ps, hold %.1f ps" $mode $session_corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend failed "$mode $session_corner"
    }
  }
}
read_constraints func
set_propagated_clock [all_clocks]
foreach session_corner $corners {
  read_spef -corner $session_corner $spef
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/5_eco_timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/5_eco_timing.rpt

if {$failed ne {}} {
  error "the frozen top misses timing with the ECO bank views ([join $failed {, }]); see $build/5_eco_timing.rpt"
}
save_stage 5_route
