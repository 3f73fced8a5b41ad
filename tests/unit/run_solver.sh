#!/usr/bin/env bash
# ============================================================================
# run_solver.sh : build and run the solver testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SOLVER_UNIT_DIR:-$root/build/solver_unit}
mkdir -p "$work"

python3 "$root/tests/unit/solver_vectors.py" --out "$work" "$@"

rtl=("$root/rtl/rfi_solver_map_pkg.sv" "$root/rtl/rfi_solver_program.sv"
     "$root/rtl/rfi_rsqrt_seed.sv" "$root/rtl/rfi_fp_mul.sv" "$root/rtl/rfi_fp_add.sv"
     "$root/rtl/rfi_fp_from_int.sv" "$root/rtl/rfi_solver.sv")

# Lint with the behavioural clock gate, simulate with the kit's cell model
verilator --lint-only -Wall --top-module rfi_solver \
  "$root/tests/unit/solver/rfi_clock_gate.sv" "${rtl[@]}"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
verilator --binary --timing -j 4 --top-module tb_solver --Mdir "$work/obj_solver" \
  -DFUNCTIONAL -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/rtl/ihp/rfi_clock_gate.sv" \
  "${rtl[@]}" "$root/tests/unit/tb_solver.sv" >"$work/solver_build.log" 2>&1

"$work/obj_solver/Vtb_solver" +vectors="$work"
