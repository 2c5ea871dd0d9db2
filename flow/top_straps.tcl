# M8 over the partitions' M6 supply pins
#
# pdngen leaves the top's M8 straps out over the partitions, since their
# stacks from M9 pass through M8, and a grid of M8 straps there suppresses
# those stacks. The M9 straps over a partition's middle then took current
# only from M8 beyond its edges, and the first whole run fed at the bumps
# read 4.79% of drop at u_bank0's centre. So each M6 supply pin gets an M8
# strap of its own net right above it, which merges with the stacks' M8
# pads and spreads current across the partition between the M9 straps. The
# pins stand 2.16 um apart, and 1.16 um straps keep the 1 um that long M8
# edges need (M8.S.8).
set strap_width 1.16

set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set half [expr {round($strap_width * [$block getDefUnits] / 2)}]
set straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "M6"} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $swire $m8 [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}] STRIPE
      incr straps
    }
  }
}
puts "top_straps: $straps M8 straps over the partitions' supply pins"
