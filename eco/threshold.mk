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

# ----------------------------------------------------------------------------
# Model of the peak shift
# ----------------------------------------------------------------------------

THRESH_MODEL_DIR := $(THRESH_DIR)/model
THRESH_PACKAGE   := $(THRESH_SRC)/model/aoa_model_pkg.sv
RELEASE_PACKAGE  := $(THRESH_MODEL_DIR)/aoa_model_release_pkg.sv
THRESH_MODEL_FAULTS := model_shift_ignored model_shift_replaces model_shift_one_more model_zero_is_peak \
                       model_thresh_eight_bits model_shift_at_search model_factor_with_shift

.PHONY: threshold_model_check threshold_model_faults

# Build the check $(1) from the sources $(3) in the folder $(2)
model_check_build = mkdir -p $(2) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -O1 \
		--top-module $(1) -Mdir $(2) $(3) > $(2)/build.log 2>&1 \
		|| { tail -n 20 $(2)/build.log; exit 1; }

# Run the check $(1) built in the folder $(2); true when it prints MODEL
# CHECK PASS and no FAIL
model_check_passed = { $(2)/V$(1) > $(2)/run.log 2>&1; \
	grep -q "^MODEL CHECK PASS" $(2)/run.log && ! grep -q "FAIL" $(2)/run.log; }

# The release 1.1 package under another name, so that the patched model can
# be built beside it and compared
$(RELEASE_PACKAGE): model/aoa_model_pkg.sv
	@mkdir -p $(dir $@)
	@sed 's/\baoa_model_pkg\b/aoa_model_release_pkg/g' $< > $@

# The patched model's own checks, then the patched model against the release
threshold_model_check: threshold_src $(RELEASE_PACKAGE)
	@$(call model_check_build,aoa_model_check,$(THRESH_MODEL_DIR)/check,\
		$(THRESH_PACKAGE) $(THRESH_SRC)/model/aoa_model_check.sv)
	@if $(call model_check_passed,aoa_model_check,$(THRESH_MODEL_DIR)/check); then \
		echo "PASS  model checks"; \
	else \
		cat $(THRESH_MODEL_DIR)/check/run.log; echo "FAIL  model checks"; exit 1; \
	fi
	@$(call model_check_build,aoa_model_release_check,$(THRESH_MODEL_DIR)/release,\
		$(RELEASE_PACKAGE) $(THRESH_PACKAGE) $(THRESH_SRC)/model/aoa_model_release_check.sv)
	@if $(call model_check_passed,aoa_model_release_check,$(THRESH_MODEL_DIR)/release); then \
		echo "PASS  release comparison: $$(grep 'searches' $(THRESH_MODEL_DIR)/release/run.log)"; \
	else \
		cat $(THRESH_MODEL_DIR)/release/run.log; echo "FAIL  release comparison"; exit 1; \
	fi

# Every model fault of the generator must fail the model checks or the
# comparison with the release
threshold_model_faults: threshold_src $(RELEASE_PACKAGE)
	@for fault in $(THRESH_MODEL_FAULTS); do \
		dir=$(THRESH_MODEL_DIR)/faults/$$fault; mkdir -p $$dir; \
		package=$$(python3 tests/cases/threshold_fault.py $$fault $$dir $(THRESH_PACKAGE) 2> $$dir.txt) \
			|| { cat $$dir.txt; exit 1; }; \
		$(call model_check_build,aoa_model_check,$$dir/check,$$package $(THRESH_SRC)/model/aoa_model_check.sv); \
		$(call model_check_build,aoa_model_release_check,$$dir/release,\
			$(RELEASE_PACKAGE) $$package $(THRESH_SRC)/model/aoa_model_release_check.sv); \
		caught=""; \
		if ! $(call model_check_passed,aoa_model_check,$$dir/check); then \
			caught="model checks, $$(grep -c '^MODEL CHECK FAIL' $$dir/check/run.log) lines"; \
		fi; \
		if ! $(call model_check_passed,aoa_model_release_check,$$dir/release); then \
			caught="$${caught:+$$caught; }release comparison"; \
		fi; \
		if [ -n "$$caught" ]; then \
			echo "caught  $$(cat $$dir.txt): $$caught"; \
		else \
			echo "missed  $$(cat $$dir.txt)"; exit 1; \
		fi; \
	done

# ----------------------------------------------------------------------------
# Bench of the peak shift
# ----------------------------------------------------------------------------

