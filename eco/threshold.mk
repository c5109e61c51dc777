# ============================================================================
# threshold.mk   Peak-relative threshold ECO of release 1.2
# ============================================================================

# The change of function, bench, model and documents is a set of patches
# that are applied to a copy of release 1.1's sources. Release 1.1 itself
# still builds from the sources in place.
THRESH_DIR      ?= $(BUILD)/threshold
THRESH_SRC      := $(THRESH_DIR)/src
THRESH_PATCHES  := $(sort $(wildcard eco/threshold/*.patch))
THRESH_DESIGN   := $(THRESH_SRC)/design.json
THRESH_RTL      := $(addprefix $(THRESH_SRC)/,$(filter-out $(THRESH_SRC)/%,$(RTL_FILES)))
THRESH_SYNTH    := $(THRESH_DIR)/synth
THRESH_NETLIST  := $(THRESH_SYNTH)/$(TOP).v

.PHONY: threshold_src threshold_synth threshold_equiv

# Copy and patch on every call. Files whose content is unchanged keep
# their dates, so later steps are redone only for a real change.
threshold_src:
	@python3 eco/apply_patch.py --out $(THRESH_SRC) $(THRESH_PATCHES) > $(THRESH_DIR).patch.log 2>&1 \
		|| { cat $(THRESH_DIR).patch.log; exit 1; }
	@grep '^PASS' $(THRESH_DIR).patch.log

# Synthesis of the patched RTL with the release's script and guards
threshold_synth: threshold_src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(THRESH_SYNTH) RTL_FILES="$(THRESH_RTL)"

threshold_equiv: threshold_synth
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(THRESH_SYNTH) RTL_FILES="$(THRESH_RTL)"
