# ============================================================================
# threshold_layout.mk   Layout of the threshold ECO on release 1.1's database
# ============================================================================

# The functional ECO of release 1.2 starts from release 1.1's handed-off
# database, the kit ECO's, and copies the cones of the registers and ports
# that the patched RTL changes into it. Each stage saves a database, and
# runs again only when the content of one of its inputs has changed, as the
# layout stages do. The start and the release's netlist and chain report
# may be given as other files, for a build that takes them from elsewhere.
THR_ECO_DIR         ?= $(BUILD)/aoa_threshold_eco
THR_ECO_FINAL       ?= $(THR_ECO_DIR)/final
THR_START           ?= $(KIT_ECO_FINAL)/$(TOP).odb
THR_START_DEF       ?= $(THR_START:.odb=.def)
THR_START_V         ?= $(THR_START:.odb=.v)
THR_RELEASE_NETLIST ?= $(SYNTH_NETLIST)
THR_START_CHAINS    ?= $(SCAN_CHAINS)
THR_IR_REPORT       ?= $(LAYOUT)/reports/2_ir_estimate.rpt

# Kit files are read, and summed, but not made here: the start's own rule
# builds the kit first
THR_KIT_FILES = $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
THR_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
THR_COMMON    = eco/threshold/common.tcl $(FLOW_COMMON)
THR_PATCH     = $(THR_ECO_DIR)/12_thr_cones.tcl

# The Makefile sets the flow's variables after it includes this file, so
# prerequisites that name them are expanded a second time, once all is read
.SECONDEXPANSION:

THR_ENV = BUILD_DIR=$(THR_ECO_DIR) KIT_DIR=$(KIT_DIR) FINAL_DIR=$(THR_ECO_FINAL) \
          FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_START=$(THR_START) PATCH_FILE=$(THR_PATCH) \
          START_CHAINS=$(THR_START_CHAINS) PATCH_ADDED="$(THR_ECO_DIR)/13_thr_patch_added.txt" \
          START_CELLS=$(THR_ECO_DIR)/13_thr_patch_start_cells.txt \
          HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" THR_REPAIR_CONFIG="$(THRESHOLD_REPAIR_CONFIG)"

.PHONY: threshold_cones threshold_eco threshold_gds threshold_check threshold_report threshold_except threshold_scan_check \
        threshold_equiv_routed threshold_check_routed threshold_clock_report

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The patched netlist is brought up to date first; its content, not its
# date, decides whether the cones are compared again
12_thr_cones_inputs = eco/threshold/cone_diff.py $(THR_RELEASE_NETLIST) $(THR_START_V)

$(THR_ECO_DIR)/12_thr_cones.sum: $$(12_thr_cones_inputs) threshold_synth FORCE
	@mkdir -p $(THR_ECO_DIR)/logs $(THR_ECO_DIR)/reports
	@sha256sum $(12_thr_cones_inputs) $(THRESH_NETLIST) $(KIT_DIR)/banned_cells.txt \
		$(THRESH_SYNTH)/liberty.txt > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(THR_PATCH): $(THR_ECO_DIR)/12_thr_cones.sum
	@echo "12_thr_cones: running, log in $(THR_ECO_DIR)/logs/12_thr_cones.log"
	@/usr/bin/time -f "12_thr_cones: %e s, peak %M kB" -o $(THR_ECO_DIR)/logs/12_thr_cones.time \
		python3 eco/threshold/cone_diff.py --release $(THR_RELEASE_NETLIST) --patched $(THRESH_NETLIST) \
		--start $(THR_START_V) --lef $(THR_LEFS) --banned $(KIT_DIR)/banned_cells.txt --decompose \
		--liberty $$(grep -v 'fakeram\|_SEQ_' $(THRESH_SYNTH)/liberty.txt) \
		--out $@.partial --report $(THR_ECO_DIR)/reports/12_thr_cones.rpt > $(THR_ECO_DIR)/logs/12_thr_cones.log 2>&1 \
		|| { tail -n 20 $(THR_ECO_DIR)/logs/12_thr_cones.log; rm -f $@.partial; exit 1; }
	@mv -f $@.partial $@
	@cat $(THR_ECO_DIR)/logs/12_thr_cones.time

threshold_cones: $(THR_PATCH)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

