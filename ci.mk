# ============================================================================
# ci.mk : continuous integration targets
# ============================================================================

ifndef CI_MK
CI_MK := 1

OPENROAD      ?= openroad
CI_DIR        := $(BUILD)/ci
CI_RESULTS    := $(CI_DIR)/results.txt
CI_PENDING    := signoff/pending
CI_MAKE       := $(MAKE) --no-print-directory -f Makefile -f ci.mk

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Every step records its verdict and time. A step whose prerequisite failed
# records nothing and is counted as failed. Make starts the steps in this
# order, so the long ones come first.
CI_STEPS := signoff-$(TOP) signoff-$(PARTITION) bench-l2 \
            flow-$(PARTITION) flow-$(TOP) \
            $(foreach check,flow-check equivalence early floorplan,$(check)-$(PARTITION) $(check)-$(TOP))

# $(call ci_step,NAME,COMMANDS)
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1) started $$(date +%T)"
	@start=$$(date +%s); status=0; ( $(2) ) || status=$$?; \
	  verdict=$$([ $$status -eq 0 ] && echo passed || echo failed); \
	  echo "$(1) $$verdict $$(( $$(date +%s) - start ))" >> $(CI_RESULTS); \
	  echo "ci: $(1) $$verdict in $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_RESULTS)
	@$(CI_MAKE) -k -j 3 $(addprefix ci-,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	  printf '%-28s %-8s %8s\n' step verdict seconds; \
	  for step in $(CI_STEPS); do \
	    line=$$(grep "^$$step " $(CI_RESULTS) | tail -1); \
	    set -- $${line:-$$step not-run -}; \
	    printf '%-28s %-8s %8s\n' $$1 $$2 $$3; \
	    if [ "$$2" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off checks before layout
# ----------------------------------------------------------------------------
# A FAIL or ERROR verdict exits non-zero, while OPEN and PARTIAL exit 0.
# Coverage runs from RTL freeze on.
CI_ONLY_$(TOP)       := lock,design,bench,mutants,coverage
CI_ONLY_$(PARTITION) := lock,design,bench,mutants,coverage
CI_OUT_$(TOP)        := $(BUILD)/signoff/ci_top
CI_OUT_$(PARTITION)  := $(BUILD)/signoff/ci_partition

# ----------------------------------------------------------------------------
# Flow by level
# ----------------------------------------------------------------------------
# The partition's abstract and timing views are made with its layout, so
# that the top is synthesized against the slow view rather than a black box.
# The typical view is read by the top's early sign-off run.
CI_FLOW_$(PARTITION) := $(BUILD)/$(PARTITION)/layout/final.odb $(PARTITION_VIEWS)/$(PARTITION).lef \
                        $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)
CI_FLOW_$(TOP)       := $(BUILD)/$(TOP)/layout/final.odb
CI_AFTER_$(TOP)      := ci-flow-$(PARTITION)

CI_BLOCK_$(TOP)      := --block-lef $(PARTITION_VIEWS)/$(PARTITION).lef \
                        --block-lib $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
CI_FLOORPLAN_$(TOP)  := BLOCK_LEF=$(PARTITION_VIEWS)/$(PARTITION).lef

define ci_level
ci-signoff-$(1):
	$$(call ci_step,signoff-$(1),signoff run signoff/$(1).toml -j $$(THREADS) --only $$(CI_ONLY_$(1)) --out $$(CI_OUT_$(1)))

ci-flow-$(1): $$(CI_AFTER_$(1))
	$$(call ci_step,flow-$(1),$$(CI_MAKE) $$(CI_FLOW_$(1)))

ci-flow-check-$(1): ci-flow-$(1)
	$$(call ci_step,flow-check-$(1),python3 scripts/check_flow.py $(1) --platform $$(PLATFORM_DIR) --pending $$(CI_PENDING) $$(CI_BLOCK_$(1)))

ci-equivalence-$(1): ci-flow-$(1)
	$$(call ci_step,equivalence-$(1),$$(CI_MAKE) equivalence-$(1))

ci-early-$(1): ci-flow-$(1)
	$$(call ci_step,early-$(1),signoff run signoff/$(1).toml -j $$(THREADS) --early $$(BUILD)/$(1)/layout/place.def)

ci-floorplan-$(1): ci-flow-$(1)
	$$(call ci_step,floorplan-$(1),LEVEL=$(1) DEF=$$(BUILD)/$(1)/layout/place.def PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SCAN_STITCHED=1 $$(CI_FLOORPLAN_$(1)) $$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $$(CI_DIR)/floorplan-$(1).log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL)|check_floorplan' $$(CI_DIR)/floorplan-$(1).log; exit $$$$status)
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call ci_level,$(level))))

# ----------------------------------------------------------------------------
# Two-lane derivative
# ----------------------------------------------------------------------------
# Its bench runs beside the four-lane one; its mutants, coverage and flow
# run at sign-off only, which keeps CI within its time.
.PHONY: ci-bench-l2
CI_ONLY_L2 := lock,design,bench
ci-bench-l2:
	$(call ci_step,bench-l2,signoff run signoff/vsetin_rfi_l2.toml -j $(THREADS) --only $(CI_ONLY_L2) --out $(BUILD)/signoff/ci_top_l2)

endif
