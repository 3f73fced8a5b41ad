# ============================================================================
# Makefile : synthesis, layout, views and sign-off of vsetin-rfi
# ============================================================================

include tools/tools.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:

PARTITION     := rfi_partition
TOP           := vsetin_rfi
BUILD         := build
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SKY130        ?= $(PDK_ROOT)/sky130A/libs.ref
SRAM          := RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
IHP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
IHP_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/$(SRAM).lef
SKY130_SRAM   := sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_LIBS   := $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(SKY130)/sky130_sram_macros/lib/$(SKY130_SRAM)_TT_1p8V_25C.lib
SKY130_LEFS   := $(SKY130)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                 $(SKY130)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                 $(SKY130)/sky130_sram_macros/lef/$(SKY130_SRAM).lef

GDS_TECH      := $(PLATFORM_DIR)/sg13g2.lyt
GDS_INPUTS     = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds

.PHONY: all synth floorplan place cts route gds views signoff sky130 clean \
        synth-partition synth-top
all: views

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each level's source list is rewritten only when its content changes, so
# that make follows the sources by content rather than by time.
define source_list
$(BUILD)/$(1)/files.txt: $(2) FORCE
	@mkdir -p $$(@D)
	@python3 flow/design_files.py $(2) $(3) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD)/$(1)/sources.sha: $(BUILD)/$(1)/files.txt FORCE
	@sha256sum $$$$(cat $$<) $(4) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

SKY130_DESIGN := $(firstword $(wildcard designs/vsetin_rfi_sky130.json) design.json)

$(eval $(call source_list,$(PARTITION),designs/$(PARTITION).json,,constraints/$(PARTITION)*.sdc tools/synth.tcl tools/tools.mk))
# The top is synthesized against the partition's slow timing view, so that
# view's content is one of its sources.
PARTITION_SLOW_LIB := $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib
$(eval $(call source_list,$(TOP),design.json,,constraints/$(TOP)*.sdc tools/synth.tcl tools/tools.mk $(PARTITION_SLOW_LIB)))
$(BUILD)/$(TOP)/sources.sha: $(PARTITION_SLOW_LIB)
$(eval $(call source_list,$(TOP)_sky130,$(SKY130_DESIGN),rtl/ihp/=rtl/sky130/,constraints/$(TOP)*.sdc tools/synth.tcl tools/tools.mk))

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: synth-partition synth-top
synth-partition: $(BUILD)/$(PARTITION)/synth/synth.v
synth-top: $(BUILD)/$(TOP)/synth/synth.v

$(BUILD)/$(PARTITION)/synth/synth.v: $(BUILD)/$(PARTITION)/sources.sha
	$(call synthesize,$(PARTITION),$(@D),$(BUILD)/$(PARTITION)/files.txt,constraints/$(PARTITION)_flow.sdc,$(IHP_SLOW_LIBS),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),,rst_n)
	python3 flow/unit_area.py $@ $(IHP_SLOW_LIBS) > $(@D)/units.txt

# The top takes the partition as a hardened block, timed by its slow view.
$(BUILD)/$(TOP)/synth/synth.v: $(BUILD)/$(TOP)/sources.sha
	$(call synthesize,$(TOP),$(@D),$(BUILD)/$(TOP)/files.txt,constraints/$(TOP)_flow.sdc,$(IHP_SLOW_LIBS) $(PARTITION_SLOW_LIB),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),$(PARTITION),rst_n presetn)
	python3 flow/unit_area.py --box $(PARTITION) $@ $(IHP_SLOW_LIBS) > $(@D)/units.txt

# Cells and area by unit come from a second run that keeps every module.
.PHONY: units
units: $(BUILD)/$(PARTITION)/units/units.txt $(BUILD)/$(TOP)/units/units.txt
$(BUILD)/%/units/units.txt: export SYNTH_KEEP_HIERARCHY = 1
$(BUILD)/$(PARTITION)/units/units.txt: $(BUILD)/$(PARTITION)/sources.sha
	$(call synthesize,$(PARTITION),$(@D),$(BUILD)/$(PARTITION)/files.txt,constraints/$(PARTITION)_flow.sdc,$(IHP_SLOW_LIBS),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),,rst_n)
	python3 flow/unit_area.py $(@D)/synth.v $(IHP_SLOW_LIBS) > $@
