# ============================================================================
# checks.mk: the project's own checks beside sign-off
# ============================================================================

CHECKS_DIR     := $(BUILD_DIR)/checks
CHECK_THREADS  ?= 4
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Final views, written by the layout flow of each level. LEVEL and CORNER
# (SS, FF) in a pattern stand for the level and the corner.
BANKROW_FINAL_V       ?= $(BUILD_DIR)/bankrow/bankrow.v
VRF_FINAL_V           ?= $(BUILD_DIR)/vrf/vrf.v
FINAL_ODB_PATTERN     ?= $(BUILD_DIR)/LEVEL/final.odb
SPEF_PATTERN          ?= $(BUILD_DIR)/LEVEL/LEVEL_CORNER.spef
RESOLVED_SDC_PATTERN  ?= $(BUILD_DIR)/signoff/vrf/timing/MODE/CORNER/effective.sdc
BLOCK_LIBERTY_PATTERN ?= $(BUILD_DIR)/LEVEL/LEVEL_CORNER.lib
BANKROW_ABSTRACT      ?= $(BUILD_DIR)/bankrow/bankrow.lef
VRF_GDS               ?= $(BUILD_DIR)/vrf/final.gds
BANKROW_START         ?= $(BUILD_DIR)/bankrow/scan.odb
SYNTH_NETLIST_PATTERN ?= $(BUILD_DIR)/LEVEL/synth.v

# TRIAL=1 runs the layout and timing checks on the placed databases, with
# netlists and an abstract written from them and no parasitics. A trial
# is no sign-off result.
TRIAL ?= 0
TRIAL_DIR := $(CHECKS_DIR)/trial

ifeq ($(TRIAL),1)
LAYOUT_ODB_PATTERN := $(BUILD_DIR)/LEVEL/place.odb
TIMING_NETLISTS    := $(TRIAL_DIR)/vrf.v $(TRIAL_DIR)/bankrow.v
LAYOUT_ABSTRACT    := $(TRIAL_DIR)/bankrow.lef
TRIAL_ENV          := WITHOUT_SPEF=1
else
LAYOUT_ODB_PATTERN := $(FINAL_ODB_PATTERN)
TIMING_NETLISTS    := $(VRF_FINAL_V) $(BANKROW_FINAL_V)
LAYOUT_ABSTRACT    := $(BANKROW_ABSTRACT)
TRIAL_ENV          :=
endif

.PHONY: checks check-scan-shift check-scan-shift-bankrow check-scan-shift-vrf check-fourstate \
        check-targets check-flat-timing check-budgets check-m6-cover check-added-cells check-added-cells-bad

checks: check-scan-shift check-fourstate check-config-reset check-targets check-flat-timing check-budgets check-m6-cover

# ============================================================================
# Cell models
# ============================================================================

# Functional models of every standard cell of the three flavours, from the
# kit's Liberty. The clock gate is missing from them and comes from
# tests/cases/icg_cell.sv.
CELL_LIBERTY := $(foreach flavour,LVT SLVT RVT, \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
CELL_MODELS  := $(CHECKS_DIR)/cells/asap7_cells.v
SIM_MODELS   := $(CELL_MODELS) tests/cases/icg_cell.sv model/fakeregfile_128x64.sv

$(CELL_MODELS):
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# ============================================================================
# Scan shift
# ============================================================================

SCAN_SHIFT := $(PYTHON) scripts/check_scan_shift.py --threads $(CHECK_THREADS) \
  $(foreach model,$(SIM_MODELS),--model $(model))
SCAN_VRF_CHAINS := --chains 5 $(foreach p,0 1 2 3,--through $(p)=u_bankrow$(p))

check-scan-shift: check-scan-shift-bankrow check-scan-shift-vrf

check-scan-shift-bankrow: $(CELL_MODELS)
	$(SCAN_SHIFT) --top bankrow --chains 1 --netlist $(BANKROW_FINAL_V) \
	  --work $(CHECKS_DIR)/scan_shift/bankrow

check-scan-shift-vrf: $(CELL_MODELS)
	$(SCAN_SHIFT) --top vrf $(SCAN_VRF_CHAINS) --netlist $(VRF_FINAL_V) --netlist $(BANKROW_FINAL_V) \
	  --work $(CHECKS_DIR)/scan_shift/vrf

# Stand-ins stitched from the placed databases, until scan insertion exists.
# The databases are read as they are and never rebuilt from here.
SCAN_STAND_IN := $(CHECKS_DIR)/scan_stand_in

$(SCAN_STAND_IN)/%.v: tests/cases/scan_stitch.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_DIR)/$*/place.odb || { echo "FAIL  scan_shift  $(BUILD_DIR)/$*/place.odb is missing"; exit 1; }
	INPUT=$(BUILD_DIR)/$*/place.odb OUTPUT=$@ $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  tests/cases/scan_stitch.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

