# ============================================================================
# record.mk   Peak shift record field of release 1.3
# ============================================================================

# The record change is a second set of patches, applied after the threshold
# patches to a copy of release 1.1's sources
RECORD_DIR      ?= $(BUILD)/record
RECORD_SRC      := $(RECORD_DIR)/src
RECORD_PATCHES  := $(sort $(wildcard eco/record/*.patch))
RECORD_DESIGN   := $(RECORD_SRC)/design.json
RECORD_RTL      := $(addprefix $(RECORD_SRC)/,$(filter-out $(RECORD_SRC)/%,$(RTL_FILES)))
RECORD_SYNTH    := $(RECORD_DIR)/synth
RECORD_NETLIST  := $(RECORD_SYNTH)/$(TOP).v
RECORD_PACKAGE  := $(RECORD_SRC)/model/aoa_model_pkg.sv

.PHONY: record_src record_synth record_equiv

record_src:
	@python3 eco/apply_patch.py --out $(RECORD_SRC) $(THRESH_PATCHES) $(RECORD_PATCHES) \
		> $(RECORD_DIR).patch.log 2>&1 || { cat $(RECORD_DIR).patch.log; exit 1; }
	@grep '^PASS' $(RECORD_DIR).patch.log

record_synth: record_src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(RECORD_SYNTH) RTL_FILES="$(RECORD_RTL)"

record_equiv: record_synth
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(RECORD_SYNTH) RTL_FILES="$(RECORD_RTL)"

# ----------------------------------------------------------------------------
# Model of the record field
# ----------------------------------------------------------------------------

RECORD_MODEL_DIR     := $(RECORD_DIR)/model
THRESHOLD_PACKAGE    := $(RECORD_MODEL_DIR)/aoa_model_threshold_pkg.sv
RECORD_MODEL_FAULTS  := model_record_no_shift model_record_abort_shift model_record_shift_now \
                        model_record_factor_bits model_record_shift_low

.PHONY: record_model_check record_model_faults

# Release 1.2's package under another name, beside the patched one
$(THRESHOLD_PACKAGE): threshold_src
	@mkdir -p $(dir $@)
	@sed 's/\baoa_model_pkg\b/aoa_model_threshold_pkg/g' $(THRESH_PACKAGE) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The three model checks of the package $(1), built in the folder $(2)
record_model_checks = \
	$(call model_check_build,aoa_model_check,$(2)/check,$(1) $(RECORD_SRC)/model/aoa_model_check.sv); \
	$(call model_check_build,aoa_model_release_check,$(2)/release,\
		$(RELEASE_PACKAGE) $(1) $(RECORD_SRC)/model/aoa_model_release_check.sv); \
	$(call model_check_build,aoa_model_record_check,$(2)/threshold,\
		$(THRESHOLD_PACKAGE) $(1) $(RECORD_SRC)/model/aoa_model_record_check.sv)

record_model_check: record_src $(RELEASE_PACKAGE) $(THRESHOLD_PACKAGE)
	@$(call record_model_checks,$(RECORD_PACKAGE),$(RECORD_MODEL_DIR))
	@failed=0; \
	for entry in check:aoa_model_check:model_checks release:aoa_model_release_check:release_1.1_comparison \
	             threshold:aoa_model_record_check:release_1.2_comparison; do \
		dir=$(RECORD_MODEL_DIR)/$${entry%%:*}; rest=$${entry#*:}; top=$${rest%%:*}; text=$$(echo $${rest#*:} | tr _ ' '); \
		if $(call model_check_passed,$$top,$$dir); then \
			summary=$$(grep -v '^-\|^MODEL CHECK' $$dir/run.log | tail -n 1); \
			echo "PASS  $$text$${summary:+: $$summary}"; \
		else \
			cat $$dir/run.log; echo "FAIL  $$text"; failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# Every model fault must fail one of the three checks
record_model_faults: record_src $(RELEASE_PACKAGE) $(THRESHOLD_PACKAGE)
	@for fault in $(RECORD_MODEL_FAULTS); do \
		dir=$(RECORD_MODEL_DIR)/faults/$$fault; mkdir -p $$dir; \
		package=$$(python3 tests/cases/record_fault.py $$fault $$dir $(RECORD_PACKAGE) 2> $$dir.txt) \
			|| { cat $$dir.txt; exit 1; }; \
		$(call record_model_checks,$$package,$$dir); \
		caught=""; \
		for check in check:aoa_model_check release:aoa_model_release_check threshold:aoa_model_record_check; do \
			if ! $(call model_check_passed,$${check#*:},$$dir/$${check%%:*}); then \
				caught="$${caught:+$$caught, }$${check%%:*}"; \
			fi; \
		done; \
		if [ -n "$$caught" ]; then \
			echo "caught  $$(cat $$dir.txt): $$caught"; \
		else \
			echo "missed  $$(cat $$dir.txt)"; exit 1; \
		fi; \
	done

# ----------------------------------------------------------------------------
# Bench of the record field
# ----------------------------------------------------------------------------

# The threshold bench's file list and run macros, read here for the record
# copy. They name THRESH_SRC and THRESH_DESIGN, which these targets set to
# the record copy's.
RECORD_BENCH_DIR := $(RECORD_DIR)/bench
RECORD_RUNS      ?= registers core_reset fabric_reset disable+record_shift peaks+peak_shift
RECORD_FAULTS    := id_old:registers:register_0000 \
                    record_shift_lost:peaks+peak_shift:differs_from_the_model \
                    record_shift_bit0_lost:record_shift:differs_from_the_model \
                    record_shift_in_abort:record_shift:differs_from_the_model \
                    record_shift_applied:record_shift:differs_from_the_model \
                    record_shift_in_slice:record_shift:first_cycle_after_the_core_reset \
                    model_record_no_shift:peak_shift:differs_from_the_model \
                    model_record_abort_shift:record_shift:differs_from_the_model \
                    model_record_shift_now:record_shift:differs_from_the_model

.PHONY: record_bench record_faults

record_bench record_faults: THRESH_SRC := $(RECORD_SRC)
record_bench record_faults: THRESH_DESIGN := $(RECORD_DESIGN)

record_bench: record_src
	@$(call threshold_files,$(RECORD_RTL) $(RECORD_PACKAGE),$(RECORD_BENCH_DIR),$(RECORD_SRC)/tb)
	@passed=0; failed=0; \
	for run in $(RECORD_RUNS); do \
		log=$(RECORD_BENCH_DIR)/run.$$run.log; \
		start=$$(date +%s%N); \
		$(call threshold_run,$$run,$(RECORD_BENCH_DIR)); status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		if $(call bench_passed,$$log); then \
			passed=$$((passed + 1)); \
			printf "PASS  %-22s %6s s  %s\n" $$run $$seconds "$$(grep -o '[0-9]* symbols, .*' $$log | tail -n 1)"; \
		else \
			failed=$$((failed + 1)); \
			printf "FAIL  %-22s %6s s  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL\|[Ee]rror' $$log)"; \
		fi; \
	done; \
	echo "record bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Every new check of the bench must fail on the fault that the generator
# plants in a copy of the record design, model or bench
record_faults: record_src
	@for entry in $(RECORD_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; text=$$(echo $${rest#*:} | tr _ ' '); \
		dir=$(RECORD_BENCH_DIR)/faults/$$fault; rm -rf $$dir/src; mkdir -p $$dir; \
		files=$$(python3 tests/cases/record_fault.py $$fault $$dir/src $(RECORD_RTL) $(RECORD_PACKAGE) 2> $$dir.txt) \
			|| { cat $$dir.txt; exit 1; }; \
		$(call threshold_files,$$files,$$dir,$(RECORD_SRC)/tb); \
		$(call threshold_run,$$run,$$dir); \
		if grep -q "^BENCH FAIL.*$$text" $$dir/run.$$run.log; then \
			echo "caught  $$(cat $$dir.txt)"; \
			echo "        $$(grep -m 1 '^BENCH FAIL' $$dir/run.$$run.log)"; \
		else \
			echo "missed  $$(cat $$dir.txt): no BENCH FAIL line with '$$text' in run $$run"; exit 1; \
		fi; \
	done

# ----------------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------------

# The corners name the updated kit's Liberty, which the design and bench
# checks read too
.PHONY: signoff_record
signoff_record: record_src kit
	signoff run signoff/aoa_record_eco.toml --only lock,design,bench -j $(THREADS) \
		--out $(BUILD)/signoff/record_function
