# ============================================================================
# Makefile : synthesis, layout, views and sign-off of vsetin-rfi
# ============================================================================

include tools/tools.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:

BUILD         := build

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# LANES=2 builds the two-lane derivative as levels of its own, from the same
# RTL with the two-lane package and the same module names.
LANES         ?= 4
PARTITION_MODULE := rfi_partition
TOP_MODULE    := vsetin_rfi
ifeq ($(LANES),4)
LEVEL_SUFFIX  :=
TOP_DESIGN    := design.json
else ifeq ($(LANES),2)
LEVEL_SUFFIX  := _l2
TOP_DESIGN    := designs/vsetin_rfi_l2.json
else
$(error LANES is 4 or 2)
endif
PARTITION     := $(PARTITION_MODULE)$(LEVEL_SUFFIX)
TOP           := $(TOP_MODULE)$(LEVEL_SUFFIX)
MODULE_$(PARTITION) := $(PARTITION_MODULE)
MODULE_$(TOP) := $(TOP_MODULE)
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

SKY130_DESIGN := designs/$(TOP)_sky130.json

$(eval $(call source_list,$(PARTITION),designs/$(PARTITION).json,,constraints/$(PARTITION_MODULE)*.sdc tools/synth.tcl tools/tools.mk))
# The top is synthesized against the partition's slow timing view, so that
# view's content is one of its sources.
PARTITION_SLOW_LIB := $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib
$(eval $(call source_list,$(TOP),$(TOP_DESIGN),,constraints/$(TOP_MODULE)*.sdc tools/synth.tcl tools/tools.mk $(PARTITION_SLOW_LIB)))
$(BUILD)/$(TOP)/sources.sha: $(PARTITION_SLOW_LIB)
$(eval $(call source_list,$(TOP)_sky130,$(SKY130_DESIGN),rtl/ihp/=rtl/sky130/,constraints/$(TOP_MODULE)*.sdc tools/synth.tcl tools/tools.mk))

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: synth-partition synth-top
synth-partition: $(BUILD)/$(PARTITION)/synth/synth.v
synth-top: $(BUILD)/$(TOP)/synth/synth.v

$(BUILD)/$(PARTITION)/synth/synth.v: $(BUILD)/$(PARTITION)/sources.sha
	$(call synthesize,$(PARTITION_MODULE),$(@D),$(BUILD)/$(PARTITION)/files.txt,constraints/$(PARTITION_MODULE)_flow.sdc,$(IHP_SLOW_LIBS),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),,rst_n)
	python3 flow/unit_area.py $@ $(IHP_SLOW_LIBS) > $(@D)/units.txt

# The top takes the partition as a hardened block, timed by its slow view.
$(BUILD)/$(TOP)/synth/synth.v: $(BUILD)/$(TOP)/sources.sha
	$(call synthesize,$(TOP_MODULE),$(@D),$(BUILD)/$(TOP)/files.txt,constraints/$(TOP_MODULE)_flow.sdc,$(IHP_SLOW_LIBS) $(PARTITION_SLOW_LIB),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),$(PARTITION_MODULE),rst_n presetn)
	python3 flow/unit_area.py --box $(PARTITION_MODULE) $@ $(IHP_SLOW_LIBS) > $(@D)/units.txt

# Cells and area by unit come from a second run that keeps every module.
# The top's constraints name the cells by module path there. The setting is
# private, so that a synthesis or layout that these targets first need runs
# flat.
UNITS := $(BUILD)/$(PARTITION)/units/units.txt $(BUILD)/$(TOP)/units/units.txt
.PHONY: units
units: $(UNITS)
$(UNITS): private export SYNTH_KEEP_HIERARCHY = 1
$(BUILD)/$(PARTITION)/units/units.txt: $(BUILD)/$(PARTITION)/sources.sha
	$(call synthesize,$(PARTITION_MODULE),$(@D),$(BUILD)/$(PARTITION)/files.txt,constraints/$(PARTITION_MODULE)_flow.sdc,$(IHP_SLOW_LIBS),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),,rst_n)
	python3 flow/unit_area.py $(@D)/synth.v $(IHP_SLOW_LIBS) > $@
$(BUILD)/$(TOP)/units/units.txt: $(BUILD)/$(TOP)/sources.sha
	$(call synthesize,$(TOP_MODULE),$(@D),$(BUILD)/$(TOP)/files.txt,constraints/$(TOP_MODULE)_flow.sdc,$(IHP_SLOW_LIBS),$(IHP_LEFS),$(SYNTH_DONT_USE_IHP),$(PARTITION_MODULE),rst_n presetn)
	python3 flow/unit_area.py --box $(PARTITION_MODULE) $(@D)/synth.v $(IHP_SLOW_LIBS) > $@