# The peak shift run follows the peak search's run in one entry of
# design.json's bench, which holds the twelve runs that the sign-off takes at
# most. Here it runs in four states, as the probe runs do, with the register
# run. A name a+b runs b after a in one simulation (+then=b).
THRESH_BENCH_DIR := $(THRESH_DIR)/bench
THRESH_RUNS      ?= registers peaks+peak_shift
THRESH_FAULTS    := id_old:registers:register_0000 thresh_narrow:registers:register_000c \
                    shift_lost:peaks+peak_shift:differs_from_the_model \
                    shift_bit3_lost:peak_shift:differs_from_the_model \
                    shift_one_less:peak_shift:differs_from_the_model \
                    shift_zero_as_one:peaks+peak_shift:differs_from_the_model \
                    bus_release_write_lost:peak_shift:after_the_bus_reset \
                    core_release_write_lost:peak_shift:after_the_core_reset \
                    busy_late:peak_shift:second_access_after_a_THRESH_write \
                    queued_write_lost:peak_shift:differs_from_the_model \
                    reset_records_counted:peak_shift:during_the_bus_reset_were_counted \
                    bench_bus_reset_at_assertion:peak_shift:differs_from_the_model \
                    model_shift_ignored:peak_shift:stimulus \
                    model_shift_at_search:peak_shift:differs_from_the_model \
                    model_core_reset_shift:peak_shift:differs_from_the_model

.PHONY: threshold_bench threshold_faults

# One field of the patched design.json
THRESH_FIELD = python3 -c 'import json, sys; value = json.load(open("$(THRESH_DESIGN)"))["bench"][sys.argv[1]]; \
                           print("\n".join(value) if isinstance(value, list) else value)'

# The file list of the patched bench with its probe for the design and model
# files $(1), in the folder $(2), with the bench files from the folder $(3)
threshold_files = mkdir -p $(2) && \
	{ for file in $(MACRO_MODELS) $(FOUR_STATE_CELLS) $(1); do echo $$file; done; \
	  $(THRESH_FIELD) inc | sed "s|^$(THRESH_SRC)/tb|$(3)|; s/^/-I/"; \
	  $(THRESH_FIELD) files | grep -v '/aoa_model_pkg.sv$$' | sed "s|^$(THRESH_SRC)/tb|$(3)|"; \
	  echo $(3)/aoa_tb_probe.sv; } > $(2)/bench.f

# Run $(1) in the folder $(2)
threshold_run = $(call SIMULATE_PROBE,$(2)) $$(echo +test=$(1) | sed 's/\(.\)+/\1 +then=/') \
	+period_ns=$$($(DESIGN_FIELD) clocks 0 period_ns) < /dev/null > $(2)/run.$(1).log 2>&1

threshold_bench: threshold_src
	@$(call threshold_files,$(THRESH_RTL) $(THRESH_PACKAGE),$(THRESH_BENCH_DIR),$(THRESH_SRC)/tb)
	@passed=0; failed=0; \
	for run in $(THRESH_RUNS); do \
		log=$(THRESH_BENCH_DIR)/run.$$run.log; \
		start=$$(date +%s%N); \
		$(call threshold_run,$$run,$(THRESH_BENCH_DIR)); status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		if $(call bench_passed,$$log); then \
			passed=$$((passed + 1)); \
			printf "PASS  %-18s %6s s  %s\n" $$run $$seconds "$$(grep -o '[0-9]* symbols, .*' $$log | tail -n 1)"; \
		else \
			failed=$$((failed + 1)); \
			printf "FAIL  %-18s %6s s  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL\|[Ee]rror' $$log)"; \
		fi; \
	done; \
	echo "peak shift bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Every new check of the bench must fail on the fault that the generator
# plants in a copy of the patched design, model or bench, with its own
# message. Underscores in the expected text stand for spaces.
threshold_faults: threshold_src
	@for entry in $(THRESH_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; text=$$(echo $${rest#*:} | tr _ ' '); \
		dir=$(THRESH_BENCH_DIR)/faults/$$fault; rm -rf $$dir/src; mkdir -p $$dir; \
		files=$$(python3 tests/cases/threshold_fault.py $$fault $$dir/src $(THRESH_RTL) $(THRESH_PACKAGE) 2> $$dir.txt) \
			|| { cat $$dir.txt; exit 1; }; \
		bench=$(THRESH_SRC)/tb; [ -d $$dir/src/tb ] && bench=$$dir/src/tb; \
		$(call threshold_files,$$files,$$dir,$$bench); \
		$(call threshold_run,$$run,$$dir); \
		if grep -q "^BENCH FAIL.*$$text" $$dir/run.$$run.log; then \
			echo "caught  $$(cat $$dir.txt)"; \
			echo "        $$(grep -m 1 '^BENCH FAIL' $$dir/run.$$run.log)"; \
		else \
			echo "missed  $$(cat $$dir.txt): no BENCH FAIL line with '$$text' in run $$run"; exit 1; \
		fi; \
	done
