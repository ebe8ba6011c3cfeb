# ============================================================================
# signoff.mk: every level rebuilt and signed off, step by step
# ============================================================================

SIGNOFF_STEPS_DIR := $(BUILD_DIR)/signoff_steps
SIGNOFF_STEPS     := bankrow-final signoff-bankrow vrf-final signoff-vrf \
                     bankrow-eco signoff-bankrow_eco vrf-eco-gds signoff-vrf_eco \
                     checks checks-eco handoff

# ============================================================================
# Threads
# ============================================================================

# A layout stage repeats its result only at the thread count that it ran
# with, so each step's count is fixed. The partition runs alone and takes
# 14 threads, its router too. The top's routing stays on 8 whatever is set
# here, and the ECO runs on 7.
BANKROW_FINAL_THREADS       ?= 14
VRF_FINAL_THREADS           ?= 8
BANKROW_ECO_THREADS         ?= 7
SIGNOFF_BANKROW_THREADS     ?= 8
SIGNOFF_VRF_THREADS         ?= 8
SIGNOFF_BANKROW_ECO_THREADS ?= 6
SIGNOFF_VRF_ECO_THREADS     ?= 7
CHECKS_THREADS              ?= 4
CHECKS_ECO_THREADS          ?= 4
HANDOFF_THREADS             ?= 4

# The ECO flow is the longest step after the partition's and lies on the
# longest path, so it keeps its 7 threads from start to end. The other 8
# go to the partition's sign-off, the top's flow and the top's sign-off in
# turn, then to the checks beside the hand-off. Steps that can run at the
# same time use at most the 15 cores:
#
#   bankrow-eco with signoff-bankrow, vrf-final or signoff-vrf    7 + 8          = 15
#   signoff-bankrow_eco with vrf-final, signoff-vrf or vrf-eco-gds 6 + 8          = 14
#   checks and handoff with signoff-vrf_eco                       4 + 4 + 7      = 15
#
# The top with the ECO partition (vrf-eco-gds) lists the endpoints under
# the hold target in four flat sessions side by side, mends them on the
# top's routed database on 8 threads and streams the merged layout on one.
# It waits for the top's sign-off, and the checks and the hand-off wait
# for it.
# In release-1 the partition's step peaked at 30.7 GiB on 14 threads, and
# the ECO's and the top's flows at 22.0 and 18.5 GiB side by side. The
# summary's memory column gives each step's figure.

# ============================================================================
# Steps
# ============================================================================

# A step's prerequisites are the steps that it needs: it runs only when
# they passed, or for a sign-off run whose report it reads, when that run
# gave a verdict; otherwise it records that it did not run. Steps after the
# bar are only waited for, to stay within the threads above.
step          = $(SIGNOFF_STEPS_DIR)/$(1).result
SIGNOFF_STEP  = bash scripts/signoff_step.sh $(SIGNOFF_STEPS_DIR) $(basename $(notdir $@)) \
                "$(foreach need,$(basename $(notdir $(filter %.result,$^))),$(need)$(if $(filter signoff-%,$(need)),~))"

# Steps call make through this variable rather than as $(MAKE) in the
# recipe, so that make -n prints them and runs none. Each step's make runs
# one stage at a time (-j1), so that the step keeps its thread count.
SIGNOFF_MAKE  = $(MAKE) --no-print-directory -j1

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

$(call step,bankrow-final): FORCE
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) bankrow-final bankrow-views NUM_CORES=$(BANKROW_FINAL_THREADS) \
	  bankrow_ROUTE_THREADS=$(BANKROW_FINAL_THREADS)

$(call step,signoff-bankrow): $(call step,bankrow-final) FORCE
	@$(SIGNOFF_STEP) --verdict $(SIGNOFF) run signoff/bankrow.toml -j $(SIGNOFF_BANKROW_THREADS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(call step,vrf-final): $(call step,bankrow-final) FORCE | $(call step,signoff-bankrow)
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) vrf-final VRF_THREADS=$(VRF_FINAL_THREADS)

# The top's levels check reads the partition's report.
$(call step,signoff-vrf): $(call step,vrf-final) $(call step,signoff-bankrow) FORCE
	@$(SIGNOFF_STEP) --verdict $(SIGNOFF) run signoff/vrf.toml -j $(SIGNOFF_VRF_THREADS)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The frozen partition's database and netlist are passed as old (-o), so
