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
  source [file join $flow_dir top_pdn.tcl]
} else {
  # Memories: a grid of their own. At the core pitch the 6.08 um profile
  # memory met about one M5 strap of each supply, and its current (4 mW,
  # about 6.3 mA a rail) crowded into those few M4 to M5 vias: the whole
  # run read 2.21% of drop there. Over each memory the M5 straps stand at a
  # quarter of the core pitch, so that each M4 supply pin takes vias every
  # 1.08 um, and the core's M6 straps take them down.
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$grid_pitch / 4}] -offset 0.3
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

pdngen
if {$design eq "frl_top"} {
  source [file join $flow_dir top_straps.tcl]
}

# The grid must reach the pins and every macro. Cells are checked once
# they are legally placed
check_supplies 1

save_stage 1_5_pdn
