# ============================================================================
# record_layout.mk   Metal-only record ECO on the threshold ECO's database
# ============================================================================

REC_ECO_DIR     ?= $(BUILD)/aoa_record_eco
REC_ECO_FINAL   ?= $(REC_ECO_DIR)/final
REC_NETLIST     ?= $(BUILD)/record/synth/$(TOP).v
REC_LIBERTY     ?= $(BUILD)/record/synth/liberty.txt
REC_START       ?= $(THR_ECO_FINAL)/$(TOP).odb
REC_START_DEF   ?= $(REC_START:.odb=.def)
REC_START_V     ?= $(REC_START:.odb=.v)
REC_START_CHAINS ?= $(THR_ECO_DIR)/reports/5_scan_chains.rpt
REC_PATCH       = $(REC_ECO_DIR)/19_rec_cones.tcl
REC_MAP         = $(REC_ECO_DIR)/20_rec_map.tcl
REC_CHAINS      = $(REC_ECO_DIR)/reports/5_scan_chains.rpt

# The route: held, which routes each net with changed pins anew with every
# other wire held, or extend, which keeps those nets' wires, cuts them back
# at the pins that leave and routes a branch to the pins that join. New
# wires take M2 and M3, and a clock leaf that gains a flop keeps to M4 and
# M5 as the flow's clocks do.
REC_ROUTE        ?= held
REC_ROUTE_LAYERS ?= M2-M3
REC_CLOCK_LAYERS ?= M4-M5

# Input ports that take a spare buffer at their pin. Their first cells stand
# over 60 um from the pins, and their late models read 9.6 and 11.4 ps more
# pessimistic in setup than the block under the written driving cell, at
# the hand-off check's bound of 10 ps.
REC_PORT_BUFFERS ?= ahb_hwdata[17] ahb_hwdata[30]

# The start, its netlist and chain report, and the twice-patched netlist are
# summed, not made here: the threshold ECO's stages and the record synthesis
# make them, and a missing one fails the stage
REC_START_FILES = $(REC_START) $(REC_START_DEF) $(REC_START_V) $(REC_START_CHAINS)
REC_LIBERTY_FILES = $(shell test -f $(REC_LIBERTY) && grep -v 'fakeram\|_SEQ_' $(REC_LIBERTY))

REC_ENV = BUILD_DIR=$(REC_ECO_DIR) KIT_DIR=$(KIT_DIR) FINAL_DIR=$(REC_ECO_FINAL) \
          FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: record_cones record_eco record_gds record_check record_except record_scan_check \
        record_equiv_routed record_check_routed record_clock_report record_check_faults record_map_faults

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Checksum of a stage's inputs, rewritten only when one has changed
define rec_sum
$(REC_ECO_DIR)/$(1).sum: $$$$($(1)_inputs) $$$$(THR_COMMON) FORCE
	@mkdir -p $(REC_ECO_DIR)/logs $(REC_ECO_DIR)/reports
	@sha256sum $$(filter-out FORCE,$$^) $(2) > $$@.new
	@echo "route $(REC_ROUTE) $(REC_ROUTE_LAYERS) $(REC_CLOCK_LAYERS) ports $(REC_PORT_BUFFERS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

19_rec_cones_inputs = eco/threshold/cone_diff.py
20_rec_map_inputs   = eco/record/spare_map.py eco/record/map.tcl $(REC_PATCH)
21_rec_route_inputs = eco/threshold/route_held.tcl eco/threshold/splice.py eco/threshold/load.tcl eco/record/trim.py \
                      eco/record/route_extend.tcl eco/record/merge.py $(REC_ECO_DIR)/20_rec_map.odb
22_rec_repair_inputs = eco/record/repair.tcl eco/threshold/route_held.tcl eco/threshold/splice.py eco/threshold/load.tcl \
                       $(REC_ECO_DIR)/21_rec_route.odb $(FUNC_SDC) $(SHIFT_SDC)
