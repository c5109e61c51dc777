# ============================================================================
# Makefile   Build targets of Pamiers-AOA
# ============================================================================

BUILD   ?= build
THREADS := 4

include tools/tools.mk
include eco/threshold.mk
include eco/record.mk

NETLIST   ?= $(SYNTH_NETLIST)
FUNC_SDC  ?= constraints/aoa_func.sdc
SHIFT_SDC ?= constraints/aoa_shift.sdc
LAYOUT    ?= $(BUILD)/layout
FINAL     ?= $(BUILD)/aoa/final

.DELETE_ON_ERROR:
.PHONY: floorplan power_grid taps scan_swap global_place detail_place place \
        clock_tree global_route detail_route eco route gds outline \
        check_floorplan check_route check_route_faults check_routed check_routed_faults picture routed_picture doc_picture spare_picture \
        congestion_picture clock_report port_reference exception_report risk_paths hold_end FORCE

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage runs when the content of one of its inputs has changed. The
# checksum file of a stage is rewritten only then, so a stage that is run
# again and writes the same database leaves the later stages alone.
FLOW_COMMON := flow/common.tcl flow/settings.tcl

1_floorplan_inputs    := flow/floorplan.tcl $(NETLIST) $(FUNC_SDC)
2_power_grid_inputs   := flow/power_grid.tcl $(LAYOUT)/1_floorplan.odb $(FUNC_SDC)
3_taps_inputs         := flow/taps.tcl $(LAYOUT)/2_power_grid.odb
4_scan_swap_inputs    := flow/scan_swap.tcl $(LAYOUT)/3_taps.odb
5_global_place_inputs := flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(LAYOUT)/4_scan_swap.odb $(FUNC_SDC)
6_detail_place_inputs := flow/detail_place.tcl $(LAYOUT)/5_global_place.odb $(FUNC_SDC)
7_clock_tree_inputs   := flow/clock_tree.tcl flow/port_clocks.tcl $(LAYOUT)/6_detail_place.odb $(FUNC_SDC) $(SHIFT_SDC)
8_global_route_inputs := flow/global_route.tcl flow/port_clocks.tcl $(LAYOUT)/7_clock_tree.odb $(FUNC_SDC) $(SHIFT_SDC)
9_detail_route_inputs := flow/detail_route.tcl $(LAYOUT)/8_global_route.odb $(FUNC_SDC) $(SHIFT_SDC)
10_eco_inputs         := flow/eco.tcl $(LAYOUT)/9_detail_route.odb $(FUNC_SDC) $(SHIFT_SDC)

STAGE_ENV = BUILD_DIR=$(LAYOUT) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
            FINAL_DIR=$(FINAL) HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)"

define stage
$(LAYOUT)/$(1).sum: $$($(1)_inputs) $(FLOW_COMMON) FORCE
	@mkdir -p $(LAYOUT)/logs
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sum
	@echo "$(1): running, log in $(LAYOUT)/logs/$(1).log"
	@$(STAGE_ENV) /usr/bin/time -f "$(1): %e s, peak %M kB" -o $(LAYOUT)/logs/$(1).time \
		$(PNR_TCL) flow/$(2).tcl > $(LAYOUT)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/logs/$(1).log; rm -f $$@; exit 1; }
	@cat $(LAYOUT)/logs/$(1).time

$(2): $(LAYOUT)/$(1).odb
endef

$(eval $(call stage,1_floorplan,floorplan))
$(eval $(call stage,2_power_grid,power_grid))
$(eval $(call stage,3_taps,taps))
$(eval $(call stage,4_scan_swap,scan_swap))
$(eval $(call stage,5_global_place,global_place))
$(eval $(call stage,6_detail_place,detail_place))
$(eval $(call stage,7_clock_tree,clock_tree))
$(eval $(call stage,8_global_route,global_route))
$(eval $(call stage,9_detail_route,detail_route))
$(eval $(call stage,10_eco,eco))

place: detail_place
route: eco

# Die outline of the netlist at the target utilization and aspect, for the
# frozen core in flow/settings.tcl
outline: $(NETLIST)
	@mkdir -p $(LAYOUT)
	@$(STAGE_ENV) $(PNR_TCL) flow/outline.tcl > $(LAYOUT)/outline.log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/outline.log; exit 1; }
	@sed -n '/^Outline/,$$p' $(LAYOUT)/outline.log

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The ECO stage writes the final database, DEF and netlist. The empty
# recipe makes make look at their dates again once that stage has run, so
# that the GDS is made in the same call. The GDS holds the kit's cells from
# their own GDS. The SRAM macros have no GDS in the kit and stay empty
# cells under their LEF names.
$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(LAYOUT)/10_eco.odb ;

GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# KLayout finds the LEF files from the DEF's folder, so the technology file
# is made for the final folder
$(FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS)
	@mkdir -p $(FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(FINAL)

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def $(FINAL)/klayout.lyt $(GDS_CELLS)
	@echo "10_gds: running, log in $(LAYOUT)/logs/10_gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "10_gds: %e s, peak %M kB" -o $(LAYOUT)/logs/10_gds.time \
		klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(FINAL)/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT)/logs/10_gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/logs/10_gds.log; rm -f $(@:.gds=.partial.gds); exit 1; }
	@mv -f $(@:.gds=.partial.gds) $@
	@cat $(LAYOUT)/logs/10_gds.time

gds: $(FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(LAYOUT)/6_detail_place.def

check_floorplan: $(LAYOUT)/6_detail_place.odb
	CHECK_DEF=$(CHECK_DEF) IR_REPORT=$(LAYOUT)/reports/2_ir_estimate.rpt \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Router violations and routed slack, against signoff/pending
check_route: $(LAYOUT)/10_eco.odb
	tclsh scripts/check_route.tcl $(LAYOUT)/reports

# The route check must fail on each fault that the generator writes into a
# copy of its reports, on the line that the generator names
ROUTE_FAULTS := hold setup router corner

check_route_faults: $(LAYOUT)/10_eco.odb
	@for fault in $(ROUTE_FAULTS); do \
		dir=$(LAYOUT)/faults/route_$$fault; \
		line=$$(python3 tests/cases/bad_route_reports.py $$fault $(LAYOUT)/reports $$dir) || exit 1; \
		tclsh scripts/check_route.tcl $$dir /dev/null > $$dir/check.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "$$line" $$dir/check.log; then \
			echo "caught  $$fault: exit $$status, $$(grep -m 1 "$$line" $$dir/check.log)"; \
		else \
			echo "missed  $$fault: exit $$status, no line with '$$line'"; exit 1; \
		fi; \
	done

# The same targets on the routed design, with its routes held to the layers,
# the keep-out and the supply plan
check_routed: CHECK_DEF = $(FINAL)/$(TOP).def
check_routed: $(FINAL)/$(TOP).def
	CHECK_DEF=$(CHECK_DEF) CHECK_ROUTED=1 IR_REPORT=$(LAYOUT)/reports/2_ir_estimate.rpt \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The routed check must fail on each fault that the generator writes into a
# copy of the routed DEF, and name the check that the fault breaks
ROUTED_FAULTS := layer:layers patch:layers keepout:keep-out unrouted:routes open:routes supply:supply spare:scan

check_routed_faults: $(FINAL)/$(TOP).def
	@mkdir -p $(LAYOUT)/faults
	@for entry in $(ROUTED_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; \
		python3 tests/cases/bad_routed_def.py $$fault $< $(LAYOUT)/faults/$$fault.def > /dev/null || exit 1; \
		CHECK_DEF=$(LAYOUT)/faults/$$fault.def CHECK_ROUTED=1 IR_REPORT=$(LAYOUT)/reports/2_ir_estimate.rpt \
			openroad -no_init -no_splash -exit \
			scripts/check_floorplan.tcl > $(LAYOUT)/faults/$$fault.log 2>&1; status=$$?; \
		rm -f $(LAYOUT)/faults/$$fault.def; \
		if [ $$status -ne 0 ] && grep -q "^FAIL  $$check:" $(LAYOUT)/faults/$$fault.log; then \
			echo "caught  $$fault: $$(grep -m 1 "^FAIL  $$check:" $(LAYOUT)/faults/$$fault.log)"; \
		else \
			echo "missed  $$fault: exit $$status, no FAIL line for $$check"; exit 1; \
		fi; \
	done

picture: $(LAYOUT)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/6_detail_place.def PICTURE_PNG=$(LAYOUT)/placed.png \
		openroad -no_init -no_splash -exit flow/picture.tcl

routed_picture: $(FINAL)/$(TOP).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT)/routed.png PICTURE_ROUTES=1 \
		openroad -no_init -no_splash -exit flow/picture.tcl

# The committed picture of the routed block of the release, the record
# ECO's, made by this rule
DOC_PICTURE_DEF ?= $(BUILD)/aoa_record_eco/final/$(TOP).def

doc_picture: $(DOC_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_ROUTES=1 PICTURE_WIDTH=720 \
		openroad -no_init -no_splash -exit flow/picture.tcl

# The committed placement picture with the spare cells marked, made by this
# rule
SPARE_PICTURE_DEF ?= $(FINAL)/$(TOP).def
SPARE_PICTURE     ?= doc/spare_cells.png

spare_picture: $(SPARE_PICTURE_DEF)
	python3 flow/spare_picture.py $< $(SPARE_PICTURE) \
		--lef $(filter-out %tech_1x_201209.lef,$(GDS_LEFS))

# Global route usage by gcell after the global route stage, as a table and
# a picture
CONGESTION_DB ?= $(LAYOUT)/8_global_route.odb

congestion_picture: $(CONGESTION_DB)
	@mkdir -p $(LAYOUT)/reports
	@CONGESTION_DB=$< CONGESTION_TABLE=$(LAYOUT)/reports/congestion.txt \
		$(PNR_TCL) flow/congestion.tcl > $(LAYOUT)/logs/congestion.log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/logs/congestion.log; exit 1; }
	python3 flow/congestion_picture.py $(LAYOUT)/reports/congestion.txt $(LAYOUT)/congestion.png

# Timing exceptions of each mode with the endpoints that each reaches
EXCEPTION_DEF ?= $(FINAL)/$(TOP).def

exception_report: $(EXCEPTION_DEF)
	@mkdir -p $(LAYOUT)/reports
	@for mode in func shift; do \
		EXCEPTION_DEF=$(EXCEPTION_DEF) EXCEPTION_MODE=$$mode EXCEPTION_SDC=constraints/aoa_$$mode.sdc \
			openroad -no_init -no_splash -exit scripts/exception_report.tcl \
			> $(LAYOUT)/reports/exceptions_$$mode.log 2>&1 || { tail -n 20 $(LAYOUT)/reports/exceptions_$$mode.log; exit 1; }; \
		sed -n '/^Exceptions/,$$p' $(LAYOUT)/reports/exceptions_$$mode.log | tee $(LAYOUT)/reports/exceptions_$$mode.rpt; \
	done

# Clock arrivals, skew, port registers and SLVT share at each corner, one
# corner a session as sign-off times them. CLOCK_KIT names an updated kit's
# folder, for a layout made with it; empty reads the installed platform.
CLOCK_DEF     ?= $(FINAL)/$(TOP).def
CLOCK_CORNERS ?= SS TT FF
CLOCK_KIT     ?=
CLOCK_REPORTS ?= $(LAYOUT)/reports

# Sessions on the DEF $(1) with the kit $(2), reports in the folder $(3)
define clock_sessions
	@mkdir -p $(3)
	@for corner in $(CLOCK_CORNERS); do \
		CLOCK_DEF=$(1) CLOCK_CORNER=$$corner CLOCK_KIT=$(2) FUNC_SDC=$(FUNC_SDC) \
			openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl \
			> $(3)/clock_$$corner.log 2>&1 || { tail -n 20 $(3)/clock_$$corner.log; exit 1; }; \
		sed -n '/^Clock report/,$$p' $(3)/clock_$$corner.log | tee $(3)/clock_$$corner.rpt; \
	done
endef

clock_report: $(CLOCK_DEF)
	$(call clock_sessions,$(CLOCK_DEF),$(CLOCK_KIT),$(CLOCK_REPORTS))

# Reference register of the port budgets and hold at the tap inputs on the
# routed design at one corner, with the parasitics read before the
# constraints (as sign-off reads them) and after them. PORT_SPEF names a
# SPEF, or "extract" for the session's own extraction.
PORT_DEF    ?= $(FINAL)/$(TOP).def
PORT_CORNER ?= FF
PORT_SPEF   ?= extract
PORT_ORDERS ?= parasitics constraints
PORT_NAME   ?= $(PORT_CORNER)_$(if $(filter extract,$(PORT_SPEF)),extracted,spef)

port_reference: $(PORT_DEF)
	@mkdir -p $(LAYOUT)/reports
	@for order in $(PORT_ORDERS); do \
		log=$(LAYOUT)/reports/port_reference_$(PORT_NAME)_$$order; \
		PORT_DEF=$(PORT_DEF) PORT_CORNER=$(PORT_CORNER) PORT_SPEF=$(PORT_SPEF) PORT_ORDER=$$order FUNC_SDC=$(FUNC_SDC) \
			openroad -no_init -no_splash -exit -threads $(THREADS) scripts/port_reference.tcl \
			> $$log.log 2>&1 || { tail -n 20 $$log.log; exit 1; }; \
		sed -n '/^Port reference/,$$p' $$log.log | tee $$log.rpt; \
	done

# Setup slack at SS of the coefficient bus, the tap broadcast and the map
# read, with the routes of their worst paths, on a routed DEF with a kit
# and its extraction rules. RISK_SPEF reads parasitics in place of the
# extraction, and RISK_NAME names the reports. The DEF is not a
# prerequisite, so that timing a finished layout never starts the layout
# stages.
RISK_DEF   ?= $(FINAL)/$(TOP).def
RISK_KIT   ?= $(PLATFORM_DIR)
RISK_RULES ?= $(RISK_KIT)/rcx_patterns.rules
RISK_SPEF  ?=
RISK_NAME  ?= frozen
RISK_DIR   ?= $(BUILD)/risk

risk_paths:
	@mkdir -p $(RISK_DIR)
	@RISK_DEF=$(RISK_DEF) RISK_KIT=$(RISK_KIT) RISK_RULES=$(RISK_RULES) RISK_SPEF=$(RISK_SPEF) \
		RISK_SPEF_OUT=$(RISK_DIR)/$(RISK_NAME).spef FUNC_SDC=$(FUNC_SDC) \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/risk_paths.tcl \
		> $(RISK_DIR)/$(RISK_NAME).log 2>&1 || { tail -n 20 $(RISK_DIR)/$(RISK_NAME).log; exit 1; }
	@sed -n '/^Risk paths/,$$p' $(RISK_DIR)/$(RISK_NAME).log > $(RISK_DIR)/$(RISK_NAME).rpt
	@sed -n '/^Risk paths/,/^Routed length/p' $(RISK_DIR)/$(RISK_NAME).rpt | head -n -1

# Hold path of one end at one corner, with its clock arrivals and the port
# reference, and every end under the ECO's hold margin. A name with a
# dollar sign takes it twice (beat_data[20]$$_DFFE_PP_).
HOLD_DEF    ?= $(FINAL)/$(TOP).def
HOLD_KIT    ?= $(PLATFORM_DIR)
HOLD_RULES  ?= $(HOLD_KIT)/rcx_patterns.rules
HOLD_SPEF   ?=
HOLD_CORNER ?= FF
HOLD_END    ?= u_ingest.beat_data[20]$$_DFFE_PP_/D
HOLD_NAME   ?= frozen

hold_end:
	@mkdir -p $(RISK_DIR)
	@HOLD_DEF=$(HOLD_DEF) HOLD_KIT=$(HOLD_KIT) HOLD_RULES=$(HOLD_RULES) HOLD_SPEF=$(HOLD_SPEF) \
		HOLD_SPEF_OUT=$(RISK_DIR)/hold_$(HOLD_NAME).spef HOLD_CORNER=$(HOLD_CORNER) HOLD_END='$(HOLD_END)' \
		FUNC_SDC=$(FUNC_SDC) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/hold_end.tcl \
		> $(RISK_DIR)/hold_$(HOLD_NAME)_$(HOLD_CORNER).log 2>&1 \
		|| { tail -n 20 $(RISK_DIR)/hold_$(HOLD_NAME)_$(HOLD_CORNER).log; exit 1; }
	@sed -n '/^Hold end/,$$p' $(RISK_DIR)/hold_$(HOLD_NAME)_$(HOLD_CORNER).log > $(RISK_DIR)/hold_$(HOLD_NAME)_$(HOLD_CORNER).rpt
	@sed -n '/^Hold end/,/^====/p' $(RISK_DIR)/hold_$(HOLD_NAME)_$(HOLD_CORNER).rpt | head -n -1

# Workload power at TT by group, unit and clock gate on a routed DEF, with
# the parasitics, activity and instance table of sign-off's run of that
# layout. POWER_KIT names an updated kit's folder, as the ECO needs; empty
# reads the installed platform. The SRAM views are sign-off's power copies
# from the same run, whose read data arc is combinational: with the kit's
# clocked arc the timer derives the activity of the read data loads from
# the clock and drops the workload's. The DEF is not a prerequisite, so
# that a breakdown never starts the layout stages.
POWER_NAME       ?= frozen
POWER_DEF        ?= $(FINAL)/$(TOP).def
POWER_SIGNOFF    ?= $(BUILD)/signoff/aoa
POWER_SPEF       ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY   ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REFERENCE  ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_KIT        ?=
POWER_MACRO_LIBS ?= $(POWER_SIGNOFF)/power/macro0.lib $(POWER_SIGNOFF)/power/macro1.lib
POWER_DIR        ?= $(BUILD)/power

# One session on the activity file $(1), log and table named $(2)
define power_session
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_KIT=$(POWER_KIT) \
		POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" POWER_REFERENCE=$(POWER_REFERENCE) POWER_TABLE=$(POWER_DIR)/$(2).tsv FUNC_SDC=$(FUNC_SDC) \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/power_breakdown.tcl > $(POWER_DIR)/$(2).log 2>&1
endef

power_breakdown:
	@mkdir -p $(POWER_DIR)
	@$(call power_session,$(POWER_ACTIVITY),$(POWER_NAME)); status=$$?; \
		sed -n '/^Power breakdown/,$$p' $(POWER_DIR)/$(POWER_NAME).log | tee $(POWER_DIR)/$(POWER_NAME).rpt; \
		[ $$status -eq 0 ] || { tail -n 20 $(POWER_DIR)/$(POWER_NAME).log; exit 1; }

# The ECO's layout on the updated kit, against sign-off's run of the ECO
power_breakdown_eco:
	@$(MAKE) --no-print-directory power_breakdown POWER_NAME=eco POWER_DEF=$(KIT_ECO_FINAL)/$(TOP).def \
		POWER_SIGNOFF=$(BUILD)/signoff/aoa_eco POWER_KIT=$(KIT_DIR)

# The breakdown must fail on each fault that the generator writes into a
# copy of the activity file, and name the check that the fault breaks
POWER_FAULTS := garbled:activity dropped:annotation

power_breakdown_faults:
	@mkdir -p $(POWER_DIR)/faults
	@for entry in $(POWER_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; \
		python3 tests/cases/bad_activity.py $$fault $(POWER_ACTIVITY) $(POWER_DIR)/faults/$$fault.tcl > /dev/null || exit 1; \
		$(call power_session,$(POWER_DIR)/faults/$$fault.tcl,faults/$$fault); status=$$?; \
		rm -f $(POWER_DIR)/faults/$$fault.tcl; \
		if [ $$status -ne 0 ] && grep -q "^FAIL  $$check:" $(POWER_DIR)/faults/$$fault.log; then \
			echo "caught  $$fault: $$(grep -m 1 "^FAIL  $$check:" $(POWER_DIR)/faults/$$fault.log)"; \
		else \
			echo "missed  $$fault: exit $$status, no FAIL line for $$check"; exit 1; \
		fi; \
	done

.PHONY: power_breakdown power_breakdown_eco power_breakdown_faults

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

MODEL_DIR ?= $(BUILD)/model

model_check:
	@mkdir -p $(MODEL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -O1 \
		--top-module aoa_model_check -Mdir $(MODEL_DIR) \
		model/aoa_model_pkg.sv model/aoa_model_check.sv > $(MODEL_DIR)/build.log 2>&1
	$(MODEL_DIR)/Vaoa_model_check | tee $(MODEL_DIR)/run.log
	@grep -q "^MODEL CHECK PASS" $(MODEL_DIR)/run.log && ! grep -q "FAIL" $(MODEL_DIR)/run.log

# Scan shift through every chain, of the final netlist once the detailed
# route has written it and of the placed one before
SCAN_DIR     ?= $(BUILD)/scan
SCAN_NETLIST ?= $(if $(wildcard $(FINAL)/$(TOP).v),$(FINAL)/$(TOP).v,$(LAYOUT)/6_detail_place.v)
SCAN_CHAINS  ?= $(LAYOUT)/reports/5_scan_chains.rpt

# Unused spare flip-flops stand outside the chains with their outputs open
SPARE_FLOPS  := spare_g\d+_flop\d+$$

$(LAYOUT)/6_detail_place.v: $(LAYOUT)/6_detail_place.odb scripts/write_netlist.tcl
	@NETLIST_DEF=$(LAYOUT)/6_detail_place.def NETLIST_OUT=$@ openroad -no_init -no_splash -exit \
		scripts/write_netlist.tcl > $(LAYOUT)/logs/6_netlist.log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/logs/6_netlist.log; exit 1; }

scan_check: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) \
		--out $(SCAN_DIR) --simulate '$(SIMULATE_NETLIST)' --spares '$(SPARE_FLOPS)'

# ----------------------------------------------------------------------------
# Bench with its probe
# ----------------------------------------------------------------------------

# The probe binds monitors to the clock gate cells and SRAM macros of the
# design, so its runs stay out of design.json's bench. They run in four
# states, as the four-state bench does. PROBE_LANES builds the design at
# another accepted lane count, for example make bench_probe PROBE_LANES=16.
PROBE_DIR    ?= $(BUILD)/probe
PROBE_RUNS   ?= map gates streaming midgroup
PROBE_LANES  ?=
PROBE_FAULTS := power_gate_open:gates:gate shift_gate_open:gates:gate shift_gate_busy:gates:gate \
                steering_extra_bank:gates:bank map_cell:map:map

# The file list of the bench with its probe for the RTL files $(1), in the
# folder $(2)
probe_files = mkdir -p $(2) && \
	{ for file in $(MACRO_MODELS) $(FOUR_STATE_CELLS) $(1); do echo $$file; done; \
	  $(if $(PROBE_LANES),echo -DAOA_TB_LANES=$(PROBE_LANES);) \
	  $(DESIGN_FIELD) bench inc | sed 's/^/-I/'; \
	  $(DESIGN_FIELD) bench files; echo tb/aoa_tb_probe.sv; } > $(2)/bench.f

# Run $(1) in the folder $(2)
probe_run = $(call SIMULATE_PROBE,$(2)) +test=$(1) $(if $(PROBE_LANES),+lanes=$(PROBE_LANES)) \
	+period_ns=$$($(DESIGN_FIELD) clocks 0 period_ns) < /dev/null > $(2)/run.$(1).log 2>&1

bench_probe:
	@$(call probe_files,$(RTL_FILES),$(PROBE_DIR))
	@passed=0; failed=0; \
	for run in $(PROBE_RUNS); do \
		log=$(PROBE_DIR)/run.$$run.log; \
		start=$$(date +%s%N); \
		$(call probe_run,$$run,$(PROBE_DIR)); status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		if $(call bench_passed,$$log); then \
			passed=$$((passed + 1)); \
			printf "PASS  %-10s %6s s  %s\n" $$run $$seconds "$$(grep -m 1 -o 'power map.*' $$log)"; \
		else \
			failed=$$((failed + 1)); \
			printf "FAIL  %-10s %6s s  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL\|[Ee]rror' $$log)"; \
		fi; \
	done; \
	echo "probe bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Short runs at 16 lanes, the other accepted value nearest the design's,
# and an elaboration at 19 lanes, which the design must refuse
bench_lanes:
	@$(MAKE) --no-print-directory bench_probe PROBE_LANES=16 PROBE_DIR=$(BUILD)/probe_lanes16 \
		PROBE_RUNS="map gates streaming reset_pulses"
	@$(MAKE) --no-print-directory probe_refused PROBE_LANES=19 PROBE_DIR=$(BUILD)/probe_lanes19

probe_refused:
	@$(call probe_files,$(RTL_FILES),$(PROBE_DIR))
	@if $(call ELABORATE_PROBE,$(PROBE_DIR)) < /dev/null > $(PROBE_DIR)/build.log 2>&1; then \
		echo "LANES = $(PROBE_LANES) elaborated, but the design must refuse it"; exit 1; \
	elif grep -q "lanes_must_be" $(PROBE_DIR)/build.log; then \
		echo "refused LANES = $(PROBE_LANES): $$(grep -m 1 'lanes_must_be' $(PROBE_DIR)/build.log)"; \
	else \
		tail -n 20 $(PROBE_DIR)/build.log; exit 1; \
	fi

# Every probe check must fail on the fault that the generator plants in a
# copy of the RTL, with its own message
probe_faults:
	@for entry in $(PROBE_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; word=$${rest#*:}; \
		dir=$(PROBE_DIR)/faults/$$fault; \
		files=$$(python3 tests/cases/probe_fault.py $$fault $$dir/rtl $(RTL_FILES)) || exit 1; \
		$(call probe_files,$$files,$$dir); \
		$(call probe_run,$$run,$$dir); \
		if grep -q "^BENCH FAIL.*$$word" $$dir/run.$$run.log; then \
			echo "caught  $$fault: $$(grep -m 1 '^BENCH FAIL' $$dir/run.$$run.log)"; \
		else \
			echo "missed  $$fault: no BENCH FAIL line naming the $$word in run $$run"; exit 1; \
		fi; \
	done

# ----------------------------------------------------------------------------
# Event counts cut by a core reset
# ----------------------------------------------------------------------------

# A directed bench of its own top takes a record, a discarded symbol, or a
# record behind a status transfer in flight at each of the eight clk_core
# edges before rst_core_n falls, at three fall times and nine clk_fabric
# phases, and compares the counters after the release with its table. The
# netlist simulation command serves it, because its caller names the top.
# COUNTS_ARGS=+latency_shift=1 shifts the table by one edge, which must fail.
COUNTS_DIR   ?= $(BUILD)/core_reset_counts
COUNTS_TOP   := core_reset_counts
COUNTS_LIMIT ?= 1200
COUNTS_ARGS  ?=
COUNTS_RUN    = $(subst {cache},$(COUNTS_DIR)/cache,$(subst {files},$(COUNTS_DIR)/bench.f,$(subst {top},$(COUNTS_TOP),$(SIMULATE_NETLIST))))

core_reset_counts:
	@mkdir -p $(COUNTS_DIR)
	@{ for file in $(MACRO_MODELS) $(FOUR_STATE_CELLS) $(RTL_FILES); do echo $$file; done; \
	   $(DESIGN_FIELD) bench inc | sed 's/^/-I/'; \
	   $(DESIGN_FIELD) bench files | grep -v '^tb/aoa_tb.sv$$'; \
	   echo tests/cases/core_reset_counts.sv; } > $(COUNTS_DIR)/bench.f
	@log=$(COUNTS_DIR)/run.log; \
	timeout $(COUNTS_LIMIT) $(COUNTS_RUN) $(COUNTS_ARGS) < /dev/null > $$log 2>&1; status=$$?; \
	grep -E '^(record|discard|busy|variant|Cases) |passed, ' $$log; \
	if $(call bench_passed,$$log); then \
		echo "core reset counts: PASS"; \
	else \
		grep -m 1 'BENCH FAIL\|[Ee]rror' $$log; echo "core reset counts: FAIL, log in $$log"; exit 1; \
	fi

# Function groups and early checks, each in a folder of its own so that
# they can run beside each other and beside a whole run
signoff_function:
	signoff run signoff/aoa.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(BUILD)/signoff/function

# The threshold configuration's corners name the updated kit's Liberty,
# which the design and bench checks read too
signoff_threshold: threshold_src kit
	signoff run signoff/aoa_threshold_eco.toml --only lock,design,bench -j $(THREADS) \
		--out $(BUILD)/signoff/threshold_function

early: $(LAYOUT)/6_detail_place.odb
	signoff run signoff/aoa.toml --early $(LAYOUT)/6_detail_place.def -j $(THREADS) --out $(BUILD)/signoff/early

ci:
	scripts/ci.sh ci

# The block from a clean checkout to GDS, the whole sign-off and the
# project's own checks. SIGNOFF OPEN passes here too, with every miss listed
# in signoff/pending.
signoff:
	scripts/ci.sh signoff

.PHONY: model_check scan_check bench_probe bench_lanes probe_refused probe_faults core_reset_counts signoff_function signoff_threshold early ci signoff

# ============================================================================
# Kit update ECO
# ============================================================================

# The updated kit is built from the installed platform under the build
# folder. The ECO starts from the frozen routed database, which the layout
# stages above rebuild, or from another one given as KIT_ECO_START.
KIT_DIR       ?= $(BUILD)/kit
KIT_ECO_DIR   ?= $(BUILD)/kit_eco
KIT_ECO_FINAL ?= $(BUILD)/aoa_eco/final
KIT_ECO_START ?= $(LAYOUT)/10_eco.odb
FROZEN_DEF    ?= $(FINAL)/$(TOP).def

KIT_ECO_ENV = BUILD_DIR=$(KIT_ECO_DIR) KIT_DIR=$(KIT_DIR) FINAL_DIR=$(KIT_ECO_FINAL) \
              FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)"

.PHONY: kit kit_eco check_eco check_eco_faults kit_eco_gds clock_report_eco signoff_eco_validate signoff_eco check_routed_eco scan_check_eco eco_except

$(KIT_DIR)/banned_cells.txt: scripts/kit_update.py
	@mkdir -p $(dir $(KIT_DIR))
	@python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) > $(KIT_DIR).log 2>&1; \
		status=$$?; cat $(KIT_DIR).log; exit $$status

kit: $(KIT_DIR)/banned_cells.txt

# Setup, then hold on the routed result, each in a session of its own
$(KIT_ECO_DIR)/11_kit_setup.odb: $(KIT_ECO_START) $(KIT_DIR)/banned_cells.txt eco/kit_eco.tcl $(FLOW_COMMON) $(FUNC_SDC)
	@mkdir -p $(KIT_ECO_DIR)/logs
	@echo "11_kit_setup: running, log in $(KIT_ECO_DIR)/logs/11_kit_setup.log"
	@$(KIT_ECO_ENV) ECO_STEP=setup ECO_START=$(KIT_ECO_START) \
		/usr/bin/time -f "11_kit_setup: %e s, peak %M kB" -o $(KIT_ECO_DIR)/logs/11_kit_setup.time \
		$(PNR_TCL) eco/kit_eco.tcl > $(KIT_ECO_DIR)/logs/11_kit_setup.log 2>&1 \
		|| { tail -n 20 $(KIT_ECO_DIR)/logs/11_kit_setup.log; rm -f $@; exit 1; }
	@cat $(KIT_ECO_DIR)/logs/11_kit_setup.time

$(KIT_ECO_DIR)/12_kit_hold.odb: $(KIT_ECO_DIR)/11_kit_setup.odb
	@echo "12_kit_hold: running, log in $(KIT_ECO_DIR)/logs/12_kit_hold.log"
	@$(KIT_ECO_ENV) ECO_STEP=hold ECO_START=$< \
		/usr/bin/time -f "12_kit_hold: %e s, peak %M kB" -o $(KIT_ECO_DIR)/logs/12_kit_hold.time \
		$(PNR_TCL) eco/kit_eco.tcl > $(KIT_ECO_DIR)/logs/12_kit_hold.log 2>&1 \
		|| { tail -n 20 $(KIT_ECO_DIR)/logs/12_kit_hold.log; rm -f $@; exit 1; }
	@cat $(KIT_ECO_DIR)/logs/12_kit_hold.time

$(KIT_ECO_FINAL)/$(TOP).odb $(KIT_ECO_FINAL)/$(TOP).def $(KIT_ECO_FINAL)/$(TOP).v: $(KIT_ECO_DIR)/12_kit_hold.odb ;

kit_eco: $(KIT_ECO_DIR)/12_kit_hold.odb

# Barred cells left and other instances changed, against the frozen design
# and the cells it resized and moved against the frozen table's exceptions
ECO_EXCEPT := signoff/aoa_eco.except.toml

check_eco: $(KIT_ECO_FINAL)/$(TOP).def $(FROZEN_DEF)
	@mkdir -p $(KIT_ECO_DIR)/reports
	@python3 scripts/check_eco.py $(FROZEN_DEF) $< --except-file $(KIT_ECO_DIR)/reports/$(notdir $(ECO_EXCEPT)) \
		> $(KIT_ECO_DIR)/reports/check_eco.rpt; \
		status=$$?; cat $(KIT_ECO_DIR)/reports/check_eco.rpt; [ $$status -eq 0 ] || exit $$status; \
		if cmp -s $(KIT_ECO_DIR)/reports/$(notdir $(ECO_EXCEPT)) $(ECO_EXCEPT); then \
			echo "PASS  except: $(ECO_EXCEPT) names the cells that the ECO resized and moved"; \
		else \
			echo "FAIL  except: $(ECO_EXCEPT) differs from the ECO's moved cells, run make eco_except"; exit 1; \
		fi

# The frozen table's exceptions, written again from the ECO's result
eco_except: $(KIT_ECO_FINAL)/$(TOP).def $(FROZEN_DEF)
	python3 scripts/check_eco.py $(FROZEN_DEF) $< --except-file $(ECO_EXCEPT)

# The change count must fail on each fault that the generator writes into a
# copy of the ECO's DEF, and name the check that the fault breaks
ECO_FAULTS := barred:barred changes:changes moved:placement

check_eco_faults: $(KIT_ECO_FINAL)/$(TOP).def $(FROZEN_DEF)
	@mkdir -p $(KIT_ECO_DIR)/faults
	@for entry in $(ECO_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; \
		python3 tests/cases/bad_eco_def.py $$fault $< $(KIT_ECO_DIR)/faults/$$fault.def > /dev/null || exit 1; \
		python3 scripts/check_eco.py $(FROZEN_DEF) $(KIT_ECO_DIR)/faults/$$fault.def \
			> $(KIT_ECO_DIR)/faults/$$fault.log 2>&1; status=$$?; \
		rm -f $(KIT_ECO_DIR)/faults/$$fault.def; \
		if [ $$status -ne 0 ] && grep -q "^FAIL  $$check:" $(KIT_ECO_DIR)/faults/$$fault.log; then \
			echo "caught  $$fault: $$(grep -m 1 "^FAIL  $$check:" $(KIT_ECO_DIR)/faults/$$fault.log)"; \
		else \
			echo "missed  $$fault: exit $$status, no FAIL line for $$check"; exit 1; \
		fi; \
	done

# GDS of the ECO, from the kit's cell layouts, which the update leaves alone
$(KIT_ECO_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_LEFS)
	@mkdir -p $(KIT_ECO_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(KIT_ECO_FINAL)

$(KIT_ECO_FINAL)/$(TOP).gds: $(KIT_ECO_FINAL)/$(TOP).def $(KIT_ECO_DIR)/12_kit_hold.odb $(KIT_ECO_FINAL)/klayout.lyt $(GDS_CELLS)
	@echo "12_kit_gds: running, log in $(KIT_ECO_DIR)/logs/12_kit_gds.log"
	@GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "12_kit_gds: %e s, peak %M kB" -o $(KIT_ECO_DIR)/logs/12_kit_gds.time \
		klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(KIT_ECO_FINAL)/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) \
		-r $(FLOW_HOME)/util/def2stream.py > $(KIT_ECO_DIR)/logs/12_kit_gds.log 2>&1 \
		|| { tail -n 20 $(KIT_ECO_DIR)/logs/12_kit_gds.log; rm -f $(@:.gds=.partial.gds); exit 1; }
	@mv -f $(@:.gds=.partial.gds) $@
	@cat $(KIT_ECO_DIR)/logs/12_kit_gds.time

kit_eco_gds: $(KIT_ECO_FINAL)/$(TOP).gds

# Clock report of the ECO's layout on the updated kit
clock_report_eco: $(KIT_ECO_FINAL)/$(TOP).def
	$(call clock_sessions,$<,$(KIT_DIR),$(KIT_ECO_DIR)/reports)

signoff_eco_validate:
	signoff validate signoff/aoa_eco.toml

# The routed floorplan, keep-out, layer, pin and SLVT checks, and the scan
# shift through every chain, on the ECO's database and netlist
check_routed_eco: $(KIT_ECO_FINAL)/$(TOP).def
	CHECK_DEF=$< CHECK_ROUTED=1 IR_REPORT=$(LAYOUT)/reports/2_ir_estimate.rpt \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

scan_check_eco: $(KIT_ECO_FINAL)/$(TOP).v
	python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --macro-models $(MACRO_MODELS) \
		--out $(SCAN_DIR)_eco --simulate '$(SIMULATE_NETLIST)' --spares '$(SPARE_FLOPS)'

# The whole sign-off of the ECO, on the frozen design's build
signoff_eco: $(KIT_ECO_FINAL)/$(TOP).gds
	signoff run signoff/aoa_eco.toml

# The threshold ECO's layout stages, which name the variables above
include eco/threshold_layout.mk

# The record ECO's metal-only stages on the threshold ECO's database
include eco/record_layout.mk

# Clock tree change of an ECO against its start
include eco/clock_change.mk

# ============================================================================
# Hand-off views
# ============================================================================

# Views of the record ECO's block for the SoC, all with the updated kit. Each
# timing session loads one corner, so run make -j2 handoff for two at a time.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_DEF     ?= $(REC_ECO_FINAL)/$(TOP).def
HANDOFF_GDS     ?= $(REC_ECO_FINAL)/$(TOP).gds
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_DIR       := views

HANDOFF_ENV = HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) KIT_DIR=$(KIT_DIR) \
              FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

# One session of scripts/handoff.tcl: step $(1), log name $(2), more
# variables $(3)
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "$(2): running, log in $(HANDOFF_DIR)/logs/$(2).log"
	@$(HANDOFF_ENV) HANDOFF_STEP=$(1) $(3) /usr/bin/time -f "$(2): %e s, peak %M kB" -o $(HANDOFF_DIR)/logs/$(2).time \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/handoff.tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
	@cat $(HANDOFF_DIR)/logs/$(2).time
endef

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .v _supply.v .lef _pin_order.csv \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))

