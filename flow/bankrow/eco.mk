# ============================================================================
# eco.mk: bypass ECO on the routed bankrow partition
# ============================================================================

# The ECO starts from the frozen partition's routed database and synthesis,
# which it only reads, and builds a level of its own. Each path can be set
# on the command line, for a run on a copy.
ECO_START   ?= $(BUILD_DIR)/bankrow/final.odb
ECO_FROZEN  ?= $(BUILD_DIR)/bankrow/synth.v
ECO_DIR     ?= $(BUILD_DIR)/bankrow_eco
ECO_SOURCES ?= $(eco_SRC)/sources.md5
ECO_SRC_DIR ?= $(eco_SRC)
ECO_CORNERS := $(bankrow_REPAIR_CORNERS)

# The patched copy of each partition source
eco_RTL = $(addprefix $(ECO_SRC_DIR)/,$(bankrow_RTL))

# ============================================================================
# Synthesis
# ============================================================================

# The partition's own script and clock, on the patched sources
$(ECO_DIR)/synth.md5: $(ECO_SOURCES) FORCE
	$(call stamp,$(eco_RTL) $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/common/kit.tcl,$(bankrow_PERIOD_PS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.md5
	@mkdir -p $(ECO_DIR)/logs
	@echo "== bankrow eco synth"
	@DESIGN=bankrow LEVEL_DIR=$(ECO_DIR) RTL_FILES="$(eco_RTL)" \
	  CLOCK_PERIOD_PS=$(bankrow_PERIOD_PS) \
	  $(YOSYS) -c $(FLOW_DIR)/synth/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/synth.log; exit 1; }
	@sed -n '/Chip area/p' $(ECO_DIR)/synth_stat.txt

# ============================================================================
# Layout
# ============================================================================

# $(1): stage, $(2): script, $(3): input checkpoint, $(4): further inputs
define eco_stage
$(ECO_DIR)/$(1).md5: $(3) $(4) FORCE
	$$(call stamp,$(3) $(4) $(2) $$(COMMON_SCRIPTS) $$(bankrow_SETTINGS) $$(bankrow_SDC),$$(ECO_CORNERS))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).md5
	@mkdir -p $(ECO_DIR)/logs
	@echo "== bankrow eco $(1)"
	@start=$$$$(date +%s); \
	  DESIGN=bankrow LEVEL_DIR=$(ECO_DIR) INPUT=$(3) OUTPUT=$$@ \
	  FROZEN_NETLIST=$$(ECO_FROZEN) NETLIST=$(ECO_DIR)/synth.v \
	  SDC_FILE=$$(bankrow_SDC) CORNERS="$$(ECO_CORNERS)" NUM_CORES=$$(NUM_CORES) \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $$(NUM_CORES) $(2) \
	  > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_DIR)/logs/runtimes.txt
	@grep -E '^\[(WARNING|ERROR)' $(ECO_DIR)/logs/$(1).log | sort | uniq -c | sort -rn | head -n 5 || true
endef

# Patch, placement and global route; then the partition's own detailed
# route with its routed rounds, setup repair, fill and final stage, each in
# a session of its own.
$(eval $(call eco_stage,eco,$(FLOW_DIR)/bankrow/eco.tcl,$(ECO_START),$(ECO_FROZEN) $(ECO_DIR)/synth.v $(FLOW_DIR)/bankrow/eco_cones.py))
$(eval $(call eco_stage,detail_route,$(FLOW_DIR)/bankrow/detail_route.tcl,$(ECO_DIR)/eco.odb))
$(eval $(call eco_stage,setup_repair,$(FLOW_DIR)/bankrow/setup_repair.tcl,$(ECO_DIR)/detail_route.odb))
$(eval $(call eco_stage,final,$(FLOW_DIR)/bankrow/final.tcl,$(ECO_DIR)/setup_repair.odb))

$(ECO_DIR)/final.def $(ECO_DIR)/final_short_wires.txt $(ECO_DIR)/bankrow.sdc: $(ECO_DIR)/final.odb

# ============================================================================
# GDS
# ============================================================================

