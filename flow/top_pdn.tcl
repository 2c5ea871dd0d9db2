# Top grid: M8 and M9 straps from the bumps, and the drop onto the
# partitions' M6 supply pins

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
# cut pitches keep the arrays to the deck's via spacing. A stack is drawn
# as wide as its crossing, while M6 may be at most 0.64 um tall and M7 at
# most 0.64 um wide, so each array is held to four rows or columns of cuts
# (M6.W.2 and M7.W.2 in the first whole run).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 supply pins take stacked vias from every M9 strap
# that crosses them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