$(BUILD)/$(TOP)/units/units.txt: $(BUILD)/$(TOP)/sources.sha
	$(call synthesize,$(TOP),$(@D),$(BUILD)/$(TOP)/files.txt,constraints/$(TOP)_flow.sdc,$(IHP_SLOW_LIBS),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),$(PARTITION),rst_n presetn)
	python3 flow/unit_area.py --box $(PARTITION) $(@D)/synth.v $(IHP_SLOW_LIBS) > $@

# ----------------------------------------------------------------------------
# Reference synthesis on sky130
# ----------------------------------------------------------------------------
sky130: $(BUILD)/$(TOP)_sky130/synth/synth.v
$(BUILD)/$(TOP)_sky130/synth/synth.v: $(BUILD)/$(TOP)_sky130/sources.sha
	$(call synthesize,$(TOP),$(@D),$(BUILD)/$(TOP)_sky130/files.txt,constraints/$(TOP)_sky130.sdc,$(SKY130_LIBS),$(SKY130_LEFS),$(SYNTH_DONT_USE_SKY130),,rst_n presetn)
	python3 flow/unit_area.py $@ $(SKY130_LIBS) > $(@D)/units.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call stages,LEVEL,NETLIST,BLOCK_VIEWS,BLOCK_FILES,BLOCK_LEFS,BLOCK_GDS):
# every stage reads the database of the stage before it and writes its own,
# so a change restarts the flow at the stage that it touches. A level with
# hardened blocks reads their abstracts and timing views.
define stages
$(1)_LAYOUT := $(BUILD)/$(1)/layout
$(1)_ENV    := LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1)/layout PLATFORM_DIR=$(PLATFORM_DIR) \
               NETLIST=$(2) FLOW_SDC=constraints/$(1)_flow.sdc BLOCK_VIEWS='$(3)'
$(1)_COMMON := flow/setup.tcl flow/settings_$(1).tcl constraints/$(1).sdc constraints/$(1)_flow.sdc

