# Crockett-FRL build, checks and sign-off

# Stage environment
#   DESIGN        level being built
#   BUILD         its build folder
#   PLATFORM_DIR  ASAP7 platform
#   LIB_DIR       unpacked slow-corner Liberty
#   FLOW_HOME     flow installation, from the machine

LEVELS := frl_bank frl_ack frl_top
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := build/lib
THREADS := 4
PYTHON := python3
STAGE := $(PYTHON) scripts/stage.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
stage_env = env DESIGN=$(1) BUILD=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) TMPDIR=/tmp

.PHONY: test lint libs tarpit-assertion check-frl_bank $(foreach level,$(LEVELS),synth-$(level) synth-timing-$(level) floorplan-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) repair-$(level) final-$(level) bench-$(level) early-$(level) abstract-$(level)) fix-frl_ack fix-frl_top
.DELETE_ON_ERROR:

# Continuous integration
# The three bench checks build the same bench, so they run side by side
# under make -j with the flow of the bank.
test: lint bench-frl_bank bench-frl_ack bench-frl_top early-frl_bank early-frl_ack early-frl_top check-frl_bank reset-x latency check-targets-case tarpit-assertion

# RTL lint
# The kit's flop and clock gate models stand in for the cells that the RTL
# instantiates. We waive their own warnings, and the missing timescales that
# their timescale makes Verilator report in our files.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	mkdir -p build
	printf '`verilator_config\nlint_off -file "%s"\n' $(CELL_MODELS) > build/lint.vlt
	for level in $(LEVELS); do \
	  verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module $$level \
	    build/lint.vlt rtl/*.sv macros/*.v -v $(CELL_MODELS) || exit 1; \
	done

# The tarpit unit's end request assertion, on its own: one end request
# while the unit is busy must run to the end, and a second one while the
# first waits must stop the run, with the registers started at all ones and
# at random.
TARPIT_HARNESS := tests/cases/tarpit_end_overrun/harness.sv
tarpit_harness = verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module harness -Mdir build/tarpit_assertion/$(1) $(2) $(TARPIT_HARNESS) rtl/frl_tarpit_unit.sv \
  rtl/frl_clock_gate.sv -v $(CELL_MODELS) > build/tarpit_assertion/$(1).build.log 2>&1

tarpit-assertion:
	rm -rf build/tarpit_assertion
	mkdir -p build/tarpit_assertion
	$(call tarpit_harness,one,)
	$(call tarpit_harness,overrun,-DOVERRUN)
	for reset in 1 2; do \
	  build/tarpit_assertion/one/Vharness +verilator+rand+reset+$$reset +verilator+seed+5 > build/tarpit_assertion/one.$$reset.log 2>&1 \
	    && grep -q "harness: end of run" build/tarpit_assertion/one.$$reset.log \
	    || { echo "tarpit-assertion: one end request did not run cleanly (reset $$reset)"; cat build/tarpit_assertion/one.$$reset.log; exit 1; }; \
	  if build/tarpit_assertion/overrun/Vharness +verilator+rand+reset+$$reset +verilator+seed+5 > build/tarpit_assertion/overrun.$$reset.log 2>&1; then \
	    echo "tarpit-assertion: a second end request while one waits was not caught (reset $$reset)"; exit 1; fi; \
	  grep -q "Assertion failed in harness.u_unit" build/tarpit_assertion/overrun.$$reset.log \
	    || { echo "tarpit-assertion: the overrun run failed for another reason (reset $$reset)"; cat build/tarpit_assertion/overrun.$$reset.log; exit 1; }; \
	done
	echo "tarpit-assertion: passed"

# Liberty
# Yosys's ABC reads no compressed Liberty, so the slow corner is unpacked once.
libs: $(LIB_DIR)/.unpacked

$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*; do \
	  zcat -f $$lib > $(LIB_DIR)/$$(basename $$lib .gz); \
	done
	touch $@

# Synthesis
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/synth_carry.v constraints/frl_common.sdc

$(foreach level,$(LEVELS),synth-$(level)): synth-%: libs
	@$(STAGE) --stamp build/$*/synth.stamp --log build/$*/synth.log --inputs $(SYNTH_INPUTS) \
	  --outputs build/$*/synth.v build/$*/synth.stat -- $(call stage_env,$*) yosys -c flow/synth.tcl

