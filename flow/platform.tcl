# Kit views, corner and stage checkpoints shared by the physical stages

set design $::env(DESIGN)
set build $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set partitions {frl_bank frl_ack}

# Corner of the session: ss unless CORNER names tt or ff
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
if {$corner ni {ss tt ff}} {
  error "unknown corner $corner"
}

# Memory macros
set memory_masters {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256}

# Threshold flavours that the netlist uses, from the cell name suffixes,
# and RVT always, for the taps
proc netlist_flavours {text} {
  set flavours R
  foreach {suffix flavour} {_ASAP7_75t_L L _ASAP7_75t_SL SL} {
    if {[string first "${suffix} " $text] >= 0} {
      lappend flavours $flavour
    }
  }
  return $flavours
}

proc flavour_tag {flavour} {
  return [dict get {R RVT L LVT SL SLVT} $flavour]
}

# The partitions' abstracts live in their own build folders beside ours
proc partition_view {name kind} {
  set folder [file join [file dirname $::build] $name]
  return [file join $folder $name.$kind]
}

proc read_lefs {flavours} {
  global platform_dir memory_masters design partitions
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$design eq "frl_top"} {
    foreach name $partitions {
      read_lef [partition_view $name lef]
    }
  }
}

# The flow works at the slow corner (SS, 0.63 V, 100 C). From the clock tree
# on, CORNERS names the slow and the fast corner together, so that repair
# sees hold at FF. The memories have a typical view only, which serves
# every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

proc read_libraries {flavours} {
  global platform_dir memory_masters design partitions corners
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach session_corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $session_corner] : {}}]
    set kit_corner [string toupper $session_corner]
    foreach flavour $flavours {
      set tag [flavour_tag $flavour]
      foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
        read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_[string map [list % $tag _C _$kit_corner] $group]
      }
    }
    foreach master $memory_masters {
      read_liberty {*}$corner_args $lib_dir/$master.lib
    }
    if {$design eq "frl_top"} {
      foreach name $partitions {
        read_liberty {*}$corner_args [partition_view $name $session_corner.lib]
      }
    }
  }
}

# Parasitic estimates: the kit's layer correlation, and M8 and M9 from the
# extraction rules, since the platform gives them no resistance (PSM-0021)
proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# Cells that repair and the spares may not use
# The kit's hold buffers (HB*xp67) are freed from the bar on *xp* cells:
# each gives the delay of several plain buffers, so hold repair needs fewer.
proc set_cell_restrictions {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
  unset_dont_use {HB*xp67_ASAP7*}
}

# Reading the synthesised netlist starts the floorplan. Every later stage
# starts from the previous stage's database
proc open_netlist {} {
  global build design
  set handle [open $build/synth.v]
  set text [read $handle]
  close $handle
  set flavours [netlist_flavours $text]
  read_lefs $flavours
  read_libraries $flavours
  read_verilog $build/synth.v
  link_design $design
  set_parasitics_model
  set_cell_restrictions
  return $flavours
}

proc open_stage {name} {
  global build
  set masters {}
  read_db $build/$name.odb
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters "[[$inst getMaster] getName] " 1
  }
  read_libraries [netlist_flavours [join [dict keys $masters]]]
  set_parasitics_model
  set_cell_restrictions
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# Constraints are read with every warning treated as an error, so that a
# constraint that matches nothing stops the flow instead of going unnoticed.
proc read_constraints {mode} {
  global design
  set sdc [file join [file dirname $::flow_dir] constraints $design.$mode.sdc]
  if {[info exists ::env(SDC_DIR)]} {
    set sdc [file join $::env(SDC_DIR) $design.$mode.sdc]
  }
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$warnings ne {}} {
    error "reading $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# check_setup prints what it finds: any line means an unconstrained
# endpoint, an unclocked register, a missing delay or a loop. An endpoint
# that only a path delay bounds (a reset synchroniser's first flop) counts
# as constrained, as sign-off counts it. Before the chains are stitched the
# open SI pins are left out.
proc check_constraints {{ignore {}}} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set items {}
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning:|:$} $line] || ($ignore ne {} && [regexp $ignore $line])} {
      continue
    }
    if {[regexp {^\S+/\S+$} $line]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        continue
      }
    }
    lappend items $line
  }
  if {$items ne {}} {
    error "check_setup is not clean: [llength $items] items, first [lindex $items 0]"
  }
}

# Floorplan settings are kept as properties of the block
proc set_setting {name value} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block flow_$name]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block flow_$name $value
}

proc setting {name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] flow_$name]
  if {$property eq "NULL"} {
    error "no floorplan setting $name"
  }
  return [$property getValue]
}

proc block_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every macro placed and fixed, inside the core and overlapping no other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [block_insts] {
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not placed and fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach {name other} $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [$inst getName] $box
  }
}

# Every supply pin on its net, and each net's grid whole
proc check_supplies {floorplanning} {
  global build
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning -error_file $build/grid_$net.rpt
    } else {
      check_power_grid -net $net -error_file $build/grid_$net.rpt
    }
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
