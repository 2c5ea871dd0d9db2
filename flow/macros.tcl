# Macro placement: memories in the partitions, partitions at the top

source [file join [file dirname [info script]] platform.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Which edge of a master holds its signal pins, at R0
proc pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

# R0, or mirrored about the vertical axis, so that the pins face the given side
proc facing {master side} {
  return [expr {[pin_side $master] eq $side ? "R0" : "MY"}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

# Macro origins sit on the M4 and M5 track grids (0.048 um), so that the
# pins stay on tracks, and x also on the site grid (0.432 um in all). The
# partitions at the top also keep to the row grid in y (2.16 um).
proc place_at {inst x y orientation} {
  global core_x0 core_x1 design
  set grid_x 0.432
  set grid_y [expr {$design eq "frl_top" ? 2.16 : 0.048}]
  set width [width_of $inst]
  set x [expr {floor($x / $grid_x + 1e-6) * $grid_x}]
  if {$x < $core_x0 - 1e-6} {
    set x [expr {$x + $grid_x}]
  }
  set y [expr {floor($y / $grid_y + 1e-6) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-22s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
  return [list $x $y]
}

# Halo around every macro, in which no row stays and no cell goes
set halo [expr {4 * 0.27}]

# The ring band along the north of each partition holds the ring pins on
# the west and east edges, clear of the macros
set ring_band 6.48

switch $design {
  frl_bank {
    # Token macros in a column on the west edge, pins facing east, under
    # the ring band. The profile macro goes under them, also facing east.
    set column_top [expr {$core_y1 - $ring_band}]
    set y $column_top
    foreach inst [insts_of fakeregfile_128x64] {
      set y [lindex [place_at $inst $core_x0 [expr {$y - [height_of $inst]}] [facing [$inst getMaster] east]] 1]
    }
    set column_bottom $y
    foreach inst [insts_of fakeregfile_32x46] {
      set y [expr {$column_bottom - 2 * $halo - [height_of $inst]}]
      place_at $inst $core_x0 $y [facing [$inst getMaster] east]
    }

    # Tarpit macro on the east edge, pins facing west, centred on the
    # token column
    foreach inst [insts_of fakeram_256x128] {
      set x [expr {$core_x1 - [width_of $inst]}]
      set y [expr {($column_top + $column_bottom - [height_of $inst]) / 2}]
      place_at $inst $x $y [facing [$inst getMaster] west]
    }
  }
  frl_ack {
    # Header macros stacked on the east edge under the ring band, pins
    # facing west to the lanes
    set y [expr {$core_y1 - $ring_band}]
    foreach inst [insts_of fakeram7_64x256] {
      set x [expr {$core_x1 - [width_of $inst]}]
      set y [lindex [place_at $inst $x [expr {$y - [height_of $inst]}] [facing [$inst getMaster] west]] 1]
      set y [expr {$y - 2 * $halo}]
    }
  }
  frl_top {
    # One row of partitions along the south of the core: bank0 to bank3
    # from the west, then the ACK partition
    set channel [setting channel]
    set x [expr {$core_x0 + [setting west_margin]}]
    set order {}
    foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_ack} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no partition instance $name"
      }
      lappend order $inst
    }
    foreach inst $order {
      set y [expr {ceil($core_y0 / 2.16 - 1e-6) * 2.16}]
      set x [lindex [place_at $inst $x $y R0] 0]
      set x [expr {$x + [width_of $inst] + $channel}]
    }
    set halo 0.54
  }
}

check_macros

# Rows stop at the halo, and placement blockages hold cells out of it too
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [block_insts] {
  set box [$inst getBBox]
  set grow [dbu $halo]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] $inst]
}
set_setting halo $halo
set_setting ring_band $ring_band

save_stage 1_2_macros