13_thr_patch_inputs   = eco/threshold/patch.tcl flow/scan_stitch.tcl $(THR_PATCH) $(THR_START) $(THR_START_CHAINS) $(FUNC_SDC)
14_thr_route_inputs   = $(THR_ROUTE_SCRIPTS) $(THR_ECO_DIR)/13_thr_patch.odb
15_thr_repair_inputs  = eco/threshold/repair.tcl $(THR_ROUTE_SCRIPTS) $(THR_ECO_DIR)/14_thr_route.odb \
                        $(THR_ECO_DIR)/13_thr_patch_added.txt $(FUNC_SDC) $(SHIFT_SDC)
16_thr_repair2_inputs = eco/threshold/repair.tcl $(THR_ROUTE_SCRIPTS) $(THR_ECO_DIR)/15_thr_repair.odb \
                        $(THR_ECO_DIR)/13_thr_patch_added.txt $(THR_ECO_DIR)/15_thr_repair_cells.txt $(FUNC_SDC) $(SHIFT_SDC)
17_thr_repair3_inputs = eco/threshold/repair.tcl $(THR_ROUTE_SCRIPTS) $(THR_ECO_DIR)/16_thr_repair2.odb \
                        $(THR_ECO_DIR)/13_thr_patch_added.txt $(THR_ECO_DIR)/15_thr_repair_cells.txt \
                        $(THR_ECO_DIR)/16_thr_repair2_cells.txt $(FUNC_SDC) $(SHIFT_SDC)
18_thr_final_inputs   = eco/threshold/final.tcl $(THR_ECO_DIR)/17_thr_repair3.odb $(FUNC_SDC) $(SHIFT_SDC)

THR_ROUTE_SCRIPTS = eco/threshold/route_held.tcl eco/threshold/splice.py eco/threshold/load.tcl

# One session of eco/threshold/$(2).tcl for the step $(1), with the
# variables $(3)
define thr_session
	@echo "$(1): running, log in $(THR_ECO_DIR)/logs/$(1).log"
	@$(THR_ENV) $(3) /usr/bin/time -f "$(1): %e s, peak %M kB" -o $(THR_ECO_DIR)/logs/$(1).time \
		$(PNR_TCL) eco/threshold/$(2).tcl > $(THR_ECO_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(THR_ECO_DIR)/logs/$(1).log; exit 1; }
	@cat $(THR_ECO_DIR)/logs/$(1).time
endef

# The held route of the nets without wires in the database $(2) and its DEF
# $(3), with the pins of the cells listed in $(4) made reachable, and the
# database of the stage $(1) from the spliced result
define thr_held_route
$(call thr_session,$(1)_route,route_held,ROUTE_NAME=$(1) ROUTE_DB=$(2) ROUTE_CELLS=$(4) ROUTE_OUT=$(THR_ECO_DIR)/$(1)_held.def)
	@python3 eco/threshold/splice.py $(3) $(THR_ECO_DIR)/$(1)_held.def $(THR_ECO_DIR)/$(1)_spliced.def
$(call thr_session,$(1)_load,load,STAGE_NAME=$(1) ROUTE_DB=$(2) ROUTE_SPLICED=$(THR_ECO_DIR)/$(1)_spliced.def)
	@rm -f $(THR_ECO_DIR)/$(1)_held.def $(THR_ECO_DIR)/$(1)_spliced.def
endef

# Each stage's checksum of its inputs, rewritten only when one has changed
define thr_sum
$(THR_ECO_DIR)/$(1).sum: $$$$($(1)_inputs) $$$$(THR_COMMON) FORCE
	@mkdir -p $(THR_ECO_DIR)/logs
	@sha256sum $$(filter-out FORCE,$$^) $(THR_KIT_FILES) > $$@.new
	@echo "options $$(HOLD_REPAIR_OPTIONS) $$(THRESHOLD_REPAIR_CONFIG)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
$(foreach stage,13_thr_patch 14_thr_route 15_thr_repair 16_thr_repair2 17_thr_repair3 18_thr_final,$(eval $(call thr_sum,$(stage))))

$(THR_ECO_DIR)/13_thr_patch.odb: $(THR_ECO_DIR)/13_thr_patch.sum
	@rm -f $@
	$(call thr_session,13_thr_patch,patch,STAGE_IN=$(THR_START))

$(THR_ECO_DIR)/14_thr_route.odb: $(THR_ECO_DIR)/14_thr_route.sum
	@rm -f $@
	$(call thr_held_route,14_thr_route,$(THR_ECO_DIR)/13_thr_patch.odb,$(THR_ECO_DIR)/13_thr_patch.def,$(THR_ECO_DIR)/13_thr_patch_added.txt)