$(foreach level,$(LEVELS),synth-timing-$(level)): synth-timing-%: synth-%
	$(call stage_env,$*) sta -no_init -no_splash -exit flow/synth_timing.tcl

# Floorplan
# The physical scripts share flow/platform.tcl and flow/scan.tcl. The top's
# floorplan also reads the partitions' abstracts.
PHYSICAL_INPUTS := flow/platform.tcl flow/scan.tcl flow/clock_gates.tcl
# The top's own grid and clock tree, read by the top's stages alone, and
# the partitions' views, which every stage of the top reads: a stage that
# times the top must run again when a partition's timing view changes, even
# where the floorplan comes out the same.
PARTITION_VIEWS := $(foreach partition,frl_bank frl_ack,$(foreach file,lef ss.lib tt.lib ff.lib,build/$(partition)/$(partition).$(file)))
TOP_INPUTS := flow/top_pdn.tcl flow/top_straps.tcl flow/top_clock.tcl $(PARTITION_VIEWS)
level_inputs = $(if $(filter frl_top,$(1)),$(TOP_INPUTS))
CONSTRAINTS = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/frl_common.sdc constraints/frl_async.sdc
ABSTRACTS := $(foreach partition,frl_bank frl_ack,build/$(partition)/$(partition).lef build/$(partition)/$(partition).ss.lib)

# physical_stage LEVEL, STAGE, INPUT, OUTPUTS, MORE INPUTS
physical_stage = $(STAGE) --stamp build/$(1)/$(2).stamp --log build/$(1)/$(2).log \
  --inputs $(3) flow/$(2).tcl $(PHYSICAL_INPUTS) $(call level_inputs,$(1)) $(5) --outputs $(4) \
  -- $(call stage_env,$(1)) $(OPENROAD) flow/$(2).tcl

floorplan-frl_bank floorplan-frl_ack: floorplan-%: synth-%
floorplan-frl_top: synth-frl_top abstract-frl_bank abstract-frl_ack

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%:
	@$(call physical_stage,$*,floorplan,build/$*/synth.v,build/$*/1_floorplan.odb,$(if $(filter frl_top,$*),$(ABSTRACTS)))
	@$(call physical_stage,$*,macros,build/$*/1_floorplan.odb,build/$*/1_2_macros.odb)
	@$(call physical_stage,$*,pins,build/$*/1_2_macros.odb,build/$*/1_3_pins.odb,flow/pin_order.txt)
	@$(call physical_stage,$*,tapcell,build/$*/1_3_pins.odb,build/$*/1_4_tapcell.odb)
	@$(call physical_stage,$*,pdn,build/$*/1_4_tapcell.odb,build/$*/1_5_pdn.odb)

# Placement
$(foreach level,$(LEVELS),place-$(level)): place-%: floorplan-%
	@$(call physical_stage,$*,place,build/$*/1_5_pdn.odb,build/$*/2_place.odb,$(call CONSTRAINTS,$*))

# Clock tree
# From the clock tree on, each session holds the slow and the fast corner,
# so that repair sees hold at FF.
late_stage = $(STAGE) --stamp build/$(1)/$(2).stamp --log build/$(1)/$(2).log \
  --inputs $(3) flow/$(2).tcl $(PHYSICAL_INPUTS) $(call level_inputs,$(1)) $(call CONSTRAINTS,$(1)) $(5) --outputs $(4) \
  -- $(call stage_env,$(1)) CORNERS="ss ff" $(OPENROAD) flow/$(2).tcl

# The top's repairs give its data inputs a hold margin (flow/top_hold.tcl)
hold_inputs = $(if $(filter frl_top,$(1)),flow/top_hold.tcl)
$(foreach level,$(LEVELS),cts-$(level)): cts-%: place-%
	@$(call late_stage,$*,cts,build/$*/2_place.odb,build/$*/3_cts.odb,$(call hold_inputs,$*))