.PHONY: handoff views check_handoff check_handoff_faults

handoff: $(HANDOFF_FILES)

# The signed-off GDS of the ECO, as it is
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_supply.v &: $(HANDOFF_DEF) scripts/handoff.tcl
	$(call handoff_session,netlist,netlist)

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DEF) scripts/write_views.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/write_views.py lef $< $@ --tech-lef $(TECH_LEF)

$(HANDOFF_DIR)/$(TOP)_pin_order.csv: $(HANDOFF_DEF) scripts/write_views.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/write_views.py pin_order $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DEF) $(KIT_DIR)/rcx_patterns.rules scripts/handoff.tcl
	$(call handoff_session,spef,spef_$*,HANDOFF_CORNER=$*)

# The functional session writes the model's constraints beside its own
$(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/model_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.spef $(FUNC_SDC)
	$(call handoff_session,sdc,sdc_func_$*,HANDOFF_CORNER=$* HANDOFF_MODE=func)

$(HANDOFF_DIR)/$(TOP)_shift_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.spef $(SHIFT_SDC)
	$(call handoff_session,sdc,sdc_shift_$*,HANDOFF_CORNER=$* HANDOFF_MODE=shift)

# Models as written, and port slacks under the written functional
# constraints with their driving cells
HANDOFF_RAW    := $(HANDOFF_DIR)/raw
HANDOFF_DRIVEN := $(HANDOFF_DIR)/driven

# The model's constraints and the driven timing are kept for the check,
# which reads them
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_$(corner).sdc \
              $(HANDOFF_RAW)/$(TOP)_$(corner).lib $(HANDOFF_RAW)/$(TOP)_$(corner)_min.lib \
              $(HANDOFF_DRIVEN)/flat_$(corner).txt $(HANDOFF_DRIVEN)/raw_$(corner).txt $(HANDOFF_DRIVEN)/margin_$(corner).txt)