# ----------------------------------------------------------------------------
# Reference synthesis on sky130
# ----------------------------------------------------------------------------
sky130: $(BUILD)/$(TOP)_sky130/synth/synth.v
$(BUILD)/$(TOP)_sky130/synth/synth.v: $(BUILD)/$(TOP)_sky130/sources.sha
	$(call synthesize,$(TOP_MODULE),$(@D),$(BUILD)/$(TOP)_sky130/files.txt,constraints/$(TOP_MODULE)_sky130.sdc,$(SKY130_LIBS),$(SKY130_LEFS),$(SYNTH_DONT_USE_SKY130),,rst_n presetn)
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
$(1)_ENV    := LEVEL=$(1) DESIGN=$(MODULE_$(1)) RESULTS_DIR=$(BUILD)/$(1)/layout PLATFORM_DIR=$(PLATFORM_DIR) \
               NETLIST=$(2) FLOW_SDC=constraints/$(MODULE_$(1))_flow.sdc BLOCK_VIEWS='$(3)'
$(1)_COMMON := flow/setup.tcl $(wildcard flow/settings_$(MODULE_$(1)).tcl flow/settings_$(1).tcl) \
               constraints/$(MODULE_$(1)).sdc constraints/$(MODULE_$(1))_flow.sdc \
               $(wildcard constraints/$(MODULE_$(1))_neighbours.sdc)
$(1)_EFFORT := $(LAYOUT_EFFORT_$(MODULE_$(1)))

$(BUILD)/$(1)/layout/floorplan.odb: $(2) flow/$(MODULE_$(1))_floorplan.tcl flow/register_placement.tcl $$($(1)_COMMON) $(4) \
                                     $(wildcard flow/pins_$(1).tcl)
	mkdir -p $$(@D) && $$($(1)_ENV) $$(call layout,flow/$(MODULE_$(1))_floorplan.tcl,$$(@D)/floorplan.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/grid.odb: $(BUILD)/$(1)/layout/floorplan.odb flow/$(MODULE_$(1))_grid.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/$(MODULE_$(1))_grid.tcl,$$(@D)/grid.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/scan.odb: $(BUILD)/$(1)/layout/grid.odb flow/scan_swap.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/scan_swap.tcl,$$(@D)/scan.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/place.odb: $(BUILD)/$(1)/layout/scan.odb flow/place.tcl flow/scan_stitch.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/place.tcl,$$(@D)/place.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/cts.odb: $(BUILD)/$(1)/layout/place.odb flow/clock_tree.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/clock_tree.tcl,$$(@D)/cts.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/groute.odb: $(BUILD)/$(1)/layout/cts.odb flow/global_route.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/global_route.tcl,$$(@D)/groute.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/route.odb: $(BUILD)/$(1)/layout/groute.odb flow/detail_route.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/detail_route.tcl,$$(@D)/route.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/antenna.odb: $(BUILD)/$(1)/layout/route.odb flow/antenna.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/antenna.tcl,$$(@D)/antenna.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/repair.odb: $(BUILD)/$(1)/layout/antenna.odb flow/repair_route.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/repair_route.tcl,$$(@D)/repair.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/layout/final.odb: $(BUILD)/$(1)/layout/repair.odb flow/fill.tcl $$($(1)_COMMON)
	$$($(1)_ENV) $$(call layout,flow/fill.tcl,$$(@D)/final.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/layout/final.odb flow/gds.py
	$$(call gds_merge,$(BUILD)/$(1)/layout/final.def,$$@,$(BUILD)/$(1)/layout/gds.log,$(IHP_LEFS) $(5),$(GDS_INPUTS) $(6))
$(BUILD)/$(1)/layout/%.png: $(BUILD)/$(1)/layout/%.odb flow/picture.tcl
	$$(call picture,$(BUILD)/$(1)/layout/$$*.def,$$@,$(5))
endef

PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views
PARTITION_BLOCK := $(PARTITION_MODULE) $(PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_VIEWS)/$(PARTITION)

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
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/layout/final.odb flow/views.tcl flow/abstract_antenna.py constraints/$(MODULE_$(1))_views.sdc
	mkdir -p $$(@D)
	$$($(1)_ENV) VIEWS_DIR=$$(@D) VIEW_CORNER=none $$(call layout,flow/views.tcl,$$(@D)/abstract.log,$$($(1)_EFFORT))
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/layout/final.odb flow/views.tcl constraints/$(MODULE_$(1))_views.sdc
	mkdir -p $$(@D)
	$$($(1)_ENV) VIEWS_DIR=$$(@D) VIEW_CORNER=$$* $$(call layout,flow/views.tcl,$$(@D)/$$*.log)
$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach c,slow typ fast,$(BUILD)/$(1)/views/$(1)_$(c).lib) $(BUILD)/$(1)/final.gds
endef
$(foreach l,$(LEVELS),$(eval $(call views,$(l))))
views: $(foreach l,$(LEVELS),$(l)-views)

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
HANDOFF             := $(BUILD)/handoff$(LEVEL_SUFFIX)
HANDOFF_MODES       := func shift
HANDOFF_CORNERS     := slow typ fast
HANDOFF_SDC_THREADS := 1
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# A level's sign-off folder takes the name of its configuration.
signoff_dir = $(BUILD)/signoff/$(1)

# $(call handoff,LEVEL,BLOCK_VIEWS,BLOCK_LIBS)
define handoff
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/layout/final.odb flow/handoff_sdc.tcl constraints/$(MODULE_$(1)).sdc $(3)
	mkdir -p $$(@D) $(HANDOFF)/logs
	LEVEL=$(1) DESIGN=$(MODULE_$(1)) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  NETLIST=$(BUILD)/$(1)/layout/final.v SPEF=$(call signoff_dir,$(1))/parasitics/$$(SIGNOFF_CORNER_$$(word 2,$$(subst _, ,$$*))).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS='$(2)' HANDOFF_SDC=$$@ \
	  sta -no_init -exit -threads $(HANDOFF_SDC_THREADS) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$$*.log; exit 1; }