# Global route with repair and antenna diodes
$(foreach level,$(LEVELS),grt-$(level)): grt-%: cts-%
	@$(call late_stage,$*,grt,build/$*/3_cts.odb,build/$*/4_grt.odb,$(call hold_inputs,$*))

# Detailed route, on more threads: the router scales with them. The ACK
# partition and the top route with nothing beside them and on the critical
# path of a whole run, so they take 12; the bank keeps the 7 of its record.
# The count is pinned for each level, since the router repeats exactly only
# at a fixed count.
ROUTE_THREADS := 7
route_threads = $(if $(filter frl_ack frl_top,$(1)),12,$(ROUTE_THREADS))
# The ACK partition repairs timing on its guides before routing, with both
# corners and its constraints
route_constraints = $(if $(filter frl_ack,$(1)),$(call CONSTRAINTS,$(1)))
route_corners = $(if $(filter frl_ack,$(1)),CORNERS="ss ff")
$(foreach level,$(LEVELS),route-$(level)): route-%: grt-%
	@$(STAGE) --stamp build/$*/route.stamp --log build/$*/route.log \
	  --inputs build/$*/4_grt.odb flow/route.tcl $(PHYSICAL_INPUTS) $(call level_inputs,$*) $(call route_constraints,$*) --outputs build/$*/5_route.odb \
	  -- $(call stage_env,$*) $(call route_corners,$*) openroad -no_init -no_splash -exit -threads $(call route_threads,$*) flow/route.tcl

# Final database and hand-off views: netlist, SPEF, SDC of both modes and
# GDS. The top's GDS takes in the partitions'.
FINAL_OUTPUTS = $(foreach file,6_final.odb 6_final.v $(1).spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds 6_final.png,build/$(1)/$(file))
PARTITION_GDS := build/frl_bank/6_final.gds build/frl_ack/6_final.gds
final-frl_top: $(foreach partition,frl_bank frl_ack,final-$(partition))

# Repair on the routed database with its extracted parasitics, where timing
# or slew misses; otherwise the routed database passes on unchanged
$(foreach level,$(LEVELS),repair-$(level)): repair-%: route-%
	@$(STAGE) --stamp build/$*/repair.stamp --log build/$*/repair.log \
	  --inputs build/$*/5_route.odb flow/repair.tcl $(PHYSICAL_INPUTS) $(call level_inputs,$*) $(call CONSTRAINTS,$*) --outputs build/$*/5_repair.odb \
	  -- $(call stage_env,$*) CORNERS="ss ff" openroad -no_init -no_splash -exit -threads $(call route_threads,$*) flow/repair.tcl

# Electrical fix on the routed database (flow/fix.tcl): the ACK partition's
# routed runs read slew misses at the job entries' register outputs and
# one clock leaf over the clock slew bar, which threshold swaps do not
# reach. New buffers and split clock leaves are placed with every other
# cell locked, and their nets routed again. The ACK partition's final stage
# starts from the fixed database.
fix-frl_ack: repair-frl_ack
	@$(STAGE) --stamp build/frl_ack/fix.stamp --log build/frl_ack/fix.log \
	  --inputs build/frl_ack/5_repair.odb flow/fix.tcl $(PHYSICAL_INPUTS) $(call CONSTRAINTS,frl_ack) --outputs build/frl_ack/5_fix.odb \
	  -- $(call stage_env,frl_ack) CORNERS="ss ff" openroad -no_init -no_splash -exit -threads $(call route_threads,frl_ack) flow/fix.tcl