# The flat block at corner $(1) under the constraints $(2), slacks to the target
define flat_session
	@mkdir -p $(@D)
	@echo "$(notdir $(@D))_$(basename $(@F)): running, log in $(basename $@).log"
	@CHECK_VIEW=flat CHECK_CORNER=$(1) CHECK_DEF=$(HANDOFF_DEF) CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
		CHECK_SDC=$(2) CHECK_SLACKS=$@ KIT_DIR=$(KIT_DIR) \
		/usr/bin/time -f "$(notdir $(@D))_$(basename $(@F)): %e s, peak %M kB" -o $(basename $@).time \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_handoff_timing.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }
	@cat $(basename $@).time
endef

# The models' top at corner $(2) under the constraints $(3), slacks to $(4),
# from the models in the folder $(1)
model_slacks = CHECK_VIEW=model CHECK_CORNER=$(2) CHECK_LIBERTY=$(1)/$(TOP)_$(2).lib \
	CHECK_LIBERTY_MIN=$(1)/$(TOP)_$(2)_min.lib CHECK_WRAPPER=$(dir $(4))box.v CHECK_SDC=$(3) \
	CHECK_SLACKS=$(4) KIT_DIR=$(KIT_DIR) sta -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_handoff_timing.tcl > $(4:.txt=.log) 2>&1