$(BUILD)/$(1)/layout/floorplan.odb: $(2) flow/$(1)_floorplan.tcl flow/register_placement.tcl $$($(1)_COMMON) $(4)
	mkdir -p $$(@D) && $$($(1)_ENV) $$(call layout,flow/$(1)_floorplan.tcl,$$(@D)/floorplan.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/grid.odb: $(BUILD)/$(1)/layout/floorplan.odb flow/$(1)_grid.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/$(1)_grid.tcl,$$(@D)/grid.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/scan.odb: $(BUILD)/$(1)/layout/grid.odb flow/scan_swap.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/scan_swap.tcl,$$(@D)/scan.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/place.odb: $(BUILD)/$(1)/layout/scan.odb flow/place.tcl flow/scan_stitch.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/place.tcl,$$(@D)/place.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/cts.odb: $(BUILD)/$(1)/layout/place.odb flow/clock_tree.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/clock_tree.tcl,$$(@D)/cts.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/groute.odb: $(BUILD)/$(1)/layout/cts.odb flow/global_route.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/global_route.tcl,$$(@D)/groute.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/route.odb: $(BUILD)/$(1)/layout/groute.odb flow/detail_route.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/detail_route.tcl,$$(@D)/route.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/antenna.odb: $(BUILD)/$(1)/layout/route.odb flow/antenna.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/antenna.tcl,$$(@D)/antenna.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/repair.odb: $(BUILD)/$(1)/layout/antenna.odb flow/repair_route.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/repair_route.tcl,$$(@D)/repair.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/layout/final.odb: $(BUILD)/$(1)/layout/repair.odb flow/fill.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/fill.tcl,$$(@D)/final.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/layout/final.odb flow/gds.py
	$$(call gds_merge,$(BUILD)/$(1)/layout/final.def,$$@,$(BUILD)/$(1)/layout/gds.log,$(IHP_LEFS) $(5),$(GDS_INPUTS) $(6))
$(BUILD)/$(1)/layout/%.png: $(BUILD)/$(1)/layout/%.odb flow/picture.tcl
	$$(call picture,$(BUILD)/$(1)/layout/$$*.def,$$@,$(5))
endef

PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views
PARTITION_BLOCK := $(PARTITION) $(PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_VIEWS)/$(PARTITION)

$(eval $(call stages,$(PARTITION),$(BUILD)/$(PARTITION)/synth/synth.v,,,,))
$(eval $(call stages,$(TOP),$(BUILD)/$(TOP)/synth/synth.v,$(PARTITION_BLOCK),$(PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_VIEWS)/$(PARTITION)_slow.lib $(PARTITION_VIEWS)/$(PARTITION)_fast.lib,$(PARTITION_VIEWS)/$(PARTITION).lef,$(BUILD)/$(PARTITION)/final.gds))

LEVELS := $(PARTITION) $(TOP)
floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/layout/floorplan.odb)
place:     $(foreach l,$(LEVELS),$(BUILD)/$(l)/layout/place.odb)
cts:       $(foreach l,$(LEVELS),$(BUILD)/$(l)/layout/cts.odb)
route:     $(foreach l,$(LEVELS),$(BUILD)/$(l)/layout/final.odb)
gds:       $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, timing views one corner a session, netlist, parasitics and
# constraints of each level.
define views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/layout/final.odb flow/views.tcl constraints/$(1)_views.sdc
	mkdir -p $$(@D)
	$$($(1)_ENV) VIEWS_DIR=$$(@D) VIEW_CORNER=none $$(call layout,flow/views.tcl,$$(@D)/abstract.log,$$(LAYOUT_EFFORT_$(1)))
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/layout/final.odb flow/views.tcl constraints/$(1)_views.sdc
	mkdir -p $$(@D)
	$$($(1)_ENV) VIEWS_DIR=$$(@D) VIEW_CORNER=$$* $$(call layout,flow/views.tcl,$$(@D)/$$*.log)
$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach c,slow typ fast,$(BUILD)/$(1)/views/$(1)_$(c).lib) $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(LEVELS),$(eval $(call views,$(l))))
views: $(foreach l,$(LEVELS),$(l)-views)

# ----------------------------------------------------------------------------
# Release 1.0.1: supply ECO
# ----------------------------------------------------------------------------
# Release 1.0.1 changes only supply metal of release 1.0's routed databases
# (flow/eco_supply.tcl), and routes again the few signal nets that the new
# shapes meet. Each level's eco/ folder holds its database, GDS and views,
# and the top reads the partition's new abstract and timing views. The
# stages above stay as release 1.0 left them, so that make rebuilds the
# ECO's start.
# $(call eco,LEVEL,BLOCK_VIEWS,BLOCK_FILES,BLOCK_LEFS,BLOCK_GDS)
define eco
$(1)_ECO_ENV := LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1)/eco PLATFORM_DIR=$(PLATFORM_DIR) \
                FLOW_SDC=constraints/$(1)_flow.sdc BLOCK_VIEWS='$(2)' RELEASE_DEF=$(BUILD)/$(1)/layout/final.def

$(BUILD)/$(1)/eco/final.odb: $(BUILD)/$(1)/layout/final.odb flow/eco_supply.tcl $$($(1)_COMMON) $(3)
	mkdir -p $$(@D) && $$($(1)_ECO_ENV) $$(call layout,flow/eco_supply.tcl,$$(@D)/final.log)
$(BUILD)/$(1)/eco/final.gds: $(BUILD)/$(1)/eco/final.odb flow/gds.py $(4) $(5)
	$$(call gds_merge,$(BUILD)/$(1)/eco/final.def,$$@,$(BUILD)/$(1)/eco/gds.log,$(IHP_LEFS) $(4),$(GDS_INPUTS) $(5))
