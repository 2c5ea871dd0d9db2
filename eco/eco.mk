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
# The frozen bank must have been built (make abstract-frl_bank): the ECO
# starts from its routed and filled database and never writes there. Synthesis
# runs in the patched copy exactly as the frozen flow runs it.
ECO_BANK := $(ECO_DIR)/build/frl_bank
ECO_STAGE_ENV := env DESIGN=frl_bank BUILD=$(ECO_BANK) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) TMPDIR=/tmp
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads 4
ECO_VIEWS := $(foreach file,6_final.odb 6_final.v frl_bank.spef 6_final.func.sdc 6_final.shift.sdc 6_final.gds 6_final.png,$(ECO_BANK)/$(file))

.PHONY: eco-frl_bank

eco-frl_bank: eco-src libs build/frl_bank/6_final.odb build/frl_bank/synth.v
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
	@$(STAGE) --stamp $(ECO_BANK)/final.stamp --log $(ECO_BANK)/final.log \
	  --inputs $(ECO_BANK)/5_route.odb flow/final.tcl flow/platform.tcl flow/layout_image.py $(call CONSTRAINTS,frl_bank) \
	  --outputs $(ECO_VIEWS) \
	  -- $(ECO_STAGE_ENV) $(ECO_OPENROAD) flow/final.tcl
	@$(STAGE) --stamp $(ECO_BANK)/abstract.stamp --log $(ECO_BANK)/abstract.log \
	  --inputs $(ECO_BANK)/6_final.odb $(ECO_BANK)/frl_bank.spef flow/abstract.tcl flow/platform.tcl $(call CONSTRAINTS,frl_bank) \
	  --outputs $(foreach file,lef ss.lib tt.lib ff.lib,$(ECO_BANK)/frl_bank.$(file)) \
	  -- $(ECO_STAGE_ENV) $(ECO_OPENROAD) flow/abstract.tcl
