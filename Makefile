# ============================================================================
# Makefile: synthesis and layout of every level
# ============================================================================

BUILD_DIR ?= build
NUM_CORES ?= 4
FLOW_DIR  := flow
YOSYS     ?= yosys
OPENROAD  ?= openroad
PYTHON    ?= python3
SIGNOFF   ?= signoff

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR NUM_CORES

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: FORCE
.DELETE_ON_ERROR:

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the md5 sums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on changed content and never on a date.
# $(1): input files, $(2): settings that are not files
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

COMMON_SCRIPTS := $(wildcard $(FLOW_DIR)/common/*.tcl)

# ============================================================================
# Stage rules
# ============================================================================

# $(1): level, $(2): stage, $(3): script, $(4): input checkpoint,
# $(5): corners when not the level's, $(6): threads when not NUM_CORES
define openroad_stage
$(BUILD_DIR)/$(1)/$(2).md5: $(4) FORCE
	$$(call stamp,$(4) $(3) $$(COMMON_SCRIPTS) $$($(1)_SETTINGS) $$($(1)_SDC),$(or $(5),$$($(1)_CORNERS))$(if $(6), threads $(6)))

$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).md5
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$$$(date +%s); \
	  DESIGN=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) INPUT=$(4) OUTPUT=$$@ \
	  SDC_FILE=$$($(1)_SDC) CORNERS="$(or $(5),$$($(1)_CORNERS))" NUM_CORES=$(or $(6),$(NUM_CORES)) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(or $(6),$(NUM_CORES)) $(3) \
	  > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD_DIR)/$(1)/logs/runtimes.txt
	@grep -E '^\[(WARNING|ERROR)' $(BUILD_DIR)/$(1)/logs/$(2).log | sort | uniq -c | sort -rn | head -n 5 || true
endef

# $(1): level
define synth_stage
$(BUILD_DIR)/$(1)/synth.md5: FORCE
	$$(call stamp,$$($(1)_RTL) $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/common/kit.tcl,$$($(1)_RTL) $$($(1)_PERIOD_PS))

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/synth.md5
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "== $(1) synth"
	@DESIGN=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) RTL_FILES="$$($(1)_RTL)" \
	  CLOCK_PERIOD_PS=$$($(1)_PERIOD_PS) \
	  $(YOSYS) -c $(FLOW_DIR)/synth/synth.tcl > $(BUILD_DIR)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/$(1)/logs/synth.log; exit 1; }
	@sed -n '/Chip area/p' $(BUILD_DIR)/$(1)/synth_stat.txt

$(1)-synth: $(BUILD_DIR)/$(1)/synth.v
.PHONY: $(1)-synth
endef

# RTL file list of a level: designs/LEVEL.json when it exists.
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)

# ============================================================================
# bankrow
# ============================================================================

ifndef bankrow_RTL
bankrow_RTL       := $(or $(call rtl_files,bankrow),rtl/vrf_pkg.sv $(sort $(wildcard rtl/bankrow*.sv)) rtl/clock_gate.sv rtl/sram_1r1w_128x64.sv)
endif
bankrow_PERIOD_PS := 943
bankrow_SDC       := constraints/bankrow.func.sdc
bankrow_SETTINGS  := $(FLOW_DIR)/bankrow/settings.tcl
bankrow_CORNERS   := slow
bankrow_DIR       := $(BUILD_DIR)/bankrow

$(eval $(call synth_stage,bankrow))
$(eval $(call openroad_stage,bankrow,floorplan,$(FLOW_DIR)/bankrow/floorplan.tcl,$(bankrow_DIR)/synth.v))
$(eval $(call openroad_stage,bankrow,macros,$(FLOW_DIR)/bankrow/macros.tcl,$(bankrow_DIR)/floorplan.odb))
$(eval $(call openroad_stage,bankrow,taps,$(FLOW_DIR)/bankrow/taps.tcl,$(bankrow_DIR)/macros.odb))
$(eval $(call openroad_stage,bankrow,grid,$(FLOW_DIR)/bankrow/grid.tcl,$(bankrow_DIR)/taps.odb))
$(eval $(call openroad_stage,bankrow,pins,$(FLOW_DIR)/bankrow/pins.tcl,$(bankrow_DIR)/grid.odb))
$(eval $(call openroad_stage,bankrow,scan,$(FLOW_DIR)/common/scan_swap.tcl,$(bankrow_DIR)/pins.odb))
$(eval $(call openroad_stage,bankrow,global_place,$(FLOW_DIR)/bankrow/global_place.tcl,$(bankrow_DIR)/scan.odb))
$(eval $(call openroad_stage,bankrow,repair_design,$(FLOW_DIR)/common/repair_design.tcl,$(bankrow_DIR)/global_place.odb))
$(eval $(call openroad_stage,bankrow,detail_place,$(FLOW_DIR)/bankrow/detail_place.tcl,$(bankrow_DIR)/repair_design.odb))
$(eval $(call openroad_stage,bankrow,place,$(FLOW_DIR)/common/repair_timing.tcl,$(bankrow_DIR)/detail_place.odb))

# Clock tree and repair see both corners. The router's thread count is
# fixed apart from NUM_CORES, so that its result repeats.
bankrow_REPAIR_CORNERS := slow fast
bankrow_ROUTE_THREADS  ?= 8

$(eval $(call openroad_stage,bankrow,scan_chain,$(FLOW_DIR)/bankrow/scan_stitch.tcl,$(bankrow_DIR)/place.odb))
$(eval $(call openroad_stage,bankrow,cts,$(FLOW_DIR)/bankrow/cts.tcl,$(bankrow_DIR)/scan_chain.odb,$(bankrow_REPAIR_CORNERS)))
$(eval $(call openroad_stage,bankrow,global_route,$(FLOW_DIR)/bankrow/global_route.tcl,$(bankrow_DIR)/cts.odb,$(bankrow_REPAIR_CORNERS)))
$(eval $(call openroad_stage,bankrow,detail_route,$(FLOW_DIR)/bankrow/detail_route.tcl,$(bankrow_DIR)/global_route.odb,$(bankrow_REPAIR_CORNERS),$(bankrow_ROUTE_THREADS)))
$(eval $(call openroad_stage,bankrow,setup_repair,$(FLOW_DIR)/bankrow/setup_repair.tcl,$(bankrow_DIR)/detail_route.odb,$(bankrow_REPAIR_CORNERS),$(bankrow_ROUTE_THREADS)))
$(eval $(call openroad_stage,bankrow,final,$(FLOW_DIR)/bankrow/final.tcl,$(bankrow_DIR)/setup_repair.odb,$(bankrow_REPAIR_CORNERS)))

bankrow-floorplan:    $(bankrow_DIR)/scan.odb
bankrow-global_place: $(bankrow_DIR)/global_place.odb
bankrow-place:        $(bankrow_DIR)/place.odb
bankrow-scan_chain:   $(bankrow_DIR)/scan_chain.odb
bankrow-cts:          $(bankrow_DIR)/cts.odb
bankrow-global_route: $(bankrow_DIR)/global_route.odb $(bankrow_DIR)/congestion.png
bankrow-detail_route: $(bankrow_DIR)/detail_route.odb
bankrow-setup_repair: $(bankrow_DIR)/setup_repair.odb
bankrow-final:        $(bankrow_DIR)/final.odb $(bankrow_DIR)/final.gds

# Floorplan and scan targets of the placed partition, with its chain
bankrow-check: $(bankrow_DIR)/scan_chain.odb $(bankrow_DIR)/scan.odb
	DESIGN=bankrow LEVEL_DIR=$(bankrow_DIR) FLOORPLAN=$(bankrow_DIR)/scan.odb \
	  PLACED=$(bankrow_DIR)/scan_chain.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------

$(bankrow_DIR)/congestion.md5: $(bankrow_DIR)/global_route.odb FORCE
	$(call stamp,$(bankrow_DIR)/global_route.odb $(FLOW_DIR)/bankrow/congestion_image.tcl $(bankrow_SETTINGS))

$(bankrow_DIR)/congestion.png: $(bankrow_DIR)/congestion.md5
	INPUT=$(bankrow_DIR)/global_route.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit $(FLOW_DIR)/bankrow/congestion_image.tcl \
	  > $(bankrow_DIR)/logs/congestion_image.log 2>&1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# Kit cell layouts: LVT and SLVT for the logic, RVT for the taps. The macro
# has no layout and stays a black box.
bankrow_GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,L SL R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
bankrow_GDS_CELLS := $(foreach vt,L SL R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
bankrow_GDS_EMPTY := fakeregfile_.*

$(bankrow_DIR)/gds.md5: $(bankrow_DIR)/final.odb FORCE
	$(call stamp,$(bankrow_DIR)/final.odb $(bankrow_DIR)/final.def $(bankrow_DIR)/final_short_wires.txt $(FLOW_DIR)/common/stream_gds.py,$(bankrow_GDS_LEFS) $(bankrow_GDS_CELLS))

$(bankrow_DIR)/final.gds: $(bankrow_DIR)/gds.md5
	@echo "== bankrow gds"
	@klayout -zz -r $(FLOW_DIR)/common/stream_gds.py \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(bankrow_DIR)/final.def \
	  -rd lef_files="$(bankrow_GDS_LEFS)" \
	  -rd gds_files="$(bankrow_GDS_CELLS)" \
	  -rd empty_cells='$(bankrow_GDS_EMPTY)' \
	  -rd short_wires=$(bankrow_DIR)/final_short_wires.txt \
	  -rd design=bankrow \
	  -rd out_file=$(bankrow_DIR)/final.tmp.gds \
	  > $(bankrow_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(bankrow_DIR)/logs/gds.log; exit 1; }
	@mv -f $(bankrow_DIR)/final.tmp.gds $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One openroad session a corner for the timing models and parasitics; the
# abstract and the netlist come from a session of their own, and the
# constraints as read from the final stage.
# $(1): corner, $(2): its tag
define bankrow_view
$(bankrow_DIR)/views_$(2).md5: $(bankrow_DIR)/final.odb FORCE
	$$(call stamp,$(bankrow_DIR)/final.odb $(FLOW_DIR)/bankrow/views.tcl $$(COMMON_SCRIPTS) $$(bankrow_SETTINGS) $$(bankrow_SDC),$(1))

$(bankrow_DIR)/bankrow_$(2).lib $(bankrow_DIR)/bankrow_$(2)_min.lib $(bankrow_DIR)/bankrow_$(2).latency &: $(bankrow_DIR)/views_$(2).md5
	@echo "== bankrow views $(2)"
	@DESIGN=bankrow LEVEL_DIR=$(bankrow_DIR) INPUT=$(bankrow_DIR)/final.odb \
	  SDC_FILE=$(bankrow_SDC) CORNERS=$(1) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_DIR)/bankrow/views.tcl \
	  > $(bankrow_DIR)/logs/views_$(2).log 2>&1 \
	  || { tail -n 40 $(bankrow_DIR)/logs/views_$(2).log; exit 1; }
endef

$(eval $(call bankrow_view,slow,SS))
$(eval $(call bankrow_view,typical,TT))
$(eval $(call bankrow_view,fast,FF))

$(bankrow_DIR)/abstract.md5: $(bankrow_DIR)/final.odb FORCE
	$(call stamp,$(bankrow_DIR)/final.odb $(FLOW_DIR)/bankrow/abstract.tcl $(COMMON_SCRIPTS) $(bankrow_SETTINGS))

$(bankrow_DIR)/bankrow.lef: $(bankrow_DIR)/abstract.md5
	@echo "== bankrow abstract"
	@DESIGN=bankrow LEVEL_DIR=$(bankrow_DIR) INPUT=$(bankrow_DIR)/final.odb \
	  SDC_FILE=$(bankrow_SDC) CORNERS=slow \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_DIR)/bankrow/abstract.tcl \
	  > $(bankrow_DIR)/logs/abstract.log 2>&1 \
	  || { tail -n 40 $(bankrow_DIR)/logs/abstract.log; exit 1; }

$(bankrow_DIR)/bankrow.v: $(bankrow_DIR)/bankrow.lef
$(bankrow_DIR)/bankrow.sdc: $(bankrow_DIR)/final.odb

bankrow-views: $(foreach tag,SS TT FF,$(bankrow_DIR)/bankrow_$(tag).lib $(bankrow_DIR)/bankrow_$(tag)_min.lib \
                 $(bankrow_DIR)/bankrow_$(tag).latency) \
               $(bankrow_DIR)/bankrow.lef $(bankrow_DIR)/bankrow.v $(bankrow_DIR)/bankrow.sdc

bankrow-image: $(bankrow_DIR)/place.png

$(bankrow_DIR)/image.md5: $(bankrow_DIR)/place.odb FORCE
	$(call stamp,$(bankrow_DIR)/place.odb $(FLOW_DIR)/common/image.tcl)

$(bankrow_DIR)/place.png: $(bankrow_DIR)/image.md5
	INPUT=$(bankrow_DIR)/place.odb OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit $(FLOW_DIR)/common/image.tcl \
	  > $(bankrow_DIR)/logs/image.log 2>&1

# Constraints and taps before routing
bankrow-early: $(bankrow_DIR)/place.odb
	$(SIGNOFF) run signoff/bankrow.toml --early $(bankrow_DIR)/place.odb

.PHONY: bankrow-floorplan bankrow-global_place bankrow-place bankrow-check bankrow-image bankrow-early
.PHONY: bankrow-scan_chain bankrow-cts bankrow-global_route bankrow-detail_route bankrow-setup_repair bankrow-final bankrow-views

# ============================================================================
# Top level
# ============================================================================

-include flow/vrf/vrf.mk

# ============================================================================
# ECO of the partition
# ============================================================================

-include eco/eco.mk
-include flow/bankrow/eco.mk

# ============================================================================
# Sign-off of every level
# ============================================================================

-include scripts/signoff.mk

# ============================================================================
# Landing checks
# ============================================================================

ci:
	bash scripts/ci.sh

.PHONY: ci

-include scripts/checks.mk
-include scripts/handoff.mk