22_rec_repair2_inputs = $(22_rec_repair_inputs:21_rec_route.odb=22_rec_repair.odb)
23_rec_final_inputs = eco/record/final.tcl $(REC_ECO_DIR)/22_rec_repair2.odb $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call rec_sum,19_rec_cones,$(REC_NETLIST) $(THRESH_NETLIST) $(REC_START_V) $(KIT_DIR)/banned_cells.txt $(REC_LIBERTY)))
$(eval $(call rec_sum,20_rec_map,$(REC_START_FILES) $(REC_LIBERTY)))
$(eval $(call rec_sum,21_rec_route,$(THR_KIT_FILES)))
$(eval $(call rec_sum,22_rec_repair,$(THR_KIT_FILES)))
$(eval $(call rec_sum,22_rec_repair2,$(THR_KIT_FILES)))
$(eval $(call rec_sum,23_rec_final,$(THR_KIT_FILES)))

# One timed step $(1): the command $(2), which may begin with variables
define rec_step
	@echo "$(1): running, log in $(REC_ECO_DIR)/logs/$(1).log"
	@/usr/bin/time -f "$(1): %e s, peak %M kB" -o $(REC_ECO_DIR)/logs/$(1).time \
		env $(2) > $(REC_ECO_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(REC_ECO_DIR)/logs/$(1).log; exit 1; }
	@cat $(REC_ECO_DIR)/logs/$(1).time
endef

$(REC_PATCH): $(REC_ECO_DIR)/19_rec_cones.sum
	$(call rec_step,19_rec_cones,python3 eco/threshold/cone_diff.py --release $(THRESH_NETLIST) --patched $(REC_NETLIST) \
		--start $(REC_START_V) --lef $(THR_LEFS) --banned $(KIT_DIR)/banned_cells.txt --decompose \
		--prefix rec_ --keep-dropped --renamed --title "Record ECO cone patch" --liberty $(REC_LIBERTY_FILES) \
		--out $@.partial --report $(REC_ECO_DIR)/reports/19_rec_cones.rpt)
	@mv -f $@.partial $@

record_cones: $(REC_PATCH)

# Spare cells chosen for the copied gates and registers, then connected
REC_SPARE_ARGS = --patch $(REC_PATCH) --start $(REC_START_V) --start-def $(REC_START_DEF) --chains $(REC_START_CHAINS) \
                 --lef $(THR_LEFS) --liberty $(REC_LIBERTY_FILES)

$(REC_ECO_DIR)/20_rec_map.odb: $(REC_ECO_DIR)/20_rec_map.sum
	@rm -f $@
	$(call rec_step,20_rec_spares,python3 eco/record/spare_map.py $(REC_SPARE_ARGS) \
		--out $(REC_MAP) --chains-out $(REC_CHAINS) --report $(REC_ECO_DIR)/reports/20_rec_map.rpt)
	$(call rec_step,20_rec_map,$(REC_ENV) ECO_START=$(REC_START) MAP_FILE=$(REC_MAP) PORT_BUFFERS='$(REC_PORT_BUFFERS)' \
		MAP_UNROUTE=$(if $(filter held,$(REC_ROUTE)),1,0) $(PNR_TCL) eco/record/map.tcl)

$(REC_ECO_DIR)/20_rec_map_cells.txt $(REC_CHAINS): $(REC_ECO_DIR)/20_rec_map.odb

# The changed nets routed with every other wire held, and spliced into the
# map stage's DEF
REC_ROUTE_ENV = $(REC_ENV) ROUTE_NAME=21_rec_route ROUTE_CELLS=$(REC_ECO_DIR)/20_rec_map_cells.txt \
                ROUTE_LAYERS=$(REC_ROUTE_LAYERS) ROUTE_CLOCK_LAYERS=$(REC_CLOCK_LAYERS)

