#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : pin, strap and SRAM tables of the integration notes
# ============================================================================
import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BLOCK = "rfi_partition"
SRAMS = 13
TEST_PINS = [("A_BIST_EN",), ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
             ("A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"), ("A_DLY",), ("A_BM",)]
# Pins nearer than this along an edge belong to one run.
RUN_GAP = 20.0
EDGE_NAMES = {"W": "west", "E": "east", "S": "south", "N": "north"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Section of the integration notes that holds each table
SECTIONS = {"top-pins": "Pins", "partition-pins": "Pins", "top-straps": "Power", "partition-straps": "Power",
            "srams": "Memories"}
# Top levels and the part of the notes that holds their tables: the four-lane
# tables stand in the numbered sections themselves, those of a derivative in
# the subsections of its own section. The weight hold ECO moves no pin, so
# it is held to the four-lane tables.
PARTS = {"vsetin_rfi": None, "vsetin_rfi_eco": None, "vsetin_rfi_l2": "Two-lane derivative"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}", file=sys.stderr)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def_pins(path):
    """Signal pins as {name: (layer, box)} and supply shapes as {net: [(layer, box)]}, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    signals, supplies = {}, defaultdict(list)
    for entry in re.split(r"\n\s+- ", section)[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place is None or place.group(3) != "N":
            fail(f"{path}: pin {name} is not placed in orientation N")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, tuple(round((int(v) + offset) / units, 3) for v, offset in ((a, x), (b, y), (c, x), (d, y))))
                  for layer, a, b, c, d in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        elif "+ SPECIAL" in entry:
            supplies[name] += shapes
        else:
            signals[name] = shapes[0]
    return die, signals, supplies


def read_lef_pins(path, macro):
    """Outline and pins of one LEF macro, in the same form as read_def_pins."""
    text = open(path).read()
    body = re.search(r"MACRO %s\n(.*?)\nEND %s" % (macro, macro), text, re.S)
    if body is None:
        fail(f"{path}: no macro {macro}")
        return [0, 0, 0, 0], {}, {}
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    signals, supplies = {}, defaultdict(list)
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        shapes, layer = [], None
        for line in pin.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(v), 3) for v in found.groups())))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        elif re.search(r"USE (POWER|GROUND)", pin):
            supplies[name] = shapes
        else:
            signals[name] = shapes[0]
    return [0.0, 0.0, width, height], signals, supplies


# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = [("W", x0 - die[0]), ("E", die[2] - x1), ("S", y0 - die[1]), ("N", die[3] - y1)]
    side, distance = min(sides, key=lambda s: s[1])
    return side if distance < 0.01 else None


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def label(names):
    base = re.sub(r"\[\d+\]$", "", names[0])
    bits = sorted(b for b in map(bit_of, names) if b is not None)
    if len(names) == 1:
        return names[0]
    if all(n.startswith(base + "[") for n in names) and bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]"
    return f"{names[0].split('_')[0]}_* ({len(names)})"


def pin_rows(signals, die, group_of, orders=True):
    groups = defaultdict(list)
    for name, (layer, box) in signals.items():
        side = edge_of(box, die)
        if side is None:
            fail(f"pin {name} is not on the die edge")
            continue
        across = (box[1] + box[3]) / 2 if side in "WE" else (box[0] + box[2]) / 2
        groups[(group_of(name), side, layer)].append((across, name))

    rows = []
    for (group, side, layer), pins in groups.items():
        pins.sort()
        runs = [[pins[0]]]
        for before, after in zip(pins, pins[1:]):
            if after[0] - before[0] > RUN_GAP:
                runs.append([])
            runs[-1].append(after)
        for run in runs:
            places = [p[0] for p in run]
            names = [p[1] for p in run]
            steps = [round(b - a, 2) for a, b in zip(places, places[1:])]
            bits = [bit_of(n) for n in names]
            direction = "north" if side in "WE" else "east"
            if len(run) == 1:
                order = "single"
            elif None not in bits and bits == sorted(bits):
                order = f"bit 0 to {direction}"
            else:
                order = "mixed"
            rows.append((places[0], label(names), len(run), EDGE_NAMES[side], layer,
                         f"{places[0]:.2f}", f"{places[-1]:.2f}",
                         f"{min(steps):.2f}" if steps else "none", order))
    rows.sort(key=lambda r: ("WESN".index(r[3][0].upper()), r[0]))
    return [r[1:] if orders else r[1:-1] for r in rows]


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    line = lambda cells: " ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def block(name, inputs, header, rows):
    return (f".. table generated: {name}\n   by scripts/integration_tables.py from {', '.join(inputs)}\n\n"
            + table(header, rows))


def top_group(name):
    if name.startswith("apb_"):
        return "apb"
    return re.sub(r"\[\d+\]$", "", name)


def block_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("smp_", "inv_", "rbk_", "sts_", "scan_", "out_"):
        if base.startswith(prefix):
            return prefix
    return base


PIN_HEADER = ("ports", "pins", "edge", "layer", "from (um)", "to (um)", "pitch (um)", "order")


def strap_rows(supplies):
    rows = []
    for net in sorted(supplies):
        straps = defaultdict(list)
        for layer, (x0, y0, x1, y1) in supplies[net]:
            if x1 - x0 > 100 * (y1 - y0):
                straps[(layer, "west to east", round(y1 - y0, 3))].append(((y0 + y1) / 2, x0, x1))
            elif y1 - y0 > 100 * (x1 - x0):
                straps[(layer, "south to north", round(x1 - x0, 3))].append(((x0 + x1) / 2, y0, y1))
        if not straps:
            fail(f"supply {net} has no strap")
        for (layer, direction, width), found in sorted(straps.items()):
            found = sorted(set(found))
            ends = sorted(set((round(a, 2), round(b, 2)) for _, a, b in found))
            centres = [c for c, _, _ in found]
            steps = sorted(set(round(b - a, 2) for a, b in zip(centres, centres[1:])))
            rows.append((net, layer, direction, f"{width:.2f}", len(found), f"{centres[0]:.2f}", f"{centres[-1]:.2f}",
                         ", ".join(f"{s:.2f}" for s in steps) or "none",
                         ", ".join(f"{a:.2f} to {b:.2f}" for a, b in ends)))
    return rows


STRAP_HEADER = ("net", "layer", "direction", "width (um)", "straps", "first (um)", "last (um)", "pitch (um)",
                "runs from-to (um)")


# ----------------------------------------------------------------------------
# SRAM ties
# ----------------------------------------------------------------------------
def tie_values(graph, pins):
    """One summary per test pin group (the tied value, else "not tied"), and the cells that tie them."""
    cells, ties = [], set()
    for group in TEST_PINS:
        values = set()
        for pin in group:
            for bit in pins.get(pin, [None]):
                value = graph.constant(bit) if bit is not None else None
                values.add("not tied" if value is None else str(value))
                found = graph.driver(bit) if bit is not None else None
                if value is not None:
                    ties.add(found[0].replace("sg13g2_", "") if found else "literal")
        cells.append(", ".join(sorted(values)))
    reached = "yes" if "not tied" in " ".join(cells) else "no"
    return [*cells, ", ".join(sorted(ties)), reached]


def sram_rows(top_path, block_path):
    block = scan_shift.read_netlist(block_path).get(BLOCK)
    top = scan_shift.read_netlist(top_path).get("vsetin_rfi")
    if block is None or top is None:
        fail("a netlist holds no module of its level")
        return []
    block_graph = scan_shift.Graph(block, {})
    top_graph = scan_shift.Graph(top, block.ports)

    rows = []
    inner = [(name, pins) for cell, name, pins in block.instances if cell == MACRO]
    for cell, name, pins in top.instances:
        if cell == MACRO:
            rows.append((name, "top", *tie_values(top_graph, pins)))
        elif cell == BLOCK:
            for macro_name, macro_pins in inner:
                rows.append((f"{name}/{macro_name}", "partition", *tie_values(block_graph, macro_pins)))
    if len(rows) != SRAMS:
        fail(f"{len(rows)} SRAM instances found, {SRAMS} expected")
    for row in rows:
        if row[-1] != "no":
            fail(f"{row[0]}: a test pin is not tied to a constant")
    return sorted(rows, key=lambda r: (r[1] != "top", r[0]))


SRAM_HEADER = ("instance", "level", "A_BIST_EN", "A_BIST_CLK, MEN, WEN, REN", "A_BIST_ADDR, DIN, BM", "A_DLY", "A_BM",
               "tie cells", "reachable")


# ----------------------------------------------------------------------------
# Tables of the integration notes
# ----------------------------------------------------------------------------
MARKER = re.compile(r"\.\. table generated: (\S+)\s*$")
SECTION = re.compile(r"(\d+) (\S.*)$")
SUBSECTION = re.compile(r"(\d+)\.(\d+) (\S.*)$")
RULE = re.compile(r"=+( +=+)*\s*$")


def split_row(line, columns):
    return [line[start:end].strip() for start, end in zip(columns, columns[1:] + [None])]


def heading(lines, number, pattern, underline):
    line = lines[number]
    below = lines[number + 1] if number + 1 < len(lines) else ""
    return pattern.match(line) and re.fullmatch(underline + "+", below) and len(below) >= len(line)


def read_document(path, part):
    """Each marked table of one part as {name: (heading, title, marker line, [(line number, cells)], (first, last))}.

    The heading is the section's (part None) or that of the subsection of the part's own section that holds
    the table, and first and last are the indexes of the marker and of the table's closing rule."""
    lines = open(path).read().splitlines()
    tables, section, subsection = {}, None, None
    for number, line in enumerate(lines):
        if heading(lines, number, SECTION, "="):
            section, subsection = line, None
        elif heading(lines, number, SUBSECTION, "-"):
            subsection = line

        found = MARKER.match(line)
        if found is None:
            continue
        section_title = SECTION.match(section).group(2) if section else None
        if (section_title if section_title in PARTS.values() else None) != part:
            continue
        name = found.group(1)
        if name not in SECTIONS:
            fail(f"{path} line {number + 1}: unknown table {name}")
            continue
        if name in tables:
            fail(f"{path} line {number + 1}: table {name} is marked twice")
            continue

        # Table below the marker's comment
        start = number + 1
        while start < len(lines) and (lines[start].startswith(" ") or not lines[start].strip()):
            start += 1
        rules = []
        for index in range(start, len(lines)):
            if not RULE.match(lines[index]):
                if index == start:
                    break
                continue
            rules.append(index)
            if len(rules) == 3:
                break
        if len(rules) != 3:
            fail(f"{path} line {number + 1}: no whole table under the marker of {name}")
            continue
        columns = [m.start() for m in re.finditer(r"=+", lines[rules[0]])]
        rows = [(index + 1, split_row(lines[index], columns)) for index in range(rules[0] + 1, rules[2])
                if index != rules[1] and lines[index].strip()]
        heading_line = section if part is None else subsection
        title = None
        if heading_line:
            title = (SECTION if part is None else SUBSECTION).match(heading_line).groups()[-1]
        tables[name] = (heading_line, title, number + 1, rows, (number, rules[2]))
    return tables


def check_document(path, part, generated):
    found = read_document(path, part)
    where_part = f"section {part} of {path}" if part else path
    for name, header, rows in generated:
        if name not in found:
            fail(f"table {name}: no marker '.. table generated: {name}' in {where_part}")
            continue

        heading_line, title, marker, held, _ = found[name]
        passed = title == SECTIONS[name]
        if not passed:
            fail(f"table {name}: stands under '{heading_line or 'no heading'}' of {path} (line {marker}), "
                 f"belongs under {SECTIONS[name]}")

        wanted = [[str(cell) for cell in row] for row in [header, *rows]]
        for index, (mine, theirs) in enumerate(itertools.zip_longest(held, wanted)):
            if mine is not None and mine[1] == theirs:
                continue
            row = "header" if index == 0 else f"row {index}"
            where = f"line {mine[0]}" if mine else f"after line {held[-1][0] if held else marker}"
            document = " | ".join(mine[1]) if mine else "nothing"
            layout = " | ".join(theirs) if theirs else "nothing"
            fail(f"table {name}: {row} differs at {path} {where}, document '{document}', layout '{layout}'")
            passed = False
            break
        if passed:
            print(f"PASS  table {name}: {len(rows)} rows agree with {path} (line {marker})", file=sys.stderr)


def update_document(path, part, blocks):
    """Writes each generated table of the part over the one under its marker."""
    lines = open(path).read().splitlines()
    known = len(failures)
    found = read_document(path, part)
    missing = [name for name in blocks if name not in found]
    if missing or len(failures) > known:
        fail(f"{path}: not written, since its markers are not whole (missing {', '.join(missing) or 'none'})")
        return
    for name in sorted(blocks, key=lambda name: -found[name][4][0]):
        first, last = found[name][4]
        lines[first:last + 1] = blocks[name].splitlines()
    with open(path, "w") as document:
        document.write("\n".join(lines) + "\n")
    print(f"NOTE  {len(blocks)} tables written into {path}", file=sys.stderr)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="top final DEF")
    parser.add_argument("--lef", required=True, help="top LEF abstract")
    parser.add_argument("--block-lef", required=True, help="partition LEF abstract")
    parser.add_argument("--netlist", required=True, help="top final netlist")
    parser.add_argument("--block-netlist", required=True, help="partition final netlist")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "integration.rst"),
                        help="integration notes that hold the tables (default doc/integration.rst)")
    parser.add_argument("--level", default="vsetin_rfi", help="top level, which chooses the part of the notes")
    parser.add_argument("--update", action="store_true",
                        help="write the tables into the notes in place of the marked ones, then check them")
    args = parser.parse_args()

    if args.level not in PARTS:
        fail(f"level {args.level} has no part of the notes; known are {', '.join(PARTS)}")
        return 1
    part = PARTS[args.level]

    paths = [args.def_path, args.lef, args.block_lef, args.netlist, args.block_netlist, args.doc]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"input {path} missing")
    if failures:
        return 1

    # Top pins, checked against the abstract
    die, signals, supplies = read_def_pins(args.def_path)
    _, lef_signals, lef_supplies = read_lef_pins(args.lef, "vsetin_rfi")
    for name in sorted(set(signals) | set(lef_signals)):
        if name not in signals or name not in lef_signals:
            fail(f"pin {name} is in only one of the DEF and the abstract")
        elif signals[name][0] != lef_signals[name][0] or any(
                abs(a - b) > 0.001 for a, b in zip(signals[name][1], lef_signals[name][1])):
            fail(f"pin {name} differs between the DEF and the abstract")
    for net in set(supplies) | set(lef_supplies):
        if sorted(supplies.get(net, [])) != sorted(lef_supplies.get(net, [])):
            fail(f"supply {net} differs between the DEF and the abstract")

    generated = [("top-pins", [args.def_path, args.lef], PIN_HEADER, pin_rows(signals, die, top_group)),
                 ("top-straps", [args.def_path, args.lef], STRAP_HEADER, strap_rows(supplies))]

    # Partition pins from its abstract
    outline, block_signals, block_supplies = read_lef_pins(args.block_lef, BLOCK)
    generated += [("partition-pins", [args.block_lef], PIN_HEADER[:-1],
                   pin_rows(block_signals, outline, block_group, orders=False)),
                  ("partition-straps", [args.block_lef], STRAP_HEADER, strap_rows(block_supplies)),
                  ("srams", [args.netlist, args.block_netlist], SRAM_HEADER,
                   sram_rows(args.netlist, args.block_netlist))]
    blocks = {name: block(name, inputs, header, rows) for name, inputs, header, rows in generated}
    for name in blocks:
        print(blocks[name] + "\n")

    # The notes take only tables that passed the layout's own checks.
    if args.update:
        if failures:
            fail(f"{args.doc} not written, since the layout checks above failed")
            return 1
        update_document(args.doc, part, blocks)
    check_document(args.doc, part, [(name, header, rows) for name, _, header, rows in generated])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
