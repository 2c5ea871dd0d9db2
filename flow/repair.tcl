# Repair on the routed database, as a scripted ECO
#
# Timing and slew are read with the parasitics extracted from the routed
# wires, at the slow and the fast corner. Where nothing misses, the routed
# database passes on unchanged, byte for byte. Otherwise cells on the
# missing paths change threshold flavour in place, which keeps every wire
# as routed, and whatever still misses is left for sign-off to report.
#
# The ACK partition's first routed run read -35.4 ps of setup at SS (51
# endpoints, behind the job selection's buffer trees) and 0.356 ns of slew
# on 20 pins, where its global route had read +5.5 ps and no slew miss.
# Flavour swaps alone took that setup miss to -23.3 ps.

source [file join [file dirname [info script]] platform.tcl]

set routed $build/5_route.odb
set repaired $build/5_repair.odb
set spef $build/5_route.spef

# The swaps are applied in a session of their own, on the routed database
# with no global router, since the router's incremental mode, which the
# timing session needs, routes the nets of swapped cells globally again and
# drops their detailed wires (48 nets of the ACK partition lost them so).
# This session swaps by the database alone and checks that every net keeps
# its wires.
set swap_file $build/5_repair_swaps.txt
if {[info exists ::env(REPAIR_APPLY)]} {
  open_stage 5_route
  set block [ord::get_db_block]
  set handle [open $swap_file]
  set applied 0
  foreach line [split [read $handle] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "repair: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr applied
  }
  close $handle
  if {![design_is_routed]} {
    error "repair: the swaps left nets without wires"
  }
  puts "repair: $applied swaps applied to the routed database, every net keeps its wires"
  save_stage 5_repair
  exit
}

# Extraction drops the router's patch wires from the database, so it runs
# in a session of its own, which saves nothing
if {[info exists ::env(REPAIR_EXTRACT)]} {
  open_stage 5_route
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
exec env REPAIR_EXTRACT=1 CORNERS=ss openroad -no_init -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr

open_stage 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
# One extraction serves both corners; each corner reads it by name, since a
# session that read it once timed the fast corner 6 ps off sign-off
foreach session_corner $corners {
  read_spef -corner $session_corner $spef
}

proc misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  puts [format "repair: setup %.1f ps, hold %.1f ps, %d slew misses" $setup $hold $slew]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0}]
}

if {![misses]} {
  file copy -force $routed $repaired
  puts "repair: nothing misses, $repaired is the routed database"
  exit
}

# The router walks the whole partition again after any change of cells or
# wires: on the ACK partition, after a repair with new buffers and resized
# cells, its first pass went as slowly as in a full route (10 minutes for
# its first fifth, where a full route's first pass takes about an hour).
# The repair therefore
# only swaps cells for another threshold flavour of the same cell, whose
# outline and pins are the same, so that every wire stays as routed.
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every swap through its callbacks, which need
# its grid (a swap without it crashed in GRouteDbCbk::instItermsDirty)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp

# The flavour move may also size a cell up (BUFx5 to BUFx6f on the ACK
# partition), whose outline and pins differ: such a cell goes back to its
# own size in the new flavour
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  set old_parts [flavour_of $old]
  set new_parts [flavour_of $new]
  if {$old eq $new || $old_parts eq {} || $new_parts eq {} || [lindex $old_parts 0] eq [lindex $new_parts 0]} {
    continue
  }
  set master [[ord::get_db] findMaster [lindex $old_parts 0][lindex $new_parts 1]]
  if {$master eq "NULL"} {
    set master [[ord::get_db] findMaster $old]
  }
  $inst swapMaster $master
  incr resized
}
puts "repair: $resized size changes taken back to the cells' own sizes"

# Slew: the driver of each pin over its limit takes the fastest flavour
utl::teeStringBegin
report_check_types -max_slew -violators -digits 4
set slew_report [utl::teeStringEnd]
set swapped_for_slew 0
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} {
      continue
    }
    set parts [flavour_of [[$inst getMaster] getName]]
    if {$parts eq {} || [lindex $parts 1] eq "SL"} {
      continue
    }
    set faster [[ord::get_db] findMaster [lindex $parts 0]SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped_for_slew
    }
  }
}

# Every change is a flavour swap in place, or the stage stops
set swaps 0
set swap_list {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "repair added $name, which would need new wires"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[lindex [flavour_of $old] 0] ne [lindex [flavour_of $new] 0] || [flavour_of $new] eq {}} {
      error "repair changed $name from $old to $new, which would need new wires"
    }
    incr swaps
    lappend swap_list [list $name $new]
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "repair removed cells, which would leave wires without pins"
}
puts "repair: $swaps cells changed threshold flavour ($swapped_for_slew for slew), no wire changed"
if {[misses]} {
  utl::warn FLW 5 "repair leaves misses on the routed database; sign-off reads them"
}
set handle [open $swap_file w]
puts $handle [join $swap_list \n]
close $handle
exec env REPAIR_APPLY=1 CORNERS=ss openroad -no_init -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr
