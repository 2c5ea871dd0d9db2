# Both netlists of a level cut at every flop, clock gate and macro, as AIGs
yosys -import

set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
set out $::env(CONES_OUT)

# Flops, clock gates and macros stay boxes, the logic gets its function
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib]] {
  if {[string match *_SEQ_* $lib]} {
    read_liberty -lib $lib
  } else {
    read_liberty -ignore_miss_func $lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

foreach {name netlist} [list frozen $::env(FROZEN_NETLIST) patched $::env(PATCHED_NETLIST)] {
  read_verilog $netlist
  yosys rename $::env(DESIGN) $name
}
hierarchy -check
flatten frozen patched

# Each box's inputs become outputs (instance.PIN) and its outputs inputs, so
# every output is the fan-in cone of one register or macro pin. Inner net
# names differ between the two runs of ABC, so only ports keep their names.
foreach module {frozen patched} {
  expose -evert $module/t:*DFF* $module/t:SDF* $module/t:ICG* $module/t:DHL* $module/t:DLL* $module/t:fake*
  yosys rename -hide $module/w:* $module/x:* %d
  select -module $module
  techmap
  opt_clean
  aigmap
  select -clear
  design -save both
  hierarchy -top $module
  write_aiger -map $out/$module.map $out/$module.aig
  design -load both
}