# that the ECO never rebuilds what the partition's sign-off is reading.
# The top with the ECO partition passes the top's database and the ECO
# partition's abstract in the same way.
$(call step,bankrow-eco): $(call step,bankrow-final) FORCE
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) -o $(ECO_START) -o $(ECO_FROZEN) \
	  eco-sources bankrow-eco check-eco-size NUM_CORES=$(BANKROW_ECO_THREADS)

$(call step,signoff-bankrow_eco): $(call step,bankrow-eco) FORCE
	@$(SIGNOFF_STEP) --verdict $(SIGNOFF) run signoff/bankrow_eco.toml -j $(SIGNOFF_BANKROW_ECO_THREADS)

$(call step,vrf-eco-gds): $(call step,vrf-final) $(call step,bankrow-eco) FORCE | $(call step,signoff-vrf)
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) -o $(VRF_BUILD)/final.odb -o $(VRF_ECO_BANKROW_LEF) vrf-eco vrf-eco-gds

$(call step,signoff-vrf_eco): $(call step,vrf-eco-gds) $(call step,signoff-bankrow_eco) FORCE
	@$(SIGNOFF_STEP) --verdict $(SIGNOFF) run signoff/vrf_eco.toml -j $(SIGNOFF_VRF_ECO_THREADS)

# ----------------------------------------------------------------------------
# Project checks and hand-off
# ----------------------------------------------------------------------------

# The IR split reads both levels' reports.
$(call step,checks): $(call step,bankrow-final) $(call step,vrf-final) \
                     $(call step,signoff-bankrow) $(call step,signoff-vrf) FORCE | $(call step,vrf-eco-gds)
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) -k checks NUM_CORES=$(CHECKS_THREADS) CHECK_THREADS=$(CHECKS_THREADS)

# The checks with the ECO wait for the checks, which write the cell models
# that both simulate with.
$(call step,checks-eco): $(call step,vrf-final) $(call step,bankrow-eco) \
                         $(call step,signoff-bankrow_eco) $(call step,signoff-vrf_eco) FORCE | $(call step,checks)
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) -k checks-eco NUM_CORES=$(CHECKS_ECO_THREADS) CHECK_THREADS=$(CHECKS_ECO_THREADS)

$(call step,handoff): $(call step,bankrow-final) $(call step,vrf-final) $(call step,bankrow-eco) FORCE \
                      | $(call step,signoff-vrf) $(call step,vrf-eco-gds)
	@$(SIGNOFF_STEP) $(SIGNOFF_MAKE) handoff NUM_CORES=$(HANDOFF_THREADS) VRF_THREADS=$(HANDOFF_THREADS)

signoff-steps: $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name)))

# ============================================================================
# Summary
# ============================================================================

# A step leaves a result whatever its outcome and exits 0, so make goes
# on with the steps that do not need it, and -k covers a fault of the
# step script itself. The summary fails the target when a step did not
# pass or left no result.
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@date +%s > $(SIGNOFF_STEPS_DIR)/start
	-@$(MAKE) --no-print-directory -k -j signoff-steps
	@{ failed=0; \
	  printf '%-20s %-8s %8s %9s  %s\n' Step Result Elapsed 'Peak GiB' 'Last line'; \
	  for name in $(SIGNOFF_STEPS); do \
	    outcome=FAIL elapsed=- peak=- note="no result file"; \
	    if [ -f $(SIGNOFF_STEPS_DIR)/$$name.result ]; then \
	      IFS=$$'\t' read -r outcome elapsed peak note < $(SIGNOFF_STEPS_DIR)/$$name.result; \
	    fi; \
	    printf '%-20s %-8s %8s %9s  %s\n' "$$name" "$$outcome" "$$elapsed" "$$peak" "$$note"; \
	    [ "$$outcome" = pass ] || failed=$$((failed + 1)); \
	  done; \
	  seconds=$$(( $$(date +%s) - $$(cat $(SIGNOFF_STEPS_DIR)/start) )); \
	  printf 'make signoff: %d of %d steps did not pass, %d:%02d:%02d in all\n' $$failed \
	    $(words $(SIGNOFF_STEPS)) $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$((seconds % 60)); \
	  exit $$(( failed > 0 )); } | tee $(SIGNOFF_STEPS_DIR)/summary.txt

.PHONY: signoff signoff-steps
