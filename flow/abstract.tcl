# Abstract of a level: LEF and a timing view a corner, for the top and for
# chip integration
#
# The views come from the routed and filled level with its extracted
# parasitics, so that the top's tree is balanced against the partition's
# real insertion delay. Views taken after global route gave about 40 ps more
# latency than the routed partition, and flat timing then missed hold by
# 153 ps.

source [file join [file dirname [info script]] platform.tcl]

open_stage 6_final
# write_timing_model counts the inputs' driving cell into every arc (25 ps
# on the clock ports), which the top then counts again. The constraints are
# therefore read with their set_driving_cell left out, and the view is
# written with ideal drive.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# The reset pins feed only synchronisers, which the constraints bound by a
# path delay alone, so the view would have no check on them and the top
# would see unconstrained endpoints. Timing them against the clock that
# synchronises them gives the view a setup check with the inner delay.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

read_spef $build/$design.spef

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
set view $build/$design.$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Outputs that a tie drives, through buffers or inverters, have no arc in
# the view. The top then sees unconstrained registers behind them, so the
# view states their constant value as the pin's function.
set constants {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master] || [string match TIEHI* $master]} {
      set value [expr {[string match TIEHI* $master] ^ $inverted}]
      dict set constants [$bterm getName] $value
      break
    }
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
}
set handle [open $view]
set text [read $handle]
close $handle
dict for {pin value} $constants {
  set group "pin(\"$pin\") \{\n      direction : output;"
  if {[string first $group $text] < 0} {
    error "no output pin $pin in $view"
  }
  set text [string map [list $group "$group\n      function : \"$value\";"] $text]
}
# The clock pins keep their clock tree path arcs, the partition's insertion
# delay, so that the top's tree is balanced against them.
set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "abstract: $view, [dict size $constants] constant outputs"

# With several corners in one session the fast view would take the slow
# clock-to-output, so the typical and fast views come from sessions of
# their own
if {![info exists ::env(CORNER)]} {
  foreach other {tt ff} {
    exec env CORNER=$other openroad -no_init -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr
  }
}
