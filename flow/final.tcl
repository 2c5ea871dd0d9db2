# Fill, final database, hand-off views and GDS: netlist, SPEF, SDC, DEF,
# GDS and the layout picture

source [file join [file dirname [info script]] platform.tcl]

# The routed database after its repair, or, for an ECO, the one that the
# ECO routed (ROUTED)
open_stage [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_repair"}]
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Fill and decap. Each threshold flavour's implant needs fill of its own
# flavour, so every flavour in the database gives its fill cells.
set fillers {}
foreach flavour {R L SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    if {[[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend fillers ${kind}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fillers
global_connect
utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
utl::teeStringEnd
if {$failed} {
  error "placement is not legal after fill: $message"
}

save_stage 6_final

# The DEF, from which the GDS is streamed, is written before extraction,
# which drops the router's patch wires from the database
write_def $build/6_final.def

# Netlist without the cells that have no logic
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/6_final.v

# Parasitics, from the kit's extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$design.spef

# Constraints of both modes, as the tools read them with the tree built
set ::clock_tree_built 1
foreach mode {func shift} {
  read_constraints $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $build/6_final.$mode.sdc
}
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/$design.spef

set report $build/6_final_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# GDS: the kit's cells, and at the top the partitions' GDS, merged into the
# routed DEF. The memories have no layout in the kit, so their cells stay
# empty. The layout reader finds its LEFs relative to the DEF, so the
# technology file is written beside it.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds {}
foreach lib [[ord::get_db] getLibs] {
  set name [$lib getName]
  if {$name in $partitions} {
    lappend lefs [partition_view $name lef]
    lappend gds [file join [file dirname $build] $name 6_final.gds]
  } elseif {[file exists $platform_dir/lef/$name.lef]} {
    lappend lefs $platform_dir/lef/$name.lef
  }
}
foreach flavour {R L SL} {
  lappend gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
exec env {GDS_ALLOW_EMPTY=fake(ram|regfile).*} klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds " "] -rd seal_file= -rd layer_map= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: $build/6_final.gds"

# Layout picture
set die [$block getDieArea]
set height 900
set width [expr {round($height * [$die dx] / double([$die dy]))}]
exec klayout -zz -r $flow_dir/layout_image.py -rd layout=$build/6_final.def -rd lefs=[join $lefs ,] \
  -rd out=$build/6_final.png -rd width=$width -rd height=$height -rd wires=M2,M3,M4,M5,M6,M7
puts "final: picture $build/6_final.png"