$(BUILD)/$(1)/eco/views/$(1).lef: $(BUILD)/$(1)/eco/final.odb flow/views.tcl flow/clip_abstract.py constraints/$(1)_views.sdc
	mkdir -p $$(@D)
	$$($(1)_ECO_ENV) VIEWS_DIR=$$(@D) VIEW_CORNER=none $$(call layout,flow/views.tcl,$$(@D)/abstract.log)
	python3 flow/clip_abstract.py $$@ $$@
$(BUILD)/$(1)/eco/views/$(1)_%.lib: $(BUILD)/$(1)/eco/final.odb flow/views.tcl constraints/$(1)_views.sdc
	mkdir -p $$(@D)
	$$($(1)_ECO_ENV) VIEWS_DIR=$$(@D) VIEW_CORNER=$$* $$(call layout,flow/views.tcl,$$(@D)/$$*.log)
$(BUILD)/$(1)/eco/final.png: $(BUILD)/$(1)/eco/final.odb flow/picture.tcl
	$$(call picture,$(BUILD)/$(1)/eco/final.def,$$@,$(4))
$(1)-eco: $(BUILD)/$(1)/eco/views/$(1).lef $(foreach c,slow typ fast,$(BUILD)/$(1)/eco/views/$(1)_$(c).lib) $(BUILD)/$(1)/eco/final.gds
endef

PARTITION_ECO_VIEWS := $(BUILD)/$(PARTITION)/eco/views
PARTITION_ECO_BLOCK := $(PARTITION) $(PARTITION_ECO_VIEWS)/$(PARTITION).lef $(PARTITION_ECO_VIEWS)/$(PARTITION)
PARTITION_ECO_LIBS  := $(foreach c,slow typ fast,$(PARTITION_ECO_VIEWS)/$(PARTITION)_$(c).lib)

$(eval $(call eco,$(PARTITION),,,,))
$(eval $(call eco,$(TOP),$(PARTITION_ECO_BLOCK),$(PARTITION_ECO_VIEWS)/$(PARTITION).lef $(PARTITION_ECO_LIBS),$(PARTITION_ECO_VIEWS)/$(PARTITION).lef,$(BUILD)/$(PARTITION)/eco/final.gds))

.PHONY: eco $(foreach l,$(LEVELS),$(l)-eco)
eco: $(foreach l,$(LEVELS),$(l)-eco)

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------
# One folder a level holds the views above, the final netlist, the SPEF of
# each corner and an SDC of each mode and corner that stands alone, with the
# clock arrival of the final layout resolved into the port delays. The
# manifest names the commit and whether the work tree was clean. The SPEF
# is sign-off's own extraction of the level, the one that the signed-off
# slack was read on, so the hand-off needs the level's sign-off run; the
# flow's extraction differed from it by up to 75 ps of slack.
HANDOFF             := $(BUILD)/handoff
HANDOFF_MODES       := func shift
HANDOFF_CORNERS     := slow typ fast
HANDOFF_SDC_THREADS := 1
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# $(call handoff,LEVEL,BLOCK_VIEWS,BLOCK_LIBS)
define handoff
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/eco/final.odb flow/handoff_sdc.tcl constraints/$(1).sdc $(3)
	mkdir -p $$(@D) $(HANDOFF)/logs
	LEVEL=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  NETLIST=$(BUILD)/$(1)/eco/final.v SPEF=$(BUILD)/signoff/$(1)-eco/parasitics/$$(SIGNOFF_CORNER_$$(word 2,$$(subst _, ,$$*))).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS='$(2)' HANDOFF_SDC=$$@ \
	  sta -no_init -exit -threads $(HANDOFF_SDC_THREADS) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$$*.log; exit 1; }