$(THR_ECO_DIR)/15_thr_repair.odb: $(THR_ECO_DIR)/15_thr_repair.sum
	@rm -f $@
	$(call thr_session,15_thr_repair,repair,STAGE_NAME=15_thr_repair STAGE_IN=$(THR_ECO_DIR)/14_thr_route.odb)
	$(call thr_held_route,15_thr_repair,$(THR_ECO_DIR)/15_thr_repair_open.odb,$(THR_ECO_DIR)/15_thr_repair_open.def,$(THR_ECO_DIR)/15_thr_repair_cells.txt)

# The later rounds repair only what still misses
$(THR_ECO_DIR)/16_thr_repair2.odb: $(THR_ECO_DIR)/16_thr_repair2.sum
	@rm -f $@
	$(call thr_session,16_thr_repair2,repair,STAGE_NAME=16_thr_repair2 STAGE_IN=$(THR_ECO_DIR)/15_thr_repair.odb REPAIR_IF_MISSED=1 \
	PATCH_ADDED="$(THR_ECO_DIR)/13_thr_patch_added.txt $(THR_ECO_DIR)/15_thr_repair_cells.txt")
	$(call thr_held_route,16_thr_repair2,$(THR_ECO_DIR)/16_thr_repair2_open.odb,$(THR_ECO_DIR)/16_thr_repair2_open.def,$(THR_ECO_DIR)/16_thr_repair2_cells.txt)

$(THR_ECO_DIR)/17_thr_repair3.odb: $(THR_ECO_DIR)/17_thr_repair3.sum
	@rm -f $@
	$(call thr_session,17_thr_repair3,repair,STAGE_NAME=17_thr_repair3 STAGE_IN=$(THR_ECO_DIR)/16_thr_repair2.odb REPAIR_IF_MISSED=1 \
	PATCH_ADDED="$(THR_ECO_DIR)/13_thr_patch_added.txt $(THR_ECO_DIR)/15_thr_repair_cells.txt $(THR_ECO_DIR)/16_thr_repair2_cells.txt")
	$(call thr_held_route,17_thr_repair3,$(THR_ECO_DIR)/17_thr_repair3_open.odb,$(THR_ECO_DIR)/17_thr_repair3_open.def,$(THR_ECO_DIR)/17_thr_repair3_cells.txt)

$(THR_ECO_DIR)/18_thr_final.odb: $(THR_ECO_DIR)/18_thr_final.sum
	@rm -f $@
	$(call thr_session,18_thr_final,final,STAGE_IN=$(THR_ECO_DIR)/17_thr_repair3.odb)

# The patch and repair stages write the lists of their new cells beside
# their databases
$(THR_ECO_DIR)/13_thr_patch_added.txt $(THR_ECO_DIR)/reports/5_scan_chains.rpt: $(THR_ECO_DIR)/13_thr_patch.odb
$(THR_ECO_DIR)/15_thr_repair_cells.txt: $(THR_ECO_DIR)/15_thr_repair.odb
$(THR_ECO_DIR)/16_thr_repair2_cells.txt: $(THR_ECO_DIR)/16_thr_repair2.odb

$(THR_ECO_FINAL)/$(TOP).odb $(THR_ECO_FINAL)/$(TOP).def $(THR_ECO_FINAL)/$(TOP).v: $(THR_ECO_DIR)/18_thr_final.odb ;