check-scan-shift-stand-in: $(CELL_MODELS) $(SCAN_STAND_IN)/bankrow.v $(SCAN_STAND_IN)/vrf.v
	$(SCAN_SHIFT) --top vrf $(SCAN_VRF_CHAINS) --netlist $(SCAN_STAND_IN)/vrf.v \
	  --netlist $(SCAN_STAND_IN)/bankrow.v --work $(SCAN_STAND_IN)/vrf

# One scan flop of the stand-in held out of shift: the check must fail
$(CHECKS_DIR)/bad/bankrow_scan.v: $(SCAN_STAND_IN)/bankrow.v tests/cases/break_scan_chain.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/break_scan_chain.py $< $@

check-scan-shift-bad: $(CELL_MODELS) $(CHECKS_DIR)/bad/bankrow_scan.v
	$(SCAN_SHIFT) --top bankrow --chains 1 --netlist $(CHECKS_DIR)/bad/bankrow_scan.v \
	  --work $(CHECKS_DIR)/bad/scan_shift

.PHONY: check-scan-shift-stand-in check-scan-shift-bad

# ============================================================================
# Four-state reset
# ============================================================================

# Resets at their minimum lengths: rst_n 4 clk cycles, axi_rst_n 2 axi_clk
# cycles, together from the start.
FOURSTATE_ARGS := +core_cycles=4 +axi_cycles=2 +cycles=64

check-fourstate:
	bash scripts/check_fourstate.sh $(CHECKS_DIR)/fourstate $(FOURSTATE_ARGS)

# The AXI write state register loses its reset: the check must fail
$(CHECKS_DIR)/bad/vrf_config.sv: rtl/vrf_config.sv
	@mkdir -p $(@D)
	sed "/waiting *<= 1'b0;/d" $< > $@
	! cmp -s $< $@

check-fourstate-bad: $(CHECKS_DIR)/bad/vrf_config.sv
	bash scripts/check_fourstate.sh $(CHECKS_DIR)/bad/fourstate rtl/vrf_config.sv=$< $(FOURSTATE_ARGS)

.PHONY: check-fourstate-bad

# ============================================================================
# Configuration under random resets
# ============================================================================

check-config-reset:
	bash scripts/check_config_reset.sh $(CHECKS_DIR)/config_reset

# The RTL before the reset decision of commit a7226e6: the check must fail
$(CHECKS_DIR)/bad/config_reset/rtl/%.sv:
	@mkdir -p $(@D)
	git show dda8a08:rtl/$*.sv > $@

check-config-reset-bad: $(addprefix $(CHECKS_DIR)/bad/config_reset/rtl/,vrf_reset.sv vrf_config.sv vrf_config_apply.sv)
	! RTL_DIR=$(CHECKS_DIR)/bad/config_reset/rtl bash scripts/check_config_reset.sh $(CHECKS_DIR)/bad/config_reset

.PHONY: check-config-reset check-config-reset-bad

# ============================================================================
# Targets beside sign-off
# ============================================================================

check-targets: check-targets-layout check-ir-split check-clock-slew

