#!/usr/bin/env python3
# ============================================================================
# compare_runs.py : sign-off figures of two runs side by side
# ============================================================================
# compare_runs.py LEVEL BEFORE/report.json AFTER/report.json [LABEL LABEL]
# prints, with the runs named by the labels or by their reports, as a
# reStructuredText table, the slack of every mode and corner, the static
# drop, the DRC and LVS verdicts, die area and cells of both runs, then
# every other figure of either report. A figure or check of the first group
# that either report lacks fails; in the second it reads absent.
import json
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]


def load(path):
    report = json.load(open(path))
    checks = report["checks"]
    return report, checks


def figure(report, name):
    if name not in report["figures"]:
        sys.exit(f"compare_runs.py: no figure {name} in the report of {report['name']}")
    return report["figures"][name]


def verdict(checks, name):
    if name not in checks:
        sys.exit(f"compare_runs.py: no check {name}")
    return checks[name]["status"].upper()


level, before_path, after_path = sys.argv[1:4]
labels = sys.argv[4:6]
(before, before_checks), (after, after_checks) = load(before_path), load(after_path)

rows = []
for mode in MODES:
    for corner in CORNERS:
        for kind in ("setup", "hold"):
            name = f"{kind}_slack_{mode}_{corner}_ns"
            rows.append((f"{kind}, {mode}, {corner.split('_')[0]} (ns)",
                         f"{figure(before, name):+.3f}", f"{figure(after, name):+.3f}"))
rows.append(("static IR drop (%)", f"{figure(before, 'ir_drop_pct'):.3f}", f"{figure(after, 'ir_drop_pct'):.3f}"))
rows.append(("DRC deck violations", f"{figure(before, 'drc_violations'):.0f}", f"{figure(after, 'drc_violations'):.0f}"))
rows.append(("DRC check", verdict(before_checks, "drc"), verdict(after_checks, "drc")))
rows.append(("LVS check", verdict(before_checks, "lvs"), verdict(after_checks, "lvs")))
rows.append(("router violations", f"{figure(before, 'router_violations'):.0f}", f"{figure(after, 'router_violations'):.0f}"))
rows.append(("die area (um2)", f"{figure(before, 'die_area_um2'):,.0f}", f"{figure(after, 'die_area_um2'):,.0f}"))
rows.append(("synthesized cells", f"{figure(before, 'synth_cells'):,.0f}", f"{figure(after, 'synth_cells'):,.0f}"))
rows.append(("placed cells", f"{figure(before, 'placed_cells'):,.0f}", f"{figure(after, 'placed_cells'):,.0f}"))
shown = {name for name in before["figures"] if "slack" in name and name.endswith("_ns")}
shown |= {"ir_drop_pct", "drc_violations", "router_violations", "die_area_um2", "synth_cells", "placed_cells"}


def value(report, name):
    if name not in report["figures"]:
        return "absent"
    number = report["figures"][name]
    if isinstance(number, dict):
        number = number.get("value")
    if not isinstance(number, (int, float)):
        return str(number)
    return f"{number:,.3f}" if abs(number) < 1000 else f"{number:,.0f}"


# Every other figure of either run, as the reports give it
for name in sorted((set(before["figures"]) | set(after["figures"])) - shown):
    rows.append((name, value(before, name), value(after, name)))
rows.append(("verdict", before["verdict"], after["verdict"]))

header = (f"{level} figure", *(labels if len(labels) == 2 else (before["name"], after["name"])))
widths = [max(len(row[i]) for row in rows + [header]) for i in range(3)]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
