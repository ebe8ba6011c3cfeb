# ============================================================================
# vrf.mk: top level flow targets
# ============================================================================

VRF_BUILD   ?= build/vrf
VRF_FLOW    := flow/vrf
VRF_THREADS ?= $(or $(NUM_CORES),4)

# The partition's views, written by the partition flow: abstract, layout and
# one timing model a corner
VRF_BANKROW_VIEWS    ?= build/bankrow
VRF_BANKROW_LEF      ?= $(VRF_BANKROW_VIEWS)/bankrow.lef
VRF_BANKROW_LIB_SLOW ?= $(VRF_BANKROW_VIEWS)/bankrow_SS.lib
VRF_BANKROW_LIB_FAST ?= $(VRF_BANKROW_VIEWS)/bankrow_FF.lib
VRF_BANKROW_GDS      ?= build/bankrow/final.gds

# The file list of designs/vrf.json; the partition's files in it are parsed
# for its ports only, since it stays a black box.
VRF_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vrf.json"))["files"]))')

VRF_ENV := VRF_BUILD=$(VRF_BUILD) \
           BANKROW_LEF=$(VRF_BANKROW_LEF) \
           BANKROW_LIB_SLOW=$(VRF_BANKROW_LIB_SLOW) \
           BANKROW_LIB_FAST=$(VRF_BANKROW_LIB_FAST) \
           FLOW_HOME=$(FLOW_HOME)