check-targets-layout: $(if $(filter 1,$(TRIAL)),$(LAYOUT_ABSTRACT))
	BANKROW_ODB=$(subst LEVEL,bankrow,$(LAYOUT_ODB_PATTERN)) VRF_ODB=$(subst LEVEL,vrf,$(LAYOUT_ODB_PATTERN)) \
	  BANKROW_START=$(BANKROW_START) BANKROW_LEF=$(LAYOUT_ABSTRACT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_targets.tcl

check-ir-split:
	$(PYTHON) scripts/check_ir_split.py --runs $(BUILD_DIR)/signoff

check-clock-slew:
	$(TRIAL_ENV) ODB_PATTERN=$(LAYOUT_ODB_PATTERN) SPEF_PATTERN=$(SPEF_PATTERN) \
	  BLOCK_LIBERTY_PATTERN=$(BLOCK_LIBERTY_PATTERN) WORK=$(CHECKS_DIR)/clock_slew \
	  OPENROAD=$(OPENROAD) THREADS=$(CHECK_THREADS) bash scripts/check_clock_slew.sh

.PHONY: check-targets-layout check-ir-split check-clock-slew

# Bad inputs, each made from the placed databases: every part must fail.
# Each part runs even when an earlier one fails.
BAD_DIR := $(CHECKS_DIR)/bad

$(BAD_DIR)/bankrow_%.odb: tests/cases/damage_layout.tcl FORCE
	@mkdir -p $(@D)
	DAMAGE=$* INPUT=$(BUILD_DIR)/bankrow/place.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/damage_layout.tcl > $@.log 2>&1

$(BAD_DIR)/vrf_%.odb: tests/cases/damage_layout.tcl FORCE
	@mkdir -p $(@D)
	DAMAGE=$* INPUT=$(BUILD_DIR)/vrf/place.odb OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/damage_layout.tcl > $@.log 2>&1

# A top drop of 2.4% beside a partition drop of 0.9%
$(BAD_DIR)/ir/vrf/report.json:
	@mkdir -p $(BAD_DIR)/ir/bankrow $(BAD_DIR)/ir/vrf
	echo '{"figures": {"ir_drop_pct": 0.9}}' > $(BAD_DIR)/ir/bankrow/report.json
	echo '{"figures": {"ir_drop_pct": 2.4}}' > $@

# A clock-path slew limit of 60 ps on the partition, with no tree built
$(BAD_DIR)/sdc/bankrow.func.sdc: constraints/bankrow.func.sdc constraints/bankrow.shift.sdc
	@mkdir -p $(@D)
	cp constraints/bankrow.shift.sdc $(@D)/bankrow.shift.sdc
	{ cat $<; echo 'set_max_transition -clock_path 60 [all_clocks]'; } > $@

check-targets-bad: $(BAD_DIR)/bankrow_slvt.odb $(BAD_DIR)/bankrow_m6.odb $(BAD_DIR)/vrf_channel.odb \
                   $(BAD_DIR)/ir/vrf/report.json $(BAD_DIR)/sdc/bankrow.func.sdc $(TRIAL_DIR)/bankrow.lef
	@status=0; \
	BANKROW_ODB=$(BAD_DIR)/bankrow_slvt.odb VRF_ODB=$(BAD_DIR)/vrf_channel.odb BANKROW_START=$(BANKROW_START) \
	  BANKROW_LEF=$(TRIAL_DIR)/bankrow.lef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl || status=1; \
	BANKROW_ODB=$(BAD_DIR)/bankrow_m6.odb VRF_ODB=$(BUILD_DIR)/vrf/place.odb BANKROW_START=$(BANKROW_START) \
	  BANKROW_LEF=$(TRIAL_DIR)/bankrow.lef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl || status=1; \
	$(PYTHON) scripts/check_ir_split.py --runs $(BAD_DIR)/ir || status=1; \
	LEVELS=bankrow SDC_PATTERN=$(BAD_DIR)/sdc/LEVEL.MODE.sdc ODB_PATTERN=$(FINAL_ODB_PATTERN) \
	  SPEF_PATTERN=$(SPEF_PATTERN) WORK=$(BAD_DIR)/clock_slew bash scripts/check_clock_slew.sh || status=1; \
	exit $$status

.PHONY: check-targets-bad

# ============================================================================
# Flat timing
# ============================================================================

check-flat-timing: $(if $(filter 1,$(TRIAL)),$(TIMING_NETLISTS))
	$(TRIAL_ENV) TOP_NETLIST=$(word 1,$(TIMING_NETLISTS)) BLOCK_NETLIST=$(word 2,$(TIMING_NETLISTS)) \
	  SPEF_PATTERN=$(SPEF_PATTERN) RESOLVED_SDC_PATTERN=$(RESOLVED_SDC_PATTERN) \
	  WORK=$(CHECKS_DIR)/flat_timing bash scripts/check_flat_timing.sh

# The top's period cut from 943 to 400 ps: setup must fail
$(BAD_DIR)/sdc/vrf.func.sdc: constraints/vrf.func.sdc
	@mkdir -p $(@D)
	sed 's/-period 943 /-period 400 /' $< > $@
	! cmp -s $< $@

check-flat-timing-bad: $(BAD_DIR)/sdc/vrf.func.sdc $(TRIAL_DIR)/vrf.v $(TRIAL_DIR)/bankrow.v
	WITHOUT_SPEF=1 MODES=func CORNERS=SS SDC_PATTERN=$(BAD_DIR)/sdc/vrf.MODE.sdc \
	  TOP_NETLIST=$(TRIAL_DIR)/vrf.v BLOCK_NETLIST=$(TRIAL_DIR)/bankrow.v \
	  WORK=$(BAD_DIR)/flat_timing bash scripts/check_flat_timing.sh

.PHONY: check-flat-timing-bad

# ============================================================================
# Partition budgets
# ============================================================================

# Every port class of the four copies in flat timing against the
# partition's budgets, and the timing views against flat timing
check-budgets:
	TOP_NETLIST=$(VRF_FINAL_V) BLOCK_NETLIST=$(BANKROW_FINAL_V) SPEF_PATTERN=$(SPEF_PATTERN) \
	  BLOCK_LIBERTY_PATTERN=$(BLOCK_LIBERTY_PATTERN) RESOLVED_SDC_PATTERN=$(RESOLVED_SDC_PATTERN) \
	  WORK=$(CHECKS_DIR)/budgets bash scripts/compare_views.sh

# Top M6 over the partitions, in the streamed layout, against the cover of
# the partition's abstract
check-m6-cover:
	klayout -zz -r scripts/check_m6_cover.py -rd gds=$(VRF_GDS) -rd lef=$(BANKROW_ABSTRACT) -rd partition=bankrow

# ============================================================================
# Trial views from the placed databases
# ============================================================================

$(TRIAL_DIR)/%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_DIR)/$*/place.odb || { echo "FAIL  trial  $(BUILD_DIR)/$*/place.odb is missing"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(BUILD_DIR)/$*/place.odb $@ \
	  | $(OPENROAD) -no_init -no_splash -exit > $(@D)/$*.v.log 2>&1

# Obstructions and shapes as they are, without bloating.
$(TRIAL_DIR)/bankrow.lef: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_DIR)/bankrow/place.odb || { echo "FAIL  trial  $(BUILD_DIR)/bankrow/place.odb is missing"; exit 1; }
	printf 'read_db %s\nwrite_abstract_lef -bloat_factor 0 %s\n' $(BUILD_DIR)/bankrow/place.odb $@ \
	  | $(OPENROAD) -no_init -no_splash -exit > $(@D)/bankrow.lef.log 2>&1