$(HANDOFF_DRIVEN)/box.v: $(HANDOFF_DIR)/$(TOP).v scripts/check_handoff.py
	@mkdir -p $(@D)
	python3 scripts/check_handoff.py --netlist $< --wrapper $@

$(HANDOFF_DRIVEN)/flat_%.txt: $(HANDOFF_DEF) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func_%.sdc \
                              scripts/check_handoff_timing.tcl
	$(call flat_session,$*,$(HANDOFF_DIR)/$(TOP)_func_$*.sdc)

# Late and early model of a corner, written in one session to raw/. Under
# the written constraints a driving cell sees each pin of a model as one
# lumped load where the block has its wire, and the models as written read
# more slack than the block at most ports. The models in $(HANDOFF_DIR)
# take the difference as a margin, by port and data edge.
define handoff_model
$(HANDOFF_RAW)/$(TOP)_$(1).lib $(HANDOFF_RAW)/$(TOP)_$(1)_min.lib &: $(HANDOFF_DIR)/model_$(1).sdc scripts/handoff.tcl
	$$(call handoff_session,model,model_$(1),HANDOFF_CORNER=$(1))

$(HANDOFF_DRIVEN)/raw_$(1).txt: $(HANDOFF_RAW)/$(TOP)_$(1).lib $(HANDOFF_RAW)/$(TOP)_$(1)_min.lib \
                                $(HANDOFF_DIR)/$(TOP)_func_$(1).sdc $(HANDOFF_DRIVEN)/box.v scripts/check_handoff_timing.tcl
	@$$(call model_slacks,$(HANDOFF_RAW),$(1),$(HANDOFF_DIR)/$(TOP)_func_$(1).sdc,$$@) \
		|| { tail -n 20 $$(@:.txt=.log); rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(TOP)_$(1).lib $(HANDOFF_DIR)/$(TOP)_$(1)_min.lib $(HANDOFF_DRIVEN)/margin_$(1).txt &: \
    $(HANDOFF_RAW)/$(TOP)_$(1).lib $(HANDOFF_RAW)/$(TOP)_$(1)_min.lib $(HANDOFF_DRIVEN)/flat_$(1).txt \
    $(HANDOFF_DRIVEN)/raw_$(1).txt $(HANDOFF_DIR)/$(TOP)_func_$(1).sdc scripts/write_views.py
	python3 scripts/write_views.py margin --corner $(1) \
		--models $(HANDOFF_RAW)/$(TOP)_$(1).lib $(HANDOFF_RAW)/$(TOP)_$(1)_min.lib \
		--slacks $(HANDOFF_DRIVEN)/flat_$(1).txt $(HANDOFF_DRIVEN)/raw_$(1).txt --sdc $(HANDOFF_DIR)/$(TOP)_func_$(1).sdc \
		--out $(HANDOFF_DIR)/$(TOP)_$(1).lib $(HANDOFF_DIR)/$(TOP)_$(1)_min.lib $(HANDOFF_DRIVEN)/margin_$(1).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# The integration contract: the abstract, the late and early timing models
# and the pin order, committed under views/
VIEW_FILES := $(TOP).lef $(TOP)_pin_order.csv $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner)_min.lib)