VRF_OPENROAD := $(VRF_ENV) openroad -no_init -no_splash -exit -threads $(VRF_THREADS)
VRF_PICTURE  := $(VRF_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

.PHONY: vrf-synth vrf-floorplan vrf-grid vrf-place vrf-picture vrf-clean vrf-always
.PHONY: vrf-bumps vrf-scan vrf-cts vrf-repair vrf-global_route vrf-detail_route vrf-route_fix vrf-hold_fix vrf-final vrf-gds

vrf-synth:     $(VRF_BUILD)/synth.v
vrf-floorplan: $(VRF_BUILD)/floorplan.odb
vrf-grid:      $(VRF_BUILD)/grid.odb
vrf-place:     $(VRF_BUILD)/place.odb
vrf-picture:   $(VRF_BUILD)/place.png
vrf-scan:         $(VRF_BUILD)/scan.odb
vrf-cts:          $(VRF_BUILD)/cts.odb
vrf-repair:       $(VRF_BUILD)/repair.odb
vrf-global_route: $(VRF_BUILD)/global_route.odb
vrf-detail_route: $(VRF_BUILD)/detail_route.odb
vrf-route_fix:    $(VRF_BUILD)/route_fix.odb
vrf-hold_fix:     $(VRF_BUILD)/hold_fix.odb
vrf-final:        $(VRF_BUILD)/final.odb $(VRF_BUILD)/final.gds $(VRF_BUILD)/final.png
vrf-gds:          $(VRF_BUILD)/final.gds

vrf-clean:
	rm -rf $(VRF_BUILD)

# ============================================================================
# Checkpoint stamps
# ============================================================================

# A stage runs again only when the content of one of its inputs changed. Its
# stamp holds the checksums of those inputs and is rewritten only when they
# differ, so a file that is touched or rebuilt to the same content reruns
# nothing downstream.
vrf_synth_inputs     := $(VRF_RTL) $(VRF_FLOW)/synth.tcl flow/common/kit.tcl
vrf_floorplan_inputs := $(VRF_BUILD)/synth.v $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/floorplan.tcl \
                        constraints/vrf.func.sdc flow/common/kit.tcl \
                        $(VRF_BANKROW_LEF) $(VRF_BANKROW_LIB_SLOW)
vrf_grid_inputs      := $(VRF_BUILD)/floorplan.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/grid.tcl
vrf_place_inputs     := $(VRF_BUILD)/grid.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/place.tcl \
                        constraints/vrf.func.sdc $(VRF_BANKROW_LIB_SLOW)
vrf_picture_inputs   := $(VRF_BUILD)/place.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/picture.tcl

# From the tree on, both corners and the fast view of the partition
vrf_scan_inputs         := $(VRF_BUILD)/place.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/scan.tcl \
                           constraints/vrf.func.sdc
vrf_cts_inputs          := $(VRF_BUILD)/scan.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/cts.tcl \
                           flow/common/small_trees.tcl \
                           constraints/vrf.func.sdc $(VRF_BANKROW_LIB_SLOW) $(VRF_BANKROW_LIB_FAST) \
                           $(VRF_BANKROW_LIB_SLOW:.lib=.latency) $(VRF_BANKROW_LIB_FAST:.lib=.latency)
vrf_repair_inputs       := $(VRF_BUILD)/cts.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/repair.tcl \
                           $(VRF_FLOW)/branch_hold.tcl \
                           constraints/vrf.func.sdc
vrf_global_route_inputs := $(VRF_BUILD)/repair.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/global_route.tcl \
                           constraints/vrf.func.sdc
vrf_detail_route_inputs := $(VRF_BUILD)/global_route.odb $(VRF_FLOW)/settings.tcl \
                           $(VRF_FLOW)/detail_route.tcl $(VRF_FLOW)/extract.tcl flow/common/route_repair.tcl \
                           constraints/vrf.func.sdc
vrf_route_fix_inputs    := $(VRF_BUILD)/detail_route.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/route_fix.tcl \
                           constraints/vrf.func.sdc
vrf_hold_fix_inputs     := $(VRF_BUILD)/route_fix.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/hold_fix.tcl \
                           $(VRF_FLOW)/extract.tcl flow/common/route_repair.tcl constraints/vrf.func.sdc \
                           $(VRF_BANKROW_LIB_SLOW) $(VRF_BANKROW_LIB_FAST)
vrf_final_inputs        := $(VRF_BUILD)/hold_fix.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/final.tcl \
                           flow/common/short_wires.tcl \
                           constraints/vrf.func.sdc
vrf_gds_inputs          := $(VRF_BUILD)/final.odb flow/common/stream_gds.py $(VRF_BANKROW_GDS)
vrf_route_picture_inputs := $(VRF_BUILD)/final.odb $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/picture.tcl

# The partition's views are checksummed but are no prerequisites: they are
# the partition flow's products, and naming them here would let a top
# target start the partition's own stages.
VRF_VIEW_FILES := $(VRF_BANKROW_LEF) $(VRF_BANKROW_LIB_SLOW) $(VRF_BANKROW_LIB_FAST) $(VRF_BANKROW_GDS) \
                  $(VRF_BANKROW_LIB_SLOW:.lib=.latency) $(VRF_BANKROW_LIB_FAST:.lib=.latency)

define vrf_stamp_rule
$(VRF_BUILD)/$(1).stamp: $$(filter-out $(VRF_VIEW_FILES),$$(vrf_$(1)_inputs)) vrf-always
	@mkdir -p $(VRF_BUILD)/logs
	@md5sum $$(vrf_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach stage,synth floorplan grid place picture scan cts repair global_route detail_route route_fix hold_fix final gds route_picture,$(eval $(call vrf_stamp_rule,$(stage))))

vrf-always:

# ============================================================================
# Stages
# ============================================================================

$(VRF_BUILD)/synth.v: $(VRF_BUILD)/synth.stamp
	VRF_BUILD=$(VRF_BUILD) VRF_RTL="$(VRF_RTL)" \
	  yosys -c $(VRF_FLOW)/synth.tcl > $(VRF_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(VRF_BUILD)/logs/synth.log; exit 1)
	@grep -B2 -A1 "Chip area" $(VRF_BUILD)/synth_stat.txt

$(VRF_BUILD)/floorplan.odb: $(VRF_BUILD)/floorplan.stamp
	$(VRF_OPENROAD) $(VRF_FLOW)/floorplan.tcl > $(VRF_BUILD)/logs/floorplan.log 2>&1 \
	  || (tail -20 $(VRF_BUILD)/logs/floorplan.log; exit 1)

$(VRF_BUILD)/grid.odb: $(VRF_BUILD)/grid.stamp
	$(VRF_OPENROAD) $(VRF_FLOW)/grid.tcl > $(VRF_BUILD)/logs/grid.log 2>&1 \
	  || (tail -20 $(VRF_BUILD)/logs/grid.log; exit 1)

$(VRF_BUILD)/place.odb: $(VRF_BUILD)/place.stamp
	$(VRF_OPENROAD) $(VRF_FLOW)/place.tcl > $(VRF_BUILD)/logs/place.log 2>&1 \
	  || (tail -20 $(VRF_BUILD)/logs/place.log; exit 1)
	@cat $(VRF_BUILD)/reports/place_summary.rpt

$(VRF_BUILD)/place.png: $(VRF_BUILD)/picture.stamp
	$(VRF_PICTURE) $(VRF_FLOW)/picture.tcl > $(VRF_BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(VRF_BUILD)/logs/picture.log; exit 1)

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and final views
# ----------------------------------------------------------------------------

VRF_CORNERS := slow fast

# $(1): stage, $(2): threads, $(3): extra openroad options
define vrf_layout_stage
$(VRF_BUILD)/$(1).odb: $(VRF_BUILD)/$(1).stamp
	@echo "== vrf $(1)"
	@start=$$$$(date +%s); \
	  $(VRF_ENV) CORNERS="$(VRF_CORNERS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash $(3) -exit -threads $(2) $(VRF_FLOW)/$(1).tcl \
	  > $(VRF_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(VRF_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(VRF_BUILD)/logs/runtimes.txt
	@grep -E '^\[INFO FLW' $(VRF_BUILD)/logs/$(1).log || true
endef

$(eval $(call vrf_layout_stage,scan,$(VRF_THREADS)))
$(eval $(call vrf_layout_stage,cts,$(VRF_THREADS)))
$(eval $(call vrf_layout_stage,repair,$(VRF_THREADS)))
$(eval $(call vrf_layout_stage,global_route,$(VRF_THREADS),-gui))
# A stage repeats its result only at the thread count that it ran with,
# so the router's count is fixed: 8 by default. The layout of run
# tree-trial-2 was routed alone, with VRF_DETAIL_ROUTE_THREADS=14; the
# stage gave the same database byte for byte on 8 (dr-threads-1).
VRF_DETAIL_ROUTE_THREADS ?= 8
$(eval $(call vrf_layout_stage,detail_route,$(VRF_DETAIL_ROUTE_THREADS)))
$(eval $(call vrf_layout_stage,route_fix,8))
$(eval $(call vrf_layout_stage,hold_fix,8))
$(eval $(call vrf_layout_stage,final,$(VRF_THREADS)))

# The kit's cell layouts, the partition's layout merged as its own cell;
# the macro inside the partition has no layout and stays a black box.
VRF_ASAP7       := $(FLOW_HOME)/platforms/asap7
VRF_GDS_LEFS    := $(VRF_ASAP7)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L SL R,$(VRF_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(VRF_BUILD)/bankrow_routing.lef
VRF_GDS_CELLS   := $(foreach vt,L SL R,$(VRF_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(VRF_BUILD)/final.gds: $(VRF_BUILD)/gds.stamp
	@echo "== vrf gds"
	@start=$$(date +%s); \
	  klayout -zz -r flow/common/stream_gds.py \
	  -rd tech_file=$(VRF_ASAP7)/KLayout/asap7.lyt \
	  -rd def_file=$(VRF_BUILD)/final.def \
	  -rd lef_files="$(abspath $(VRF_GDS_LEFS))" \
	  -rd gds_files="$(VRF_GDS_CELLS)" \
	  -rd partition_gds=$(VRF_BANKROW_GDS) \
	  -rd partition=bankrow \
	  -rd empty_cells='fakeregfile_.*' \
	  -rd short_wires=$(VRF_BUILD)/final_short_wires.txt \
	  -rd design=vrf \
	  -rd out_file=$(VRF_BUILD)/final.tmp.gds \
	  > $(VRF_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(VRF_BUILD)/logs/gds.log; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(VRF_BUILD)/logs/runtimes.txt
	@mv -f $(VRF_BUILD)/final.tmp.gds $@

# The same top with the ECO partition in all four places. The ECO keeps the
# outline and the pins, and the partition's abstract closes M6 outside the
# bands that the top routes in, so the two abstracts are equal and the top's
# database and wires serve. The ECO moves the partition's exchange outputs,
# so flat timing with the ECO partition lists the top endpoints under the
# hold target, and a hold ECO on the top's routed database mends them.
VRF_ECO_BUILD        ?= build/vrf_eco
VRF_ECO_BANKROW_DIR  ?= build/bankrow_eco
VRF_ECO_BANKROW_GDS  ?= $(VRF_ECO_BANKROW_DIR)/final.gds
VRF_ECO_BANKROW_LEF  ?= $(VRF_ECO_BANKROW_DIR)/bankrow.lef
VRF_ECO_HOLD_TARGET  := 5
VRF_ECO_FLAT         := $(foreach mode,func shift,$(foreach corner,SS FF,$(VRF_ECO_BUILD)/flat_hold/$(mode).$(corner).tsv))

vrf_eco_flat_inputs := $(VRF_BUILD)/vrf.v $(VRF_BUILD)/vrf_SS.spef $(VRF_BUILD)/vrf_FF.spef \
                       $(VRF_ECO_BANKROW_DIR)/bankrow.v $(VRF_ECO_BANKROW_DIR)/bankrow_SS.spef \
                       $(VRF_ECO_BANKROW_DIR)/bankrow_FF.spef scripts/check_flat_timing.tcl \
                       flow/common/kit.tcl constraints/vrf.func.sdc constraints/vrf.shift.sdc
vrf_eco_hold_inputs := $(VRF_BUILD)/final.odb $(VRF_BUILD)/vrf_SS.spef $(VRF_ECO_FLAT) \
                       $(VRF_ECO_BANKROW_LEF) $(VRF_ECO_BANKROW_DIR)/bankrow_SS.lib \
                       $(VRF_ECO_BANKROW_DIR)/bankrow_FF.lib $(VRF_FLOW)/settings.tcl $(VRF_FLOW)/eco_hold.tcl \
                       flow/common/route_repair.tcl flow/common/short_wires.tcl constraints/vrf.func.sdc

# The stamps checksum the inputs as the other stages' do. The netlists,
# parasitics and views come from the two levels' own flows and are no
# prerequisites here.
$(VRF_ECO_BUILD)/flat_hold.stamp: vrf-always
	@mkdir -p $(VRF_ECO_BUILD)/logs $(VRF_ECO_BUILD)/flat_hold
	@md5sum $(vrf_eco_flat_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VRF_ECO_BUILD)/eco_hold.stamp: $(VRF_ECO_FLAT) vrf-always
	@md5sum $(vrf_eco_hold_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One flat session a mode and corner, four side by side
$(VRF_ECO_FLAT) &: $(VRF_ECO_BUILD)/flat_hold.stamp
	@echo "== vrf with the ECO partition: flat hold under $(VRF_ECO_HOLD_TARGET) ps"
	@pids=""; \
	  for mode in func shift; do for corner in SS FF; do \
	    env MODE=$$mode CORNER=$$corner SDC=constraints/vrf.$$mode.sdc \
	      TOP_NETLIST=$(VRF_BUILD)/vrf.v BLOCK_NETLIST=$(VRF_ECO_BANKROW_DIR)/bankrow.v \
	      TOP_SPEF=$(VRF_BUILD)/vrf_$$corner.spef BLOCK_SPEF=$(VRF_ECO_BANKROW_DIR)/bankrow_$$corner.spef \
	      HOLD_ENDPOINTS=$(VRF_ECO_BUILD)/flat_hold/$$mode.$$corner.tsv.tmp HOLD_TARGET=$(VRF_ECO_HOLD_TARGET) \
	      sta -no_init -no_splash -exit scripts/check_flat_timing.tcl \
	      > $(VRF_ECO_BUILD)/logs/flat_hold_$$mode.$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for mode in func shift; do for corner in SS FF; do \
	    log=$(VRF_ECO_BUILD)/logs/flat_hold_$$mode.$$corner.log; \
	    grep -q '^FLAT hold endpoints' $$log || { echo "flat session $$mode $$corner gave no list"; tail -n 5 $$log; status=1; }; \
	    grep -h '^FLAT setup\|^FLAT hold' $$log | sed "s/^/$$mode $$corner: /"; \
	  done; done; \
	  [ $$status = 0 ] || exit 1; \
	  for file in $(VRF_ECO_FLAT); do mv -f $$file.tmp $$file; done

$(VRF_ECO_BUILD)/final.odb: $(VRF_ECO_BUILD)/eco_hold.stamp
	@echo "== vrf with the ECO partition: hold ECO"
	@cmp $(VRF_BANKROW_LEF) $(VRF_ECO_BANKROW_LEF) \
	  || { echo "the ECO partition's abstract differs from the frozen partition's"; exit 1; }
	@start=$$(date +%s); \
	  VRF_BUILD=$(VRF_ECO_BUILD) BANKROW_LEF=$(VRF_ECO_BANKROW_LEF) \
	  BANKROW_LIB_SLOW=$(VRF_ECO_BANKROW_DIR)/bankrow_SS.lib BANKROW_LIB_FAST=$(VRF_ECO_BANKROW_DIR)/bankrow_FF.lib \
	  FLOW_HOME=$(FLOW_HOME) CORNERS="$(VRF_CORNERS)" VRF_FINAL_ODB=$(VRF_BUILD)/final.odb \
	  VRF_SPEF=$(VRF_BUILD)/vrf_SS.spef HOLD_ENDPOINTS="$(VRF_ECO_FLAT)" HOLD_TARGET=$(VRF_ECO_HOLD_TARGET) \
	  openroad -no_init -no_splash -exit -threads 8 $(VRF_FLOW)/eco_hold.tcl \
	  > $(VRF_ECO_BUILD)/logs/eco_hold.log 2>&1 \
	  || { tail -n 30 $(VRF_ECO_BUILD)/logs/eco_hold.log; exit 1; }; \
	  echo "eco_hold $$(( $$(date +%s) - start )) s" >> $(VRF_ECO_BUILD)/logs/runtimes.txt
	@grep -E '^\[(INFO|WARNING) FLW' $(VRF_ECO_BUILD)/logs/eco_hold.log || true

$(VRF_ECO_BUILD)/gds.stamp: $(VRF_ECO_BUILD)/final.odb flow/common/stream_gds.py vrf-always
	@mkdir -p $(VRF_ECO_BUILD)/logs
	@md5sum $(VRF_ECO_BUILD)/final.odb $(VRF_ECO_BUILD)/final.def flow/common/stream_gds.py $(VRF_ECO_BANKROW_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VRF_ECO_BUILD)/final.gds: $(VRF_ECO_BUILD)/gds.stamp
	@echo "== vrf gds with the ECO partition"
	@klayout -zz -r flow/common/stream_gds.py \
	  -rd tech_file=$(VRF_ASAP7)/KLayout/asap7.lyt \
	  -rd def_file=$(VRF_ECO_BUILD)/final.def \
	  -rd lef_files="$(abspath $(VRF_GDS_LEFS))" \
	  -rd gds_files="$(VRF_GDS_CELLS)" \
	  -rd partition_gds=$(VRF_ECO_BANKROW_GDS) \
	  -rd partition=bankrow \
	  -rd empty_cells='fakeregfile_.*' \
	  -rd short_wires=$(VRF_ECO_BUILD)/final_short_wires.txt \
	  -rd design=vrf \
	  -rd out_file=$(VRF_ECO_BUILD)/final.tmp.gds \
	  > $(VRF_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(VRF_ECO_BUILD)/logs/gds.log; exit 1; }
	@mv -f $(VRF_ECO_BUILD)/final.tmp.gds $@

vrf-eco:     $(VRF_ECO_BUILD)/final.odb
vrf-eco-gds: $(VRF_ECO_BUILD)/final.gds

.PHONY: vrf-eco vrf-eco-gds

# The bump map that sign-off feeds the IR-drop analysis from, written into
# signoff/ and committed there
vrf-bumps: $(VRF_BUILD)/grid.odb
	$(VRF_ENV) openroad -no_init -no_splash -exit $(VRF_FLOW)/bumps.tcl > $(VRF_BUILD)/logs/bumps.log 2>&1 \
	  || { tail -n 20 $(VRF_BUILD)/logs/bumps.log; exit 1; }

$(VRF_BUILD)/final.png: $(VRF_BUILD)/route_picture.stamp
	PICTURE_STAGE=final $(VRF_PICTURE) $(VRF_FLOW)/picture.tcl > $(VRF_BUILD)/logs/route_picture.log 2>&1 \
	  || (tail -20 $(VRF_BUILD)/logs/route_picture.log; exit 1)
