# Floorplan: die and core from the synthesised area, rows and tracks

source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir scan.tcl]

open_netlist
set block [ord::get_db_block]

# Scan flops go in before sizing, so that the core counts their area
swap_scan_flops

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %s cells %.1f um2, macros %.1f um2" $design $cell_area $macro_area]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc to_sites {length} {
  global site_width
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}
proc to_rows {length} {
  global row_height
  return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}

# Core margin of four rows, which is also a whole number of sites. The
# top's is eight, so that the partitions sit on the core's south edge on
# the 2.16 um grid of rows and tracks.
set margin [expr {($design eq "frl_top" ? 8 : 4) * $row_height}]

# Every partition has the height of the row of partitions at the top. It
# holds the bank's west column (four token macros and the profile macro,
# 151.2 um) with room for the ring band and halos, and gives a die of
# about 2:1 with the north strip.
set partition_core_height [to_rows 168.0]

# The outline is frozen. The first pass sized each partition's core for a
# utilisation of its synthesised area (54% for the bank, 52% for the ACK
# partition), which gave 964 and 1,854 sites of width; the die area goals of
# the specification's limits restate those outlines (9,237 and 17,425 um2).
# A later netlist keeps the width, and the utilisation that it gives is
# reported. Sized afresh, the ACK partition's larger netlist after the job
# port was registered took 13 sites more and broke its goal.
set frozen_core_sites [dict create frl_bank 964 frl_ack 1854]
set target_utilisation [dict create frl_bank 0.54 frl_ack 0.52]

if {$design in $partitions} {
  set core_width [expr {[dict get $frozen_core_sites $design] * $site_width}]
  set core_height $partition_core_height
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan: %s core %.3f x %.3f um, die %.1f um2, synthesised cells and macros at %.1f%%" \
    $design $core_width $core_height [expr {$die_width * $die_height}] [expr {100 * $utilisation}]]
} else {
  # Partition sizes from their abstracts, west to east in the row
  set row_width 0.0
  set row_height_max 0.0
  foreach inst [block_insts] {
    set master [$inst getMaster]
    set row_width [expr {$row_width + [microns [$master getWidth]]}]
    set row_height_max [expr {max($row_height_max, [microns [$master getHeight]])}]
  }
  set channel [to_sites 10.8]
  set west_margin $channel
  set east_margin [to_sites 5.4]
  set count [llength [block_insts]]

  # The strip carries the horizontal buses. Dispatch and merge sit over the
  # middle of the banks, so the worst cut beside them crosses two banks'
  # request and response buses and the job bus to the ACK partition. M4 and
  # M6 run east and west. We count half of their tracks as usable, and M2
  # as taken by the cells.
  set bank_bus 0
  set job_bus 0
  foreach inst [block_insts] {
    set bits 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(req_|rsp_|job_|free_)} $pin]} {
        incr bits
      }
    }
    if {[[$inst getMaster] getName] eq "frl_bank"} {
      set bank_bus $bits
    } else {
      set job_bus $bits
    }
  }
  set cut [expr {2 * $bank_bus + $job_bus}]
  set tracks_per_micron 0.0
  foreach layer {M4 M6} {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set tracks_per_micron [expr {$tracks_per_micron + 0.5 / $pitch}]
  }
  set strip [to_rows [expr {$cut / $tracks_per_micron}]]
  puts [format "floorplan: strip %.2f um for %d wires at the worst cut (%.1f tracks/um)" \
    $strip $cut $tracks_per_micron]

  set core_width [to_sites [expr {$west_margin + $row_width + ($count - 1) * $channel + $east_margin}]]
  set core_height [to_rows [expr {$row_height_max + $strip}]]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" \
    $die_width $die_height [expr {$die_width / $die_height}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions route signals on M2 to M6, the top on M2 to M7. M8 and M9
# carry only the top's supplies
if {$design in $partitions} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Floorplan settings that later stages and the floorplan check read
set properties [dict create \
  cell_area $cell_area macro_area $macro_area \
  core_width $core_width core_height $core_height]
if {$design in $partitions} {
  dict set properties utilisation_target [dict get $target_utilisation $design]
} else {
  set properties [dict merge $properties [dict create \
    channel $channel west_margin $west_margin east_margin $east_margin strip $strip]]
}
dict for {key value} $properties {
  set_setting $key $value
}

save_stage 1_floorplan