views: $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_DIR)
	@for file in $(VIEW_FILES); do cp $(HANDOFF_DIR)/$$file $(VIEWS_DIR)/$$file; echo "views: $(VIEWS_DIR)/$$file"; done

# Views against the database. The late and early models of a corner are
# timed as the one cell of a top with the block's ports, the late one read
# with -max and the early one with -min as the SoC reads them. Each port's
# setup and hold slacks are compared with the flat block's at every corner,
# twice. Under the model's own constraints (the written ones with each
# driving cell replaced by the slew that it gives) a slack takes in the
# model's arc and the paths outside it alike, so the two differ only by the
# model's error, once the margins are taken back. Under the written
# constraints with their driving cells, no model may read more slack than
# the flat block on either data edge.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
CHECK_CORNERS     := $(HANDOFF_CORNERS)
FLAT_SLACKS       := $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/flat_model_$(corner).txt \
                       $(HANDOFF_DRIVEN)/flat_$(corner).txt $(HANDOFF_DRIVEN)/margin_$(corner).txt)

CHECK_LEF    ?= $(HANDOFF_DIR)/$(TOP).lef
CHECK_RECORD ?= $(HANDOFF_DIR)/$(TOP)_pin_order.csv
CHECK_MODELS ?= $(HANDOFF_DIR)
CHECK_SDC    ?= $(HANDOFF_DIR)/$(TOP)_func_SS.sdc