# Hold fix of the top on the routed database (flow/top_fix.tcl): the
# stages from global route on read the constraints before the parasitics,
# so their port budgets hang on another register than sign-off's, and at
# the top's FF corner they read the input paths' hold 8 ps better than
# sign-off does.
# This stage times hold at FF alone in sign-off's order; register pins
# under its target get a hold buffer, placed with every other cell locked,
# and their nets are routed again by flow/fix.tcl's routing session. The
# top's final stage starts from the fixed database.
fix-frl_top: repair-frl_top
	@$(STAGE) --stamp build/frl_top/fix.stamp --log build/frl_top/fix.log \
	  --inputs build/frl_top/5_repair.odb flow/top_fix.tcl flow/fix.tcl $(PHYSICAL_INPUTS) $(TOP_INPUTS) $(call CONSTRAINTS,frl_top) \
	  --outputs build/frl_top/5_fix.odb \
	  -- $(call stage_env,frl_top) openroad -no_init -no_splash -exit -threads $(call route_threads,frl_top) flow/top_fix.tcl

final-frl_bank: repair-frl_bank
	@$(call physical_stage,frl_bank,final,build/frl_bank/5_repair.odb,$(call FINAL_OUTPUTS,frl_bank),$(call CONSTRAINTS,frl_bank) flow/layout_image.py)

final-frl_top: fix-frl_top
	@$(STAGE) --stamp build/frl_top/final.stamp --log build/frl_top/final.log \
	  --inputs build/frl_top/5_fix.odb flow/final.tcl $(PHYSICAL_INPUTS) $(TOP_INPUTS) $(call CONSTRAINTS,frl_top) flow/layout_image.py \
	  $(ABSTRACTS) $(PARTITION_GDS) --outputs $(call FINAL_OUTPUTS,frl_top) \
	  -- $(call stage_env,frl_top) ROUTED=5_fix $(OPENROAD) flow/final.tcl

final-frl_ack: fix-frl_ack
	@$(STAGE) --stamp build/frl_ack/final.stamp --log build/frl_ack/final.log \
	  --inputs build/frl_ack/5_fix.odb flow/final.tcl $(PHYSICAL_INPUTS) $(call CONSTRAINTS,frl_ack) flow/layout_image.py \
	  --outputs $(call FINAL_OUTPUTS,frl_ack) \
	  -- $(call stage_env,frl_ack) ROUTED=5_fix $(OPENROAD) flow/final.tcl

# Views of a level: LEF, and Liberty of the routed level with its extracted
# parasitics, one session a corner. The top uses the partitions'; the
# top's own are for chip integration.
abstract-frl_bank abstract-frl_ack abstract-frl_top: abstract-%: final-%
	@$(call physical_stage,$*,abstract,build/$*/6_final.odb,$(foreach file,lef ss.lib tt.lib ff.lib,build/$*/$*.$(file)),$(call CONSTRAINTS,$*) build/$*/$*.spef)

# Sign-off
# Each run writes to a folder of its own, so that the whole sign-off run of a
# level keeps build/signoff/NAME.
SIGNOFF := signoff run -j $(THREADS)

# Mutants draw over each level's own RTL, so every level runs its own.
$(foreach level,$(LEVELS),bench-$(level)): bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/$*.bench

early-frl_bank: place-frl_bank
	$(SIGNOFF) signoff/frl_bank.toml --early build/frl_bank/2_place.odb --out build/signoff/frl_bank.early

early-frl_ack early-frl_top: early-%: synth-%
	$(SIGNOFF) signoff/$*.toml --early build/$*/synth.v --out build/signoff/$*.early

# Floorplan and scan targets
check-frl_bank: place-frl_bank
	$(PYTHON) scripts/check_floorplan.py frl_bank

# Whole sign-off
# Every level from the checkout to GDS, the whole sign-off run of each, then
# the project's own checks. The partitions run before the top, whose levels
# check reads their runs.
.PHONY: signoff signoff-frl_bank signoff-frl_ack signoff-frl_top checks
SIGNOFF_THREADS := 7
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS :=
# The ECO (eco/eco.mk) is built from the frozen levels and signed off after
# them, with the project's own checks on its build.
signoff: signoff-frl_bank signoff-frl_ack signoff-frl_top abstract-frl_top checks signoff-eco eco-checks