handoff-$(1): $(1)-eco $(BUILD)/$(1)/eco/final.odb \
              $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(m)_$(c).sdc))
	cp $(BUILD)/$(1)/eco/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/eco/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(BUILD)/$(1)/eco/final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach c,$(HANDOFF_CORNERS),cp $(BUILD)/$(1)/eco/views/$(1)_$(c).lib $(HANDOFF)/$(1)/$(1)_$(c).lib && \
	  cp $(BUILD)/signoff/$(1)-eco/parasitics/$(SIGNOFF_CORNER_$(c)).spef $(HANDOFF)/$(1)/$(1)_$(c).spef && ) true
	cd $(HANDOFF)/$(1) && changes="$$$$(git -C $(CURDIR) status --porcelain --untracked-files=no)" && { \
	  echo "# $(1) hand-off views of commit $$$$(git -C $(CURDIR) rev-parse HEAD)"; \
	  if [ -z "$$$$changes" ]; then echo "# work tree clean"; \
	  else echo "# work tree modified:"; echo "$$$$changes" | sed 's/^/#   /'; fi; \
	  sha256sum $(1).gds $(1).lef $(1).v $(1)_*.lib $(1)_*.spef $(1)_*.sdc; } > manifest.txt
endef
$(eval $(call handoff,$(PARTITION),,))
$(eval $(call handoff,$(TOP),$(PARTITION_ECO_BLOCK),$(PARTITION_ECO_LIBS)))

.PHONY: handoff handoff-check $(foreach l,$(LEVELS),handoff-$(l))
handoff: $(foreach l,$(LEVELS),handoff-$(l))

