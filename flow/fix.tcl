# Electrical fix on the routed database, as a scripted ECO
#
# The ACK partition's whole run at the frozen outline (build of 378da8c)
# read, on its routed and repaired database:
# - slew over 0.32 ns on 93 pins at SS (worst 0.4854 ns at
#   u_jobs.entry[7].job[61]_reg/SI): the outputs of job entry registers
#   (SDFHx1, whose QN drives the entry's read gate and the next flop's scan
#   input across the partition) and read-tree gates. The repair stage only
#   swaps threshold flavours in place, which does not reach them.
# - clock slew of 310 ps at TT (at most 60 ps) on 10 pins: 9 sinks of the
#   leaf net clknet_1_1__leaf_u_jobs.entry[50].entry_clock_clone6, 13
#   registers spread over 68 um (x 31 to 99 um) on one BUFx12f, and one sink
#   of job entry 36's clone at 60.09 ps.
#
# This stage mends both on the routed wires, in two rounds, each on the
# extracted parasitics of the database before it and each followed by a
# detailed route:
# 1. A clock leaf whose sinks read over the bar is split by place: its
#    driver keeps the group nearest to it, and each other group gets a copy
#    of the driver, fed from the driver's own input and placed at the group,
#    so that every register keeps its number of tree levels. Each data net
#    with a pin over the slew target gets one strong buffer (below).
# 2. On the extraction of the first round's routed result, every wire now
#    has its parasitics: nets still over the target get a buffer the same
#    way, and setup and hold are repaired with margins.
# The eighth run of the earlier, single-round stage let repair_design and
# repair_timing work on the first extraction, in which the nets that they
# add have no wire: they left 18 slew pins (BUFx10 drivers of 130 to 147 um
# single-sink wires, which repair_design left alone) and cost setup
# (-7.3 ps at SS, a BUFx6f put behind a BUFx10) and hold (-5.3 ps at FF).
# Only the new and the resized cells move; every other cell is locked while
# they are legalised. The touched nets lose their wires and are routed
# again, and the routed database must come out with no violation and every
# net wired. Where nothing misses, the repaired database passes on
# unchanged, byte for byte.

source [file join [file dirname [info script]] platform.tcl]

set fixed $build/5_fix.odb
set clock_list $build/5_fix_clock_nets.txt
set cell_list $build/5_fix_cells.txt
# Clock slew bar of the specification at TT is 60 ps; a leaf with a sink
# over this level is split
set clock_slew_target 55.0
# Data slew bar of the specification is 320 ps at every corner; a net with
# a pin over this level at SS gets a buffer
set slew_target 290.0
# A load whose setup slack is at least this, in ps, or that is not timed
# (a scan input in the functional mode) is moved behind the new buffer, so
# that the driver keeps only its timing-critical loads
set critical_slack 60.0
# A buffered net whose loads lie further than this, in um, from the driver
# gets a BUFx12f, others a BUFx6f
set long_net_um 60.0
set buffer_cells {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Setup and hold margins of the timing repair, in ps
set setup_margin 10
set hold_margin 10
# Buffers that the timing repair leaves out: the weak ones, whose drive
# would depend on wires that a new net does not yet have
set weak_buffers {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7* BUFx4f_ASAP7* BUFx5_ASAP7*}

# Extraction of a routed database. Extraction drops the router's patch
# wires from the database, so it runs in a session of its own, which saves
# nothing.
if {[info exists ::env(FIX_EXTRACT)]} {
  open_stage $::env(FIX_STAGE)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(FIX_EXTRACT)
  exit
}

# Clock pins at TT, the corner of the specification's clock slew bar. Each
# leaf net with a sink over the target is listed with its sinks' slews.
if {[info exists ::env(FIX_CLOCKS)]} {
  open_stage $::env(FIX_STAGE)
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $::env(FIX_CLOCKS)
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_target} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [format %.1f $slew]
    }
  }
  set handle [open $clock_list w]
  dict for {net slews} $over {
    set worst [tcl::mathfunc::max {*}$slews]
    puts $handle [list $net $worst]
    puts "fix: clock net $net, worst sink slew $worst ps at TT"
  }
  close $handle
  exit
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Each session is a new openroad process with the variables given
proc run_session {threads args} {
  exec env {*}$args openroad -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr
}