# ============================================================================
# Checks with the ECO partition
# ============================================================================

# Scan shift, flat timing, the budgets, the top's M6 cover and the IR split
# again, with the ECO partition's netlist, views, parasitics, abstract and
# sign-off run in the frozen partition's place, under the top's own wiring.
ECO_CHECKS_DIR := $(BUILD_DIR)/checks_eco

checks-eco: $(CELL_MODELS)
	@mkdir -p $(ECO_CHECKS_DIR)/levels $(ECO_CHECKS_DIR)/runs
	@ln -sfn $(abspath $(BUILD_DIR)/vrf_eco) $(ECO_CHECKS_DIR)/levels/vrf
	@ln -sfn $(abspath $(BUILD_DIR)/bankrow_eco) $(ECO_CHECKS_DIR)/levels/bankrow
	@ln -sfn $(abspath $(BUILD_DIR)/signoff/vrf_eco) $(ECO_CHECKS_DIR)/runs/vrf
	@ln -sfn $(abspath $(BUILD_DIR)/signoff/bankrow_eco) $(ECO_CHECKS_DIR)/runs/bankrow
	@status=0; \
	$(MAKE) -k check-scan-shift check-flat-timing check-budgets check-m6-cover CHECKS_DIR=$(ECO_CHECKS_DIR) CELL_MODELS=$(CELL_MODELS) \
	  BANKROW_FINAL_V=$(BUILD_DIR)/bankrow_eco/bankrow.v VRF_FINAL_V=$(BUILD_DIR)/vrf_eco/vrf.v \
	  VRF_GDS=$(BUILD_DIR)/vrf_eco/final.gds BANKROW_ABSTRACT=$(BUILD_DIR)/bankrow_eco/bankrow.lef \
	  SPEF_PATTERN=$(ECO_CHECKS_DIR)/levels/LEVEL/LEVEL_CORNER.spef \
	  BLOCK_LIBERTY_PATTERN=$(ECO_CHECKS_DIR)/levels/LEVEL/LEVEL_CORNER.lib \
	  RESOLVED_SDC_PATTERN=$(ECO_CHECKS_DIR)/runs/vrf/timing/MODE/CORNER/effective.sdc || status=1; \
	$(PYTHON) scripts/check_ir_split.py --runs $(ECO_CHECKS_DIR)/runs || status=1; \
	exit $$status

