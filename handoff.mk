# Hand-off views for chip integration
# The hand-off copies what the flow has built and builds nothing itself, so
# it follows make signoff (and the ECO's build, for handoff-eco). Each set is
# emptied first, so that a collection that fails leaves no set behind that
# could pass for a complete one.

HANDOFF_LEVELS := frl_bank frl_ack frl_top
HANDOFF_DIR ?= build/handoff
FROZEN_BUILD ?= build
ECO_BUILD ?= build/eco/build
PYTHON ?= python3

ifeq ($(strip $(HANDOFF_DIR)),)
$(error HANDOFF_DIR is empty)
endif

# The ECO changes the bank, and the top that holds it. The ECO set takes the
# other levels from the frozen build.
ECO_LEVELS ?= frl_bank frl_top

# Views of a level in its build folder, NAME standing for the level. The kit
# has one set of extraction rules, so one SPEF serves every corner. Once the
# flow writes a SPEF a corner, NAME.spef becomes NAME.ss.spef NAME.tt.spef
# NAME.ff.spef here.
HANDOFF_FILES := 6_final.gds NAME.lef NAME.ss.lib NAME.tt.lib NAME.ff.lib 6_final.v NAME.spef 6_final.func.sdc 6_final.shift.sdc

FROZEN_FOLDERS = $(addprefix $(FROZEN_BUILD)/,$(HANDOFF_LEVELS))
ECO_FOLDERS = $(foreach level,$(HANDOFF_LEVELS),$(if $(filter $(level),$(ECO_LEVELS)),$(ECO_BUILD),$(FROZEN_BUILD))/$(level))

# handoff_sources FOLDER: the views in the build folder of one level
handoff_sources = $(addprefix $(1)/,$(subst NAME,$(notdir $(1)),$(HANDOFF_FILES)))

# collect_handoff SET, FOLDERS
collect_handoff = rm -rf $(HANDOFF_DIR)/$(1); \
  missing=0; \
  for file in $(foreach folder,$(2),$(call handoff_sources,$(folder))); do \
    if [ ! -f $$file ]; then echo "handoff $(1): missing $$file" >&2; missing=1; \
    elif [ ! -s $$file ]; then echo "handoff $(1): empty $$file" >&2; missing=1; fi; \
  done; \
  [ $$missing = 0 ] || exit 1; \
  $(foreach folder,$(2),mkdir -p $(HANDOFF_DIR)/$(1)/$(notdir $(folder)) && \
    cp -p $(call handoff_sources,$(folder)) $(HANDOFF_DIR)/$(1)/$(notdir $(folder))/ || exit 1;) \
  $(PYTHON) scripts/manifest.py $(HANDOFF_DIR)/$(1)

.PHONY: handoff handoff-eco check-pin-table

handoff: check-pin-table
	@$(call collect_handoff,frozen,$(FROZEN_FOLDERS))

handoff-eco: check-pin-table
	@$(call collect_handoff,eco,$(ECO_FOLDERS))

# Pin order table of the integration notes
check-pin-table:
	$(PYTHON) scripts/pin_table.py --check