# Each SDC is read back on the hand-off netlist and SPEF of its corner, the
# top with the partition's timing views, and its worst slack is held to the
# last whole sign-off run's. HANDOFF_PARASITICS=signoff times sign-off's own
# extraction instead.
HANDOFF_PARASITICS  := handoff
HANDOFF_LIBS_$(TOP) := $(HANDOFF)/$(PARTITION)/$(PARTITION)
HANDOFF_RUNS        := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(m)/$(c)/$(HANDOFF_PARASITICS)))
handoff-check: handoff
	@mkdir -p $(CHECKS)/handoff; status=0; \
	$(foreach l,$(LEVELS),( cd $(HANDOFF)/$(l) && sha256sum --quiet -c manifest.txt ) || { echo "FAIL  $(l) manifest"; status=1; }; \
	for run in $(HANDOFF_RUNS); do \
	  IFS=/ read mode corner parasitics <<< "$$run"; log=$(CHECKS)/handoff/$(l)_$${mode}_$${corner}_$$parasitics.log; \
	  LEVEL=$(l) MODE=$$mode CORNER=$$corner PARASITICS=$$parasitics PLATFORM_DIR=$(PLATFORM_DIR) \
	    HANDOFF_DIR=$(HANDOFF)/$(l) SIGNOFF_DIR=$(BUILD)/signoff/$(l)-eco SIGNED_GDS=build/$(l)/eco/final.gds \
	    BLOCK_LIBS='$(HANDOFF_LIBS_$(l))' \
	    sta -no_init -exit scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL  $(l) $$mode $$corner $$parasitics: no result in $$log"; status=1; }; \
	done; ) exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The command's verdicts and the project's own checks all run; any failure
# fails the target at the end. Release 1.0.1, the supply ECO, is signed off
# under its own configurations (signoff/*_eco.toml), which hold the frozen
# parts to release 1.0's routed layouts. Each whole run records its figures in
# runs/signoff.csv. The release is a run of its own after a recorded one,
# SIGNOFF_FLAGS=--release, which holds the figures to the record.
# The sky130 reference is judged on the checks that a synthesized netlist
# can take: design, bench and size (mapping and cell count).
SIGNOFF_FLAGS ?= --record
signoff: eco sky130
	status=0; \
	signoff run signoff/$(PARTITION)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_sky130.toml --only design,bench,size --out $(BUILD)/signoff/$(TOP)_sky130 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the layouts of release 1.0.1
# ----------------------------------------------------------------------------
CHECKS := $(BUILD)/checks
.PHONY: own-checks scan-shift reset-x flat-timing integration-tables
own-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory integration-tables || status=1; \
	$(MAKE) --no-print-directory metal-only || status=1; \
	$(MAKE) --no-print-directory outline || status=1; \
	exit $$status

scan-shift:
	python3 scripts/scan_shift.py --level $(PARTITION) --netlist $(BUILD)/$(PARTITION)/eco/final.v --work $(CHECKS)/scan_shift/$(PARTITION)
	python3 scripts/scan_shift.py --level $(TOP) --netlist $(BUILD)/$(TOP)/eco/final.v --block-netlist $(BUILD)/$(PARTITION)/eco/final.v --work $(CHECKS)/scan_shift/$(TOP)

reset-x:
	python3 scripts/reset_x.py --level $(PARTITION) --netlist $(BUILD)/$(PARTITION)/eco/final.v --work $(CHECKS)/reset_x/$(PARTITION)
	python3 scripts/reset_x.py --level $(TOP) --netlist $(BUILD)/$(TOP)/eco/final.v --block-netlist $(BUILD)/$(PARTITION)/eco/final.v --work $(CHECKS)/reset_x/$(TOP)

flat-timing:
	@mkdir -p $(CHECKS)/flat_timing; status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(CHECKS)/flat_timing/$${mode}_$$corner \
	  TOP_NETLIST=$(BUILD)/$(TOP)/eco/final.v TOP_SPEF=$(BUILD)/$(TOP)/eco/final_$$corner.spef \
	  BLOCK_NETLIST=$(BUILD)/$(PARTITION)/eco/final.v BLOCK_SPEF=$(BUILD)/$(PARTITION)/eco/final_$$corner.spef \
	    sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(CHECKS)/flat_timing/$${mode}_$$corner.log; \
	done; done; exit $$status

# The pin, strap and SRAM tables of the integration notes, read from the
# final layouts and checked against the abstracts.
integration-tables:
	@mkdir -p $(CHECKS)
	python3 scripts/integration_tables.py --def $(BUILD)/$(TOP)/eco/final.def --lef $(BUILD)/$(TOP)/eco/views/$(TOP).lef \
	  --block-lef $(PARTITION_ECO_VIEWS)/$(PARTITION).lef --netlist $(BUILD)/$(TOP)/eco/final.v \
	  --block-netlist $(BUILD)/$(PARTITION)/eco/final.v --doc doc/integration.rst > $(CHECKS)/integration_tables.rst

# ----------------------------------------------------------------------------
# Metal-only ECO against its release
# ----------------------------------------------------------------------------
# The release is each level's layout/ folder and its GDS, and the ECO its
# eco/ folder. Signal wiring may differ only on the nets whose routing
# differs between the two DEFs: those that the ECO routed again and any
# neighbour that the router moved aside, which are listed. A level that runs
# past the time limit fails.
METAL_ONLY         := $(CHECKS)/metal_only
METAL_ONLY_PYTHON  ?= $(or $(PYTHON_EXE),python3)
METAL_ONLY_PROPS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_ONLY_LIMIT   := 900
METAL_ONLY_RUN     := timeout $(METAL_ONLY_LIMIT) $(METAL_ONLY_PYTHON) scripts/metal_only.py \
                      --layer-props $(METAL_ONLY_PROPS) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
METAL_ONLY_SCRATCH ?= $(METAL_ONLY)/selftest
.PHONY: metal-only metal-only-selftest outline edge-pictures
metal-only: $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.gds $(BUILD)/$(l)/eco/final.gds)
	@mkdir -p $(METAL_ONLY); status=0; \
	for level in $(PARTITION) $(TOP); do \
	  blocks=; if [ $$level = $(TOP) ]; then blocks="--block-cell $(PARTITION)"; fi; \
	  changed=$(METAL_ONLY)/$$level.changed_nets.txt; \
	  python3 scripts/changed_nets.py $(BUILD)/$$level/layout/final.def $(BUILD)/$$level/eco/final.def \
	    $(BUILD)/$$level/eco/rerouted.txt > $$changed || { status=1; continue; }; \
	  $(METAL_ONLY_RUN) --level $$level $$blocks --rerouted $$changed \
	    --before-def $(BUILD)/$$level/layout/final.def --after-def $(BUILD)/$$level/eco/final.def \
	    --before-v $(BUILD)/$$level/layout/final.v --after-v $(BUILD)/$$level/eco/final.v \
	    --before-gds $(BUILD)/$$level/final.gds --after-gds $(BUILD)/$$level/eco/final.gds \
	    --report $(METAL_ONLY)/$$level.rst; result=$$?; \
	  if [ $$result = 124 ]; then echo "FAIL  $$level metal-only: no verdict within $(METAL_ONLY_LIMIT) s"; fi; \
	  if [ $$result != 0 ]; then status=1; fi; \
	done; exit $$status

