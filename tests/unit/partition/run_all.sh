#!/usr/bin/env bash
# ============================================================================
# run_all.sh : partition lint and unit tests
# ============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/partition_rtl/unit
mkdir -p "$work"
passed=0
failed=0

# Lint at both sizes, with the kit models that the wrappers need
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$root/rtl
for lanes in 4 2; do
  mkdir -p "$work/lint_$lanes"
  lanes_pkg=$rtl/rfi_lanes_pkg.sv
  [ "$lanes" = 2 ] && lanes_pkg=$rtl/lanes2/rfi_lanes_pkg.sv
  if verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
       --top-module rfi_partition "$here/lint.vlt" \
       "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
       "$lanes_pkg" "$rtl/rfi_pkg.sv" "$rtl"/ihp/rfi_clock_gate.sv "$rtl"/ihp/rfi_sram_512x64.sv \
       "$rtl"/rfi_fp_mul.sv "$rtl"/rfi_fp_add.sv "$rtl"/rfi_fp_from_int.sv \
       "$rtl"/rfi_xcov_lane.sv "$rtl"/rfi_xcov_store.sv "$rtl"/rfi_weight_former.sv \
       "$rtl"/rfi_weight_cache.sv "$rtl"/rfi_subtract_lane.sv "$rtl"/rfi_partition.sv \
       > "$work/lint_$lanes.log" 2>&1; then
    echo "PASS lint at LANES = $lanes"
    passed=$((passed + 1))
  else
    head -20 "$work/lint_$lanes.log"
    echo "FAIL lint at LANES = $lanes"
    failed=$((failed + 1))
  fi
done

# Stream scenarios
run() {
  if python3 "$here/run_partition.py" "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}
run --name stream
run --name restart --restart --seed 2
run --name bypass --bypass --seed 3 --integrations 2
run --name lanes2 --lanes 2 --integrations 2 --seed 4

echo "partition: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
