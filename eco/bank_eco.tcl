# Tarpit window ECO on the routed bank

source [file join [file dirname [info script]] .. flow platform.tcl]

open_stage 6_frozen
set block [ord::get_db_block]
set top_layer M6
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The database keeps the netlist's bus brackets escaped in register names
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# The nets whose pins change lose their wires before the reroute
set touched {}
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Changed cones
# Synthesis names the window field of the write stage (write_entry[80:65])
# after the job bus that it drives, rsp_data[84:69]. Bits 0 to 14 change,
# bit 15 keeps its cone. A retry step only comes without a fresh start, so
# the new next state is the frozen one with the next read bit ORed in under
# the retry step:
#   D = frozen_D | (retry_step & read_data[WINDOW + bit + 1])
set window 65
set registers {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend registers rsp_data\[[expr {$window + $bit + 4}]\]_reg
}

# The patch must cover exactly the cones that the resynthesis changed
set handle [open $build/changed_cones.txt]
set changed {}
foreach {match pin} [regexp -all -inline -line {^changed (\S+)$} [read $handle]] {
  lappend changed $pin
}
close $handle
set patched {}
foreach register $registers {
  lappend patched $register/D
}
if {[lsort $changed] ne [lsort $patched]} {
  error "the resynthesis changed [lsort $changed], the script patches [lsort $patched]"
}

# New cells beside the changed flops
# The spare gates stand 50 to 80 um south of this cone (the flops at y 96
# to 111 um, the retry step's buffer at 128 um, the spares at 49 um). Wired
# through them, the retry step reached the window flops 179 ps after the
# clock edge, so the gates are added at the flops instead, in gaps cut into
# the fill, and the spares stay tied for a later ECO.
set core_row [lindex [$block getRows] 0]
set row_height [[$core_row getSite] getHeight]
set site_width [[$core_row getSite] getWidth]
set added {}
set removed_fill {}
proc add_cell {master name x y} {
  global block added removed_fill row_height
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $width - [dbu 1.0] && [$box xMin] < $x + 2 * $width + [dbu 1.0] &&
        [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      lappend removed_fill [$other getName]
      odb::dbInst_destroy $other
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

global_route -start_incremental

# The retry step already drives 18 pins from one BUFx3, and its path from
# the memory's read data has 25 ps of slack, so a buffer of its own beside
# that BUFx3 drives the 15 new gates.
set retry_step [pin_net u_tarpit_unit.write_retry_step_reg D]
set source_buffer ""
foreach iterm [$retry_step getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_buffer [$iterm getInst]
  }
}
set location [$source_buffer getLocation]
set buffer [add_cell BUFx4_ASAP7_75t_L eco_retry_step_buffer [lindex $location 0] [lindex $location 1]]
set step_net [odb::dbNet_create $block eco_retry_step]
attach $buffer A $retry_step
attach $buffer Y $step_net

for {set bit 0} {$bit < 15} {incr bit} {
  set register [lindex $registers $bit]
  set flop [find_inst $register]
  set frozen_d [pin_net $register D]
  set read_bit [pin_net u_tarpit.u_macro rd_out\[[expr {$window + $bit + 1}]\]]
  set location [$flop getLocation]
  set gate [add_cell AO21x1_ASAP7_75t_L eco_window_gate_$bit [lindex $location 0] [lindex $location 1]]
  set new_d [odb::dbNet_create $block eco_window_next_$bit]
  attach $gate A1 $step_net
  attach $gate A2 $read_bit
  attach $gate B $frozen_d
  attach $gate Y $new_d
  attach $flop D $new_d
  puts "eco: $register/D from [$gate getName] on [$frozen_d getName], [$read_bit getName]"
}
global_connect

# Only the new cells move into the gaps
set unlocked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$failed} {
  error "placement is not legal after the ECO: $message"
}
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells taken out"

# No gate becomes dead: each frozen next state feeds its new gate.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

set drc $build/5_route_drc.rpt
set route_args [list -output_drc $drc -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $build/5_route_antennas.rpt

set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $violations routing violations"
if {$violations > 0} {
  save_stage 5_route_failed
  error "detailed route leaves $violations violations, see $drc"
}

# Record of the new cells and the fill taken out for them
set handle [open $build/eco_cells.txt w]
foreach inst $added {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  set location [$inst getLocation]
  puts $handle [format "added %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex $location 0]] [microns [lindex $location 1]] [join $pins { }]]
}
foreach name $removed_fill {
  puts $handle "fill $name"
}
close $handle

save_stage 5_route