handoff-$(1): $(1)-views $(BUILD)/$(1)/layout/final.odb \
              $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(m)_$(c).sdc))
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(BUILD)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach c,$(HANDOFF_CORNERS),cp $(BUILD)/$(1)/views/$(1)_$(c).lib $(HANDOFF)/$(1)/$(1)_$(c).lib && \
	  cp $(call signoff_dir,$(1))/parasitics/$(SIGNOFF_CORNER_$(c)).spef $(HANDOFF)/$(1)/$(1)_$(c).spef && ) true
	cd $(HANDOFF)/$(1) && changes="$$$$(git -C $(CURDIR) status --porcelain --untracked-files=no)" && { \
	  echo "# $(1) hand-off views of commit $$$$(git -C $(CURDIR) rev-parse HEAD)"; \
	  if [ -z "$$$$changes" ]; then echo "# work tree clean"; \
	  else echo "# work tree modified:"; echo "$$$$changes" | sed 's/^/#   /'; fi; \
	  sha256sum $(1).gds $(1).lef $(1).v $(1)_*.lib $(1)_*.spef $(1)_*.sdc; } > manifest.txt
endef
$(eval $(call handoff,$(PARTITION),,))
PARTITION_LIBS := $(foreach c,slow typ fast,$(PARTITION_VIEWS)/$(PARTITION)_$(c).lib)
$(eval $(call handoff,$(TOP),$(PARTITION_BLOCK),$(PARTITION_LIBS)))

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
	  LEVEL=$(l) DESIGN=$(MODULE_$(l)) MODE=$$mode CORNER=$$corner PARASITICS=$$parasitics PLATFORM_DIR=$(PLATFORM_DIR) \
	    HANDOFF_DIR=$(HANDOFF)/$(l) SIGNOFF_DIR=$(call signoff_dir,$(l)) SIGNED_GDS=build/$(l)/final.gds \
	    BLOCK_LIBS='$(HANDOFF_LIBS_$(l))' \
	    sta -no_init -exit scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL  $(l) $$mode $$corner $$parasitics: no result in $$log"; status=1; }; \
	done; ) exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The command's verdicts and the project's own checks all run; any failure
# fails the target at the end. Each whole run records its figures in
# runs/signoff.csv. The release is a run of its own after a recorded one,
# SIGNOFF_FLAGS=--release, which holds the figures to the record.
# The sky130 reference is judged on the checks that a synthesized netlist
# can take: design, bench and size (mapping and cell count).
SIGNOFF_FLAGS ?= --record
signoff: views sky130
	status=0; \
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_sky130.toml --only design,bench,size --out $(BUILD)/signoff/$(TOP)_sky130 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------
CHECKS     := $(BUILD)/checks$(LEVEL_SUFFIX)
OWN_CHECKS := scan-shift reset-x flat-timing handoff-check integration-tables outline
.PHONY: own-checks scan-shift reset-x flat-timing integration-tables
own-checks:
	status=0; \
	$(foreach check,$(OWN_CHECKS),$(MAKE) --no-print-directory $(check) || status=1; ) \
	exit $$status

