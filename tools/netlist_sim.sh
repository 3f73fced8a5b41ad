#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh : four-state simulation of a gate-level netlist
# ============================================================================
# netlist_sim.sh FILELIST TOP SEED LOG. The netlist runs from X with the
# kit's cell models. Their specify blocks are left out, and the SRAM models,
# which carry no time unit, get 1 ns.
set -uo pipefail

filelist=$1
top=$2
seed=$3
log=$4
threads=${SIM_THREADS:-4}

poppy sim -f "$filelist" --top "$top" --seed "$seed" -nospecify \
  --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" > "$log" 2>&1
