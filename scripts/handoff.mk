# ============================================================================
# handoff.mk: hand-off views of every level for chip integration
# ============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_ECO_DIR ?= $(or $(ECO_DIR),$(BUILD_DIR)/bankrow_eco)
HANDOFF_STAMPS  := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_TAGS    := SS TT FF
HANDOFF_MODES   := func shift

# The top's typical timing view of the partition, beside the slow and fast
# ones that the top's flow reads
HANDOFF_BANKROW_LIB_TYPICAL ?= $(VRF_BANKROW_VIEWS)/bankrow_TT.lib

.PHONY: handoff handoff-bankrow handoff-bankrow_eco handoff-vrf handoff-vrf_eco

handoff: handoff-bankrow handoff-bankrow_eco handoff-vrf handoff-vrf_eco

# ============================================================================
# Level targets
# ============================================================================

# Each level's own targets bring its GDS and views up to date from its
# routed database. That database is passed to make as old (-o), so no layout
# stage can start from here, and a missing one stops the hand-off.
# $(1): level, $(2): routed database, $(3): the level's targets
define handoff_level
handoff-level-$(1):
	@test -f $(2) || { echo "handoff: $(2) is missing; build the $(1) level to its final stage first"; exit 1; }
	@$$(MAKE) --no-print-directory -o $(2) $(3)

.PHONY: handoff-level-$(1)
endef

$(eval $(call handoff_level,bankrow,$(bankrow_DIR)/final.odb,$(bankrow_DIR)/final.gds bankrow-views))
$(eval $(call handoff_level,bankrow_eco,$(HANDOFF_ECO_DIR)/final.odb,$(HANDOFF_ECO_DIR)/final.gds \
  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_ECO_DIR)/bankrow_$(tag).lib $(HANDOFF_ECO_DIR)/bankrow_$(tag)_min.lib) \
  $(HANDOFF_ECO_DIR)/bankrow.lef $(HANDOFF_ECO_DIR)/bankrow.v))
$(eval $(call handoff_level,vrf,$(VRF_BUILD)/final.odb,$(VRF_BUILD)/final.gds))
$(eval $(call handoff_level,vrf_eco,$(VRF_ECO_BUILD)/final.odb,$(VRF_ECO_BUILD)/final.gds))

# Each top's layout holds its partition's.
handoff-level-vrf: handoff-level-bankrow
handoff-level-vrf_eco: handoff-level-bankrow_eco

# ============================================================================
# Copies
# ============================================================================

# A copy is taken again only when its source's content changes. The source
# is checksummed in the recipe and named as no prerequisite, since a level's
# file as a prerequisite would pull in that level's stages.
# $(1): level, $(2): hand-off file, $(3): source
define handoff_copy
$(HANDOFF_STAMPS)/$(1)/$(2).md5: handoff-level-$(1) FORCE
	@test -f $(3) || { echo "handoff: $(3) is missing"; exit 1; }
	$$(call stamp,$(3))

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_STAMPS)/$(1)/$(2).md5
	@mkdir -p $$(@D)
	@cp -f $(3) $$@.tmp
	@mv -f $$@.tmp $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/$(2)
endef

# ----------------------------------------------------------------------------
# Partition and its ECO
# ----------------------------------------------------------------------------

# $(1): level, $(2): its build folder
define handoff_partition_copies
$(call handoff_copy,$(1),bankrow.gds,$(2)/final.gds)
$(call handoff_copy,$(1),bankrow.lef,$(2)/bankrow.lef)
$(call handoff_copy,$(1),bankrow.v,$(2)/bankrow.v)
$(foreach tag,$(HANDOFF_TAGS),
$(call handoff_copy,$(1),bankrow_$(tag).lib,$(2)/bankrow_$(tag).lib)
$(call handoff_copy,$(1),bankrow_$(tag)_min.lib,$(2)/bankrow_$(tag)_min.lib)
$(call handoff_copy,$(1),bankrow_$(tag).spef,$(2)/bankrow_$(tag).spef))
endef

$(eval $(call handoff_partition_copies,bankrow,$(bankrow_DIR)))
$(eval $(call handoff_partition_copies,bankrow_eco,$(HANDOFF_ECO_DIR)))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(eval $(call handoff_copy,vrf,vrf.gds,$(VRF_BUILD)/final.gds))
$(eval $(call handoff_copy,vrf,vrf.v,$(VRF_BUILD)/vrf.v))

# The top with the ECO partition differs from the top by its hold ECO alone:
# its layout, netlist and parasitics
$(eval $(call handoff_copy,vrf_eco,vrf.gds,$(VRF_ECO_BUILD)/final.gds))
$(eval $(call handoff_copy,vrf_eco,vrf.v,$(VRF_ECO_BUILD)/vrf.v))
$(foreach tag,SS FF,$(eval $(call handoff_copy,vrf_eco,vrf_$(tag).spef,$(VRF_ECO_BUILD)/vrf_$(tag).spef)))

