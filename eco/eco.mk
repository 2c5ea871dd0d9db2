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