$(REC_ECO_DIR)/21_rec_route.odb: $(REC_ECO_DIR)/21_rec_route.sum
	@rm -f $@
ifeq ($(REC_ROUTE),extend)
	@python3 eco/record/trim.py $(REC_ECO_DIR)/20_rec_map.def $(REC_ECO_DIR)/20_rec_map_lost.txt \
		$(REC_ECO_DIR)/21_rec_route_trimmed.def --lef $(THR_LEFS)
	$(call rec_step,21_rec_route_extend,$(REC_ROUTE_ENV) ROUTE_DEF=$(REC_ECO_DIR)/21_rec_route_trimmed.def \
		ROUTE_GAINED=$(REC_ECO_DIR)/20_rec_map_gained.txt ROUTE_BRANCHES=$(REC_ECO_DIR)/21_rec_route_branches.txt \
		ROUTE_OUT=$(REC_ECO_DIR)/21_rec_route_held.def $(PNR_TCL) eco/record/route_extend.tcl)
	@python3 eco/record/merge.py $(REC_ECO_DIR)/21_rec_route_trimmed.def $(REC_ECO_DIR)/21_rec_route_held.def \
		$(REC_ECO_DIR)/21_rec_route_branches.txt $(REC_ECO_DIR)/21_rec_route_spliced.def
else
	$(call rec_step,21_rec_route_held,$(REC_ENV) ROUTE_NAME=21_rec_route ROUTE_DB=$(REC_ECO_DIR)/20_rec_map.odb \
		ROUTE_CELLS=$(REC_ECO_DIR)/20_rec_map_cells.txt ROUTE_OUT=$(REC_ECO_DIR)/21_rec_route_held.def \
		ROUTE_LAYERS=$(REC_ROUTE_LAYERS) ROUTE_CLOCK_LAYERS=$(REC_CLOCK_LAYERS) $(PNR_TCL) eco/threshold/route_held.tcl)
	@python3 eco/threshold/splice.py $(REC_ECO_DIR)/20_rec_map.def $(REC_ECO_DIR)/21_rec_route_held.def \
		$(REC_ECO_DIR)/21_rec_route_spliced.def
endif
	$(call rec_step,21_rec_route_load,$(REC_ENV) STAGE_NAME=21_rec_route ROUTE_DB=$(REC_ECO_DIR)/20_rec_map.odb \
		ROUTE_SPLICED=$(REC_ECO_DIR)/21_rec_route_spliced.def $(PNR_TCL) eco/threshold/load.tcl)
	@rm -f $(REC_ECO_DIR)/21_rec_route_held.def $(REC_ECO_DIR)/21_rec_route_spliced.def $(REC_ECO_DIR)/21_rec_route_trimmed.def

# Setup and hold misses on paths through the reconnected cells, or on start
# nets that they load, take spare buffers, whose nets are routed as the
# change's are. A second round buffers only behind spare gates: on the
# spare base one that could buffer anywhere put its buffer beside the
# first round's and made the worst end 83 ps worse.
define rec_repair
$(REC_ECO_DIR)/$(1).odb: $(REC_ECO_DIR)/$(1).sum
	@rm -f $$@
	$$(call rec_step,$(1),$$(REC_ENV) STAGE_NAME=$(1) STAGE_IN=$(REC_ECO_DIR)/$(2).odb REPAIR_GATES_ONLY=$(4) \
		MAP_CELLS=$(REC_ECO_DIR)/$(3) MAP_GAINED=$(REC_ECO_DIR)/20_rec_map_gained.txt $$(PNR_TCL) eco/record/repair.tcl)
	$$(call rec_step,$(1)_held,$$(REC_ROUTE_ENV) ROUTE_NAME=$(1) ROUTE_HOLD_MACRO_NETS=1 ROUTE_DB=$(REC_ECO_DIR)/$(1)_open.odb \
		ROUTE_CELLS=$(REC_ECO_DIR)/$(1)_route_cells.txt ROUTE_OUT=$(REC_ECO_DIR)/$(1)_held.def \
		$$(PNR_TCL) eco/threshold/route_held.tcl)
	@python3 eco/threshold/splice.py $(REC_ECO_DIR)/$(1)_open.def $(REC_ECO_DIR)/$(1)_held.def \
		$(REC_ECO_DIR)/$(1)_spliced.def
	$$(call rec_step,$(1)_load,$$(REC_ENV) STAGE_NAME=$(1) ROUTE_DB=$(REC_ECO_DIR)/$(1)_open.odb \
		ROUTE_SPLICED=$(REC_ECO_DIR)/$(1)_spliced.def $$(PNR_TCL) eco/threshold/load.tcl)
	@rm -f $(REC_ECO_DIR)/$(1)_held.def $(REC_ECO_DIR)/$(1)_spliced.def