# ============================================================================
# Partition constraints
# ============================================================================

# The constraints of each mode as a session reads them on the routed
# database and its parasitics, written out by write_sdc. Each port delay
# then names a register's clock pin as its reference, and the file sources
# nothing from the sign-off tool.
# $(1): level, $(2): its build folder, $(3): mode
define handoff_partition_sdc
$(HANDOFF_STAMPS)/$(1)/bankrow.$(3).sdc.md5: handoff-level-$(1) FORCE
	@test -f $(2)/final.spef || { echo "handoff: $(2)/final.spef is missing"; exit 1; }
	$$(call stamp,$(2)/final.odb $(2)/final.spef constraints/bankrow.$(3).sdc $$(COMMON_SCRIPTS) $$(bankrow_SETTINGS))

$(HANDOFF_DIR)/$(1)/bankrow.$(3).sdc: $(HANDOFF_STAMPS)/$(1)/bankrow.$(3).sdc.md5
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) constraints $(3)"
	@printf '%s\n' \
	  'source $$$$::env(FLOW_DIR)/common/session.tcl' \
	  'open_checkpoint $$$$::env(INPUT)' \
	  'read_spef $$$$::env(SPEF)' \
	  'set ::clock_tree_built 1' \
	  'read_constraints $$$$::env(OUTPUT)' \
	| DESIGN=bankrow LEVEL_DIR=$(2) INPUT=$(2)/final.odb SPEF=$(2)/final.spef \
	  SDC_FILE=constraints/bankrow.$(3).sdc OUTPUT=$$@.tmp CORNERS=slow \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $$(NUM_CORES) \
	  > $(HANDOFF_LOGS)/$(1)_$(3)_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(3)_sdc.log; exit 1; }
	@mv -f $$@.tmp $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/bankrow.$(3).sdc
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_partition_sdc,bankrow,$(bankrow_DIR),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_partition_sdc,bankrow_eco,$(HANDOFF_ECO_DIR),$(mode))))

# ============================================================================
# Top views
# ============================================================================

# Timing models and parasitics one corner a session, constraints one mode a
# session, then the abstract, all from the top's routed database with the
# partition's views that it was built with. They wait for the partition's
# level targets, which may rewrite those views.
HANDOFF_VRF_INPUTS := $(VRF_BUILD)/final.odb $(VRF_FLOW)/views.tcl $(VRF_FLOW)/settings.tcl flow/common/kit.tcl
HANDOFF_VRF_ENV     = $(VRF_ENV) BANKROW_LIB_TYPICAL=$(HANDOFF_BANKROW_LIB_TYPICAL) VIEWS_DIR=$(HANDOFF_DIR)/vrf

handoff_tag_slow            := SS
handoff_tag_typical         := TT
handoff_tag_fast            := FF
handoff_bankrow_lib_slow    := $(VRF_BANKROW_LIB_SLOW)
handoff_bankrow_lib_typical := $(HANDOFF_BANKROW_LIB_TYPICAL)
handoff_bankrow_lib_fast    := $(VRF_BANKROW_LIB_FAST)
handoff_bankrow_min_slow    := $(VRF_BANKROW_VIEWS)/bankrow_SS_min.lib
handoff_bankrow_min_typical := $(VRF_BANKROW_VIEWS)/bankrow_TT_min.lib
handoff_bankrow_min_fast    := $(VRF_BANKROW_VIEWS)/bankrow_FF_min.lib

# $(1): view, $(2): corner, $(3): mode, $(4): outputs, $(5): further inputs
define handoff_vrf_view
$(HANDOFF_STAMPS)/vrf/$(1)_$(2)_$(3).md5: handoff-level-vrf FORCE
	@for file in $(HANDOFF_VRF_INPUTS) $(5); do \
	  test -f $$$$file || { echo "handoff: $$$$file is missing"; exit 1; }; \
	done
	$$(call stamp,$(HANDOFF_VRF_INPUTS) $(5),$(1) $(2) $(3))

$(4) &: $(HANDOFF_STAMPS)/vrf/$(1)_$(2)_$(3).md5
	@mkdir -p $(HANDOFF_DIR)/vrf $(HANDOFF_LOGS)
	@echo "== vrf $(1) $(2) $(3)"
	@$$(HANDOFF_VRF_ENV) VIEW=$(1) CORNERS=$(2) MODE=$(3) BANKROW_LIB_MIN=$$(handoff_bankrow_min_$(2)) \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $$(VRF_THREADS) $(VRF_FLOW)/views.tcl \
	  > $(HANDOFF_LOGS)/vrf_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/vrf_$(1)_$(2)_$(3).log; exit 1; }

handoff-vrf: $(4)
endef

