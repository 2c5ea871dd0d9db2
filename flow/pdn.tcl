# Power grid: M1/M2 rails and an M5/M6 grid in every level, M8/M9 at the top

source [file join [file dirname [info script]] platform.tcl]

open_stage 1_4_tapcell
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 pitch puts a strap of each supply over the narrowest memory, so
# that every macro's M4 supply pins get vias. M6 keeps the same pitch.
set narrowest 1e9
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {[$master getName] in $memory_masters} {
    set narrowest [expr {min($narrowest, [microns [$master getWidth]])}]
  }
}
set grid_pitch 4.32
if {$narrowest < 1e9 && $grid_pitch > $narrowest - 0.5} {
  error "M5 pitch $grid_pitch um misses the $narrowest um memory"
}

if {$design in $partitions} {
  # Supply pins on the M6 straps, for the top to drop onto
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
} else {
  # Supply pins on the M9 straps, where the bumps land. The top's own
  # cells sit in the strip and the channels, where short M6 pieces between
  # the partitions would leave channels unrepaired, so their M5 straps
  # rise straight to M8.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
}

if {$design eq "frl_top"} {
  # M8 and M9 are sized for the worst bank's token-macro column, 16 mW in
  # 8.4 x 134 um, fed from bumps 50 um apart for each rail. A pitch under
  # the column's 8.4 um puts a strap of each rail over it on M9, and 1.6 um
  # straps at 6.4 um cover half of each layer, which only the supplies use.
  # The column's share of one bump (50 um of its length, 9.5 mA a rail)
  # then crosses at most 25 um of M8 to reach it.
  set column_power 16e-3
  set column_length 134.0
  set supply 0.63
  set bump_pitch 50.0
  set sheet_resistance 0.4
  set strap_width 1.6
  set strap_pitch 6.4
  set current [expr {$column_power / $supply * $bump_pitch / $column_length}]
  set conductors [expr {$bump_pitch / $strap_pitch * $strap_width}]
  set drop [expr {$current * ($bump_pitch / 2) * $sheet_resistance / $conductors / 2}]
  puts [format "pdn: column current %.1f mA a rail a bump, estimated M8 drop %.1f mV (%.2f%%)" \
    [expr {$current * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]

  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 1.0

  # M7 carries signals only, so M5 reaches M8 through stacked vias. The
  # cut pitches keep the arrays to the deck's via spacing.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The partitions' M6 supply pins take stacked vias from every M9 strap
  # that crosses them
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0.54 0.54 0.54 0.54}
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114
} else {
  # Memories: their M4 supply pins take vias from the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen

# The grid must reach the pins and every macro. Cells are checked once
# they are legally placed
check_supplies 1

save_stage 1_5_pdn
