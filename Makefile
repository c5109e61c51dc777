# ============================================================================
# Makefile   Build targets of Pamiers-AOA
# ============================================================================

BUILD   ?= build
THREADS := 4

include tools/tools.mk

NETLIST  ?= $(SYNTH_NETLIST)
FUNC_SDC ?= constraints/aoa_func.sdc
LAYOUT   ?= $(BUILD)/layout

.DELETE_ON_ERROR:
.PHONY: floorplan power_grid taps scan_swap global_place detail_place place \
        check_floorplan picture FORCE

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
5_global_place_inputs := flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT)/4_scan_swap.odb $(FUNC_SDC)
6_detail_place_inputs := flow/detail_place.tcl $(LAYOUT)/5_global_place.odb $(FUNC_SDC)

STAGE_ENV = BUILD_DIR=$(LAYOUT) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC)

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

place: detail_place

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(LAYOUT)/6_detail_place.def

check_floorplan: $(LAYOUT)/6_detail_place.odb
	CHECK_DEF=$(CHECK_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

picture: $(LAYOUT)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/6_detail_place.def PICTURE_PNG=$(LAYOUT)/placed.png \
		openroad -no_init -no_splash -exit flow/picture.tcl