$(REC_ECO_DIR)/$(1)_cells.txt: $(REC_ECO_DIR)/$(1).odb
endef
$(eval $(call rec_repair,22_rec_repair,21_rec_route,20_rec_map_cells.txt,0))
$(eval $(call rec_repair,22_rec_repair2,22_rec_repair,22_rec_repair_cells.txt,1))

$(REC_ECO_DIR)/23_rec_final.odb: $(REC_ECO_DIR)/23_rec_final.sum
	@rm -f $@
	$(call rec_step,23_rec_final,$(REC_ENV) STAGE_IN=$(REC_ECO_DIR)/22_rec_repair2.odb $(PNR_TCL) eco/record/final.tcl)

$(REC_ECO_FINAL)/$(TOP).odb $(REC_ECO_FINAL)/$(TOP).def $(REC_ECO_FINAL)/$(TOP).v: $(REC_ECO_DIR)/23_rec_final.odb

record_eco: $(REC_ECO_DIR)/23_rec_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(REC_ECO_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $$(GDS_LEFS)
	@mkdir -p $(REC_ECO_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(REC_ECO_FINAL)

$(REC_ECO_FINAL)/$(TOP).gds: $(REC_ECO_DIR)/23_rec_final.odb $(REC_ECO_FINAL)/klayout.lyt $$(GDS_CELLS)
	$(call rec_step,23_rec_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(REC_ECO_FINAL)/$(TOP).def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(REC_ECO_FINAL)/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) -r $(FLOW_HOME)/util/def2stream.py)
	@mv -f $(@:.gds=.partial.gds) $@

record_gds: $(REC_ECO_FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

REC_EXCEPT := signoff/aoa_record_eco.except.toml

# Cells reconnected, nets rerouted and masks touched against the start, no
# cell added, removed, resized or moved (fill included), and the frozen
# table's exceptions, which must equal the committed ones; then the kit
# update's barred cells
REC_CHANGES = python3 eco/record/change_report.py $(REC_START_DEF) $(1) --allowed $(REC_ECO_DIR)/22_rec_repair2_cells.txt

record_check: $(REC_ECO_DIR)/23_rec_final.odb
	@$(call REC_CHANGES,$(REC_ECO_FINAL)/$(TOP).def) --except-file $(REC_ECO_DIR)/reports/$(notdir $(REC_EXCEPT)) \
		--nets $(REC_ECO_DIR)/reports/rerouted_nets.txt > $(REC_ECO_DIR)/reports/change_report.rpt; \
		status=$$?; cat $(REC_ECO_DIR)/reports/change_report.rpt; [ $$status -eq 0 ] || exit $$status; \
		if cmp -s $(REC_ECO_DIR)/reports/$(notdir $(REC_EXCEPT)) $(REC_EXCEPT); then \
			echo "PASS  except: $(REC_EXCEPT) names the spare flip-flops that the ECO added to the clock tree"; \
		else \
			echo "FAIL  except: $(REC_EXCEPT) differs from the ECO's result, run make record_except"; exit 1; \
		fi
	@python3 scripts/check_eco.py $(REC_START_DEF) $(REC_ECO_FINAL)/$(TOP).def > $(REC_ECO_DIR)/reports/barred_cells.rpt; \
		status=$$?; grep -E "^(barred|PASS|FAIL)" $(REC_ECO_DIR)/reports/barred_cells.rpt; [ $$status -eq 0 ] || exit $$status

record_except: $(REC_ECO_DIR)/23_rec_final.odb
	$(call REC_CHANGES,$(REC_ECO_FINAL)/$(TOP).def) --except-file $(REC_EXCEPT)

# The change report must fail on each fault that the generator writes into
# a copy of the final DEF, and name the check that the fault breaks
REC_FAULTS := moved:placement resized:placement added:placement fill:placement reconnected:reconnected \
              supply:supply upper:masks

record_check_faults: $(REC_ECO_DIR)/23_rec_final.odb
	@mkdir -p $(REC_ECO_DIR)/faults
	@for entry in $(REC_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; \
		python3 tests/cases/record_eco_fault.py $$fault $(REC_ECO_FINAL)/$(TOP).def $(REC_ECO_DIR)/faults/$$fault.def \
			> /dev/null || exit 1; \
		$(call REC_CHANGES,$(REC_ECO_DIR)/faults/$$fault.def) > $(REC_ECO_DIR)/faults/$$fault.log 2>&1; status=$$?; \
		rm -f $(REC_ECO_DIR)/faults/$$fault.def; \
		if [ $$status -ne 0 ] && grep -q "^FAIL  $$check:" $(REC_ECO_DIR)/faults/$$fault.log; then \
			echo "caught  $$fault: $$(grep -m 1 "^FAIL  $$check:" $(REC_ECO_DIR)/faults/$$fault.log)"; \
		else \
			echo "missed  $$fault: exit $$status, no FAIL line for $$check"; exit 1; \
		fi; \
	done

# The spare map's check of each gate that replaces a copied cone must refuse
# that gate with another operand and with another master
record_map_faults: $(REC_PATCH)
	@mkdir -p $(REC_ECO_DIR)/faults
	@python3 eco/record/spare_map.py $(REC_SPARE_ARGS) --faults --out $(REC_ECO_DIR)/faults/map.tcl \
		--chains-out $(REC_ECO_DIR)/faults/chains.rpt --report $(REC_ECO_DIR)/faults/map.rpt

# Scan shift through every chain of the ECO's netlist, with its own chain
# report
record_scan_check: $(REC_ECO_DIR)/23_rec_final.odb
	python3 scripts/scan_shift.py --netlist $(REC_ECO_FINAL)/$(TOP).v --chains $(REC_CHAINS) \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) \
		--out $(SCAN_DIR)_record --simulate '$(SIMULATE_NETLIST)' --spares '$(SPARE_FLOPS)'

# The final netlist against the twice-patched RTL
REC_SYNTH_DIR ?= $(dir $(REC_NETLIST))
REC_RTL       ?= $(addprefix $(BUILD)/record/src/,$(filter-out $(BUILD)/record/src/%,$(RTL_FILES)))

record_equiv_routed: $(REC_ECO_DIR)/23_rec_final.odb
	tclsh tools/equiv.tcl $(REC_SYNTH_DIR) $(REC_ECO_FINAL)/$(TOP).v $(REC_ECO_DIR)/equiv $(TOP) $(THREADS) $(REC_RTL)

record_check_routed: $(REC_ECO_DIR)/23_rec_final.odb
	CHECK_DEF=$(REC_ECO_FINAL)/$(TOP).def CHECK_ROUTED=1 IR_REPORT=$(THR_IR_REPORT) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

record_clock_report: $(REC_ECO_DIR)/23_rec_final.odb
	$(call clock_sessions,$(REC_ECO_FINAL)/$(TOP).def,$(KIT_DIR),$(REC_ECO_DIR)/reports)
