#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run the top-level testbench in Verilator
# ============================================================================
# Usage: scripts/run_bench.sh [RUN_NAME ...]   (all runs when none is given)
# KIT=sky130 builds against the sky130 memory and clock gate wrappers,
# LANES=2 builds the two-lane derivative and runs it on its own cases, and
# NETLIST=FILE runs a synthesized netlist of that kit in place of the RTL.
# BENCH_WORK=DIR puts the build folders under DIR instead of build/bench.
# The runs are those of the design description's bench, as sign-off passes
# them.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=${KIT:-ihp}
lanes=${LANES:-4}
threads=${THREADS:-4}
period_ns=${PERIOD_NS:-7.843}

# The build link is resolved once, so a run keeps its folder if it moves
bench_work=${BENCH_WORK:-$(readlink -f "$root/build")/bench}
case $lanes in
  4) work=$bench_work/$kit
     cases=() ;;
  2) work=$bench_work/${kit}_lanes2
     cases=(+cases=tests/cases/lanes2) ;;
  *) echo "unknown lane count $lanes"; exit 2 ;;
esac
mkdir -p "$work/logs"

# Sources: the design description of the kit and lane count
case $kit:$lanes in
  ihp:4)    description=design.json ;;
  sky130:4) description=designs/vsetin_rfi_sky130.json ;;
  ihp:2)    description=designs/vsetin_rfi_l2.json ;;
  sky130:2) description=designs/vsetin_rfi_l2_sky130.json ;;
  *) echo "unknown kit $kit"; exit 2 ;;
esac

# Runs, as sign-off passes them. A run that names its case folder keeps
# it, and the others are given the folder of the lane count.
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$description")
(( ${#runs[@]} )) || { echo "no runs in $description"; exit 1; }
pdk=${PDK_ROOT:-/opt/pdk}
case $kit in
  ihp)
    models=("$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
            "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
            "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    defines=(-DFUNCTIONAL) ;;
  sky130)
    models=("$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
            "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
            "$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
    defines=(-DFUNCTIONAL -DUNIT_DELAY=) ;;
  *) echo "unknown kit $kit"; exit 2 ;;
esac

mapfile -t design < <(python3 flow/design_files.py "$description")
(( ${#design[@]} )) || { echo "no sources in $description"; exit 1; }
bench=(tb/rfi_tb_pkg.sv tb/rfi_tb_beat_monitor.sv tb/vsetin_rfi_tb.sv)

# A synthesized netlist of the kit in place of the RTL, behind the lane
# package. The weight cache probe of the start gap run reads RTL registers,
# so it is built for the RTL only.
probe=1
if [[ -n ${NETLIST:-} ]]; then
  design=("${design[0]}" rtl/rfi_pkg.sv "$NETLIST")
  probe=0
  work=$work-netlist
  # Flop models with nonblocking updates, in place of the kit's primitives
  if [[ $kit == sky130 ]]; then
    flops=(dfxtp_1 dfxtp_2 dfxtp_4 dfrtp_1 dfrtp_2 dfrtp_4 dfstp_1 dfstp_2 edfxtp_1)
    for cell in "${flops[@]}"; do defines+=("-DSKY130_FD_SC_HD__${cell^^}_V"); done
    models+=(tb/sky130_fd_sc_hd_flops.v)
  fi
  mkdir -p "$work/logs"
fi
if (( probe )); then
  bench+=(tb/rfi_tb_cache_probe.sv)
  defines+=(-DRFI_TB_CACHE_PROBE)
fi

# Build, when a source, a model or this script is newer than the binary
binary=$work/obj/Vvsetin_rfi_tb
if [[ ! -x $binary ]] || [[ -n $(find "${design[@]}" "${bench[@]}" "${models[@]}" "$description" "$0" -newer "$binary" 2>/dev/null) ]]; then
echo "building the testbench for $kit at $lanes lanes in $work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -j "$threads" --top-module vsetin_rfi_tb -Mdir "$work/obj" \
  "${defines[@]}" "${models[@]}" "${design[@]}" "${bench[@]}" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
fi

# Runs named on the command line that sign-off does not pass, such as
# start_gap (the last part of the registers run), are run as given
selected=("$@")
listed=$(printf '%s\n' "${runs[@]}" | sed 's/ *+cases=[^ ]*//; s/^+test=//; s/ +/,/g')
for chosen in "${selected[@]}"; do
  chosen=${chosen#test=}
  if ! grep -qx -e "$chosen" -e "${chosen%%,*}" <(echo "$listed"; echo "$listed" | cut -d, -f1); then
    runs+=("+test=${chosen//,/ +}")
  fi
done

# Run
failed=0
total=0
printf '%-28s %8s  %s\n' run seconds verdict
for run in "${runs[@]}"; do
  # The case folder is left out of the run's name, which names its log
  name=$(echo "${run//+/}" | sed 's/ *cases=[^ ]*//' | tr ' ' ',')
  test=${name%%,*}
  if (( ${#selected[@]} )) && ! printf '%s\n' "${selected[@]}" | grep -qx -e "$name" -e "${test#test=}"; then
    continue
  fi
  log=$work/logs/$name.log
  folder=("${cases[@]}")
  [[ $run == *+cases=* ]] && folder=()
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$binary" $run "${folder[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=pass
  else
    verdict="FAIL ($log)"
  fi
  # With the probe built, the start gap part must give its figure
  if [[ $verdict == pass && $probe == 1 && $test =~ ^test=(registers|start_gap)$ ]] \
     && ! grep -q '^FIGURE prefetch_done_cycles ' "$log"; then
    verdict="FAIL (no prefetch figure, $log)"
  fi
  [[ $verdict == pass ]] || failed=$((failed + 1))
  printf '%-28s %8.2f  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf '%-28s %8.2f\n' total "$total"
exit $((failed > 0))
