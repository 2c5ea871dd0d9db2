# Flat timing of frl_top and its partitions, one corner and one mode a session

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {ss ff} || $mode ni {func shift}} {
  error "flat_timing: unknown corner $corner or mode $mode"
}

# Inputs
# NAME, CORNER and MODE in a pattern stand for the level, the corner and the mode.
set netlist_pattern [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/NAME/6_final.v"}]
set spef_pattern [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/NAME/NAME.CORNER.spef"}]
set sdc_pattern [expr {[info exists ::env(SDC)] ? $::env(SDC) : "build/frl_top/6_final.MODE.sdc"}]

proc level_file {pattern level} {
  set path [string map [list NAME $level CORNER $::corner MODE $::mode] $pattern]
  if {![file exists $path]} {
    error "flat_timing: $path not found"
  }
  return $path
}

set partitions {u_bank0 frl_bank u_bank1 frl_bank u_bank2 frl_bank u_bank3 frl_bank u_ack frl_ack}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256}

# Liberty
# The flop libraries go first, since the session takes its units (ps, fF)
# from the first Liberty read. The macros have a typical view only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [string toupper $corner]
foreach group {SEQ_%_C_nldm_220123.lib AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $flavour _C _$kit_corner] $group]
  }
}
foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $lib
}

# Netlists
foreach level {frl_bank frl_ack frl_top} {
  read_verilog [level_file $netlist_pattern $level]
}
link_design frl_top

# Parasitics
read_spef [level_file $spef_pattern frl_top]
foreach {instance level} $partitions {
  read_spef -path $instance [level_file $spef_pattern $level]
}

# Constraints
# The top's SDC takes its port budgets from the mean arrival of the built
# clock tree, through the register nearest that mean. The constraints read
# here are those that the top's final stage wrote, which name the register
# that the top's own session chose. The source constraints, read in the flat
# netlist, would take the mean over every partition register as well and
# move every port budget with it: in a trial the flat session's reference
# sat at 456 ps at SS, 126 ps ahead of the descriptor port registers, and
# flat timing missed hold there by 22.8 ps, which the top's own run passes.
# With the written constraints the same trial's port paths passed.
set ::clock_tree_built 1
read_sdc [level_file $sdc_pattern frl_top]
set_propagated_clock [all_clocks]

# The partitions' own SDC derates their macros by 10%, since the macros
# have a typical view only. The top's SDC sees the partitions as blocks and
# has no such lines, so they are repeated here.
set macros [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

puts "flat_timing: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "flat_timing: hold wns [sta::format_time [sta::worst_slack_cmd min] 3] tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"

# Annotation
# A driver with no load has no net in the SPEF and counts as dangling.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set dangling 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "flat_timing: driver $name of the annotation report not found"
    }
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[load_count $pin] == 0} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
}
puts "flat_timing: annotation unannotated [llength $unannotated] partial [llength $partial] dangling $dangling"
foreach name [lrange [concat $unannotated $partial] 0 9] {
  puts "flat_timing: not annotated $name"
}

# Macro derate
# The access delay of each memory's first instance, from its clock pin to
# an output, must come out of the timer at 1.10 (late) and 0.90 (early)
# times the arc delay of the same transition.
proc path_increment {pin side} {
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_checks -through $pin -path_delay $side -format full -digits 4
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[string first " $name (" $line] >= 0 && [regexp {^\s*(-?[\d.]+)\s+\S+\s+([v^])\s} $line -> increment transition]} {
      return [list $increment $transition]
    }
  }
  return {}
}

proc arc_delay {edge transition side} {
  foreach arc [$edge timing_arcs] {
    if {[$arc to_edge] eq $transition} {
      set delays [$edge arc_delay_strings $arc 0 4]
      return [expr {$side eq "max" ? [lindex $delays end] : [lindex $delays 0]}]
    }
  }
  return ""
}

foreach master $macro_masters {
  set inst [lindex [get_cells -hierarchical -quiet -filter "ref_name==$master"] 0]
  set ratios {}
  foreach clock_pin [expr {$inst eq "" ? {} : [get_pins -of_objects $inst -filter "is_clock==1"]}] {
    foreach edge [get_timing_edges -from $clock_pin] {
      if {[$edge role] ne "Reg Clk to Q"} {
        continue
      }
      foreach side {max min} {
        lassign [path_increment [$edge to_pin] $side] increment transition
        if {$increment eq ""} {
          break
        }
        lappend ratios $side [format %.4f [expr {$increment / [arc_delay $edge $transition $side]}]]
      }
      if {[llength $ratios] == 4} {
        break
      }
      set ratios {}
    }
    if {$ratios ne {}} {
      break
    }
  }
  puts "flat_timing: derate $master [expr {$ratios eq {} ? "none" : $ratios}]"
}

# Reports
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts "flat_timing: done"
