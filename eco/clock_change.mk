# ============================================================================
# clock_change.mk   Clock tree change of an ECO against its start
# ============================================================================

# Both routed DEFs are extracted with the updated kit's rules and timed at
# one corner with its Liberty, one session each, side by side. The
# comparison fails when a sink on a leaf that the ECO left alone moves by
# more than the limit. The DEFs are not prerequisites, so that a
# measurement never starts the layout stages.
CLOCK_CHANGE_KIT    ?= $(KIT_DIR)
CLOCK_CHANGE_RULES  ?= $(CLOCK_CHANGE_KIT)/rcx_patterns.rules
CLOCK_CHANGE_CORNER ?= SS
CLOCK_CHANGE_LIMIT  ?= 2.0
CLOCK_CHANGE_DIR    ?= $(BUILD)/clock_change/custom
START_DEF           ?=
ECO_DEF             ?=
RECORD_ECO_DEF      ?= $(BUILD)/aoa_record_eco/final/$(TOP).def

.PHONY: clock_change threshold_clock_change record_clock_change clock_change_faults clock_spacing

# The dump of the DEF $(1) in the folder $(2)
clock_dump = TREE_DEF=$(1) TREE_KIT=$(CLOCK_CHANGE_KIT) TREE_RULES=$(CLOCK_CHANGE_RULES) \
             TREE_CORNER=$(CLOCK_CHANGE_CORNER) TREE_OUT=$(2) FUNC_SDC=$(FUNC_SDC) \
             /usr/bin/time -f "$(notdir $(2)): %e s, peak %M kB" -o $(2).time \
             openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_tree_dump.tcl > $(2).log 2>&1

# Start DEF $(1), ECO DEF $(2), reports in the folder $(3)
define clock_change_run
	@for def in $(1) $(2); do \
		test -r $$def || { echo "FAIL  clock change: no readable DEF $$def"; exit 1; }; \
	done
	@rm -rf $(3)/start $(3)/eco $(3)/report.rpt
	@mkdir -p $(3)
	@echo "clock change: sessions running, logs in $(3)/start.log and $(3)/eco.log"
	@{ $(call clock_dump,$(1),$(3)/start) & start=$$!; \
	   $(call clock_dump,$(2),$(3)/eco) & eco=$$!; \
	   wait $$start; start_status=$$?; wait $$eco; eco_status=$$?; \
	   cat $(3)/start.time $(3)/eco.time; \
	   [ $$start_status -eq 0 ] || { tail -n 20 $(3)/start.log; exit 1; }; \
	   [ $$eco_status -eq 0 ] || { tail -n 20 $(3)/eco.log; exit 1; }; }
	@python3 scripts/clock_change.py $(3)/start $(3)/eco --limit $(CLOCK_CHANGE_LIMIT) > $(3)/report.rpt; \
		status=$$?; cat $(3)/report.rpt; exit $$status
endef

clock_change:
	@test -n "$(START_DEF)" && test -n "$(ECO_DEF)" || { echo "FAIL  clock change: set START_DEF and ECO_DEF"; exit 1; }
	$(call clock_change_run,$(START_DEF),$(ECO_DEF),$(CLOCK_CHANGE_DIR))

threshold_clock_change:
	$(call clock_change_run,$(KIT_ECO_FINAL)/$(TOP).def,$(THR_ECO_FINAL)/$(TOP).def,$(BUILD)/clock_change/threshold)

record_clock_change:
	$(call clock_change_run,$(THR_ECO_FINAL)/$(TOP).def,$(RECORD_ECO_DEF),$(BUILD)/clock_change/record)

# ----------------------------------------------------------------------------
# Spacing to the clock wires
# ----------------------------------------------------------------------------

# Shapes of the nets that an ECO routed, as its change report lists them,
# that stand closer to a clock wire than the tree's rule, by layer. This is
# a report and judges nothing.
SPACING_DEF  ?= $(THR_ECO_FINAL)/$(TOP).def
SPACING_NETS ?= $(THR_ECO_DIR)/reports/rerouted_nets.txt
SPACING_NAME ?= threshold

clock_spacing:
	@mkdir -p $(BUILD)/clock_change/spacing
	@SPACING_DEF=$(SPACING_DEF) SPACING_NETS=$(SPACING_NETS) \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_spacing.tcl \
		> $(BUILD)/clock_change/spacing/$(SPACING_NAME).log 2>&1 \
		|| { tail -n 20 $(BUILD)/clock_change/spacing/$(SPACING_NAME).log; exit 1; }
	@sed -n '/^Clock spacing/,$$p' $(BUILD)/clock_change/spacing/$(SPACING_NAME).log \
		| tee $(BUILD)/clock_change/spacing/$(SPACING_NAME).rpt

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Copies of the threshold measurement's start dump, compared with the start
# itself. The clean copy must pass, a moved leaf fail with a status of 1,
# and dumps that can't be read with 2.
CLOCK_CHANGE_FAULTS := none:0 leaf_moved:1 sink_file_cut:2 net_unextracted:2 session_missing:2

clock_change_faults:
	@test -r $(BUILD)/clock_change/threshold/report.rpt || { echo "FAIL  clock change faults: run make threshold_clock_change first"; exit 1; }
	@failed=0; \
	for entry in $(CLOCK_CHANGE_FAULTS); do \
		fault=$${entry%%:*}; expected=$${entry##*:}; folder=$(BUILD)/clock_change/faults/$$fault; \
		python3 tests/cases/clock_change_fault.py $$fault $(BUILD)/clock_change/threshold $$folder || exit 1; \
		python3 scripts/clock_change.py $(BUILD)/clock_change/threshold/start $$folder \
			--limit $(CLOCK_CHANGE_LIMIT) > $$folder.rpt; status=$$?; \
		if [ $$status -eq $$expected ]; then \
			echo "as expected  $$fault, status $$status: $$(grep -m 1 '^FAIL\|^PASS' $$folder.rpt)"; \
		else \
			echo "MISSED       $$fault, status $$status against $$expected"; failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ]
