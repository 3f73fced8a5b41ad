# ============================================================================
# Makefile : unit tests of the top-level RTL
# ============================================================================
# Every test runs in the team simulator and in Verilator, on each kit where
# it touches a kit cell. A test passes when it exits 0 and prints PASS.

REPO      := $(abspath ../../..)
BUILD     ?= $(REPO)/build/top_rtl/unit
RTL       := $(REPO)/rtl
TESTS     := $(REPO)/tests/unit/top
THREADS   ?= 4

include $(REPO)/tools/unit_sim.mk

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
IHP_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SKY130_REF := $(PDK_ROOT)/sky130A/libs.ref

IHP_DEFINES    := -DFUNCTIONAL
IHP_MODELS     := $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SKY130_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SKY130_MODELS  := $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
# Each test is TOP.KIT, with its RTL files below; kit "none" needs no model.
TESTS_RUN := tb_sram.ihp tb_sram.sky130 tb_clock_gate.ihp tb_clock_gate.sky130 \
             tb_apb.ihp tb_refcov.ihp tb_refcov.sky130 tb_sequencer.ihp

FILES_tb_sram       := $(RTL)/KIT/rfi_clock_gate.sv $(RTL)/KIT/rfi_sram_512x64.sv
FILES_tb_clock_gate := $(RTL)/KIT/rfi_clock_gate.sv
FILES_tb_refcov     := $(RTL)/rfi_lanes_pkg.sv $(RTL)/rfi_pkg.sv $(RTL)/KIT/rfi_clock_gate.sv $(RTL)/KIT/rfi_sram_512x64.sv \
                       $(RTL)/rfi_refcov.sv
FILES_tb_sequencer  := $(RTL)/rfi_lanes_pkg.sv $(RTL)/rfi_pkg.sv $(RTL)/KIT/rfi_clock_gate.sv $(RTL)/rfi_sequencer.sv
FILES_tb_apb        := $(RTL)/KIT/rfi_clock_gate.sv $(RTL)/rfi_sync.sv $(RTL)/rfi_reset_sync.sv \
                       $(RTL)/rfi_apb_bridge.sv $(RTL)/rfi_apb_regs.sv

kit_defines = $(if $(filter ihp,$(1)),$(IHP_DEFINES),$(if $(filter sky130,$(1)),$(SKY130_DEFINES)))
kit_models  = $(if $(filter ihp,$(1)),$(IHP_MODELS),$(if $(filter sky130,$(1)),$(SKY130_MODELS)))
test_top    = $(basename $(1))
test_kit    = $(subst .,,$(suffix $(1)))
test_files  = $(call kit_defines,$(call test_kit,$(1))) $(call kit_models,$(call test_kit,$(1))) \
              $(subst KIT,$(call test_kit,$(1)),$(FILES_$(call test_top,$(1)))) \
              $(TESTS)/$(call test_top,$(1)).sv

.PHONY: all sim verilator lint clean
all: sim verilator lint

sim: $(addprefix $(BUILD)/,$(addsuffix .sim.pass,$(TESTS_RUN)))
verilator: $(addprefix $(BUILD)/,$(addsuffix .vl.pass,$(TESTS_RUN)))

$(BUILD)/%.f:
	@mkdir -p $(BUILD)
	@printf '%s\n' $(call test_files,$*) > $@

# A run that prints no PASS line fails, also when the simulator exits 0
$(BUILD)/%.sim.pass: $(BUILD)/%.f FORCE
	@rm -f $@
	-$(call unit_sim,$<,$(call test_top,$*),$(BUILD)/$*.sim.log); echo "exit $$?" >> $(BUILD)/$*.sim.log
	@grep -E '^(PASS|FAIL)' $(BUILD)/$*.sim.log | sed 's/^/$* sim: /'
	@grep -q '^exit 0$$' $(BUILD)/$*.sim.log && grep -q '^PASS' $(BUILD)/$*.sim.log \
	  && ! grep -q '^FAIL' $(BUILD)/$*.sim.log && touch $@ || { echo "$* sim: FAIL"; exit 1; }

$(BUILD)/%.vl.pass: $(BUILD)/%.f FORCE
	@rm -f $@
	@rm -rf $(BUILD)/$*.vl && mkdir -p $(BUILD)/$*.vl
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module $(call test_top,$*) -f $< -Mdir $(BUILD)/$*.vl -j $(THREADS) \
	  > $(BUILD)/$*.vl.build.log 2>&1 || { tail -20 $(BUILD)/$*.vl.build.log; exit 1; }
	-$(BUILD)/$*.vl/V$(call test_top,$*) > $(BUILD)/$*.vl.log 2>&1; echo "exit $$?" >> $(BUILD)/$*.vl.log
	@grep -E '^(PASS|FAIL)' $(BUILD)/$*.vl.log | sed 's/^/$* verilator: /'
	@grep -q '^exit 0$$' $(BUILD)/$*.vl.log && grep -q '^PASS' $(BUILD)/$*.vl.log \
	  && ! grep -q '^FAIL' $(BUILD)/$*.vl.log && touch $@ || { echo "$* verilator: FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# Lint of the whole top on each kit, and of the top's own units in Yosys
# ----------------------------------------------------------------------------
TOP_FILES  := $(RTL)/rfi_lanes_pkg.sv $(RTL)/rfi_pkg.sv $(RTL)/rfi_solver_map_pkg.sv \
              $(filter-out %_pkg.sv,$(wildcard $(RTL)/*.sv))
IHP_LIBS   := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_UNITS  := rfi_input_stage rfi_sequencer rfi_refcov rfi_apb_bridge rfi_apb_regs rfi_output_stage

lint:
	@mkdir -p $(BUILD)
	for kit in ihp sky130; do \
	  verilator --lint-only -Wall --timescale 1ns/1ps $(call kit_defines,$$kit) $(TESTS)/lint.vlt \
	    $$( [ $$kit = ihp ] && echo $(IHP_MODELS) || echo $(SKY130_MODELS) ) \
	    $(RTL)/$$kit/rfi_clock_gate.sv $(RTL)/$$kit/rfi_sram_512x64.sv $(TOP_FILES) \
	    --top-module vsetin_rfi > $(BUILD)/lint.$$kit.log 2>&1 \
	    || { grep -v SPECIFYIGN $(BUILD)/lint.$$kit.log | head -30; echo "lint $$kit: FAIL"; exit 1; }; \
	  echo "lint $$kit: PASS"; \
	done
	for unit in $(TOP_UNITS); do \
	  TMPDIR=/tmp yosys -q -p "read_liberty -lib $(IHP_LIBS); read_slang -DSYNTHESIS $(RTL)/rfi_lanes_pkg.sv $(RTL)/rfi_pkg.sv \
	    $(RTL)/rfi_sync.sv $(RTL)/ihp/rfi_clock_gate.sv $(RTL)/ihp/rfi_sram_512x64.sv $(RTL)/$$unit.sv \
	    --top $$unit; synth -top $$unit" \
	    > $(BUILD)/yosys.$$unit.log 2>&1 || { tail -20 $(BUILD)/yosys.$$unit.log; echo "yosys $$unit: FAIL"; exit 1; }; \
	  echo "yosys $$unit: PASS"; \
	done

FORCE:

clean:
	rm -rf $(BUILD)