$(HANDOFF_CHECK_DIR)/flat_model_%.txt: $(HANDOFF_DEF) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/model_%.sdc \
                                       scripts/check_handoff_timing.tcl
	$(call flat_session,$*,$(HANDOFF_DIR)/model_$*.sdc)

# The check of the LEF $(1), record $(2), models in the folder $(3) and SDC
# $(4), with its files in the folder $(5). A model that can't be timed
# leaves no slacks, which the check reports as a failure.
handoff_check = mkdir -p $(5) && rm -f $(5)/model_*.txt && \
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(TOP).v --wrapper $(5)/box.v && \
	{ $(foreach corner,$(CHECK_CORNERS),$(call model_slacks,$(3),$(corner),$(HANDOFF_DIR)/model_$(corner).sdc,$(5)/model_own_$(corner).txt); \
	    $(call model_slacks,$(3),$(corner),$(HANDOFF_DIR)/$(TOP)_func_$(corner).sdc,$(5)/model_driven_$(corner).txt);) \
	  python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(TOP).v --def $(HANDOFF_DEF) \
	    --lef $(1) --record $(2) --sdc $(4) \
	    $(foreach corner,$(CHECK_CORNERS),--corner $(corner) $(3)/$(TOP)_$(corner).lib $(3)/$(TOP)_$(corner)_min.lib \
	      $(HANDOFF_CHECK_DIR)/flat_model_$(corner).txt $(5)/model_own_$(corner).txt \
	      --driven $(corner) $(HANDOFF_DRIVEN)/flat_$(corner).txt $(5)/model_driven_$(corner).txt \
	      $(HANDOFF_DRIVEN)/margin_$(corner).txt) \
	    --table $(5)/driven.txt --signoff $(HANDOFF_DIR)/ports_func_SS.txt \
	    --written $(filter-out $(HANDOFF_DIR)/$(TOP)_func_SS.sdc,$(WRITTEN_SDC)); }