scan-shift:
	python3 scripts/scan_shift.py --level $(PARTITION_MODULE) --netlist $(BUILD)/$(PARTITION)/layout/final.v --work $(CHECKS)/scan_shift/$(PARTITION)
	python3 scripts/scan_shift.py --level $(TOP_MODULE) --netlist $(BUILD)/$(TOP)/layout/final.v --block-netlist $(BUILD)/$(PARTITION)/layout/final.v --work $(CHECKS)/scan_shift/$(TOP)

reset-x:
	python3 scripts/reset_x.py --level $(PARTITION_MODULE) --netlist $(BUILD)/$(PARTITION)/layout/final.v --work $(CHECKS)/reset_x/$(PARTITION)
	python3 scripts/reset_x.py --level $(TOP_MODULE) --netlist $(BUILD)/$(TOP)/layout/final.v --block-netlist $(BUILD)/$(PARTITION)/layout/final.v --work $(CHECKS)/reset_x/$(TOP)

# $(call flat_timing,TOP_LEVEL,FOLDER): every mode and slow and fast corner
define flat_timing
	@mkdir -p $(2); status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(2)/$${mode}_$$corner \
	  TOP_NETLIST=$(BUILD)/$(1)/layout/final.v TOP_SPEF=$(BUILD)/$(1)/layout/final_$$corner.spef \
	  BLOCK_NETLIST=$(BUILD)/$(PARTITION)/layout/final.v BLOCK_SPEF=$(BUILD)/$(PARTITION)/layout/final_$$corner.spef \
	    sta -no_init -exit scripts/flat_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(2)/$${mode}_$$corner.log; \
	done; done; exit $$status
endef

flat-timing:
	$(call flat_timing,$(TOP),$(CHECKS)/flat_timing)

# The pin, strap and SRAM tables of the integration notes, read from the
# final layouts and checked against the abstracts. Each top level has its own
# part of the notes. INTEGRATION_TABLES=update writes the tables of this
# build into that part before the comparison.
INTEGRATION_TABLES ?= check
integration-tables:
	@mkdir -p $(CHECKS)
	python3 scripts/integration_tables.py --level $(TOP) --def $(BUILD)/$(TOP)/layout/final.def --lef $(BUILD)/$(TOP)/views/$(TOP).lef \
	  --block-lef $(PARTITION_VIEWS)/$(PARTITION).lef --netlist $(BUILD)/$(TOP)/layout/final.v \
	  --block-netlist $(BUILD)/$(PARTITION)/layout/final.v --doc doc/integration.rst \
	  $(if $(filter update,$(INTEGRATION_TABLES)),--update) > $(CHECKS)/integration_tables.rst

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Nothing may reach past either level's outline; the table of what does
# goes to the checks folder.
OUTLINE_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: outline
outline: $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.gds)
	@mkdir -p $(CHECKS); status=0; \
	for level in $(PARTITION) $(TOP); do \
	  $(OUTLINE_PYTHON) scripts/outline_extents.py --level $$level --def $(BUILD)/$$level/layout/final.def \
	    --gds $(BUILD)/$$level/final.gds > $(CHECKS)/outline_$$level.rst || status=1; \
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
	$(call equivalence,$(MODULE_$*),$(BUILD)/$*/equivalence,$(firstword $(wildcard $(BUILD)/$*/layout/final.v) $<),$(BUILD)/$*/synth,$(BUILD)/$*/files.txt,$(IHP_SLOW_LIBS),$(if $(filter $(TOP),$*),$(PARTITION_MODULE)),$(EQUIV_CLOCKS_$*),scan_out,$(EQUIV_HELD_$*))

# ----------------------------------------------------------------------------
# Simulation and model
# ----------------------------------------------------------------------------
.PHONY: rtl-gen cases bench bench-sky130 unit lane-count
rtl-gen:
	python3 rtl/gen/gen_solver.py

cases:
	python3 model/gen_cases.py --out tests/cases
	python3 model/gen_cases.py --out tests/cases --check
	python3 model/gen_cases.py --lanes 2 --out tests/cases/lanes2
	python3 model/gen_cases.py --lanes 2 --out tests/cases/lanes2 --check

bench:
	scripts/run_bench.sh

bench-sky130:
	KIT=sky130 scripts/run_bench.sh

# Both levels must refuse to elaborate at three lanes
lane-count:
	tests/lanes/check_lane_count.sh

unit:
	bash tests/unit/run_fp_units.sh
	bash tests/unit/run_solver.sh
	bash tests/unit/partition/run_all.sh
	$(MAKE) -C tests/unit/top

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/$(TOP)_sky130 $(CHECKS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
include ci.mk
