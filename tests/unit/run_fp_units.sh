#!/usr/bin/env bash
# ============================================================================
# run_fp_units.sh : build and run the FP32 unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SOLVER_UNIT_DIR:-$root/build/solver_unit}
mkdir -p "$work"

python3 "$root/tests/unit/fp_vectors.py" --out "$work" "$@"

verilator --binary --timing -Wall -j 4 \
  --top-module tb_fp_units --Mdir "$work/obj_fp_units" \
  "$root/rtl/rfi_fp_add.sv" "$root/rtl/rfi_fp_mul.sv" "$root/rtl/rfi_fp_from_int.sv" \
  "$root/tests/unit/tb_fp_units.sv" >"$work/fp_units_build.log"

"$work/obj_fp_units/Vtb_fp_units" +vectors="$work"