# The detailed route of a round, in a session of its own. The router can
# stop on DRT-1231, a pin without access point, on a net that the fix did
# not touch (u_jobs.entry[56].job[154]_reg/SE in the first run of this
# stage, u_jobs.entry[24].job[63]_reg/SE in the seventh). That net then
# loses its wires, the session saves the database and leaves a note, and the
# route starts again in a new session, up to three times: started again in
# the same session, the router stalled twice at the count that it had
# reached when it stopped (2,199 violations over 60 passes in the second
# run, 327 in the seventh).
if {[info exists ::env(FIX_ROUTE)]} {
  set name $::env(FIX_ROUTE)
  set retry $build/${name}_retry.txt
  file delete $retry
  open_stage ${name}_unrouted
  set block [ord::get_db_block]
  set top_layer [expr {$design in $partitions ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc $build/${name}_drc.rpt
  file delete $drc
  set route_args [list -output_drc $drc -drc_report_iter_step 10 -verbose 1]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq {}} {
      error "fix: detailed route failed: $message"
    }
    set nets {}
    foreach {match pin} $pins {
      set pin [string map {\\ {}} $pin]
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "fix: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      lappend nets [$net getName]
    }
    puts "fix: the route stopped on pins without access point; their nets [join $nets {, }] lose their wires"
    destroy_wires $nets
    save_stage ${name}_unrouted
    set handle [open $retry w]
    puts $handle $nets
    close $handle
    exit
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file $build/${name}_antennas.rpt

  set violations 0
  if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "fix: $violations routing violations"
  if {$violations > 0} {
    save_stage ${name}_failed
    error "the fix's detailed route leaves $violations violations, see $drc"
  }
  if {![design_is_routed]} {
    save_stage ${name}_failed
    error "the fix leaves nets without wires"
  }
  file delete $build/${name}_unrouted.odb
  save_stage $name
  exit
}

proc report_misses {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  puts [format "fix: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $label $setup $hold $slew]
  return [list $setup $hold $slew]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell of the given master, placed with its centre at x y, whose
# output drives a new net; the loads given move from their net to it
proc add_buffer {master_name name x y input_net loads sig_type} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "fix: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType $sig_type
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  return $new_net
}

# Clock leaves: split by place into groups no wider than group_span
proc split_clock_leaves {net_names} {
  global touched
  set block [ord::get_db_block]
  set group_span [dbu 22.0]
  set split_count 0
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      # The database keeps the netlist's bus brackets escaped
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
      error "fix: no net $net_name"
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      puts "fix: clock net $net_name has no driver or a single sink, left as it is"
      continue
    }
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    # Sinks sorted along the wider side of their spread, cut into groups
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set span [expr {max($span_x, $span_y)}]
    set groups [expr {max(2, int(ceil(double($span) / $group_span)))}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [center [$iterm getInst]] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set per_group [expr {int(ceil(double([llength $keyed]) / $groups))}]
    set group_list {}
    for {set start 0} {$start < [llength $keyed]} {incr start $per_group} {
      set members {}
      foreach item [lrange $keyed $start [expr {$start + $per_group - 1}]] {
        lappend members [lindex $item 1]
      }
      lappend group_list $members
    }
    # The driver keeps the group whose centre lies nearest to it
    lassign [center $driver] driver_x driver_y
    set nearest 0
    set nearest_distance -1
    set centres {}
    foreach members $group_list {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      lappend centres $centre
      set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest [expr {[llength $centres] - 1}]
        set nearest_distance $distance
      }
    }
    dict set touched [$net getName] 1
    dict set touched [$input_net getName] 1
    for {set index 0} {$index < [llength $group_list]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      incr split_count
      set name fix_clock_split_$split_count
      lassign [lindex $centres $index] x y
      set new_net [add_buffer [[$driver getMaster] getName] $name $x $y $input_net [lindex $group_list $index] CLOCK]
      dict set touched [$new_net getName] 1
      puts "fix: $net_name split, [llength [lindex $group_list $index]] sinks to $name ([[$driver getMaster] getName])"
    }
  }
}

# Data nets with a pin over the slew target at SS. Each gets one buffer:
# the loads that are not timing-critical move behind it and the driver
# keeps the others; where all loads are critical, or none, all move. The
# buffer stands halfway between the driver and its loads' centre, or beside
# the driver where it takes only the non-critical loads of a short net.
proc buffer_slow_nets {round} {
  global touched slew_target critical_slack long_net_um buffer_cells
  set block [ord::get_db_block]
  set long_net [dbu $long_net_um]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > $slew_target} {
      set net [get_nets -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set count 0
  dict for {name sta_net} $nets {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ne "SIGNAL" || [$net getBTerms] ne {}} {
      puts "fix: net $name is a [string tolower [$net getSigType]] net or has a port, left as it is"
      continue
    }
    set driver ""
    set critical {}
    set other {}
    foreach pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > $critical_slack} {
        lappend other $iterm
      } else {
        lappend critical $iterm
      }
    }
    if {$driver eq "" || [llength [concat $critical $other]] == 0} {
      puts "fix: net $name has no driver or no load, left as it is"
      continue
    }
    set split [expr {$critical ne {} && $other ne {}}]
    set loads [expr {$split ? $other : [concat $critical $other]}]
    lassign [center [$driver getInst]] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set reach 0
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    set master [lindex $buffer_cells [expr {$reach > $long_net}]]
    if {$split && $reach <= $long_net} {
      set x $driver_x
      set y $driver_y
    } else {
      set x [expr {($driver_x + $load_x) / 2}]
      set y [expr {($driver_y + $load_y) / 2}]
    }
    incr count
    set buffer_name fix_slew_${round}_$count
    set new_net [add_buffer $master $buffer_name $x $y $net $loads SIGNAL]
    dict set touched [$net getName] 1
    dict set touched [$new_net getName] 1
    puts [format "fix: net %s buffered by %s (%s), %d of %d loads behind it, reach %.1f um" \
      $name $buffer_name $master [llength $loads] [llength [concat $critical $other]] [microns $reach]]
  }
  return $count
}

