#!/usr/bin/env python3
# ============================================================================
# hold_summary.py : hold delay cells by path class
# ============================================================================
"""Usage: hold_summary.py TABLE

TABLE is the output of scripts/hold_cells.tcl. Prints one reStructuredText
row a path class: hold cells, chains, the median and largest clock arrival
difference (capture less launch, ns) and the least hold slack now (ns).
"""

import csv
import statistics
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no chains")
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    for name, group in sorted(by_class.items(), key=lambda item: -sum(int(r["cells"]) for r in item[1])):
        skews = [float(r["capture_ns"]) - float(r["launch_ns"]) for r in group if r["launch_ns"] and r["capture_ns"]]
        slacks = [float(r["slack_ns"]) for r in group if r["slack_ns"]]
        median = f"{statistics.median(skews):+.3f}" if skews else "not read"
        largest = f"{max(skews):+.3f}" if skews else "not read"
        least = f"{min(slacks):.3f}" if slacks else "not read"
        cells = sum(int(r["cells"]) for r in group)
        print(f"   {name:<18} {cells:>6} {len(group):>6} {median:>8} {largest:>8} {least:>8}")


if __name__ == "__main__":
    main()
