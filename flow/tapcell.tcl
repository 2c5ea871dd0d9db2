# Well taps and end caps

source [file join [file dirname [info script]] platform.tcl]

open_stage 1_3_pins
set block [ord::get_db_block]
set halo [setting halo]

# Taps 25 um apart in a checkerboard keep every cell well inside the
# kit's 30 um from a tap along both of its wells
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo -halo_width_y $halo

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
  }
}
puts "tapcell: $taps taps and end caps"

save_stage 1_4_tapcell
