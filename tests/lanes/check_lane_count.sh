#!/usr/bin/env bash
# ============================================================================
# check_lane_count.sh : elaboration refuses a lane count not built
# ============================================================================
# Usage: tests/lanes/check_lane_count.sh   (LANES_CHECK_DIR=DIR for the work folder)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${LANES_CHECK_DIR:-$(readlink -f "$root/build")/lane_count}
mkdir -p "$work"

# Level, top module and design description
levels=("rfi_partition designs/rfi_partition.json"
        "vsetin_rfi design.json")

# The IHP memory and cell models, as the bench takes them
pdk=${PDK_ROOT:-/opt/pdk}
models=("$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for model in "${models[@]}"; do
  [[ -f $model ]] || { echo "FAIL  no $model"; exit 1; }
done

# Lint warnings are off and every other warning is fatal, so that the
# design's own $error stops the run
lint() {
  local top=$1 package=$2 log=$3
  shift 3
  verilator --lint-only --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --top-module "$top" \
    "${models[@]}" "$package" "$@" > "$log" 2>&1
}

failed=0
for level in "${levels[@]}"; do
  read -r top description <<< "$level"
  mapfile -t files < <(python3 flow/design_files.py "$description")
  if [[ ${files[0]:-} != rtl/rfi_lanes_pkg.sv ]]; then
    echo "FAIL  $top: $description does not start with rtl/rfi_lanes_pkg.sv"
    failed=1
    continue
  fi
  for lanes in 4 2 3; do
    package=$work/${top}_lanes$lanes/rfi_lanes_pkg.sv
    log=$work/${top}_lanes$lanes/lint.log
    mkdir -p "$(dirname "$package")"
    sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" rtl/rfi_lanes_pkg.sv > "$package"
    if ! grep -q "LANES = $lanes;" "$package"; then
      echo "FAIL  $top: no LANES setting found in rtl/rfi_lanes_pkg.sv"
      failed=1
      continue
    fi
    lint "$top" "$package" "$log" "${files[@]:1}"
    status=$?
    # The refusal is an elaboration-time $error or $fatal in the level's own
    # module, not only in a block below it
    refusal=$(grep -E "^%(Error|Warning)-USER(ERROR|FATAL): rtl/$top\.sv:" "$log" | head -1)
    if [[ $lanes != 3 ]]; then
      if (( status == 0 )); then
        echo "PASS  $top elaborates at $lanes lanes"
      else
        echo "FAIL  $top does not elaborate at $lanes lanes ($log)"
        grep -m 3 '^%' "$log"
        failed=1
      fi
    elif (( status != 0 )) && [[ -n $refusal ]]; then
      echo "PASS  $top refuses 3 lanes: $refusal"
    elif (( status != 0 )); then
      echo "FAIL  $top stops at 3 lanes without an error of its own ($log)"
      grep -m 3 '^%' "$log"
      failed=1
    else
      echo "FAIL  $top elaborates at 3 lanes"
      failed=1
    fi
  done
done
exit $failed
