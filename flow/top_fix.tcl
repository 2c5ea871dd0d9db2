# Hold fix on the routed top, as a scripted ECO
#
# The port budgets hang on the register nearest the mean clock arrival
# (at_mean_arrival in the constraints), which is measured when the
# constraints are read. The flow's other timing sessions from global route
# on read the constraints before the parasitics, so they measure a tree
# without wires and take another register than sign-off, which reads the
# parasitics first. At the top's fast corner that register arrives 8 ps
# later, and the hold of the paths from the data inputs reads 8 ps better
# there than in sign-off; the port registers whose clock comes late
# through the port clock buffers (flow/top_clock.tcl) then miss in sign-off
# alone (run record Closure of the first pass, "Top hold at FF: the port
# budgets measured after the parasitics").
#
# So this stage times hold as sign-off does: the fast corner alone, the
# parasitics read before the constraints. Each register data pin under
# hold_target there, in the functional or the shift mode, gets the smallest
# hold buffer of hold_cells that brings it to the target in the functional
# mode, placed beside the register; every other cell is locked while it is
# legalised. A session of the slow corner alone then reads setup at the
# same pins and stops the stage where one would keep less than
# setup_margin. The touched nets and those of the cells that abut the new
# ones lose their wires and are routed again by the routing session of
# flow/fix.tcl, which starts again where the router stops on a pin without
# access point. Where no pin misses, the repaired database passes on
# unchanged, byte for byte.

source [file join [file dirname [info script]] platform.tcl]

set fixed $build/5_fix.odb
set name 5_fix_hold
set spef $build/5_fix_input.spef
set endpoint_list $build/5_fix_endpoints.txt
set shift_list $build/5_fix_shift_endpoints.txt
set cell_list $build/5_fix_cells.txt
# Hold slack at FF, in ps, that each register data pin must reach
set hold_target 5.0
# Setup slack at SS, in ps, that a pin with a new hold buffer must keep
set setup_margin 20.0
# The kit's hold buffers, smallest delay first
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The parasitics come before the constraints, whose port budgets measure
# the clock tree as they are read
proc open_timed {stage spef {mode func}} {
  open_stage $stage
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

proc find_iterm {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the netlist's bus brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "top_fix: no instance for $pin_name"
  }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

proc pin_slack {pin_name side} {
  set slack [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_$side]
  if {![string is double -strict $slack]} {
    error "top_fix: $pin_name has no $side slack"
  }
  return $slack
}

# The register pins under the hold target in the session's mode, with
# their slack
proc hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_target -group_path_count 1000 -endpoint_path_count 1] {
    set pin_name [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $pin_name] ne ""} {
      error "top_fix: output port $pin_name misses hold at FF, which a buffer before a register pin does not mend"
    }
    dict set ends $pin_name [get_property $path slack]
  }
  return $ends
}

# The shift mode's pins, at FF alone
if {[info exists ::env(TOP_FIX_SHIFT)]} {
  open_timed 5_repair $spef shift
  set ends [hold_ends]
  puts "top_fix: [dict size $ends] register pins under $hold_target ps at FF in the shift mode: $ends"
  set handle [open $shift_list w]
  puts $handle $ends
  close $handle
  exit
}

