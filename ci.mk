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
# Levels
# ----------------------------------------------------------------------------
# Both lane counts run from one make. Every step of a level runs its make
# with that level's LANES, so the names, folders and views are its own.
CI_PARTITIONS := $(PARTITION_MODULE) $(PARTITION_MODULE)_l2
CI_TOPS       := $(TOP_MODULE) $(TOP_MODULE)_l2
CI_LEVELS     := $(CI_PARTITIONS) $(CI_TOPS)

# $(call ci_lanes,SUFFIX,LANES)
define ci_lanes
CI_LANES_$(PARTITION_MODULE)$(1)  := $(2)
CI_LANES_$(TOP_MODULE)$(1)        := $(2)
CI_MODULE_$(PARTITION_MODULE)$(1) := $(PARTITION_MODULE)
CI_MODULE_$(TOP_MODULE)$(1)       := $(TOP_MODULE)
endef
$(eval $(call ci_lanes,,4))
$(eval $(call ci_lanes,_l2,2))

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Every step records its verdict and time. A step whose prerequisite failed
# records nothing and is counted as failed. Make starts the steps in this
# order, so the long ones come first.
CI_STEPS := $(foreach level,$(CI_TOPS) $(CI_PARTITIONS),signoff-$(level)) \
            $(foreach level,$(CI_PARTITIONS) $(CI_TOPS),place-$(level) flow-$(level)) \
            $(foreach check,flow-check equivalence early floorplan,$(foreach level,$(CI_LEVELS),$(check)-$(level))) \
            lane-count

# The machine's 15 cores are shared among the jobs. THREADS given on the
# command line or in the environment is taken as it stands.
CI_CORES   ?= 15
CI_JOBS    ?= 3
CI_THREADS  = $(if $(filter file default undefined,$(origin THREADS)),$(shell expr $(CI_CORES) / $(CI_JOBS)),$(THREADS))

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
	@$(CI_MAKE) -k -j $(CI_JOBS) THREADS=$(CI_THREADS) $(addprefix ci-,$(CI_STEPS)) || true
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
CI_ONLY := lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Flow by level
# ----------------------------------------------------------------------------
# The placement step runs synthesis to placement, and the flow step goes on
# from there, so that the early run and the floorplan check judge the placed
# DEF even when routing fails. The partition's abstract and timing views are
# made with its layout, so that the top is synthesized against the slow view
# rather than a black box. The typical view is read by the top's early
# sign-off run.
# $(call ci_block,SUFFIX)
define ci_block
CI_VIEWS_$(1)                  := $(BUILD)/$(PARTITION_MODULE)$(1)/views/$(PARTITION_MODULE)$(1)
CI_FLOW_$(PARTITION_MODULE)$(1)  := $(BUILD)/$(PARTITION_MODULE)$(1)/layout/final.odb $$(CI_VIEWS_$(1)).lef \
                                  $$(foreach corner,slow typ fast,$$(CI_VIEWS_$(1))_$$(corner).lib)
CI_FLOW_$(TOP_MODULE)$(1)      := $(BUILD)/$(TOP_MODULE)$(1)/layout/final.odb
CI_AFTER_$(TOP_MODULE)$(1)     := ci-flow-$(PARTITION_MODULE)$(1)
CI_BLOCK_$(TOP_MODULE)$(1)     := --block-lef $$(CI_VIEWS_$(1)).lef --block-lib $$(CI_VIEWS_$(1))_slow.lib
CI_FLOORPLAN_$(TOP_MODULE)$(1) := BLOCK_LEF=$$(CI_VIEWS_$(1)).lef
endef
$(eval $(call ci_block,))
$(eval $(call ci_block,_l2))

define ci_level
ci-signoff-$(1):
	$$(call ci_step,signoff-$(1),signoff run signoff/$(1).toml -j $$(THREADS) --only $$(CI_ONLY) --out $$(BUILD)/signoff/ci_$(1))

ci-place-$(1): $$(CI_AFTER_$(1))
	$$(call ci_step,place-$(1),$$(CI_MAKE) LANES=$$(CI_LANES_$(1)) $$(BUILD)/$(1)/layout/place.odb)

ci-flow-$(1): ci-place-$(1)
	$$(call ci_step,flow-$(1),$$(CI_MAKE) LANES=$$(CI_LANES_$(1)) $$(CI_FLOW_$(1)))

ci-flow-check-$(1): ci-flow-$(1)
	$$(call ci_step,flow-check-$(1),python3 scripts/check_flow.py $(1) --sdc constraints/$$(CI_MODULE_$(1)).sdc \
	  --platform $$(PLATFORM_DIR) --pending $$(CI_PENDING) $$(CI_BLOCK_$(1)))

ci-equivalence-$(1): ci-flow-$(1)
	$$(call ci_step,equivalence-$(1),$$(CI_MAKE) LANES=$$(CI_LANES_$(1)) equivalence-$(1))

ci-early-$(1): ci-place-$(1)
	$$(call ci_step,early-$(1),signoff run signoff/$(1).toml -j $$(THREADS) --early $$(BUILD)/$(1)/layout/place.def)

ci-floorplan-$(1): ci-place-$(1)
	$$(call ci_step,floorplan-$(1),LEVEL=$(1) DEF=$$(BUILD)/$(1)/layout/place.def PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SCAN_STITCHED=1 $$(CI_FLOORPLAN_$(1)) $$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $$(CI_DIR)/floorplan-$(1).log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL)|check_floorplan' $$(CI_DIR)/floorplan-$(1).log; exit $$$$status)
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_level,$(level))))

# ----------------------------------------------------------------------------
# Lane count
# ----------------------------------------------------------------------------
# Both levels elaborate at four and two lanes and refuse three.
ci-lane-count:
	$(call ci_step,lane-count,$(CI_MAKE) lane-count)

endif