# signoff_run NAME: the whole run, its printed lines kept in build/signoff/NAME.txt
signoff_run = mkdir -p build/signoff; signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/$(1).toml \
  --out build/signoff/$(1) > build/signoff/$(1).txt 2>&1; status=$$?; cat build/signoff/$(1).txt; exit $$status

signoff-frl_bank signoff-frl_ack: signoff-%: final-% abstract-%
	$(call signoff_run,$*)

signoff-frl_top: final-frl_top signoff-frl_bank signoff-frl_ack bumps-check
	$(call signoff_run,frl_top)

# Bump feed points
# The top's ir check takes its supplies at the bumps, as the points on the
# M9 straps that signoff/frl_top_bumps.toml lists. make bumps writes that
# file from the top's floorplan, and bumps-check fails when the committed
# file is not what the floorplan gives.
BUMPS := signoff/frl_top_bumps.toml
.PHONY: bumps bumps-check
bumps: floorplan-frl_top
	ODB=build/frl_top/1_5_pdn.odb OUTPUT=$(BUMPS) $(OPENROAD) flow/bumps.tcl

bumps-check: floorplan-frl_top
	mkdir -p build/checks
	ODB=build/frl_top/1_5_pdn.odb OUTPUT=build/checks/frl_top_bumps.toml $(OPENROAD) flow/bumps.tcl
	diff -q $(BUMPS) build/checks/frl_top_bumps.toml || { echo "$(BUMPS) is not what the top's floorplan gives: run make bumps"; exit 1; }

# The project's own checks: each runs on the design, and each is seen to fail
# on its bad case, whose misses must match the case's expected lines.
.PHONY: scan-flush scan-flush-broken reset-x latency flat-timing flat-timing-case check-targets check-targets-case
checks: scan-flush scan-flush-broken reset-x latency flat-timing flat-timing-case check-targets check-targets-case tarpit-assertion

# expect_misses OUTPUT, EXPECTED: every MISS line of EXPECTED starts a line of OUTPUT
expect_misses = grep '^MISS' $(2) | while read -r line; do \
  grep -q -F -- "$$line" $(1) || { echo "expected miss not reported: $$line"; exit 1; }; done

scan-flush: final-frl_top
	$(PYTHON) scripts/scan_flush.py frl_bank
	$(PYTHON) scripts/scan_flush.py frl_ack
	$(PYTHON) scripts/scan_flush.py frl_top

scan-flush-broken: final-frl_bank
	$(PYTHON) scripts/scan_flush.py --broken tests/cases/scan_broken_chain

reset-x:
	$(PYTHON) scripts/reset_x_sim.py --expect-x tests/cases/reset_x_unreset_flag
	$(PYTHON) scripts/reset_x_sim.py

latency:
	$(PYTHON) scripts/latency.py --bad tests/cases/latency_extra_stage
	$(PYTHON) scripts/latency.py

flat-timing: final-frl_top
	$(PYTHON) scripts/flat_timing.py --spef build/NAME/NAME.spef --out build/flat

flat-timing-case: final-frl_top
	mkdir -p build/checks
	if $(PYTHON) scripts/flat_timing.py --spef build/NAME/NAME.spef --corners ss --modes func \
	  --sdc tests/cases/flat_timing_short_period/frl_top.MODE.sdc --out build/checks/flat_case > build/checks/flat_case.txt 2>&1; then \
	  echo "flat timing passed a period that is too short"; exit 1; fi
	$(call expect_misses,build/checks/flat_case.txt,tests/cases/flat_timing_short_period/expected.txt)

check-targets: signoff-frl_top
	$(PYTHON) scripts/check_targets.py

check-targets-case:
	mkdir -p build/checks
	if $(PYTHON) scripts/check_targets.py --build tests/cases/targets_over_limits > build/checks/targets_case.txt 2>&1; then \
	  echo "the target check passed a layout over its limits"; exit 1; fi
	$(call expect_misses,build/checks/targets_case.txt,tests/cases/targets_over_limits/expected.txt)

# Hand-off views
include handoff.mk
include eco/eco.mk
