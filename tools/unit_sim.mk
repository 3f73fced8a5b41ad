# ============================================================================
# unit_sim.mk : simulator command of the top's unit tests
# ============================================================================
# tests/unit/top/Makefile includes this file.

UNIT_SIMULATOR ?= poppy

# $(call unit_sim,FILELIST,TOP,LOG): compile and run one testbench. The SRAM
# models carry no time unit, so 1 ns is given for them.
define unit_sim
	$(UNIT_SIMULATOR) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed 1 > $(3) 2>&1
endef
