#!/usr/bin/env python3
# ============================================================================
# reset_x.py : control outputs known after reset, four-state
# ============================================================================
import argparse
import re
import sys

import gate_sim

LEVELS = {
    "rfi_partition": {
        "bench":   ["tests/gate/reset_watch.sv", "tests/gate/rfi_partition_reset_tb.sv"],
        "outputs": ["out_valid", "wgt_done", "rbk_ack", "sts_weight_sat", "sts_out_sat", "scan_out"],
    },
    "vsetin_rfi": {
        "bench":   ["tests/gate/reset_watch.sv", "tests/gate/vsetin_rfi_reset_tb.sv"],
        "outputs": ["bf_valid", "apb_pready", "apb_pslverr", "scan_out"],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="partition netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = LEVELS[args.level]
    failures = 0

    def result(ok, text):
        nonlocal failures
        print(("PASS  " if ok else "FAIL  ") + text)
        failures += not ok

    netlists = [n for n in (args.block_netlist, args.netlist) if n]
    for path in gate_sim.missing(netlists, level["bench"]):
        result(False, f"input {path} missing")
    if args.level == "vsetin_rfi" and not args.block_netlist:
        result(False, "the top needs --block-netlist")
    if failures:
        return 1

    status, log = gate_sim.simulate(args.work, netlists, level["bench"], {}, args.seed)
    reported = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"RESET (\S+) checked (\d+) unknown (\d+)(.*)", line)
            if match:
                reported[match.group(1)] = match.groups()[1:]
    for output in level["outputs"]:
        if output not in reported:
            result(False, f"{output}: no result in {log}")
            continue
        checked, unknown, first = reported[output]
        result(int(checked) > 0 and int(unknown) == 0,
               f"{output}: {checked} cycles after reset, {unknown} unknown{first}")
    result(status == 0, f"simulation exit {status}, seed {args.seed} ({log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
