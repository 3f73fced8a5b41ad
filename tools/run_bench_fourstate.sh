#!/usr/bin/env bash
# ============================================================================
# run_bench_fourstate.sh : top-level testbench runs in Poppy
# ============================================================================
# Usage: tools/run_bench_fourstate.sh [RUN_NAME ...]   (all runs when none is given)
# Every run is simulated in four states from X. The reset runs are repeated
# with the design started from random two-state values (--two-state=random).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=${KIT:-ihp}
period_ns=${PERIOD_NS:-7.843}
work=$root/build/bench/fourstate/$kit
mkdir -p "$work/logs"

runs=(
  "+test=workload"
  "+test=int2"
  "+test=overrun"
  "+test=singular"
  "+test=restart"
  "+test=toggle"
  "+test=registers"
  "+test=readback +seed=1"
  "+test=reset_core +seed=2"
  "+test=reset_apb +seed=3"
  "+test=reset_both +seed=4"
  "+test=reset_both +seed=5"
)

# Sources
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
  python3 flow/design_files.py design.json "rtl/ihp/=rtl/$kit/"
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
    --cache "$work/cache" "$@" "+period_ns=$period_ns" > "$log" 2>&1
  local code=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [[ $code -eq 0 && $(tail -1 "$log") == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-40s %-7s %8.2f  pass\n' "$name" "$start" "$seconds"
  else
    printf '%-40s %-7s %8.2f  FAIL (%s)\n' "$name" "$start" "$seconds" "$log"
    failed=$((failed + 1))
  fi
}

selected=("$@")
printf '%-40s %-7s %8s  %s\n' run start seconds verdict
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  test=${name%%,*}
  if (( ${#selected[@]} )) && ! printf '%s\n' "${selected[@]}" | grep -qx -e "$name" -e "${test#test=}"; then
    continue
  fi
  # shellcheck disable=SC2086
  simulate "$name" X $run
  if [[ $test == test=reset_* ]]; then
    # shellcheck disable=SC2086
    simulate "$name,random" random --two-state=random:7 --two-state-module vsetin_rfi $run
  fi
done
exit $((failed > 0))
