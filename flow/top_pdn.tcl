# Top grid: M8 and M9 straps from the bumps, and the drop onto the
# partitions' M6 supply pins

# The bumps land on the M9 straps, each rail's on a 50 um pitch. M8 and M9
# carry only the supplies, so their straps are as wide as the deck allows
# (2 um, M8.W.5 and M9.W.5) with more than the 1 um that wide metal must
# keep apart (M8.S.8 and M9.S.8). At a 6.4 um pitch every 16 um pad covers
# two or three straps of its rail, and a strap of each rail crosses the
# worst bank's token-macro column (16 mW in 8.4 x 134 um).
set strap_width 2.0
set strap_pitch 6.4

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