# Edit session, at FF alone in the functional mode
if {[info exists ::env(TOP_FIX_EDIT)]} {
  open_timed 5_repair $spef
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  set ends [hold_ends]
  puts "top_fix: [dict size $ends] register pins under $hold_target ps at FF: $ends"
  set handle [open $shift_list]
  dict for {pin_name slack} [read $handle] {
    if {![dict exists $ends $pin_name]} {
      dict set ends $pin_name [pin_slack $pin_name min]
    }
  }
  close $handle
  if {$ends eq {}} {
    set handle [open $endpoint_list w]
    close $handle
    puts "top_fix: nothing to mend"
    exit
  }

  # Non-default rules off every net, as in the fix of the ACK partition
  # (flow/fix.tcl): the detailed router, started on a routed database,
  # reads the routed clock wires against the tree's double spacing
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  global_route -start_incremental
  set touched {}
  set added {}
  set records {}
  set index 0
  dict for {pin_name before} $ends {
    set iterm [find_iterm $pin_name]
    set register [$iterm getInst]
    set old_net [$iterm getNet]
    set master [[ord::get_db] findMaster [lindex $hold_cells 0]]
    set cell [odb::dbInst_create $block $master fix_hold_$index]
    set box [$register getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block fix_hold_${index}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$cell findITerm A] connect $old_net
    [$cell findITerm Y] connect $new_net
    # The next larger delay, until the pin reaches the target
    set after [pin_slack $pin_name min]
    foreach larger [lrange $hold_cells 1 end] {
      if {$after >= $hold_target} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster $larger]
      set after [pin_slack $pin_name min]
    }
    set chosen [[$cell getMaster] getName]
    puts [format "top_fix: %s, %.1f ps, gets %s (%s): %.1f ps" $pin_name $before [$cell getName] $chosen $after]
    if {$after < $hold_target} {
      error "top_fix: $pin_name stays under $hold_target ps with the largest hold buffer"
    }
    dict set touched [$old_net getName] 1
    dict set touched [$new_net getName] 1
    lappend added $cell
    lappend records [list $pin_name [$cell getName] $chosen [format %.1f $before] [format %.1f $after]]
    incr index
  }
  global_connect

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} message]
  utl::teeStringEnd
  if {$failed} {
    error "top_fix: placement is not legal after the fix: $message"
  }

  # The nets of the cells that abut a new one are routed again too
  set gap [dbu 2.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $added} {
      continue
    }
    set box [$inst getBBox]
    foreach cell $added {
      set other [$cell getBBox]
      if {[$box xMin] < [$other xMax] + $gap && [$other xMin] < [$box xMax] + $gap &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        foreach neighbour_iterm [$inst getITerms] {
          set net [$neighbour_iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
          }
        }
        break
      }
    }
  }
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "top_fix: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/${name}_congestion.rpt

  set handle [open $endpoint_list w]
  puts $handle [join $records \n]
  close $handle
  save_stage ${name}_unrouted
  exit
}

# Setup at SS alone on the edited database, where only the new nets lack
# their parasitics
if {[info exists ::env(TOP_FIX_SETUP)]} {
  open_timed ${name}_unrouted $spef
  set handle [open $endpoint_list]
  set short {}
  foreach record [split [string trim [read $handle]] \n] {
    set pin_name [lindex $record 0]
    set setup [pin_slack $pin_name max]
    puts [format "top_fix: %s keeps %.1f ps of setup at SS" $pin_name $setup]
    if {$setup < $setup_margin} {
      lappend short $pin_name
    }
  }
  close $handle
  puts [format "top_fix: worst setup at SS %.1f ps" [sta::worst_slack -max]]
  if {$short ne {}} {
    error "top_fix: the hold buffers leave less than $setup_margin ps of setup at $short"
  }
  exit
}

proc run_session {threads script args} {
  exec env {*}$args openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
}

# The stage, each session a process of its own
set threads [ord::thread_count]
set fix_script [file join $flow_dir fix.tcl]
file delete $fixed $endpoint_list $shift_list $cell_list
run_session 4 $fix_script FIX_EXTRACT=$spef FIX_STAGE=5_repair CORNERS=ss
run_session 4 [info script] TOP_FIX_SHIFT=1 CORNERS=ff
run_session $threads [info script] TOP_FIX_EDIT=1 CORNERS=ff
if {[file size $endpoint_list] == 0} {
  file copy -force $build/5_repair.odb $fixed
  puts "top_fix: nothing misses, $fixed is the repaired database"
  exit
}
run_session 4 [info script] TOP_FIX_SETUP=1 CORNERS=ss
set attempt 1
while 1 {
  run_session $threads $fix_script FIX_ROUTE=$name CORNERS=ss
  if {![file exists $build/${name}_retry.txt]} {
    break
  }
  if {[incr attempt] > 3} {
    error "top_fix: the detailed route stopped three times on pins without access point"
  }
}
file copy -force $endpoint_list $cell_list
file copy -force $build/$name.odb $fixed
puts "top_fix: $fixed is $name"