$(foreach corner,slow typical fast,$(eval $(call handoff_vrf_view,timing,$(corner),func, \
  $(HANDOFF_DIR)/vrf/vrf_$(handoff_tag_$(corner)).lib $(HANDOFF_DIR)/vrf/vrf_$(handoff_tag_$(corner))_min.lib \
  $(HANDOFF_DIR)/vrf/vrf_$(handoff_tag_$(corner)).spef, \
  $(handoff_bankrow_lib_$(corner)) $(handoff_bankrow_min_$(corner)) constraints/vrf.func.sdc)))

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_vrf_view,constraints,slow,$(mode), \
  $(HANDOFF_DIR)/vrf/vrf.$(mode).sdc, \
  $(handoff_bankrow_lib_slow) $(VRF_BUILD)/vrf_SS.spef constraints/vrf.$(mode).sdc)))

$(eval $(call handoff_vrf_view,abstract,slow,none,$(HANDOFF_DIR)/vrf/vrf.lef,$(handoff_bankrow_lib_slow)))

# ============================================================================
# Top models against flat timing
# ============================================================================

# Every port of the top's models against flat timing of the hand-off
# netlists and parasitics: setup at SS with the slow model, hold at FF with
# the fast minimum model. A model slack more than 3 ps above the flat one
# fails.
HANDOFF_COMPARE_DIR    := $(BUILD_DIR)/checks/handoff_vrf
HANDOFF_COMPARE_INPUTS := $(HANDOFF_DIR)/vrf/vrf.v $(HANDOFF_DIR)/bankrow/bankrow.v \
                          $(HANDOFF_DIR)/vrf/vrf_SS.lib $(HANDOFF_DIR)/vrf/vrf_FF_min.lib \
                          $(foreach tag,SS FF,$(HANDOFF_DIR)/vrf/vrf_$(tag).spef $(HANDOFF_DIR)/bankrow/bankrow_$(tag).spef)
HANDOFF_COMPARE_ENV    := TOP_NETLIST=$(HANDOFF_DIR)/vrf/vrf.v \
                          BLOCK_NETLIST=$(HANDOFF_DIR)/bankrow/bankrow.v \
                          TOP_SPEF_PATTERN=$(HANDOFF_DIR)/vrf/vrf_CORNER.spef \
                          BLOCK_SPEF_PATTERN=$(HANDOFF_DIR)/bankrow/bankrow_CORNER.spef \
                          THREADS=$(VRF_THREADS)

.PHONY: handoff-vrf-compare handoff-vrf-compare-bad

handoff: handoff-vrf-compare

handoff-vrf-compare: $(HANDOFF_COMPARE_INPUTS)
	$(HANDOFF_COMPARE_ENV) MODEL_SS=$(HANDOFF_DIR)/vrf/vrf_SS.lib MODEL_FF=$(HANDOFF_DIR)/vrf/vrf_FF_min.lib \
	  WORK=$(HANDOFF_COMPARE_DIR) \
	  bash scripts/compare_top_views.sh

# The models as write_timing_model wrote them, before views.tcl derated
# their setup and hold tables, must fail as optimistic. They are taken back
# from the hand-off models with the latencies in the views logs.
HANDOFF_COMPARE_BAD := $(HANDOFF_COMPARE_DIR)/bad
handoff_views_log_SS := $(HANDOFF_LOGS)/vrf_timing_slow_func.log
handoff_views_log_FF_min := $(HANDOFF_LOGS)/vrf_timing_fast_func.log

$(HANDOFF_COMPARE_BAD)/vrf_%.lib: $(HANDOFF_DIR)/vrf/vrf_%.lib FORCE
	@mkdir -p $(@D)
	@VIEW=raw MODEL=$< VIEWS_LOG=$(handoff_views_log_$*) OUTPUT=$@ \
	  sta -no_init -no_splash -exit scripts/compare_top_views.tcl > $@.log 2>&1; \
	  grep -q '^COMPARE done' $@.log || { cat $@.log; rm -f $@; exit 1; }
	@grep '^COMPARE raw' $@.log

handoff-vrf-compare-bad: $(HANDOFF_COMPARE_INPUTS) $(HANDOFF_COMPARE_BAD)/vrf_SS.lib $(HANDOFF_COMPARE_BAD)/vrf_FF_min.lib
	@status=0; \
	$(HANDOFF_COMPARE_ENV) MODEL_SS=$(HANDOFF_COMPARE_BAD)/vrf_SS.lib MODEL_FF=$(HANDOFF_COMPARE_BAD)/vrf_FF_min.lib \
	  WORK=$(HANDOFF_COMPARE_BAD) \
	  bash scripts/compare_top_views.sh || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'optimistic by' $(HANDOFF_COMPARE_BAD)/table.txt; then \
	  echo "FAIL  handoff-vrf-compare-bad  the models without derates gave exit $$status, not a fail as optimistic"; \
	  exit 1; \
	fi; \
	echo "PASS  handoff-vrf-compare-bad  the models without derates fail as optimistic"
