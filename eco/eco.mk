# Tarpit window ECO on a patched copy of the checkout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/spec.patch eco/rtl.patch eco/model.patch eco/bench.patch
ECO_LEVELS := frl_bank frl_top
ECO_CHECKS := lock,design,bench,mutants,coverage
ECO_OUT := $(ECO_DIR)/signoff
ECO_CASE_RULE := --halve-window
ECO_SIGNOFF := signoff run -j 3
PYTHON ?= python3

.PHONY: eco-src eco-cases eco-bench

# Copy and patches
# The copy is rebuilt on every call, since it takes about a second. Hunks
# must match their context exactly (no fuzz), and may only move by the
# lines that other changes add or remove above them.
eco-src:
	rm -rf $(ECO_SRC) $(ECO_SRC).tar
	mkdir -p $(ECO_SRC)
	git ls-files -z > $(ECO_SRC).files
	tar --null -T $(ECO_SRC).files -cf $(ECO_SRC).tar
	tar -xf $(ECO_SRC).tar -C $(ECO_SRC)
	rm $(ECO_SRC).tar
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file > $(ECO_SRC).patch.log 2>&1; \
	  status=$$?; \
	  cat $(ECO_SRC).patch.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "eco-src: $$file does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done

# Case files
# The patched generator must write exactly the case files that bench.patch
# holds, and the model's own tests must pass.
eco-cases: eco-src
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_SRC) && $(PYTHON) -m unittest -q
	cd $(ECO_SRC) && $(PYTHON) model/generate.py $(ECO_CASE_RULE) --root $(CURDIR)/$(ECO_DIR)/cases
	for folder in $(ECO_DIR)/cases/tests/cases/*; do \
	  diff -r -q $$folder $(ECO_SRC)/tests/cases/$$(basename $$folder) || exit 1; \
	done

# Bench, mutants and coverage
# The levels run one after the other to stay on three cores. A failure of
# the first still lets the second run.
eco-bench: eco-src
	failed=""; \
	for level in $(ECO_LEVELS); do \
	  (cd $(ECO_SRC) && $(ECO_SIGNOFF) signoff/$$level.toml --only $(ECO_CHECKS) --out $(CURDIR)/$(ECO_OUT)/$$level) \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-bench: failed at$$failed"; \
	  exit 1; \
	fi

# Physical ECO of the bank
# The ECO starts from the frozen bank's routed and filled database, which
# make abstract-frl_bank builds or finds up to date, and never writes there. Synthesis
# runs in the patched copy exactly as the frozen flow runs it. The frozen
# flow's repair stage then reads the patched and routed bank's extracted
# timing and swaps threshold flavours in place where a path misses, which
# keeps every cell where it stands and every wire as routed.
ECO_BANK := $(ECO_DIR)/build/frl_bank
ECO_STAGE_ENV := env DESIGN=frl_bank BUILD=$(ECO_BANK) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) TMPDIR=/tmp
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads 4
ECO_VIEWS := $(foreach file,6_final.odb 6_final.v frl_bank.spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds 6_final.png,$(ECO_BANK)/$(file))

.PHONY: eco-frl_bank

eco-frl_bank: eco-src libs abstract-frl_bank
	mkdir -p $(ECO_BANK) $(ECO_DIR)/frozen
	cmp -s build/frl_bank/6_final.odb $(ECO_DIR)/frozen/frl_bank.odb || cp build/frl_bank/6_final.odb $(ECO_DIR)/frozen/frl_bank.odb
	cmp -s build/frl_bank/synth.v $(ECO_DIR)/frozen/synth.v || cp build/frl_bank/synth.v $(ECO_DIR)/frozen/synth.v
	cmp -s $(ECO_DIR)/frozen/frl_bank.odb $(ECO_BANK)/6_frozen.odb || cp $(ECO_DIR)/frozen/frl_bank.odb $(ECO_BANK)/6_frozen.odb
	@$(STAGE) --stamp $(ECO_BANK)/synth.stamp --log $(ECO_BANK)/synth.log \
	  --inputs $$(ls $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/flow/synth.tcl $(ECO_SRC)/flow/synth_carry.v $(ECO_SRC)/constraints/frl_common.sdc \
	  --outputs $(ECO_BANK)/synth.v $(ECO_BANK)/synth.stat \
	  -- env -C $(ECO_SRC) DESIGN=frl_bank BUILD=$(CURDIR)/$(ECO_BANK) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(CURDIR)/$(LIB_DIR) TMPDIR=/tmp yosys -c flow/synth.tcl
	@$(STAGE) --stamp $(ECO_BANK)/cones.stamp --log $(ECO_BANK)/cones.log \
	  --inputs $(ECO_DIR)/frozen/synth.v $(ECO_BANK)/synth.v eco/changed_cones.py eco/cones.tcl --outputs $(ECO_BANK)/changed_cones.txt \
	  -- $(PYTHON) eco/changed_cones.py --frozen $(ECO_DIR)/frozen/synth.v --patched $(ECO_BANK)/synth.v \
	  --lib-dir $(LIB_DIR) --platform $(PLATFORM_DIR) --report $(ECO_BANK)/changed_cones.txt
	@$(STAGE) --stamp $(ECO_BANK)/eco.stamp --log $(ECO_BANK)/eco.log \
	  --inputs $(ECO_BANK)/6_frozen.odb $(ECO_BANK)/changed_cones.txt eco/bank_eco.tcl flow/platform.tcl \
	  --outputs $(ECO_BANK)/5_route.odb $(ECO_BANK)/eco_cells.txt \
	  -- $(ECO_STAGE_ENV) $(ECO_OPENROAD) eco/bank_eco.tcl
	@$(STAGE) --stamp $(ECO_BANK)/repair.stamp --log $(ECO_BANK)/repair.log \
	  --inputs $(ECO_BANK)/5_route.odb flow/repair.tcl flow/platform.tcl $(call CONSTRAINTS,frl_bank) \
	  --outputs $(ECO_BANK)/5_repair.odb \
	  -- $(ECO_STAGE_ENV) CORNERS="ss ff" $(ECO_OPENROAD) flow/repair.tcl
	@$(STAGE) --stamp $(ECO_BANK)/final.stamp --log $(ECO_BANK)/final.log \
	  --inputs $(ECO_BANK)/5_repair.odb flow/final.tcl flow/platform.tcl flow/layout_image.py $(call CONSTRAINTS,frl_bank) \
	  --outputs $(ECO_VIEWS) \
	  -- $(ECO_STAGE_ENV) ROUTED=5_repair $(ECO_OPENROAD) flow/final.tcl
	@$(STAGE) --stamp $(ECO_BANK)/abstract.stamp --log $(ECO_BANK)/abstract.log \
	  --inputs $(ECO_BANK)/6_final.odb $(ECO_BANK)/frl_bank.spef flow/abstract.tcl flow/platform.tcl $(call CONSTRAINTS,frl_bank) \
	  --outputs $(foreach file,lef ss.lib tt.lib ff.lib,$(ECO_BANK)/frl_bank.$(file)) \
	  -- $(ECO_STAGE_ENV) $(ECO_OPENROAD) flow/abstract.tcl

# Top with the ECO bank
# The frozen top is built first, or found up to date. The ECO bank
# keeps the frozen bank's pins and outline, which the LEFs show, so the top
# keeps its own database: eco/top_eco.tcl times it against the ECO bank's
# views and stops on a miss, and the final stage then takes the ECO bank's
# GDS into the top's. The unchanged ACK partition is read from the frozen
# build through a link beside the ECO bank.
ECO_TOP := $(ECO_DIR)/build/frl_top
ECO_TOP_ENV := env DESIGN=frl_top BUILD=$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) TMPDIR=/tmp
ECO_BANK_VIEWS := $(foreach file,frl_bank.lef frl_bank.ss.lib frl_bank.tt.lib frl_bank.ff.lib 6_final.gds,$(ECO_BANK)/$(file))
ECO_TOP_VIEWS := $(foreach file,6_final.odb 6_final.v frl_top.spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds 6_final.png,$(ECO_TOP)/$(file))

.PHONY: eco-frl_top

eco-frl_top: eco-frl_bank abstract-frl_top abstract-frl_ack
	mkdir -p $(ECO_TOP) $(ECO_DIR)/frozen
	ln -sfn ../../frl_ack $(ECO_DIR)/build/frl_ack
	cmp -s build/frl_bank/frl_bank.lef $(ECO_BANK)/frl_bank.lef || { echo "eco-frl_top: the ECO bank's LEF differs from the frozen bank's"; exit 1; }
	cmp -s build/frl_top/6_final.odb $(ECO_DIR)/frozen/frl_top.odb || cp build/frl_top/6_final.odb $(ECO_DIR)/frozen/frl_top.odb
	cmp -s build/frl_top/5_fix.odb $(ECO_TOP)/5_frozen.odb || cp build/frl_top/5_fix.odb $(ECO_TOP)/5_frozen.odb
	cmp -s build/frl_top/frl_top.spef $(ECO_TOP)/frozen.spef || cp build/frl_top/frl_top.spef $(ECO_TOP)/frozen.spef
	@$(STAGE) --stamp $(ECO_TOP)/synth.stamp --log $(ECO_TOP)/synth.log \
	  --inputs $$(ls $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/flow/synth.tcl $(ECO_SRC)/flow/synth_carry.v $(ECO_SRC)/constraints/frl_common.sdc \
	  --outputs $(ECO_TOP)/synth.v $(ECO_TOP)/synth.stat \
	  -- env -C $(ECO_SRC) DESIGN=frl_top BUILD=$(CURDIR)/$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(CURDIR)/$(LIB_DIR) TMPDIR=/tmp yosys -c flow/synth.tcl
	@$(STAGE) --stamp $(ECO_TOP)/eco.stamp --log $(ECO_TOP)/eco.log \
	  --inputs $(ECO_TOP)/5_frozen.odb $(ECO_TOP)/frozen.spef $(ECO_BANK_VIEWS) build/frl_ack/frl_ack.ss.lib build/frl_ack/frl_ack.ff.lib \
	  eco/top_eco.tcl flow/platform.tcl $(call CONSTRAINTS,frl_top) \
	  --outputs $(ECO_TOP)/5_route.odb \
	  -- $(ECO_TOP_ENV) CORNERS="ss ff" $(ECO_OPENROAD) eco/top_eco.tcl
	@$(STAGE) --stamp $(ECO_TOP)/final.stamp --log $(ECO_TOP)/final.log \
	  --inputs $(ECO_TOP)/5_route.odb $(ECO_BANK_VIEWS) build/frl_ack/frl_ack.lef build/frl_ack/6_final.gds \
	  flow/final.tcl flow/platform.tcl flow/layout_image.py $(call CONSTRAINTS,frl_top) \
	  --outputs $(ECO_TOP_VIEWS) \
	  -- $(ECO_TOP_ENV) ROUTED=5_route $(ECO_OPENROAD) flow/final.tcl
	@$(STAGE) --stamp $(ECO_TOP)/abstract.stamp --log $(ECO_TOP)/abstract.log \
	  --inputs $(ECO_TOP)/6_final.odb $(ECO_TOP)/frl_top.spef flow/abstract.tcl flow/platform.tcl $(call CONSTRAINTS,frl_top) \
	  --outputs $(foreach file,lef ss.lib tt.lib ff.lib,$(ECO_TOP)/frl_top.$(file)) \
	  -- $(ECO_TOP_ENV) $(ECO_OPENROAD) flow/abstract.tcl

# Whole sign-off of the ECO, bank then top, each run in build/signoff
# beside the frozen levels' runs. The top's levels check reads the ECO
# bank's run, which signoff/frl_top_eco.toml names.
.PHONY: signoff-eco signoff-frl_bank_eco signoff-frl_top_eco

signoff-eco: signoff-frl_bank_eco signoff-frl_top_eco

signoff-frl_bank_eco: eco-src eco-frl_bank
	$(call signoff_run,frl_bank_eco)

signoff-frl_top_eco: eco-frl_top signoff-frl_bank_eco signoff-frl_ack bumps-check
	$(call signoff_run,frl_top_eco)

# The project's own checks on the ECO build: scan flush of the ECO bank and
# of the top that holds it, the four-state reset simulation of the patched
# RTL, flat timing of the ECO levels, and the targets with the ECO runs'
# IR drops.
.PHONY: eco-checks eco-scan-flush eco-reset-x eco-flat-timing eco-check-targets

eco-checks: eco-scan-flush eco-reset-x eco-flat-timing eco-check-targets

eco-scan-flush: eco-frl_top
	$(PYTHON) scripts/scan_flush.py frl_bank --netlist $(ECO_BANK)/6_final.v --work $(ECO_DIR)/scan_flush/frl_bank
	$(PYTHON) scripts/scan_flush.py frl_top --netlist $(ECO_TOP)/6_final.v --work $(ECO_DIR)/scan_flush/frl_top \
	  --partition-netlist frl_bank=$(ECO_BANK)/6_final.v --partition-netlist frl_ack=build/frl_ack/6_final.v

eco-reset-x: eco-src
	cd $(ECO_SRC) && $(PYTHON) scripts/reset_x_sim.py --build $(CURDIR)/$(ECO_DIR)/reset_x

eco-flat-timing: eco-frl_top
	$(PYTHON) scripts/flat_timing.py --netlist $(ECO_DIR)/build/NAME/6_final.v \
	  --spef $(ECO_DIR)/build/NAME/NAME.spef --sdc $(ECO_DIR)/build/frl_top/6_final.MODE.sdc --out $(ECO_DIR)/flat

eco-check-targets: signoff-eco
	$(PYTHON) scripts/check_targets.py --build $(ECO_DIR)/build --signoff build/signoff \
	  --run frl_bank=frl_bank_eco --run frl_top=frl_top_eco