# One round of edits on a routed database and its extraction
if {[info exists ::env(FIX_EDIT)]} {
  set round $::env(FIX_EDIT)
  set stage $::env(FIX_STAGE)
  set name 5_fix_$round
  open_stage $stage
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  foreach session_corner $corners {
    read_spef -corner $session_corner $::env(FIX_SPEF)
  }
  set top_layer [expr {$design in $partitions ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25

  set clock_nets {}
  if {$round == 1} {
    set handle [open $clock_list]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 2} {
        lappend clock_nets [lindex $line 0]
      }
    }
    close $handle
  }
  lassign [report_misses "round $round, before"] setup_before hold_before slew_before

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set touched {}

  # Non-default rules off every net. The tree builder gives its nets a rule
  # of double spacing, and the detailed router, started on the routed
  # database, then reads the routed clock wires against that spacing: with
  # no cell or net changed, one pass of it found 755 violations a third of
  # the way through the partition, most of them between clock wires and the
  # M2 supply rails. The first run of this stage stopped on pins without
  # access point, and the second stalled at 2,199 violations, 1,840 of them
  # on clock nets. With the rules taken off, the same pass found none.
  # Sign-off holds a net with a non-default rule to the LEF's spacing, so
  # the routed clock wires stay legal as they are.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "fix: non-default rule taken off $ndr_nets nets"

  global_route -start_incremental
  split_clock_leaves $clock_nets
  set buffered [buffer_slow_nets $round]
  global_connect
  report_misses "round $round, $buffered nets buffered"

  # Timing, in the second round, on parasitics in which only the nets of
  # this round's buffers lack their wires. The timing repair keeps the
  # setup margin while it mends hold.
  if {$round > 1} {
    set_dont_use $weak_buffers
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    unset_dont_use $weak_buffers
    report_misses "round $round, timing repaired"
  }

  # Only the new and the resized cells move
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
      lappend added $inst
    } elseif {[dict get $before $inst_name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  if {$added eq {} && $resized eq {} && [dict size $touched] == 0} {
    global_route -end_incremental
    puts "fix: round $round changes nothing"
    set handle [open $build/${name}_unchanged.txt w]
    close $handle
    exit
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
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
    error "placement is not legal after the fix: $message"
  }
  puts "fix: round $round, [llength $added] cells added, [llength $resized] resized"

  # Every net on a new or resized cell is routed again
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  # The first run of this stage stopped in the router's third pass with
  # DRT-1231 (a pin without access point) on two flops' pins, SE and D, of
  # nets that it had not touched. The nets of the cells that abut a new or
  # resized cell are therefore routed again as well.
  set neighbour_gap [dbu 2.0]
  set new_boxes {}
  foreach inst [concat $added $resized] {
    lappend new_boxes [$inst getBBox]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $added || $inst in $resized} {
      continue
    }
    set box [$inst getBBox]
    foreach other $new_boxes {
      if {[$box xMin] < [$other xMax] + $neighbour_gap && [$other xMin] < [$box xMax] + $neighbour_gap &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
          }
        }
        break
      }
    }
  }
  puts "fix: $neighbours cells abut the new and resized ones"
  destroy_wires [dict keys $touched]
  puts "fix: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/${name}_congestion.rpt

  # Record of the cells that the round added or resized
  set handle [open $cell_list a]
  foreach inst $added {
    puts $handle "round $round added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach inst $resized {
    puts $handle "round $round resized [$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]"
  }
  close $handle
  save_stage ${name}_unrouted
  exit
}

# The stage: two rounds of extraction, edits and detailed route, each
# session a process of its own, so that none holds a database while
# another runs
set threads [ord::thread_count]
file delete $cell_list $fixed
set stage 5_repair
foreach round {1 2} {
  set spef $build/5_fix_${round}_input.spef
  set name 5_fix_$round
  file delete $build/${name}_unchanged.txt
  run_session 4 FIX_EXTRACT=$spef FIX_STAGE=$stage CORNERS=ss
  if {$round == 1} {
    run_session 1 FIX_CLOCKS=$spef FIX_STAGE=$stage CORNERS=tt
  }
  run_session $threads FIX_EDIT=$round FIX_STAGE=$stage FIX_SPEF=$spef
  if {[file exists $build/${name}_unchanged.txt]} {
    continue
  }
  set attempt 1
  while 1 {
    run_session $threads FIX_ROUTE=$name CORNERS=ss
    if {![file exists $build/${name}_retry.txt]} {
      break
    }
    if {[incr attempt] > 3} {
      error "fix: the detailed route of round $round stopped three times on pins without access point"
    }
  }
  set stage $name
}
file copy -force $build/$stage.odb $fixed
puts "fix: $fixed is $stage"