# Nothing above Metal1 may reach past either level's outline; the table of
# what does (cell rows' rails, wells and implants) goes to the checks folder.
outline: $(foreach l,$(LEVELS),$(BUILD)/$(l)/eco/final.gds)
	@mkdir -p $(CHECKS); status=0; \
	for level in $(PARTITION) $(TOP); do \
	  $(METAL_ONLY_PYTHON) scripts/outline_extents.py --level $$level --def $(BUILD)/$$level/eco/final.def \
	    --gds $(BUILD)/$$level/eco/final.gds > $(CHECKS)/outline_$$level.rst || status=1; \
	done; exit $$status

# The metal stack at the south end of the top's VSS strap at x = 164.8 um,
# before and after the ECO.
EDGE_BOX := 158 -2 172 3
edge-pictures: $(BUILD)/$(TOP)/final.gds $(BUILD)/$(TOP)/eco/final.gds
	klayout -zz -r flow/edge_picture.py -rd gds=$(BUILD)/$(TOP)/final.gds -rd out=$(BUILD)/$(TOP)/layout/edge.png \
	  -rd lyp=$(METAL_ONLY_PROPS) -rd box="$(EDGE_BOX)"
	klayout -zz -r flow/edge_picture.py -rd gds=$(BUILD)/$(TOP)/eco/final.gds -rd out=$(BUILD)/$(TOP)/eco/edge.png \
	  -rd lyp=$(METAL_ONLY_PROPS) -rd box="$(EDGE_BOX)"

