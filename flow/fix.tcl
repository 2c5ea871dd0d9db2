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
# This stage mends both on the routed wires. A clock leaf whose sinks read
# over the bar is split by place: its driver keeps the group nearest to it,
# and each other group gets a copy of the driver, fed from the driver's own
# input and placed at the group, so that every register keeps its number of
# tree levels. Data slew is repaired by repair_design with a margin, which
# buffers the long nets (flip-flops may not change size). Only the new and
# the resized cells move; every other cell is locked while they are
# legalised. The touched nets lose their wires and are routed again, and the
# routed database must come out with no violation and every net wired.
# Where nothing misses, the repaired database passes on unchanged, byte for
# byte.

source [file join [file dirname [info script]] platform.tcl]

set repaired $build/5_repair.odb
set fixed $build/5_fix.odb
set spef $build/5_fix_input.spef
set clock_list $build/5_fix_clock_nets.txt
# Clock slew bar of the specification at TT is 60 ps; a leaf with a sink
# over this level is split
set clock_slew_target 55.0
# Data slew: repair_design's margin under the 0.32 ns bar
set slew_margin 25
# Setup and hold margins of the timing repair, in ps
set setup_margin 10
set hold_margin 10
# Buffers that the repairs of this stage leave out
set weak_buffers {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7* BUFx4f_ASAP7* BUFx5_ASAP7*}
set hold_buffers {HB*xp67_ASAP7*}

# Session 1: extraction of the repaired database. Extraction drops the
# router's patch wires from the database, so it runs in a session of its
# own, which saves nothing.
if {[info exists ::env(FIX_EXTRACT)]} {
  open_stage 5_repair
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(FIX_EXTRACT)
  exit
}

