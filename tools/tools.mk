# ============================================================================
# tools.mk   Tool commands and synthesis rules for the Makefile
# ============================================================================

BUILD        ?= build
THREADS      ?= 4
TOP          ?= aoa_top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTHESIS   = gatesyn
PNR_TCL     = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIMULATE    = poppy sim
VERILATE    = poppy verilate
EQUIVALENCE = eqcheck

# laypnr's hold repair also pads ends that already meet the margin; with
# this option the ECO stage repairs only the ends under it
HOLD_REPAIR_OPTIONS = -hold_missed_only

# laypnr's setup repair weighs slack against area, and gave up the threshold
# ECO's new compare paths at -0.02 ns for 1.8% of area for 1% of period. This
# price lets it go on to close them; the ECO sets it for its repair on the
# placement and its first routed repair only, since at this price a later
# round spent 240 buffers and 210 resized cells on 10 ends within 26 ps.
THRESHOLD_REPAIR_CONFIG = -area_per_period 30

# laypnr's tree leaves aim at the libraries' slew pace times the load ratio
# over 0.6. At 0.8 they aim at 44 ps at SS in place of 33 ps and each drives
# more registers, which took about 370 buffers out of the clock trees.
CLOCK_TREE_OPTIONS = -load_ratio 0.8

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design.json lists the RTL. Before it exists, every file in rtl/ is read, and
# the SRAM macros stay black boxes through their Liberty views.
ifndef RTL_FILES
RTL_FILES := $(shell if [ -f design.json ]; then \
                 python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
             else ls rtl/*.sv; fi)
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/aoa/synth
SYNTH_SDC     ?= constraints/aoa_func.sdc
SYNTH_VT      ?= LVT SLVT
SYNTH_EFFORT  ?= medium
CELL_LIMIT    ?= 105000
SLVT_LIMIT    ?= 32

SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
SYNTH_FLOW_SDC = $(SYNTH_DIR)/$(TOP).sdc

# The netlist is removed again when the cell guard fails, so that no later
# step starts from an oversized design
$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard design.json) $(SYNTH_SDC) tools/synth.tcl scripts/check_cells.tcl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(RTL_FILES)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	tclsh scripts/check_cells.tcl $@ $(CELL_LIMIT) $(SLVT_LIMIT) > $(SYNTH_DIR)/cells.txt; \
		status=$$?; cat $(SYNTH_DIR)/cells.txt; [ $$status -eq 0 ] || { rm -f $@; exit $$status; }

$(SYNTH_FLOW_SDC): $(SYNTH_NETLIST)

.PHONY: synth equiv
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# ----------------------------------------------------------------------------

equiv: $(SYNTH_NETLIST)
	tclsh tools/equiv.tcl $(SYNTH_DIR) $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv $(TOP) $(THREADS) $(RTL_FILES)

# The routed netlist carries the stitched scan chains, which the scan enable
# holds out of the comparison
ROUTED_NETLIST ?= $(BUILD)/aoa/final/$(TOP).v

.PHONY: equiv_routed
equiv_routed: $(SYNTH_NETLIST)
	@test -f $(ROUTED_NETLIST) || { echo "equivalence: no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	tclsh tools/equiv.tcl $(SYNTH_DIR) $(ROUTED_NETLIST) $(BUILD)/aoa/final/equiv $(TOP) $(THREADS) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# The bench runs of design.json and the reset check start from unknown
# registers here. The kit's clock gate cell is given by the bench's own
# behavioural model, which serves only these two targets and the probe runs.
FOUR_STATE_DIR   ?= $(BUILD)/four_state
FOUR_STATE_CELLS ?= tb/cells/clock_gate_cell.sv
FOUR_STATE_LIMIT ?= 600
MACRO_MODELS     ?= models/fakeram_256x64.v models/fakeram7_64x256.v
XCHECK_TOP       ?= aoa_xcheck_tb
XCHECK_BENCH     ?= tb/aoa_xcheck_tb.sv

SIMULATE_FOUR_STATE = timeout $(FOUR_STATE_LIMIT) $(SIMULATE) --threads $(THREADS) \
                      --timescale $$($(DESIGN_FIELD) bench timescale) --cache $(FOUR_STATE_DIR)/cache

# One field of design.json, lists one item a line
DESIGN_FIELD = python3 -c 'import functools, json, sys; \
                           value = functools.reduce(lambda node, key: node[int(key)] if isinstance(node, list) else node[key], \
                                                    sys.argv[1:], json.load(open("design.json"))); \
                           print("\n".join(map(str, value)) if isinstance(value, list) else value)'

# A run passes when the simulator exits 0 and its last BENCH line is BENCH PASS
bench_passed = [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: four_state xcheck

four_state:
	@mkdir -p $(FOUR_STATE_DIR)
	@{ for file in $(MACRO_MODELS) $(FOUR_STATE_CELLS) $(RTL_FILES); do echo $$file; done; \
	   $(DESIGN_FIELD) bench inc | sed 's/^/-I/'; \
	   $(DESIGN_FIELD) bench files; } > $(FOUR_STATE_DIR)/bench.f
	@$(DESIGN_FIELD) bench plusargs > $(FOUR_STATE_DIR)/runs.txt
	@top=$$($(DESIGN_FIELD) bench top); period=$$($(DESIGN_FIELD) clocks 0 period_ns); \
	passed=0; failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		log=$(FOUR_STATE_DIR)/run.$$name.log; \
		start=$$(date +%s%N); \
		$(SIMULATE_FOUR_STATE) -f $(FOUR_STATE_DIR)/bench.f --top $$top $$plusargs +period_ns=$$period \
			< /dev/null > $$log 2>&1; status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		if $(call bench_passed,$$log); then \
			passed=$$((passed + 1)); printf "PASS  %-20s %6s s\n" $$name $$seconds; \
		else \
			failed=$$((failed + 1)); \
			printf "FAIL  %-20s %6s s  %s\n" $$name $$seconds "$$(grep -m 1 'BENCH FAIL\|[Ee]rror' $$log)"; \
		fi; \
	done < $(FOUR_STATE_DIR)/runs.txt; \
	echo "four-state bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

xcheck:
	@mkdir -p $(FOUR_STATE_DIR)
	@period=$$($(DESIGN_FIELD) clocks 0 period_ns); log=$(FOUR_STATE_DIR)/xcheck.log; \
	$(SIMULATE_FOUR_STATE) $(MACRO_MODELS) $(FOUR_STATE_CELLS) $(RTL_FILES) $(XCHECK_BENCH) \
		--top $(XCHECK_TOP) +period_ns=$$period < /dev/null > $$log 2>&1; status=$$?; \
	cat $$log; \
	$(call bench_passed,$$log)

# ----------------------------------------------------------------------------
# Bench with its probe
# ----------------------------------------------------------------------------

# The Makefile's probe runs simulate the file list $(1)/bench.f in four
# states, with their cache beside it. The elaboration alone serves the lane
# counts that the design must refuse.
SIMULATE_PROBE  = timeout $(FOUR_STATE_LIMIT) $(SIMULATE) --threads $(THREADS) \
                  --timescale $$($(DESIGN_FIELD) bench timescale) --cache $(1)/cache -f $(1)/bench.f \
                  --top $$($(DESIGN_FIELD) bench top)
ELABORATE_PROBE = $(SIMULATE_PROBE) --lint-only

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# A netlist runs in four states with the kit's cell models, their timing
# paths and checks off. The calling script fills in the file list, the top
# module and the cache folder.
SIMULATE_NETLIST = $(SIMULATE) --threads $(THREADS) -nospecify --timescale 1ns/1ps \
                   --cache {cache} -f {files} --top {top}