# The partition's stream, layers and cell layouts
$(ECO_DIR)/gds.md5: $(ECO_DIR)/final.odb FORCE
	$(call stamp,$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final_short_wires.txt $(FLOW_DIR)/common/stream_gds.py,$(bankrow_GDS_LEFS) $(bankrow_GDS_CELLS))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.md5
	@echo "== bankrow eco gds"
	@klayout -zz -r $(FLOW_DIR)/common/stream_gds.py \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_DIR)/final.def \
	  -rd lef_files="$(bankrow_GDS_LEFS)" \
	  -rd gds_files="$(bankrow_GDS_CELLS)" \
	  -rd empty_cells='$(bankrow_GDS_EMPTY)' \
	  -rd short_wires=$(ECO_DIR)/final_short_wires.txt \
	  -rd design=bankrow \
	  -rd out_file=$(ECO_DIR)/final.tmp.gds \
	  > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@mv -f $(ECO_DIR)/final.tmp.gds $@

# ============================================================================
# Hand-off views
# ============================================================================

# views.tcl and abstract.tcl as the partition runs them: one session a
# corner, constraints without port drivers.
# $(1): corner, $(2): its tag
define eco_view
$(ECO_DIR)/views_$(2).md5: $(ECO_DIR)/final.odb FORCE
	$$(call stamp,$(ECO_DIR)/final.odb $(FLOW_DIR)/bankrow/views.tcl $$(COMMON_SCRIPTS) $$(bankrow_SETTINGS) $$(bankrow_SDC),$(1))

$(ECO_DIR)/bankrow_$(2).lib $(ECO_DIR)/bankrow_$(2)_min.lib $(ECO_DIR)/bankrow_$(2).spef &: $(ECO_DIR)/views_$(2).md5
	@echo "== bankrow eco views $(2)"
	@DESIGN=bankrow LEVEL_DIR=$(ECO_DIR) INPUT=$(ECO_DIR)/final.odb \
	  SDC_FILE=$(bankrow_SDC) CORNERS=$(1) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_DIR)/bankrow/views.tcl \
	  > $(ECO_DIR)/logs/views_$(2).log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/views_$(2).log; exit 1; }
endef

$(eval $(call eco_view,slow,SS))
$(eval $(call eco_view,typical,TT))
$(eval $(call eco_view,fast,FF))

$(ECO_DIR)/abstract.md5: $(ECO_DIR)/final.odb FORCE
	$(call stamp,$(ECO_DIR)/final.odb $(FLOW_DIR)/bankrow/abstract.tcl $(COMMON_SCRIPTS) $(bankrow_SETTINGS))

$(ECO_DIR)/bankrow.lef $(ECO_DIR)/bankrow.v &: $(ECO_DIR)/abstract.md5
	@echo "== bankrow eco abstract"
	@DESIGN=bankrow LEVEL_DIR=$(ECO_DIR) INPUT=$(ECO_DIR)/final.odb \
	  SDC_FILE=$(bankrow_SDC) CORNERS=slow NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_DIR)/bankrow/abstract.tcl \
	  > $(ECO_DIR)/logs/abstract.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/abstract.log; exit 1; }

ECO_VIEWS := $(foreach tag,SS TT FF,$(ECO_DIR)/bankrow_$(tag).lib $(ECO_DIR)/bankrow_$(tag)_min.lib $(ECO_DIR)/bankrow_$(tag).spef) \
             $(ECO_DIR)/bankrow.lef $(ECO_DIR)/bankrow.v $(ECO_DIR)/bankrow.sdc

bankrow-eco: $(ECO_DIR)/synth.v $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_VIEWS)

# ============================================================================
# Size of the change
# ============================================================================

# Added and resized instances against the frozen database
check-eco-size: $(ECO_DIR)/final.odb
	FROZEN=$(ECO_START) CHANGED=$(ECO_DIR)/final.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/eco_count.tcl

# The frozen database with 900 buffers added and 40 cells resized: the
# check must fail.
$(ECO_DIR)/bad/grown.odb: tests/cases/grow_layout.tcl FORCE
	@mkdir -p $(@D)
	INPUT=$(ECO_START) OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/grow_layout.tcl > $@.log 2>&1

check-eco-size-bad: $(ECO_DIR)/bad/grown.odb
	FROZEN=$(ECO_START) CHANGED=$< \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/eco_count.tcl

.PHONY: bankrow-eco check-eco-size check-eco-size-bad
