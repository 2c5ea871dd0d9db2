# M8 bands over the partitions, and taps from them to the middle of each
# supply pin
#
# pdngen leaves the top's M8 straps out over the partitions, where its
# stacks from M9 pass through M8 onto the M6 supply pins. A bump's pad
# covers at most two of the eight M9 straps of its rail over a bank, so the
# others took current only from M8 beyond the bank's edge, and the first
# whole run fed at the bumps read 4.79% of drop at u_bank0's middle.
#
# The pins come in VDD and VSS pairs 0.096 um apart, a pair every 4.32 um,
# and the stacks' M8 pads sit on the pins. So the top draws one M8 band in
# each gap between pairs, the nets taking turns, each joined by V8 to every
# M9 strap of its net that crosses it. A band of 1.6 um keeps the 1 um that
# long M8 edges need from the pads on both sides (M8.S.8).
#
# The ir check draws a partition's current at the middle of each supply pin,
# and from there it ran along the 0.288 um pin to the nearest stacks (6 mV
# of the drop with every M9 strap held at the supply). Each pin therefore
# also gets a short M7 tap near its middle, up or down to the nearest band
# of its net. VDD taps stand 0.4 um west of the gap between M9 straps
# nearest the middle and VSS taps 0.4 um east, since a pin's tap crosses the
# other pin of its pair.
set band_width 1.6
set tap_offset 0.4

set block [ord::get_db_block]
set units [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]

# Vias: V8 over a band's crossing with a 2 um M9 strap, from the core's
# V8 array with fewer rows; the taps reuse the stacks' V6 and V7 arrays
set band_via [odb::dbVia_create $block via8_9_2000_1600_13_18_114_114]
set params [[$block findVia via8_9_2000_2000_17_18_114_114] getViaParams]
$params setNumCutRows 13
$band_via setViaParams $params
set pin_via [$block findVia via6_7_2000_288_3_4_114_114]
set tap_via [$block findVia via7_8_2000_288_3_4_114_114]
foreach via [list $pin_via $tap_via] {
  if {$via eq "NULL"} {
    error "top_straps: pdngen made none of the stacks' via arrays"
  }
}
foreach box [$pin_via getBoxes] {
  if {[[$box getTechLayer] getName] eq "M7"} {
    set tap_half [expr {[$box xMax]}]
    set pad_half [expr {[$box yMax]}]
  }
}

# M9 straps of each net
foreach net {VDD VSS} {
  set m9_straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_straps($net) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

set bands 0
set band_vias 0
set taps 0
set half_band [expr {round($band_width * $units / 2)}]
set offset [expr {round($tap_offset * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }

  # Pins by height, in pairs of one VSS and one VDD pin
  set pins {}
  foreach net {VDD VSS} {
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "M6"} {
        lappend pins [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $net]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] % 2 != 0} {
    error "top_straps: [$inst getName] has an odd number of M6 supply pins"
  }
  set pairs {}
  foreach {lower upper} $pins {
    if {[lindex $lower 4] eq [lindex $upper 4]} {
      error "top_straps: [$inst getName] pins at [lindex $lower 0] are not a VDD and VSS pair"
    }
    lappend pairs [list [lindex $lower 0] [lindex $upper 1]]
  }
  set left [lindex $pins 0 2]
  set right [lindex $pins 0 3]

  # The taps stand in the gap between M9 straps that lies nearest the
  # pins' middle, clear of the stacks' M7 pads under those straps
  set middle [expr {($left + $right) / 2}]
  set columns {}
  foreach net {VDD VSS} {
    foreach strap $m9_straps($net) {
      lassign $strap strap_left strap_right
      if {$strap_left >= $left && $strap_right <= $right} {
        lappend columns [expr {($strap_left + $strap_right) / 2}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  set gap_centre ""
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set centre [expr {($west + $east) / 2}]
    if {$gap_centre eq "" || abs($centre - $middle) < abs($gap_centre - $middle)} {
      set gap_centre $centre
    }
  }

  # Bands
  set band_centres [dict create VDD {} VSS {}]
  for {set gap 0} {$gap < [llength $pairs] - 1} {incr gap} {
    set net [expr {$gap % 2 == 0 ? "VDD" : "VSS"}]
    set centre [expr {([lindex $pairs $gap 1] + [lindex $pairs [expr {$gap + 1}] 0]) / 2}]
    dict lappend band_centres $net $centre
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $m8 $left [expr {$centre - $half_band}] $right [expr {$centre + $half_band}] STRIPE
    incr bands
    foreach strap $m9_straps($net) {
      lassign $strap strap_left strap_right strap_bottom strap_top
      if {$strap_left >= $left && $strap_right <= $right && $strap_bottom <= $centre && $strap_top >= $centre} {
        odb::dbSBox_create $swire $band_via [expr {($strap_left + $strap_right) / 2}] $centre STRIPE
        incr band_vias
      }
    }
  }

  # Taps
  foreach pin $pins {
    lassign $pin bottom top - - net
    set centre [expr {($bottom + $top) / 2}]
    set nearest ""
    foreach band [dict get $band_centres $net] {
      if {$nearest eq "" || abs($band - $centre) < abs($nearest - $centre)} {
        set nearest $band
      }
    }
    set x [expr {$net eq "VDD" ? $gap_centre - $offset : $gap_centre + $offset}]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $m7 [expr {$x - $tap_half}] [expr {min($centre, $nearest) - $pad_half}] \
      [expr {$x + $tap_half}] [expr {max($centre, $nearest) + $pad_half}] STRIPE
    odb::dbSBox_create $swire $pin_via $x $centre STRIPE
    odb::dbSBox_create $swire $tap_via $x $nearest STRIPE
    incr taps
  }
}
puts "top_straps: $bands M8 bands with $band_vias V8 arrays, $taps M7 taps"