WRITTEN_SDC  := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
CHECK_INPUTS := $(addprefix $(HANDOFF_DIR)/$(TOP),.v .lef _pin_order.csv) \
                $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner)_min.lib) \
                $(WRITTEN_SDC) $(FLAT_SLACKS)

check_handoff: $(CHECK_INPUTS)
	@$(call handoff_check,$(CHECK_LEF),$(CHECK_RECORD),$(CHECK_MODELS),$(CHECK_SDC),$(HANDOFF_CHECK_DIR)) \
		> $(HANDOFF_CHECK_DIR)/check.rpt; status=$$?; cat $(HANDOFF_CHECK_DIR)/check.rpt; exit $$status

# The check must fail on each fault that the generator writes into a copy
# of one view, and name the check that the fault breaks: fault, view, check.
# A model view is named by its corner, with _min for the early model, and
# the fault's folder takes a copy of every model. The margin faults read
# the models as written from raw/ beside the views.
HANDOFF_FAULTS := pin_moved:lef:pins opening_closed:lef:opening record_swapped:record:record \
                  pin_dropped:SS:liberty arc_dropped:SS:arcs arc_off:SS:timing sdc_sourced:sdc:sdc \
                  early_dropped:SS_min:arcs early_late:FF_min:hold \
                  hold_margin_removed:FF_min:driven hold_lowered:TT_min:driven setup_margin_removed:SS:driven

check_handoff_faults: $(CHECK_INPUTS)
	@for entry in $(HANDOFF_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; view=$${rest%%:*}; check=$${rest#*:}; \
		dir=$(HANDOFF_CHECK_DIR)/faults/$$fault; rm -rf $$dir; mkdir -p $$dir; \
		lef=$(CHECK_LEF); record=$(CHECK_RECORD); models=$(CHECK_MODELS); sdc=$(CHECK_SDC); \
		case $$view in \
			lef)    lef=$$dir/$(TOP).lef; source=$(CHECK_LEF); target=$$lef ;; \
			record) record=$$dir/$(TOP)_pin_order.csv; source=$(CHECK_RECORD); target=$$record ;; \
			sdc)    sdc=$$dir/$(TOP)_func_SS.sdc; source=$(CHECK_SDC); target=$$sdc ;; \
			*)      for corner in $(CHECK_CORNERS); do \
			            cp $(CHECK_MODELS)/$(TOP)_$$corner.lib $(CHECK_MODELS)/$(TOP)_$${corner}_min.lib $$dir/ || exit 1; \
			        done; \
			        models=$$dir; source=$(CHECK_MODELS)/$(TOP)_$$view.lib; target=$$dir/$(TOP)_$$view.lib ;; \
		esac; \
		python3 tests/cases/bad_handoff.py $$fault $$source $$target > /dev/null || exit 1; \
		{ $(call handoff_check,$$lef,$$record,$$models,$$sdc,$$dir); } > $$dir/check.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep "^FAIL  $$check:" $$dir/check.log | grep -vq "can't run"; then \
			echo "caught  $$fault: $$(grep -m 1 "^FAIL  $$check:" $$dir/check.log)"; \
		else \
			echo "missed  $$fault: exit $$status, no FAIL line for $$check that the check could run"; exit 1; \
		fi; \
	done
