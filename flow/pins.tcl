# Pin placement: partitions by side, the top from the committed pin order

source [file join [file dirname [info script]] platform.tcl]

open_stage 1_2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc port_names {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

if {$design in $partitions} {
  # Ring pins in the band above the macros, ring_in on the west edge and
  # ring_out on the east. Each bit has the same height on both edges, so
  # that every hop crosses its channel straight.
  set ring_band [setting ring_band]
  set y [expr {$die_y1 - 1.08 - 0.24}]
  foreach suffix {valid data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7]} {
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name ring_in_$suffix -layer M4 -location [list $die_x0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
    place_pin -pin_name ring_out_$suffix -layer M4 -location [list $die_x1 $y] -pin_size {0.384 0.024} -force_to_die_boundary
    set y [expr {$y - 0.48}]
  }
  if {$y < $die_y1 - $ring_band} {
    error "ring pins do not fit in the ring band"
  }

  # Everything else faces the strip on the north edge, in an order that
  # the pin placer takes from a first placement of the cells
  set_io_pin_constraint -pin_names [port_names {^(?!ring_)}] -region top:*
  global_placement -skip_io -density 0.6
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.08 -min_distance 2 -min_distance_in_tracks

  # That first placement served only the pin order
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
} else {
  # North pins in the committed order. The descriptor and verdict pins sit
  # over the middle of the banks, where the dispatcher and the merge are.
  # The header and ACK pins end at the east corner, over the ACK partition,
  # so that those two 256-bit buses run down rather than along the strip.
  set order_file [file join $flow_dir pin_order.txt]
  set north {}
  set west {}
  set handle [open $order_file]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge pin
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which the netlist lacks"
    }
    lappend $edge $pin
  }
  close $handle
  set listed [concat $north $west]
  foreach name [port_names .] {
    if {$name ni $listed} {
      error "port $name is not in $order_file"
    }
  }

  set track_pitch 0.048
  set track_offset 0.012
  proc on_track {x} {
    global track_pitch track_offset
    return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  }

  set banks {}
  foreach name {u_bank0 u_bank3 u_ack} {
    set box [[$block findInst $name] getBBox]
    dict set banks $name [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  set east_group {}
  set west_group {}
  foreach pin $north {
    if {[regexp {^(hdr|ack)_} $pin]} {
      lappend east_group $pin
    } else {
      lappend west_group $pin
    }
  }

  set east_pitch [expr {4 * $track_pitch}]
  set x [on_track [expr {$die_x1 - 2.16 - [llength $east_group] * $east_pitch}]]
  set east_start $x
  foreach pin $east_group {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_y1] -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $east_pitch}]
  }

  set west_pitch [expr {8 * $track_pitch}]
  set centre [expr {([lindex [dict get $banks u_bank0] 0] + [lindex [dict get $banks u_bank3] 1]) / 2}]
  set x [on_track [expr {$centre - [llength $west_group] * $west_pitch / 2}]]
  if {$x + [llength $west_group] * $west_pitch > $east_start} {
    error "descriptor and verdict pins run into the header pins"
  }
  foreach pin $west_group {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_y1] -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $west_pitch}]
  }

  # West pins from the north corner down, along the strip
  set y [expr {$die_y1 - 2.16}]
  set pitch [expr {10 * $track_pitch}]
  foreach pin $west {
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer M4 -location [list $die_x0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pin [$bterm getName] is not placed"
  }
}

save_stage 1_3_pins
