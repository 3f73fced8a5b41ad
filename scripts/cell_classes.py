#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed cells and cell area of a layout by class
# ============================================================================
"""Usage: cell_classes.py LEVEL DEF SYNTH_NETLIST LIBERTY...

Prints one reStructuredText table row a class, then the totals. A cell
counts as synthesized logic when its name is in the synthesized netlist;
resized cells keep their names and are counted there as well, and their
number is given in the last column. Fill cells are left out and counted.
"""

import re
import sys
from collections import defaultdict

CLASSES = [
    ("hold delay cells", r"hold\d"),
    ("rebuffers", r"rebuffer\d"),
    ("remapped logic", r"remap\d"),
    ("limit buffers (fanout, slew, load, length)", r"(fanout|load_slew|max_cap|wire|split|clone)\d"),
    ("port buffers", r"(input|output)\d"),
    ("clock tree cells", r"(clkbuf_|clock_trunk|clock_delay_|clock_gate_\d+$|clkload)"),
    ("reset trunk", r"reset_trunk"),
    ("scan output gates", r"scan_out_gate"),
    ("antenna diodes", r"ANTENNA"),
]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def def_components(path):
    text = open(path).read()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def synth_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(", re.M)
    for match in pattern.finditer(open(path).read()):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    return cells


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    level, def_path, synth_path = sys.argv[1:4]
    areas = liberty_areas(sys.argv[4:])
    synthesized = synth_cells(synth_path)
    count = defaultdict(int)
    area = defaultdict(float)
    resized = 0
    fill = 0
    macros = 0
    for name, master in def_components(def_path):
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            fill += 1
            continue
        if master not in areas:
            macros += 1
            continue
        if re.match(r"sg13g2_tie(hi|lo)$", master):
            kind = "tie cells"
        elif name in synthesized:
            kind = "synthesized logic"
            if synthesized[name] != master:
                resized += 1
        else:
            kind = next((label for label, pattern in CLASSES if re.match(pattern, name)), "other added cells")
        count[kind] += 1
        area[kind] += areas[master]
    order = ["synthesized logic"] + [label for label, _ in CLASSES] + ["tie cells", "other added cells"]
    total = sum(count.values())
    total_area = sum(area.values())
    synth_total = sum(1 for master in synthesized.values() if master in areas)
    print(f"   {level}: {total:,} placed standard cells, {total_area:,.0f} um2; "
          f"{synth_total:,} standard cells in synthesis; {fill:,} fill cells and {macros} macros left out; "
          f"{resized:,} synthesized cells resized or remapped in place")
    for kind in order:
        if count[kind]:
            print(f"   {kind:<44} {count[kind]:>8,} {area[kind]:>12,.0f}")


if __name__ == "__main__":
    main()
