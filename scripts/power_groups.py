#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power of one level by group
# ============================================================================
"""Usage: power_groups.py LEVEL SIGNOFF_RUN_FOLDER

Reads the power run's per-instance table (power/instances.tsv) and the
activity that it was annotated with (activity/activity.tcl) and prints, as
reStructuredText rows, power by group in mW, the share of flip-flops whose
clock pin toggles less often than the clock, and each SRAM's enable duty.
Leakage is given as its own row and is also part of every group.
"""

import csv
import re
import sys
from collections import defaultdict

GROUPS = [
    ("SRAMs", lambda name, cell: cell.startswith("RM_")),
    ("clock network", lambda name, cell: "slgcp" in cell or "lgcp" in cell
        or re.match(r"(clkbuf_|clock_trunk|clock_delay_|clock_gate_\d+$|clkload)", name)),
    ("sequential cells", lambda name, cell: re.match(r"sg13g2_s?dfrb", cell)),
    ("delay and buffer cells", lambda name, cell: re.match(
        r"(hold|rebuffer|fanout|load_slew|max_cap|wire|split|clone|input|output|reset_trunk)\d*", name)),
    ("tie, fill and antenna cells", lambda name, cell: re.match(r"sg13g2_(tie|fill|decap|antenna)", cell)),
    ("hardened partitions", lambda name, cell: cell == "rfi_partition"),
    ("combinational logic", lambda name, cell: True),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, folder = sys.argv[1:]
    total = defaultdict(float)
    leakage = 0.0
    cells = {}
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            cells[name] = cell
            group = next(label for label, test in GROUPS if test(name, cell))
            total[group] += float(row["total_w"])
            leakage += float(row["leakage_w"])

    clock_rate = None
    clock_pins = {}
    enables = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(f"{folder}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            toggles, duty = float(match.group(2)), float(match.group(3))
            if pin == "clk":
                clock_rate = toggles
            elif pin.endswith(".CLK"):
                clock_pins[pin[:-4]] = toggles
            elif pin.endswith(".A_MEN"):
                enables[pin[:-6]] = duty
    if clock_rate is None:
        sys.exit("no activity for the clock port clk")

    print(f"   {level}: {sum(total.values()) * 1e3:.2f} mW")
    for label, _ in GROUPS:
        if total[label]:
            print(f"   {label:<28} {total[label] * 1e3:>8.2f}")
    print(f"   {'leakage (within the above)':<28} {leakage * 1e3:>8.3f}")

    flops = [name for name, cell in cells.items() if re.match(r"sg13g2_s?dfrb", cell)]
    missing = [name for name in flops if name not in clock_pins]
    if missing:
        sys.exit(f"no clock activity for {len(missing)} flip-flops, such as {missing[0]}")
    gated = sum(1 for name in flops if clock_pins[name] < 0.99 * clock_rate)
    print(f"   flip-flops clocked below the clock rate: {gated:,} of {len(flops):,} "
          f"({100.0 * gated / len(flops):.1f} %)")
    for name in sorted(enables):
        print(f"   SRAM {name}: enabled in {100.0 * enables[name]:.2f} % of the window")


if __name__ == "__main__":
    main()
