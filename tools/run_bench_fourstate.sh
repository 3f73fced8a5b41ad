#!/usr/bin/env bash
# ============================================================================
# run_bench_fourstate.sh : top-level testbench runs in Poppy
# ============================================================================
# Usage: tools/run_bench_fourstate.sh [RUN_NAME ...]   (all runs when none is given)
# Every run is simulated in four states from X. The reset runs are repeated
# with the design started from random two-state values (--two-state=random).
# KIT=sky130 builds against the sky130 wrappers and memory model, LANES=2
# builds the two-lane derivative and runs it on tests/cases/lanes2, and
# FOURSTATE_WORK=DIR puts the folder of each kit and lane count under DIR
# instead of build/bench/fourstate. THREADS=N caps the simulator's threads
# and build threads at N. The runs are those of the design description's
# bench, as sign-off passes them.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=${KIT:-ihp}
lanes=${LANES:-4}
period_ns=${PERIOD_NS:-7.843}
threads=()
[[ -n ${THREADS:-} ]] && threads=(--threads "$THREADS" --build-threads "$THREADS")
base=${FOURSTATE_WORK:-$root/build/bench/fourstate}
case $lanes in
  4) work=$base/$kit
     cases=() ;;
  2) work=$base/${kit}_lanes2
     cases=(+cases=tests/cases/lanes2) ;;
  *) echo "unknown lane count $lanes"; exit 2 ;;
esac
mkdir -p "$work/logs"

# Sources: the design description of the kit and lane count, as
# scripts/run_bench.sh takes it
case $kit:$lanes in
  ihp:4)    description=design.json ;;
  sky130:4) description=designs/vsetin_rfi_sky130.json ;;
  ihp:2)    description=designs/vsetin_rfi_l2.json ;;
  sky130:2) description=designs/vsetin_rfi_l2_sky130.json ;;
  *) echo "unknown kit $kit"; exit 2 ;;
esac
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$description")
(( ${#runs[@]} )) || { echo "no runs in $description"; exit 1; }
pdk=${PDK_ROOT:-/opt/pdk}
case $kit in
  ihp)
    ref=$pdk/ihp-sg13g2/libs.ref
    models=(-DFUNCTIONAL
            "$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
            "$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
            "$ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v") ;;
  sky130)
    ref=$pdk/sky130A/libs.ref
    models=(-DFUNCTIONAL -DUNIT_DELAY=
            "$ref/sky130_fd_sc_hd/verilog/primitives.v"
            "$ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
            "$ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v") ;;
  *) echo "unknown kit $kit"; exit 2 ;;
esac
{
  printf '%s\n' "${models[@]}"
  python3 flow/design_files.py "$description"
  printf '%s\n' tb/rfi_tb_pkg.sv tb/rfi_tb_beat_monitor.sv tb/vsetin_rfi_tb.sv
} > "$work/files.f"

# One simulation, judged by its exit code and its last line
failed=0
simulate() {
  local name=$1 start=$2
  shift 2
  local log=$work/logs/$name.log
  local begin
  begin=$(date +%s.%N)
  poppy sim --timescale 1ns/1ps -f "$work/files.f" --top vsetin_rfi_tb --seed 1 \
    --cache "$work/cache" "${threads[@]}" "$@" "+period_ns=$period_ns" > "$log" 2>&1
  local code=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  # The bench's last line, before the simulator's own closing notes: with
  # the sky130 models poppy ends the log with "poppy: warning: 1 more like
  # [row 933]" after BENCH PASS
  local last
  last=$(grep -v '^poppy: ' "$log" | tail -1)
  if [[ $code -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-40s %-7s %8.2f  pass\n' "$name" "$start" "$seconds"
  else
    printf '%-40s %-7s %8.2f  FAIL (%s)\n' "$name" "$start" "$seconds" "$log"
    failed=$((failed + 1))
  fi
}

selected=("$@")
printf '%-40s %-7s %8s  %s\n' run start seconds verdict
for run in "${runs[@]}"; do
  # The case folder is left out of the run's name, which names its log
  name=$(echo "${run//+/}" | sed 's/ *cases=[^ ]*//' | tr ' ' ',')
  test=${name%%,*}
  if (( ${#selected[@]} )) && ! printf '%s\n' "${selected[@]}" | grep -qx -e "$name" -e "${test#test=}"; then
    continue
  fi
  # A run that names its case folder keeps it
  folder=("${cases[@]}")
  [[ $run == *+cases=* ]] && folder=()
  # shellcheck disable=SC2086
  simulate "$name" X $run "${folder[@]}"
  if [[ $test == test=reset_* ]]; then
    # shellcheck disable=SC2086
    simulate "$name,random" random --two-state=random:7 --two-state-module vsetin_rfi $run "${folder[@]}"
  fi
done
exit $((failed > 0))