.PHONY: checks-eco

# ============================================================================
# Power by kind of cell
# ============================================================================

# For the run records: each level's sign-off power split by kind of cell
# and net, from the inputs that its sign-off run wrote.
power-breakdown:
	@mkdir -p $(CHECKS_DIR)/power
	@for level in bankrow vrf; do \
	  SIGNOFF_RUN=$(BUILD_DIR)/signoff/$$level BREAKDOWN=$(CHECKS_DIR)/power/$$level.txt \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/power_breakdown.tcl \
	    > $(CHECKS_DIR)/power/$$level.log 2>&1 \
	    || { grep -v '^\[' $(CHECKS_DIR)/power/$$level.log | tail -n 20; exit 1; }; \
	  head -n 14 $(CHECKS_DIR)/power/$$level.txt; \
	done

.PHONY: power-breakdown

# ============================================================================
# Cells added after synthesis
# ============================================================================

# A count for the run records, kept out of checks: each level's cells that
# are not in its synthesized netlist, by kind. It fails only when it cannot
# count, or when the netlist is not the database's synthesis.
ADDED_CELLS := $(CHECKS_DIR)/added_cells
ADDED_CELLS_COUNT = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/count_added_cells.tcl

check-added-cells:
	@mkdir -p $(ADDED_CELLS)
	@for level in bankrow vrf; do \
	  block_lef=$$([ $$level = vrf ] && echo $(BANKROW_ABSTRACT)); \
	  DESIGN=$$level BLOCK_LEF=$$block_lef DETAIL=$(ADDED_CELLS)/$$level.txt \
	    SYNTH_NETLIST=$(subst LEVEL,$$level,$(SYNTH_NETLIST_PATTERN)) \
	    FINAL_ODB=$(subst LEVEL,$$level,$(FINAL_ODB_PATTERN)) \
	    $(ADDED_CELLS_COUNT) > $(ADDED_CELLS)/$$level.log 2>&1 \
	    || { grep -v '^\[' $(ADDED_CELLS)/$$level.log | tail -n 20; exit 1; }; \
	  grep -v '^\[' $(ADDED_CELLS)/$$level.log; \
	done

# The partition's netlist against the top's database: the count must fail
check-added-cells-bad:
	@mkdir -p $(BAD_DIR)/added_cells
	DESIGN=bankrow SYNTH_NETLIST=$(subst LEVEL,bankrow,$(SYNTH_NETLIST_PATTERN)) \
	  FINAL_ODB=$(subst LEVEL,vrf,$(FINAL_ODB_PATTERN)) \
	  $(ADDED_CELLS_COUNT) > $(BAD_DIR)/added_cells/bankrow.log 2>&1 \
	  || { grep -v '^\[' $(BAD_DIR)/added_cells/bankrow.log | tail -n 5; exit 1; }
