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
	tclsh tools/equiv.tcl $(SYNTH_DIR) $(TOP) $(THREADS) $(RTL_FILES)