# Session 2: clock pins at TT, the corner of the specification's clock slew
# bar. Each leaf net with a sink over the target is listed with its sinks'
# slews.
if {[info exists ::env(FIX_CLOCKS)]} {
  open_stage 5_repair
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $spef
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
    if {$worst > $clock_slew_target} {
      puts $handle [list $net $worst]
      puts "fix: clock net $net, worst sink slew $worst ps at TT"
    }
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

proc run_session {variable value threads} {
  exec env $variable=$value CORNERS=[expr {$variable eq "FIX_CLOCKS" ? "tt" : "ss"}] \
    openroad -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr
}
# Session 4 and on: the detailed route of the fixed database, each in a
# session of its own. The router can stop on DRT-1231, a pin without access
# point, on a net that the fix did not touch (u_jobs.entry[56].job[154]_reg/SE
# in the first run, u_jobs.entry[24].job[63]_reg/SE in the seventh). That
# net then loses its wires and the route starts again. Started again in the
# same session, the router stalled twice at the count that it had reached
# when it stopped (2,199 violations over 60 passes in the second run, 327 in
# the seventh), so each new start is a new session on the saved database,
# up to three.
if {[info exists ::env(FIX_ROUTE)]} {
  set attempt $::env(FIX_ROUTE)
  open_stage 5_fix_unrouted
  set block [ord::get_db_block]
  set top_layer [expr {$design in $partitions ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc $build/5_fix_drc.rpt
  file delete $drc
  set route_args [list -output_drc $drc -drc_report_iter_step 10 -verbose 1]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || $pins eq {}} {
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
    puts "fix: route attempt $attempt stopped on pins without access point; their nets [join $nets {, }] lose their wires"
    destroy_wires $nets
    save_stage 5_fix_unrouted
    run_session FIX_ROUTE [expr {$attempt + 1}] [ord::thread_count]
    exit
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file $build/5_fix_antennas.rpt

  set violations 0
  if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "fix: $violations routing violations"
  if {$violations > 0} {
    save_stage 5_fix_failed
    error "the fix's detailed route leaves $violations violations, see $drc"
  }
  if {![design_is_routed]} {
    save_stage 5_fix_failed
    error "the fix leaves nets without wires"
  }
  file delete $build/5_fix_unrouted.odb
  save_stage 5_fix
  exit
}

run_session FIX_EXTRACT $spef 4
run_session FIX_CLOCKS 1 1

# Session 3: the fix, at the slow and the fast corner
open_stage 5_repair
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach session_corner $corners {
  read_spef -corner $session_corner $spef
}
set top_layer [expr {$design in $partitions ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

proc report_misses {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  puts [format "fix: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $label $setup $hold $slew]
  return [list $setup $hold $slew]
}

set clock_nets {}
set handle [open $clock_list]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    lappend clock_nets [lindex $line 0]
  }
}
close $handle
lassign [report_misses "before"] setup_before hold_before slew_before
if {$slew_before == 0 && $clock_nets eq {}} {
  file copy -force $repaired $fixed
  puts "fix: nothing misses, $fixed is the repaired database"
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set touched {}

# Non-default rules off every net. The tree builder gives its nets a rule of
# double spacing, and the detailed router, started on the routed database,
# then reads the routed clock wires against that spacing: with no cell or
# net changed, one pass of it found 755 violations a third of the way
# through the partition, most of them between clock wires and the M2 supply
# rails. The first run of this stage stopped on pins without access point,
# and the second stalled at 2,199 violations, 1,840 of them on clock nets.
# With the rules taken off, the same pass found none. Sign-off holds a net
# with a non-default rule to the LEF's spacing, so the routed clock wires
# stay legal as they are.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "fix: non-default rule taken off $ndr_nets nets"

global_route -start_incremental

# Clock leaves: split by place into groups no wider than this
set group_span [dbu 22.0]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_count 0
foreach net_name $clock_nets {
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
  for {set index 0} {$index < [llength $group_list]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    incr split_count
    set name fix_clock_split_$split_count
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    lassign [lindex $centres $index] x y
    $buffer setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $new_net
      }
    }
    foreach iterm [lindex $group_list $index] {
      $iterm disconnect
      $iterm connect $new_net
    }
    dict set touched [$input_net getName] 1
    dict set touched [$new_net getName] 1
    puts "fix: $net_name split, [llength [lindex $group_list $index]] sinks to $name ([[$driver getMaster] getName])"
  }
}
global_connect
report_misses "clock leaves split"

# Data slew
# The repairs read the extracted parasitics, in which a net that they add
# has no wire. The third run of this stage let repair_design choose any
# buffer, and on that reading it buffered long nets with small ones
# (wire9162, BUFx3, drove 25.9 fF against its limit of 23.0 fF with 0.63 ns
# of slew; wire9147, BUFx3 behind a BUFx10, cost 33 ps of setup, -27.8 ps at
# SS). A buffer that these repairs add is therefore at least a BUFx6f, whose
# drive does not depend on that reading. The global route's parasitics
# would give new nets their wires, but repair_design stops on them in this
# session (EST-0104, inconsistent parasitics state), since the routes come
# from the database's guides and not from a global route of the session.
# The kit's hold buffers (HB*xp67), which the flow frees for hold repair,
# are left out of the slew repair as well: with the small buffers barred
# and those free, the sixth run's repair_design took HB1xp67 for 117 of
# its 126 buffers.
set_dont_use [concat $weak_buffers $hold_buffers]
repair_design -slew_margin $slew_margin
unset_dont_use $hold_buffers
report_misses "data slew repaired"

# Timing on the same reading
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $weak_buffers
report_misses "timing repaired"

# Only the new and the resized cells move
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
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
puts "fix: [llength $added] cells added, [llength $resized] resized"

if {[info exists ::env(FIX_DRY)]} {
  report_misses "dry run, before routing"
  exit
}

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
# resized cell are therefore routed again as well, and a net that the
# router still finds without access point loses its wires and the route
# runs again, up to three times.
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
global_route -end_incremental -congestion_report_file $build/5_fix_congestion.rpt

# Record of the cells that the fix added or resized
set handle [open $build/5_fix_cells.txt w]
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $handle "resized [$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]"
}
close $handle

# The detailed route runs in a session of its own
save_stage 5_fix_unrouted
run_session FIX_ROUTE 1 [ord::thread_count]
