# Timing of a synthesised netlist, ideal clocks and no wires
set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# The flop library goes first, since the session takes its units (ps, fF)
# from the first Liberty read.
foreach flavour {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib]] {
    read_liberty $lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.$mode.sdc

# Reports
set report $build/synth_timing.$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
check_setup -verbose >> $report
puts "$design $mode: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
