# Synthesis of one level to ASAP7 cells at the slow corner
yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)

# Libraries
set cell_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib]]
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# The platform keeps the small xp cells out of mapping, and we keep out every
# flop without a scan twin, so that the physical stage can swap each flop
# for SDFH. ABC also buffers fanout with the fastest buffers it has, and SLVT
# buffers and inverters alone made a fifth of the cells, so those stay RVT or
# LVT and SLVT is left for logic on critical paths.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Sources
# The top takes the partitions as black boxes. The reader carries their
# parameters onto the instances, and netlist readers refuse those, so we
# drop them.
set blackboxes {}
if {$design eq "frl_top"} {
  set blackboxes {frl_bank frl_ack}
}
# Immediate assertions in the RTL are checks for simulation, and netlists
# carry no cells for them.
set slang_args {--ignore-assertions}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang --threads 4 --top $design {*}$slang_args {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $design
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# Generic synthesis
# We keep the designers' state encoding, so that registers keep the names
# that the RTL gives them.
synth -top $design -flatten -nofsm -noabc -extra-map flow/synth_carry.v
opt -purge

# Registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping
# ABC times each path from a register output to a register input against
# one target, so we take the flop's clock to output and setup (about 60 ps),
# the uncertainty and the 5% derate off the functional clk_core period.
set file [open constraints/frl_common.sdc]
regexp {core_period \[dict get \{func ([0-9.]+)} [read $file] -> period
close $file
set target [expr {round(($period - 60 - 28) / 1.05)}]
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 10"
close $file
abc -D $target -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Reports and netlist
check -assert -mapped
tee -o $build/synth.stat stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Threshold voltage mix
set counts {}
foreach flavour {L R SL} {
  regexp {[0-9]+} [tee -q -s result.string select -count t:*_ASAP7_75t_$flavour] count
  dict set counts $flavour $count
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set file [open $build/synth.stat a]
puts $file "\nStandard cells by threshold voltage"
dict for {flavour count} $counts {
  puts $file [format "  %-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file
