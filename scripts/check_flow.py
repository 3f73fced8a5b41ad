#!/usr/bin/env python3
# ============================================================================
# check_flow.py : routed level held to the CI gate
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = {
    "flow_unmatched":     "constraints that match nothing",
    "flow_unconstrained": "unconstrained endpoints",
    "flow_macros":        "illegal macros",
    "flow_supply":        "unconnected supply pins",
    "flow_unrouted":      "unrouted signal nets",
    "flow_drc":           "router DRC violations",
    "flow_slack_setup":   "negative setup slack",
    "flow_slack_hold":    "negative hold slack",
}


class Check:
    def __init__(self):
        self.items = []
        self.notes = []
        self.done = 0
        self.finished = False


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":", 2)
        if len(parts) >= 2:
            rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None))
    return rows


def is_pending(rows, level, check, item):
    for name, row_check, row_item in rows:
        if row_check != check or not fnmatch.fnmatchcase(level, name):
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return True
    return False


# ----------------------------------------------------------------------------
# Layout checks in OpenROAD
# ----------------------------------------------------------------------------
def run_openroad(args, mode, layout_checks, checks):
    environment = dict(os.environ,
                       LEVEL=args.level, DEF=str(args.def_file), PLATFORM_DIR=args.platform,
                       SDC=args.sdc, SIGNOFF_MODE=mode, LAYOUT_CHECKS="1" if layout_checks else "0",
                       BLOCK_LEF=args.block_lef or "", BLOCK_LIB=args.block_lib or "")
    log = args.log_dir / f"check_flow_{mode}.log"
    script = Path(__file__).with_suffix(".tcl")
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-exit", "-no_init", str(script)],
                                 stdout=output, stderr=subprocess.STDOUT, env=environment)
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("CHECK "):
            continue
        match = re.match(r"CHECK (\w+) (FAIL|DONE) ?(\S*) ?(.*)$", line)
        if not match or match.group(1) not in checks:
            checks["flow_unmatched" if layout_checks else "flow_unconstrained"].items.append(
                ("check_flow", f"unparsed line in {log.name}: {line}"))
            continue
        check = checks[match.group(1)]
        if match.group(2) == "FAIL":
            check.items.append((match.group(3), match.group(4)))
        else:
            check.done += 1
            check.notes.append(f"{match.group(3)} {match.group(4)}".strip())
    if status != 0:
        for check in checks.values():
            check.notes.append(f"OpenROAD exited {status} in {mode} mode, see {log}")
        return False
    return True


# ----------------------------------------------------------------------------
# Router and timing reports of the flow
# ----------------------------------------------------------------------------
def last_violation_count(path, check):
    if not path.exists():
        check.items.append((path.name, f"{path} is missing"))
        return None
    count = None
    for line in path.read_text(errors="replace").splitlines():
        if "Number of violations" not in line:
            continue
        match = re.search(r"Number of violations = (\d+)\.?\s*$", line)
        if not match:
            check.items.append((path.name, f"unparsed line: {line.strip()}"))
            return None
        count = int(match.group(1))
    if count is None:
        check.items.append((path.name, f"{path} has no violation count"))
    return count


def check_drc(layout, check):
    routed = last_violation_count(layout / "route.log", check)
    final = last_violation_count(layout / "antenna.log", check)
    report = layout / "antenna_drc.rpt"
    if not report.exists():
        check.items.append((report.name, f"{report} is missing"))
    elif final == 0 and report.stat().st_size > 0:
        check.items.append((report.name, f"{report} lists violations that the log does not count"))
    if final:
        check.items.append(("antenna", f"{final} violations after the last routing pass"))
    if routed is not None and final is not None:
        check.notes.append(f"{routed} violations after detailed routing, {final} after antenna repair")
    check.finished = True


def check_slack(layout, checks):
    report = layout / "final.rpt"
    for side, name in (("max", "flow_slack_setup"), ("min", "flow_slack_hold")):
        check = checks[name]
        check.finished = True
        if not report.exists():
            check.items.append((report.name, f"{report} is missing"))
            continue
        lines = [line for line in report.read_text(errors="replace").splitlines()
                 if line.startswith(f"worst slack {side}")]
        if not lines:
            check.items.append((report.name, f"{report} has no worst slack {side}"))
            continue
        match = re.fullmatch(rf"worst slack {side} (-?\d+(?:\.\d+)?(?:e-?\d+)?)\s*", lines[0])
        if not match:
            check.items.append((report.name, f"unparsed line: {lines[0]}"))
            continue
        slack = float(match.group(1))
        check.notes.append(f"worst {slack:.3f} ns")
        if slack < 0:
            check.items.append(("worst", f"{slack:.3f} ns"))


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Routed level against the CI gate.")
    parser.add_argument("level")
    parser.add_argument("--layout", type=Path, help="flow results (build/LEVEL/layout)")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF (LAYOUT/final.def)")
    parser.add_argument("--sdc", help="constraints (constraints/LEVEL.sdc)")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--block-lef")
    parser.add_argument("--block-lib")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    parser.add_argument("--log-dir", type=Path)
    args = parser.parse_args()

    args.layout = args.layout or Path("build") / args.level / "layout"
    args.def_file = args.def_file or args.layout / "final.def"
    args.sdc = args.sdc or f"constraints/{args.level}.sdc"
    args.log_dir = args.log_dir or args.layout
    args.log_dir.mkdir(parents=True, exist_ok=True)

    checks = {name: Check() for name in CHECKS}
    inputs = [args.def_file, Path(args.sdc)] + [Path(p) for p in (args.block_lef, args.block_lib) if p]
    missing = [str(p) for p in inputs if not p.exists()]
    if missing:
        for name in ("flow_unmatched", "flow_unconstrained", "flow_macros", "flow_supply", "flow_unrouted"):
            checks[name].notes.append("missing " + " ".join(missing))
    else:
        modes = args.modes.split()
        finished = [run_openroad(args, mode, index == 0, checks) for index, mode in enumerate(modes)]
        if all(finished):
            for name in ("flow_unmatched", "flow_unconstrained"):
                checks[name].finished = checks[name].done == len(modes)
            for name in ("flow_macros", "flow_supply", "flow_unrouted"):
                checks[name].finished = checks[name].done == 1
    check_drc(args.layout, checks["flow_drc"])
    check_slack(args.layout, checks)

    pending = read_pending(args.pending)
    failures = 0
    for name, check in checks.items():
        open_items = [(item, text) for item, text in check.items
                      if not is_pending(pending, args.level, name, item)]
        listed = len(check.items) - len(open_items)
        passed = check.finished and not open_items
        failures += not passed
        detail = "; ".join(check.notes[-2:]) if passed else \
            "; ".join(f"{item} {text}".strip() for item, text in open_items[:5]) or \
            "did not finish: " + "; ".join(check.notes[-2:])
        if len(open_items) > 5:
            detail += f"; {len(open_items) - 5} more"
        if listed:
            detail += f"; {listed} listed in {args.pending}"
        print(f"{'PASS' if passed else 'FAIL'}  {args.level}:{name:<20} {CHECKS[name]}: {detail}")

    print(f"check_flow {args.level}: {len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