threshold_eco: $(THR_ECO_DIR)/18_thr_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(THR_ECO_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $$(GDS_LEFS)
	@mkdir -p $(THR_ECO_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(THR_ECO_FINAL)

$(THR_ECO_FINAL)/$(TOP).gds: $(THR_ECO_DIR)/18_thr_final.odb $(THR_ECO_FINAL)/klayout.lyt $$(GDS_CELLS)
	@echo "18_thr_gds: running, log in $(THR_ECO_DIR)/logs/18_thr_gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "18_thr_gds: %e s, peak %M kB" -o $(THR_ECO_DIR)/logs/18_thr_gds.time \
		klayout -zz -rd design_name=$(TOP) -rd in_def=$(THR_ECO_FINAL)/$(TOP).def -rd in_files="$(GDS_CELLS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(THR_ECO_FINAL)/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) \
		-r $(FLOW_HOME)/util/def2stream.py > $(THR_ECO_DIR)/logs/18_thr_gds.log 2>&1 \
		|| { tail -n 20 $(THR_ECO_DIR)/logs/18_thr_gds.log; rm -f $(@:.gds=.partial.gds); exit 1; }
	@mv -f $(@:.gds=.partial.gds) $@
	@cat $(THR_ECO_DIR)/logs/18_thr_gds.time

threshold_gds: $(THR_ECO_FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# What the ECO changed against the start, and the frozen table's exceptions
# of its sign-off, which must equal the committed ones
THR_EXCEPT := signoff/aoa_threshold_eco.except.toml

# The kit ECO's check of barred cells and changes (its 5% bound) on the
# threshold ECO against its start, so that no cell that the kit update bars
# comes back with the patch
threshold_check: $(THR_ECO_DIR)/18_thr_final.odb
	@mkdir -p $(THR_ECO_DIR)/reports
	@python3 eco/threshold/change_report.py $(THR_START_DEF) $(THR_ECO_FINAL)/$(TOP).def \
		--except-file $(THR_ECO_DIR)/reports/$(notdir $(THR_EXCEPT)) --nets $(THR_ECO_DIR)/reports/rerouted_nets.txt \
		> $(THR_ECO_DIR)/reports/change_report.rpt; \
		status=$$?; cat $(THR_ECO_DIR)/reports/change_report.rpt; [ $$status -eq 0 ] || exit $$status; \
		if cmp -s $(THR_ECO_DIR)/reports/$(notdir $(THR_EXCEPT)) $(THR_EXCEPT); then \
			echo "PASS  except: $(THR_EXCEPT) names the cells that the ECO removed, moved and added to the clock tree"; \
		else \
			echo "FAIL  except: $(THR_EXCEPT) differs from the ECO's result, run make threshold_except"; exit 1; \
		fi
	@python3 scripts/check_eco.py $(THR_START_DEF) $(THR_ECO_FINAL)/$(TOP).def > $(THR_ECO_DIR)/reports/barred_cells.rpt; \
		status=$$?; grep -E "^(barred|PASS|FAIL)" $(THR_ECO_DIR)/reports/barred_cells.rpt; [ $$status -eq 0 ] || exit $$status

# The change report: cones, cells and nets, new flip-flops with their chains
# and clocks, chain lengths, slack and run times
threshold_report: $(THR_ECO_DIR)/18_thr_final.odb
	@mkdir -p $(THR_ECO_DIR)/reports
	@python3 eco/threshold/change_report.py $(THR_START_DEF) $(THR_ECO_FINAL)/$(TOP).def \
		--nets $(THR_ECO_DIR)/reports/rerouted_nets.txt > $(THR_ECO_DIR)/reports/change_report.rpt || true
	@python3 eco/threshold/summary.py --dir $(THR_ECO_DIR) --changes $(THR_ECO_DIR)/reports/change_report.rpt \
		> $(THR_ECO_DIR)/reports/threshold_eco.rpt
	@echo "report: $(THR_ECO_DIR)/reports/threshold_eco.rpt"

threshold_except: $(THR_ECO_DIR)/18_thr_final.odb
	python3 eco/threshold/change_report.py $(THR_START_DEF) $(THR_ECO_FINAL)/$(TOP).def --except-file $(THR_EXCEPT)

# Scan shift through every chain of the ECO's netlist, with its own chain
# report
threshold_scan_check: $(THR_ECO_DIR)/18_thr_final.odb
	python3 scripts/scan_shift.py --netlist $(THR_ECO_FINAL)/$(TOP).v --chains $(THR_ECO_DIR)/reports/5_scan_chains.rpt \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) \
		--out $(SCAN_DIR)_threshold --simulate '$(SIMULATE_NETLIST)' --spares '$(SPARE_FLOPS)'

# The final netlist against the patched RTL, as make equiv_routed does for
# the release
threshold_equiv_routed: $(THR_ECO_DIR)/18_thr_final.odb threshold_synth
	tclsh tools/equiv.tcl $(THRESH_SYNTH) $(THR_ECO_FINAL)/$(TOP).v $(THR_ECO_DIR)/equiv $(TOP) $(THREADS) $(THRESH_RTL)

# Layers, keep-out, routes, pins, supply, scan and SLVT share of the routed
# DEF
threshold_check_routed: $(THR_ECO_DIR)/18_thr_final.odb
	CHECK_DEF=$(THR_ECO_FINAL)/$(TOP).def CHECK_ROUTED=1 IR_REPORT=$(THR_IR_REPORT) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

threshold_clock_report: $(THR_ECO_DIR)/18_thr_final.odb
	$(call clock_sessions,$(THR_ECO_FINAL)/$(TOP).def,$(KIT_DIR),$(THR_ECO_DIR)/reports)
