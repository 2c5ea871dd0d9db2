# Tarpit window ECO on the routed bank: spare gates, new wires, no cell moved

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

# Spares in order of use. A spare must still hang on its tie net, or an
# earlier ECO has taken it.
proc take_spare {kind} {
  global spares_used
  for {set index 0} {1} {incr index} {
    set inst [[ord::get_db_block] findInst spare_${kind}_$index]
    if {$inst eq "NULL"} {
      error "no free spare_${kind}_*"
    }
    set name [$inst getName]
    if {$name in $spares_used} {
      continue
    }
    set net [[$inst findITerm A1] getNet]
    if {$net ne "NULL" && [string match spare_low_* [$net getName]]} {
      lappend spares_used $name
      $inst setDoNotTouch 0
      return $inst
    }
  }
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

global_route -start_incremental

set spares_used {}
set retry_step [pin_net u_tarpit_unit.write_retry_step_reg D]

# The retry step already drives 18 pins from place956, and its path from
# the read data is within 25 ps of the period. A spare AO22 with both pairs
# tied together buffers it for the 15 new gates.
set buffer [take_spare ao22x1]
set step_net [odb::dbNet_create $block eco_retry_step]
attach $buffer A1 $retry_step
attach $buffer A2 $retry_step
attach $buffer Y $step_net
puts "eco: [$buffer getName] buffers [$retry_step getName]"

# AO21 first, then AO22 with both B pins on the frozen next state
for {set bit 0} {$bit < 15} {incr bit} {
  set register [lindex $registers $bit]
  set flop [find_inst $register]
  set frozen_d [pin_net $register D]
  set read_bit [pin_net u_tarpit.u_macro rd_out\[[expr {$window + $bit + 1}]\]]
  if {[llength [lsearch -all -glob $spares_used spare_ao21x1_*]] < 8} {
    set gate [take_spare ao21x1]
    set pins {A1 A2 B}
  } else {
    set gate [take_spare ao22x1]
    set pins {A1 A2 B1 B2}
  }
  set new_d [odb::dbNet_create $block eco_window_next_$bit]
  attach $gate A1 $step_net
  attach $gate A2 $read_bit
  foreach pin [lrange $pins 2 end] {
    attach $gate $pin $frozen_d
  }
  attach $gate Y $new_d
  attach $flop D $new_d
  puts "eco: $register/D from [$gate getName] on [$frozen_d getName], [$read_bit getName]"
}

foreach name $spares_used {
  [find_inst $name] setDoNotTouch 1
}

# No gate becomes dead: each frozen next state feeds its new gate.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $spares_used] spares used, [dict size $touched] nets to route again"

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

# Record of the spares
set handle [open $build/eco_cells.txt w]
foreach name $spares_used {
  set inst [find_inst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts $handle "$name [[$inst getMaster] getName] [join $pins { }]"
}
close $handle

save_stage 5_route