# The release against itself and against a legal edge ECO must pass, a cell
# moved by one site and a Metal2 rectangle in the middle of the die must
# fail. A rectangle added to a net's routing passes with that net listed as
# rerouted and fails with an empty list or another net. Each case is judged
# on its own verdict line, so a crash or a time-out never stands in for the
# expected failure.
metal-only-selftest:
	@mkdir -p $(METAL_ONLY_SCRATCH); status=0; \
	release="--level $(PARTITION) --before-def $(BUILD)/$(PARTITION)/layout/final.def \
	  --before-v $(BUILD)/$(PARTITION)/layout/final.v --before-gds $(BUILD)/$(PARTITION)/final.gds"; \
	$(METAL_ONLY_PYTHON) scripts/metal_only.py $$release --plant moved-cell --shift 0.48 \
	  --out $(METAL_ONLY_SCRATCH)/moved-cell || exit 1; \
	$(METAL_ONLY_PYTHON) scripts/metal_only.py $$release --plant metal2-shape \
	  --out $(METAL_ONLY_SCRATCH)/metal2-shape || exit 1; \
	$(METAL_ONLY_PYTHON) scripts/metal_only.py $$release --plant edge-eco --shift 0.63 \
	  --out $(METAL_ONLY_SCRATCH)/edge-eco || exit 1; \
	$(METAL_ONLY_PYTHON) scripts/metal_only.py $$release --plant rerouted-net \
	  --out $(METAL_ONLY_SCRATCH)/rerouted-net || exit 1; \
	for case in release moved-cell metal2-shape edge-eco rerouted-net rerouted-empty rerouted-wrong; do \
	  after=$(METAL_ONLY_SCRATCH)/$$case; list=; \
	  case $$case in \
	    release)        expected="^PASS  $(PARTITION) metal-only: .* 0 of 13 stack layers differ" ;; \
	    edge-eco)       expected="^PASS  $(PARTITION) metal-only: .* [1-9][0-9]* of 13 stack layers differ" ;; \
	    moved-cell)     expected="^FAIL  $(PARTITION) components: ;^FAIL  $(PARTITION) base layers: " ;; \
	    metal2-shape)   expected="^FAIL  $(PARTITION) edge band: Metal2 " ;; \
	    rerouted-net)   expected="^PASS  $(PARTITION) metal-only: .* 1 rerouted net \([1-9][0-9]* polygons on them\)"; list=rerouted.txt ;; \
	    rerouted-empty) expected="^FAIL  $(PARTITION) edge band: Metal2 ;^FAIL  $(PARTITION) rerouted: .* is empty"; list=empty.txt ;; \
	    rerouted-wrong) expected="^FAIL  $(PARTITION) edge band: Metal2 "; list=wrong.txt ;; \
	  esac; \
	  options=; if [ -n "$$list" ]; then after=$(METAL_ONLY_SCRATCH)/rerouted-net; options="--rerouted $$after/$$list"; fi; \
	  if [ $$case = release ]; then after=$(BUILD)/$(PARTITION)/layout; gds=$(BUILD)/$(PARTITION)/final.gds; \
	  else gds=$$after/final.gds; fi; \
	  $(METAL_ONLY_RUN) $$release $$options --after-def $$after/final.def --after-v $$after/final.v --after-gds $$gds \
	    --report $(METAL_ONLY_SCRATCH)/$$case.rst > $(METAL_ONLY_SCRATCH)/$$case.log 2>&1; \
	  cat $(METAL_ONLY_SCRATCH)/$$case.log; \
	  found=yes; IFS=';'; for pattern in $$expected; do grep -Eq "$$pattern" $(METAL_ONLY_SCRATCH)/$$case.log || found=no; done; unset IFS; \
	  if [ $$found = yes ]; then echo "PASS  selftest $$case"; \
	  else echo "FAIL  selftest $$case: expected '$$expected'"; status=1; fi; \
	done; exit $$status

early-%:
	signoff run signoff/$*.toml --early $(firstword $(wildcard $(BUILD)/$*/layout/place.def) $(BUILD)/$*/synth/synth.v)

# The last netlist of the flow against the RTL, scan held off.
EQUIV_CLOCKS_$(PARTITION) := clk
EQUIV_CLOCKS_$(TOP)       := clk pclk
# Functional mode: scan controls and scan data held low
EQUIV_HELD_$(PARTITION)   := scan_en scan_mode scan_in[0] scan_in[1]
EQUIV_HELD_$(TOP)         := scan_en scan_mode $(foreach i,0 1 2 3 4 5 6 7 8,scan_in[$(i)])
equivalence-%: $(BUILD)/%/synth/synth.v
	$(call equivalence,$*,$(BUILD)/$*/equivalence,$(firstword $(wildcard $(BUILD)/$*/eco/final.v $(BUILD)/$*/layout/final.v) $<),$(BUILD)/$*/synth,$(BUILD)/$*/files.txt,$(IHP_SLOW_LIBS),$(if $(filter $(TOP),$*),$(PARTITION)),$(EQUIV_CLOCKS_$*),scan_out,$(EQUIV_HELD_$*))

# ----------------------------------------------------------------------------
# Simulation and model
# ----------------------------------------------------------------------------
.PHONY: rtl-gen cases bench bench-sky130 unit
rtl-gen:
	python3 rtl/gen/gen_solver.py

cases:
	python3 model/gen_cases.py --out tests/cases
	python3 model/gen_cases.py --out tests/cases --check

bench:
	scripts/run_bench.sh

bench-sky130:
	KIT=sky130 scripts/run_bench.sh

unit:
	bash tests/unit/run_fp_units.sh
	bash tests/unit/run_solver.sh
	bash tests/unit/partition/run_all.sh
	$(MAKE) -C tests/unit/top

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/$(TOP)_sky130

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
include ci.mk
