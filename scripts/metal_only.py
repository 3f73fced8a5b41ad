#!/usr/bin/env python3
# ============================================================================
# metal_only.py : metal-only comparison of two releases of a layout
# ============================================================================
import argparse
import os
import re
import shutil
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Routing stack of IHP SG13G2 in GDS layer numbers, bottom up. Every datatype
# of these numbers belongs to the layer.
STACK = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30),
         ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125),
         ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134)]
FREE_LAYERS = {"TopMetal1", "TopVia2", "TopMetal2"}
STACK_NUMBERS = {number: name for name, number in STACK}
STACK_NAMES = dict(STACK)

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 20
# Texts enter the XOR as 2 nm squares, so a moved or added label shows.
TEXT_SIZE = 1


class Level:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.sections = []
        self.timing = []
        self.changed = 0
        self.rerouted = 0
        self.outside = 0

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")
        print(f"FAIL  {self.name} {check}: {text}", flush=True)

    def section(self, title, lines):
        self.sections.append((title, lines))


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"{path} is missing or unreadable")
    return path


class InputError(Exception):
    pass


def micron(value, units):
    return f"{value / units:.3f}"


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.declared = None
        self.components = {}
        self.order = []


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("no '- name master'")
    name, master = tokens[1], tokens[2]
    status, location, orient = "UNPLACED", None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            group = tokens[index + 2:index + 7]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise ValueError(f"bad {key} location")
            status, location, orient = key, (int(group[1]), int(group[2])), group[4]
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key == "HALO":
            index += 7 if tokens[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError(f"unknown attribute + {key}")
        if index > len(tokens):
            raise ValueError(f"truncated + {key}")
    return name, (master, status, location, orient)


def read_def(path, level, tag):
    design = Design()
    statement, inside, finished = [], False, False
    with open(readable(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    design.declared = int(words[1])
                    inside = True
                continue
            if line.lstrip().startswith("#"):
                continue
            if line.split()[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            statement += line.replace(";", " ; ").split()
            if statement and statement[-1] == ";":
                try:
                    name, fields = parse_component(statement[:-1])
                except (ValueError, IndexError) as error:
                    level.fail("components", f"{tag} DEF line {number} not parsed ({error}): {line.strip()}")
                    statement = []
                    continue
                if name in design.components:
                    level.fail("components", f"{tag} DEF lists {name} twice")
                design.components[name] = fields
                design.order.append(name)
                statement = []

    if design.units is None or design.die is None:
        level.fail("components", f"{tag} DEF {path} has no UNITS or DIEAREA")
    if not finished:
        level.fail("components", f"{tag} DEF {path} has no complete COMPONENTS section")
    elif statement:
        level.fail("components", f"{tag} DEF statement not closed before END COMPONENTS")
    elif design.declared != len(design.order):
        level.fail("components", f"{tag} DEF declares {design.declared} components and lists {len(design.order)}")
    return design


def placement_text(fields, units):
    master, status, location, orient = fields
    if location is None:
        return f"{master} {status}"
    return f"{master} {status} ({micron(location[0], units)}, {micron(location[1], units)}) {orient}"


def compare_components(level, before, after):
    if before.units != after.units or before.die != after.die:
        level.fail("components", f"UNITS or DIEAREA differ: {before.units} {before.die} against {after.units} {after.die}")
    units = before.units or 1000
    differences = []
    for name in before.order:
        if name not in after.components:
            differences.append(f"{name}: removed ({placement_text(before.components[name], units)})")
        elif before.components[name] != after.components[name]:
            differences.append(f"{name}: {placement_text(before.components[name], units)} became "
                               f"{placement_text(after.components[name], units)}")
    for name in after.order:
        if name not in before.components:
            differences.append(f"{name}: added ({placement_text(after.components[name], units)})")

    lines = [f"Before: {len(before.order)} components, after: {len(after.order)} components, "
             f"{len(differences)} differ."]
    if differences:
        level.fail("components", f"{len(differences)} differ, first {differences[0]}")
        lines += ["", f"The first {SHOWN} differences are listed below." if len(differences) > SHOWN
                  else "The differences are listed below.", ""]
        lines += [f"- {text}" for text in differences[:SHOWN]]
    level.section("Components", lines)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A comment ahead of the first statement that carries a version or a date is
# a stamp of the writer and is left out of the comparison.
STAMP = re.compile(r"\d+\.\d+|\d{4}-\d\d-\d\d|\d\d:\d\d|\b(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b")


def netlist_lines(path):
    with open(readable(path)) as stream:
        lines = stream.read().splitlines()
    stamps = []
    for index, line in enumerate(lines):
        text = line.strip()
        if not text:
            continue
        if not text.startswith("//"):
            break
        if STAMP.search(text):
            stamps.append(index)
    return [(index + 1, line) for index, line in enumerate(lines) if index not in stamps], len(stamps)


# Escaped names run to the next white space and may hold ';' or '//', so they
# are taken whole ahead of comments and statement ends.
NETLIST_TOKEN = re.compile(r'\\\S*|//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"|;|[^\\/";]+|/', re.S)
ENDMODULE = re.compile(r"\bendmodule\b")
MODULE = re.compile(r"\s*(?:`[^\n]*\n\s*)*module\s+(\\\S+|[\w$]+)")


def netlist_statements(path):
    lines, stamps = netlist_lines(path)
    text = "\n".join(line for _, line in lines)
    modules, order = {}, []
    module, pending = "", []

    def close(terminator):
        nonlocal module
        raw = "".join(pending)
        pending.clear()
        statement = " ".join(raw.split())
        if not statement and not terminator:
            return
        statement += terminator
        match = MODULE.match(raw)
        if match:
            module = match.group(1)
            order.append(module)
        modules.setdefault(module, []).append(statement)

    for match in NETLIST_TOKEN.finditer(text):
        token = match.group()
        if token == ";":
            close(";")
        elif token[0] in "\\/\"":
            pending.append(token)
        else:
            parts = ENDMODULE.split(token)
            for part in parts[:-1]:
                pending.append(part)
                close("")
                modules.setdefault(module, []).append("endmodule")
                module = ""
            pending.append(parts[-1])
    close("")
    return modules, order, stamps


def clip(statement, size=160):
    return statement if len(statement) <= size else statement[:size] + " ..."


def compare_netlists(level, before_path, after_path):
    before, before_order, before_stamps = netlist_statements(before_path)
    after, after_order, after_stamps = netlist_statements(after_path)
    before_count = sum(len(statements) for statements in before.values())
    after_count = sum(len(statements) for statements in after.values())
    lines = [f"Before: {before_count} statements in {len(before_order)} modules, after: {after_count} "
             f"statements in {len(after_order)} modules, {before_stamps} and {after_stamps} stamped header "
             f"lines left out. The statements of each module are compared as multisets, with runs of "
             f"white space made single.", ""]

    only = []
    for module in sorted(set(before) | set(after)):
        missing = Counter(before.get(module, [])) - Counter(after.get(module, []))
        added = Counter(after.get(module, [])) - Counter(before.get(module, []))
        shown = module or "(outside modules)"
        only += [("before", shown, statement, count) for statement, count in missing.items()]
        only += [("after", shown, statement, count) for statement, count in added.items()]

    if only:
        before_only = sum(count for tag, _, _, count in only if tag == "before")
        after_only = sum(count for tag, _, _, count in only if tag == "after")
        tag, module, statement, _ = only[0]
        level.fail("netlist", f"{before_only} statements only before and {after_only} only after, "
                              f"first in {module} only {tag}: ``{clip(statement, 80)}``")
        lines += [f"{before_only} statements are found only before and {after_only} only after. "
                  f"The first ones are listed below.", ""]
        lines += [f"- only {tag}, {module}{f' ({count} times)' if count > 1 else ''}: ``{clip(statement)}``"
                  for tag, module, statement, count in only[:SHOWN]]
    elif before_order == after_order and before == after:
        lines.append("Both netlists hold the same statements in the same order.")
    else:
        lines.append("Both netlists hold the same statements, in another order.")
    level.section("Netlist", lines)


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(readable(path)).iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    return names


def check_stack(level, names, path):
    numbers = {}
    for (number, datatype), name in names.items():
        numbers.setdefault(name.split(".")[0], set()).add(number)
    problems = []
    for layer, number in STACK:
        if numbers.get(layer) != {number}:
            problems.append(f"{layer} is {sorted(numbers.get(layer, []))} in the kit, {number} here")
    for (number, datatype), name in names.items():
        if number in STACK_NUMBERS and name.split(".")[0] != STACK_NUMBERS[number]:
            problems.append(f"{number}/{datatype} is {name} in the kit")
    for problem in problems:
        level.fail("layers", problem)
    level.section("Layer list", [f"The stack below was checked against {path}: "
                                 f"{'no difference' if not problems else ', '.join(problems)}.", ""]
                  + table(["layer", "GDS", "rule"],
                          [(layer, number, "free" if layer in FREE_LAYERS else "edge band")
                           for layer, number in STACK]))


# ----------------------------------------------------------------------------
# Routes of rerouted nets
# ----------------------------------------------------------------------------
# Wires are drawn at their layer's width, or the net's non-default width, and
# carry half that width past each end unless the DEF gives the extension. Vias
# take their exact shapes from the DEF VIAS section or the technology LEF.
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS",
              "NONDEFAULTRULE", "SPACING", "ARRAY", "BEGINEXT"}
TRANSFORMS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
              "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Technology:
    def __init__(self):
        self.widths = {}
        self.vias = {}


def read_tech_lef(path):
    technology = Technology()
    block, name, current = None, None, None
    widths, routing = {}, set()
    with open(readable(path)) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in LEF_BLOCKS:
                    block = keyword
                    name = words[1] if keyword not in ("UNITS", "PROPERTYDEFINITIONS") else keyword
                    current = None
                    if block == "VIA":
                        technology.vias[name] = []
                continue
            if keyword == "END" and len(words) >= 2 and words[1] == name:
                block = None
            elif block == "LAYER" and keyword == "TYPE" and words[1:2] == ["ROUTING"]:
                routing.add(name)
            elif block == "LAYER" and keyword == "WIDTH" and len(words) == 3 and name not in widths:
                widths[name] = float(words[1])
            elif block == "VIA" and keyword == "LAYER":
                current = words[1]
            elif block == "VIA" and keyword in ("RECT", "POLYGON"):
                values = words[1:-1]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                values = [float(value) for value in values]
                xs, ys = values[0::2], values[1::2]
                technology.vias[name].append((current, (min(xs), min(ys), max(xs), max(ys))))
            elif block == "VIA" and keyword == "VIARULE":
                raise InputError(f"{path}: generated via {name} is not read")
    technology.widths = {layer: width for layer, width in widths.items() if layer in routing}
    return technology


def generated_via(parameters):
    width, height = parameters["CUTSIZE"]
    spacing_x, spacing_y = parameters["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = parameters["ENCLOSURE"]
    rows, columns = parameters.get("ROWCOL", (1, 1))
    origin_x, origin_y = parameters.get("ORIGIN", (0, 0))
    offsets = parameters.get("OFFSET", (0, 0, 0, 0))
    bottom, cut, top = parameters["LAYERS"]
    span_x = columns * width + (columns - 1) * spacing_x
    span_y = rows * height + (rows - 1) * spacing_y
    left, lower = origin_x - span_x // 2, origin_y - span_y // 2
    shapes = [(bottom, (left - bottom_x + offsets[0], lower - bottom_y + offsets[1],
                        left + span_x + bottom_x + offsets[0], lower + span_y + bottom_y + offsets[1])),
              (top, (left - top_x + offsets[2], lower - top_y + offsets[3],
                     left + span_x + top_x + offsets[2], lower + span_y + top_y + offsets[3]))]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (width + spacing_x)
            y = lower + row * (height + spacing_y)
            shapes.append((cut, (x, y, x + width, y + height)))
    return shapes


def parse_def_via(tokens):
    # Generated vias keep every cut, as if no PATTERN left any out
    sizes = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}
    name, shapes, parameters = tokens[1], [], {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            if tokens[index:index + 2] == ["+", "MASK"]:
                index += 3
            values = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in ("(", ")"):
                    values.append(int(tokens[index]))
                index += 1
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key == "VIARULE" or key == "PATTERN":
            index += 3
        elif key == "LAYERS":
            parameters[key] = tokens[index + 2:index + 5]
            index += 5
        elif key in sizes:
            parameters[key] = [int(word) for word in tokens[index + 2:index + 2 + sizes[key]]]
            index += 2 + sizes[key]
        else:
            raise ValueError(f"unknown via attribute + {key}")
    if parameters:
        shapes += generated_via(parameters)
    return name, shapes


def def_statements(lines, section):
    tokens, start = [], None
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["END", section]:
            if tokens:
                raise InputError(f"statement from line {start} not closed before END {section}")
            return
        if not tokens:
            start = number
        tokens += line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
    raise InputError(f"no END {section}")


def box_of(layer, x1, y1, x2, y2):
    return layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def route_boxes(tokens, widths, rules, rule, vias):
    boxes, wires, placed = [], 0, 0
    index = 0
    while index < len(tokens):
        if tokens[index] != "+" or tokens[index + 1] not in ROUTING:
            if tokens[index] == "+" and tokens[index + 1] in ("SUBNET", "VPIN"):
                raise ValueError(f"+ {tokens[index + 1]} is not read")
            index += 1
            continue
        index += 2
        layer, width, last = None, None, None
        while index < len(tokens) and tokens[index] != "+":
            word = tokens[index]
            if word == "NEW" or layer is None:
                index += 1 if word == "NEW" else 0
                layer, last = tokens[index], None
                if layer not in widths:
                    raise ValueError(f"{layer} is no routing layer of the LEF")
                width = rule.get(layer, widths[layer])
                index += 1
                if tokens[index] == "TAPER":
                    width = widths[layer]
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    width = rules[tokens[index + 1]].get(layer, widths[layer])
                    index += 2
                elif tokens[index] == "STYLE":
                    raise ValueError("STYLE wiring is not read")
            elif word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if last is not None:
                    half = width // 2
                    if last[1] == y:
                        (low, low_extension), (high, high_extension) = sorted(((last[0], last[2]), (x, extension)))
                        boxes.append(box_of(layer, low - low_extension, y - half, high + high_extension, y + half))
                    elif last[0] == x:
                        (low, low_extension), (high, high_extension) = sorted(((last[1], last[2]), (y, extension)))
                        boxes.append(box_of(layer, x - half, low - low_extension, x + half, high + high_extension))
                    else:
                        raise ValueError(f"diagonal wire on {layer} to ({x} {y})")
                    wires += 1
                last = (x, y, extension)
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]), width // 2)
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                boxes.append(box_of(layer, last[0] + values[0], last[1] + values[1],
                                    last[0] + values[2], last[1] + values[3]))
                wires += 1
                index += 7
            elif word in vias:
                index += 1
                orient = db.Trans.R0
                if index < len(tokens) and tokens[index] in TRANSFORMS:
                    orient = TRANSFORMS[tokens[index]]
                    index += 1
                shift = db.Trans(orient, db.Vector(last[0], last[1]))
                for via_layer, box in vias[word]:
                    moved = db.Box(*box).transformed(shift)
                    boxes.append((via_layer, (moved.left, moved.bottom, moved.right, moved.top)))
                # Wiring after a via goes on in the via's other metal
                others = [via_layer for via_layer, _ in vias[word] if via_layer in widths and via_layer != layer]
                if others:
                    layer = others[0]
                    width = rule.get(layer, widths[layer])
                placed += 1
            else:
                raise ValueError(f"'{word}' is neither a point, a RECT nor a known via")
    return boxes, wires, placed


class Routes:
    def __init__(self):
        self.units = None
        self.boxes = {}
        self.counts = {}


def read_routes(path, wanted, technology, tag):
    routes = Routes()
    rules, vias = {}, {}
    with open(readable(path)) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                routes.units = int(words[3])
                widths = {layer: round(width * routes.units) for layer, width in technology.widths.items()}
                vias = {name: [(layer, tuple(round(value * routes.units) for value in box))
                               for layer, box in shapes] for name, shapes in technology.vias.items()}
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS") and routes.units is None:
                raise InputError(f"{tag} DEF {path} has no UNITS ahead of line {number}")
            elif words[0] == "VIAS":
                for start, tokens in def_statements(lines, "VIAS"):
                    try:
                        name, shapes = parse_def_via(tokens)
                    except (ValueError, IndexError) as error:
                        raise InputError(f"{tag} DEF via from line {start} not parsed ({error})")
                    vias[name] = shapes
            elif words[0] == "NONDEFAULTRULES":
                for start, tokens in def_statements(lines, "NONDEFAULTRULES"):
                    rule = rules.setdefault(tokens[1], {})
                    for index, word in enumerate(tokens[:-3]):
                        if word == "LAYER" and tokens[index + 2] == "WIDTH":
                            rule[tokens[index + 1]] = int(tokens[index + 3])
            elif words[0] == "NETS":
                break
        else:
            raise InputError(f"{tag} DEF {path} has no NETS section")

        # Only the statements of the listed nets are split into tokens
        collecting, tokens, start = None, [], None
        for number, line in lines:
            if collecting is None:
                words = line.split(None, 2)
                if words[:2] == ["END", "NETS"]:
                    break
                if len(words) < 2 or words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                if name not in wanted:
                    continue
                if name in routes.counts:
                    raise InputError(f"{tag} DEF lists net {name} twice")
                collecting, tokens, start = name, [], number
            tokens += line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            if tokens[-1] != ";":
                continue
            try:
                rule_name = next((tokens[index + 2] for index in range(len(tokens) - 2)
                                  if tokens[index:index + 2] == ["+", "NONDEFAULTRULE"]), None)
                boxes, wires, placed = route_boxes(tokens[:-1], widths, rules, rules[rule_name] if rule_name else {},
                                                   vias)
            except (ValueError, IndexError, KeyError, TypeError) as error:
                raise InputError(f"{tag} DEF net {collecting} from line {start} not parsed ({error!r})")
            routes.counts[collecting] = (wires, placed)
            for layer, box in boxes:
                routes.boxes.setdefault(layer, []).append(box)
            collecting = None
        else:
            raise InputError(f"{tag} DEF {path} has no END NETS")
    return routes


def read_rerouted(path):
    names = []
    with open(readable(path)) as stream:
        for line in stream:
            name = line.strip().replace("\\", "")
            if name and name not in names:
                names.append(name)
    return names


def rerouted_regions(level, args):
    names = read_rerouted(args.rerouted)
    technology = read_tech_lef(args.tech_lef)
    counts, regions = {}, {}
    for tag, path in (("before", args.before_def), ("after", args.after_def)):
        routes = read_routes(path, set(names), technology, tag)
        counts[tag] = routes.counts
        for name in names:
            if name not in routes.counts:
                level.fail("rerouted", f"{name} is not a net of the {tag} DEF")
        for layer, boxes in routes.boxes.items():
            if layer not in STACK_NAMES:
                raise InputError(f"{tag} DEF draws a listed net on {layer}, outside the routing stack")
            region = regions.setdefault(STACK_NAMES[layer], db.Region())
            region.insert([db.Box(*box) for box in boxes])

    lines = [f"The nets listed in {args.rerouted} were routed again by the ECO. A difference below "
             f"TopMetal1 outside the edge band is accepted on the drawing datatype where it lies within "
             f"the wires and vias of these nets in either DEF. Wires are drawn at the width of their layer "
             f"in {args.tech_lef}, or of the net's non-default rule, and vias with their own shapes.", ""]
    if names:
        lines += ["The wires and vias of each net are counted below.", ""]
        lines += table(["net", "wires before", "vias before", "wires after", "vias after"],
                       [(name, *counts["before"].get(name, ("none", "none")),
                         *counts["after"].get(name, ("none", "none"))) for name in names])
    else:
        lines.append("The list is empty.")
    level.section("Rerouted nets", lines)
    return names, regions


# ----------------------------------------------------------------------------
# GDS XOR
# ----------------------------------------------------------------------------
def read_gds(path):
    layout = db.Layout()
    layout.read(readable(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_region(layout, top, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def remove_blocks(level, args, layouts):
    # The block's cell goes with its instances and every child that nothing
    # else uses, so standard cells shared with the top stay in place.
    rows = []
    for name in args.block_cell:
        row = [name]
        for tag, layout in layouts:
            cell = layout.cell(name)
            if cell is None:
                level.fail("blocks", f"block cell {name} is missing from the {tag} GDS")
                row.append("missing")
                continue
            row.append(sum(1 for _ in cell.each_parent_inst()))
            layout.prune_cell(cell.cell_index(), -1)
        rows.append(row)
    if rows:
        level.section("Hardened blocks", [
            "The contents of each block cell below are removed from both layouts ahead of the XOR, "
            "because they are compared at the block's own level. The placement of its instances is "
            "covered by the components of the DEF.", ""]
            + table(["block cell", "instances before", "instances after"], rows))


def compare_gds(level, args, die, names, routes):
    started = time.time()
    before, before_top = read_gds(args.before_gds)
    after, after_top = read_gds(args.after_gds)
    level.timing.append(("GDS read", time.time() - started))
    if before.dbu != after.dbu:
        level.fail("gds", f"database units differ: {before.dbu} against {after.dbu}")
        return
    if before_top.name != after_top.name:
        level.fail("gds", f"top cells differ: {before_top.name} against {after_top.name}")
    dbu = before.dbu
    remove_blocks(level, args, (("before", before), ("after", after)))

    store = db.DeepShapeStore()
    store.threads = args.threads
    store.text_enlargement = TEXT_SIZE

    # Accepted band along the south and north edges, on both sides of each
    band = round(args.edge_band / dbu)
    left, bottom, right, top = (round(value / args.def_units / dbu) for value in die)
    band_region = db.Region()
    band_region.insert(db.Box(left - band, bottom - band, right + band, bottom + band))
    band_region.insert(db.Box(left - band, top - band, right + band, top + band))

    scale = 1 / (args.def_units * dbu)
    if abs(scale - 1) > 1e-9:
        routes = {number: region.transformed(db.ICplxTrans(scale)) for number, region in routes.items()}

    keys = sorted({(info.layer, info.datatype) for info in before.layer_infos()}
                  | {(info.layer, info.datatype) for info in after.layer_infos()})
    base_rows, stack = [], {name: [set(), 0.0, 0, db.Box(), 0, 0] for name, _ in STACK}
    outside_lines = []
    started = time.time()
    for key in keys:
        difference = (layer_region(before, before_top, key, store)
                      ^ layer_region(after, after_top, key, store))
        layer = STACK_NUMBERS.get(key[0])
        label = names.get(key, "unnamed")
        if layer is None:
            if difference.is_empty():
                base_rows.append((f"{key[0]}/{key[1]}", label, "0.000", 0, "equal"))
                continue
            merged = difference.merged()
            area, count, box = merged.area() * dbu * dbu, merged.count(), merged.bbox()
            base_rows.append((f"{key[0]}/{key[1]}", label, f"{area:.3f}", count, f"differs within {box_text(box, dbu)}"))
            level.fail("base layers", f"{key[0]}/{key[1]} ({label}) differs in {count} polygons, "
                                      f"{area:.3f} um2 within {box_text(box, dbu)}")
            continue

        entry = stack[layer]
        entry[0].add(key[1])
        if difference.is_empty():
            continue
        merged = difference.merged()
        entry[1] += merged.area() * dbu * dbu
        entry[2] += merged.count()
        entry[3] += merged.bbox()
        if layer in FREE_LAYERS:
            continue
        outside = merged - band_region
        if outside.is_empty():
            continue
        if key[1] == 0 and key[0] in routes:
            entry[4] += (outside & routes[key[0]]).count()
            outside -= routes[key[0]]
            if outside.is_empty():
                continue
        polygons = list(outside.each())
        entry[5] += len(polygons)
        level.fail("edge band", f"{layer} ({key[0]}/{key[1]}) differs in {len(polygons)} polygons outside "
                                f"the {args.edge_band} um band{' and the rerouted nets' if routes else ''}, "
                                f"first within {box_text(polygons[0].bbox(), dbu)}")
        outside_lines += [f"- {layer} {key[0]}/{key[1]}: {box_text(polygon.bbox(), dbu)}"
                          for polygon in polygons[:SHOWN]]
    level.timing.append(("GDS XOR", time.time() - started))

    level.section("Base layers", [
        f"Every layer and datatype outside the routing stack must be equal. "
        f"{len(base_rows)} were compared and "
        f"{sum(1 for row in base_rows if row[-1] != 'equal')} differ.", ""]
        + table(["GDS", "kit name", "XOR (um2)", "polygons", "result"], base_rows))

    rows = []
    for layer, number in STACK:
        datatypes, area, count, box, rerouted, outside = stack[layer]
        free = layer in FREE_LAYERS
        rows.append((layer, number, ",".join(str(value) for value in sorted(datatypes)) or "none",
                     f"{area:.3f}", count, box_text(box, dbu) if count else "none",
                     "free" if free else rerouted, "free" if free else outside))
    lines = [f"The XOR of each stack layer is listed below, all datatypes together. Differences "
             f"below TopMetal1 are accepted within {args.edge_band} um of the south and north edges "
             f"of the DIEAREA, and on the drawing datatype within the routes of the rerouted nets. "
             f"The last two columns count the polygons outside the band that lie on those routes and "
             f"those that fail.", ""]
    lines += table(["layer", "GDS", "datatypes", "XOR (um2)", "polygons", "bounding box (um)",
                    "rerouted nets", "outside"], rows)
    if outside_lines:
        lines += ["", "Differences outside the band and the rerouted nets:", ""] + outside_lines
    level.section("Routing stack", lines)
    level.changed = sum(1 for row in rows if row[4])
    level.rerouted = sum(row[6] for row in rows if row[6] != "free")
    level.outside = sum(row[7] for row in rows if row[7] != "free")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(level, args, verdict):
    title = f"Metal-only check of {level.name}"
    lines = [title, "=" * len(title), "", f"Result: {verdict}", "", "Inputs:", ""]
    for tag in ("before", "after"):
        for kind in ("def", "v", "gds"):
            lines.append(f"- {tag} {kind}: {getattr(args, f'{tag}_{kind}')}")
    lines.append(f"- rerouted nets: {args.rerouted or 'none given'}")
    lines.append(f"- block cells: {', '.join(args.block_cell) or 'none'}")
    for title, body in level.sections:
        lines += ["", title, "-" * len(title), ""] + body
    if level.failures:
        lines += ["", "Failures", "--------", ""] + [f"- {text}" for text in level.failures]
    lines += ["", "Run time", "--------", "", "The run time of each step is given below.", ""]
    lines += table(["step", "seconds"], [(step, f"{seconds:.1f}") for step, seconds in level.timing])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_check(args):
    level = Level(args.level)
    rerouted = []
    started = time.time()
    try:
        names = read_layer_names(args.layer_props)
        check_stack(level, names, args.layer_props)

        step = time.time()
        before = read_def(args.before_def, level, "before")
        after = read_def(args.after_def, level, "after")
        compare_components(level, before, after)
        level.timing.append(("DEF components", time.time() - step))

        step = time.time()
        compare_netlists(level, args.before_v, args.after_v)
        level.timing.append(("netlist", time.time() - step))

        step = time.time()
        rerouted, routes = [], {}
        if args.rerouted:
            rerouted, routes = rerouted_regions(level, args)
        level.timing.append(("rerouted nets", time.time() - step))

        if before.die is None or before.units is None:
            level.fail("gds", "no DIEAREA to place the edge band")
        else:
            args.def_units = before.units
            compare_gds(level, args, before.die, names, routes)
            if args.rerouted and not rerouted and level.outside:
                level.fail("rerouted", f"{args.rerouted} is empty while {level.outside} polygons below "
                                       f"TopMetal1 lie outside the {args.edge_band} um band")
    except InputError as error:
        level.fail("input", str(error))
    except Exception as error:
        level.fail("crash", f"{type(error).__name__}: {error}")
    total = time.time() - started
    level.timing.append(("total", total))

    if level.failures:
        verdict = f"FAIL, {len(level.failures)} failures"
    else:
        verdict = "PASS"
    try:
        write_report(level, args, verdict)
    except OSError as error:
        level.fail("report", str(error))
    if level.failures:
        print(f"FAIL  {level.name} metal-only: {len(level.failures)} failures in {total:.0f} s, see {args.report}")
        return 1
    accepted = f"the {args.edge_band} um edge band"
    if args.rerouted:
        nets = "net" if len(rerouted) == 1 else "nets"
        accepted += f" and the routes of {len(rerouted)} rerouted {nets} ({level.rerouted} polygons on them)"
    blocks = f", {', '.join(args.block_cell)} left to its own level" if args.block_cell else ""
    print(f"PASS  {level.name} metal-only: components, netlist and base layers equal, {level.changed} of "
          f"{len(STACK)} stack layers differ, none below TopMetal1 outside {accepted}{blocks}, "
          f"{total:.0f} s, see {args.report}")
    return 0


# ----------------------------------------------------------------------------
# Planted layouts for the selftest
# ----------------------------------------------------------------------------
def find_instance(top, cell_name, x, y):
    for instance in top.each_inst():
        trans = instance.trans
        if (instance.cell.name == cell_name and trans.rot == 0 and not trans.is_mirror()
                and trans.disp.x == x and trans.disp.y == y):
            return instance
    return None


def plant_moved_cell(args, layout, top):
    # Move the logic cell nearest the die centre by one site, in DEF and GDS
    design = read_def(args.before_def, Level(args.level), "before")
    left, bottom, right, upper = design.die
    centre = ((left + right) / 2, (bottom + upper) / 2)
    candidates = sorted((abs(fields[2][0] - centre[0]) + abs(fields[2][1] - centre[1]), name)
                        for name, fields in design.components.items()
                        if fields[1] == "PLACED" and fields[3] == "N"
                        and not re.search(r"fill|decap|tap", fields[0]))
    for _, name in candidates[:200]:
        master, _, (x, y), _ = design.components[name]
        scale = design.units * layout.dbu
        instance = find_instance(top, master, round(x / scale), round(y / scale))
        if instance is not None:
            break
    else:
        raise InputError("no placed logic cell found in both DEF and GDS")
    instance.transform(db.Trans(round(args.shift / layout.dbu), 0))

    pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+{re.escape(master)}\s.*\(\s*){x}(\s+{y}\s*\))")
    shift = round(args.shift * design.units)
    lines, moved = [], 0
    with open(args.before_def) as stream:
        for line in stream:
            if not moved and pattern.match(line):
                line = pattern.sub(rf"\g<1>{x + shift}\g<2>", line)
                moved = 1
            lines.append(line)
    if not moved:
        raise InputError(f"{name} not found on one DEF line")
    with open(os.path.join(args.out, "final.def"), "w") as stream:
        stream.writelines(lines)
    return f"{name} ({master}) moved by {args.shift} um from ({x}, {y})"


def plant_metal2_shape(args, layout, top):
    design = read_def(args.before_def, Level(args.level), "before")
    left, bottom, right, upper = (round(value / design.units / layout.dbu) for value in design.die)
    index = layout.layer(10, 0)
    size = round(2.0 / layout.dbu)
    # Step along the middle row until the new rectangle is not fully covered
    for step in range(0, 100):
        x = (left + right) // 2 + step * size
        y = (bottom + upper) // 2
        box = db.Box(x, y, x + size, y + size // 4)
        covered = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if not (db.Region(box) - covered).is_empty():
            break
    top.shapes(index).insert(box)
    shutil.copyfile(args.before_def, os.path.join(args.out, "final.def"))
    return f"Metal2 rectangle {box_text(box, layout.dbu)} added"


def plant_edge_eco(args, layout, top):
    design = read_def(args.before_def, Level(args.level), "before")
    bottom = round(design.die[1] / design.units / layout.dbu)
    lift = round(args.shift / layout.dbu)

    # Via stacks standing on the south rail
    cell_layers, stacks = {}, {}
    for instance in top.each_inst():
        if instance.trans.disp.y == bottom and instance.cell.child_cells() == 0:
            cell = instance.cell
            if cell.cell_index() not in cell_layers:
                cell_layers[cell.cell_index()] = {layout.get_info(layer).layer for layer in layout.layer_indexes()
                                                  if not cell.bbox_per_layer(layer).empty()}
            layers = cell_layers[cell.cell_index()]
            if layers <= set(STACK_NUMBERS):
                stacks.setdefault(instance.trans.disp.x, []).append((instance, layers))
    for x, members in sorted(stacks.items()):
        layers = set().union(*(layers for _, layers in members))
        if {19, 29, 49, 66, 125, 126} <= layers:
            break
    else:
        raise InputError("no Via1 to TopMetal1 stack on the south rail")

    # Trim the strap below the TopMetal1 pad, then lift the stack
    index = layout.find_layer(126, 0)
    pad = db.Box()
    for instance, _ in members:
        pad += instance.cell.bbox_per_layer(index).transformed(instance.trans)
    cut = db.Box(pad.left, pad.bottom, pad.right, pad.bottom + lift)
    shapes = top.shapes(index)
    touched = list(shapes.each_overlapping(cut))
    polygons = [shape.polygon for shape in touched]
    for shape in touched:
        shapes.erase(shape)
    shapes.insert(db.Region(polygons) - db.Region(cut))
    for instance, _ in members:
        instance.transform(db.Trans(0, lift))
    shutil.copyfile(args.before_def, os.path.join(args.out, "final.def"))
    return (f"stack of {len(members)} vias at x {x * layout.dbu:.3f} lifted by {args.shift} um, "
            f"{len(touched)} TopMetal1 shapes trimmed to {box_text(cut, layout.dbu)}")


def plant_rerouted_net(args, layout, top):
    # A Metal2 rectangle over one side of a vertical wire, drawn in the GDS and
    # added to the net's routing in the DEF as a RECT patch. The net goes into
    # the list of rerouted nets, a distant net into the wrong list.
    design = read_def(args.before_def, Level(args.level), "before")
    left, bottom, right, upper = design.die
    centre = ((left + right) / 2, (bottom + upper) / 2)
    margin = 10 * design.units
    wire = re.compile(r"^\s*NEW Metal2 \( (\d+) (\d+) \) \( \* (\d+) \)")
    candidates, name = [], None
    with open(args.before_def) as stream:
        inside = False
        for number, line in enumerate(stream):
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split(None, 2)
            if words[:1] == ["-"]:
                name = words[1]
                continue
            match = wire.match(line)
            if not match:
                continue
            x, low, high = int(match.group(1)), *sorted((int(match.group(2)), int(match.group(3))))
            if high - low >= 4 * design.units and low > bottom + margin and high < upper - margin:
                distance = abs(x - centre[0]) + abs((low + high) / 2 - centre[1])
                candidates.append((distance, number, name, x, low))
    candidates.sort()

    scale = design.units * layout.dbu
    index = layout.layer(10, 0)
    size = 2 * design.units
    for _, line_index, net, x, low in candidates[:200]:
        box = db.Box(round((x - 300) / scale), round(low / scale), round((x + 100) / scale), round((low + size) / scale))
        covered = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if not (db.Region(box) - covered).is_empty():
            break
    else:
        raise InputError("no Metal2 wire with room beside it near the die centre")
    wrong = next((other for _, _, other, other_x, other_low in candidates
                  if other != net and abs(other_x - x) + abs(other_low - low) > 100 * design.units), None)
    if wrong is None:
        raise InputError("no second net for the wrong list")
    top.shapes(index).insert(box)

    lines = open(args.before_def).readlines()
    lines.insert(line_index, f"      NEW Metal2 ( {x} {low} ) RECT ( -300 0 100 {size} )\n")
    with open(os.path.join(args.out, "final.def"), "w") as stream:
        stream.writelines(lines)
    for file_name, names in (("rerouted.txt", [net]), ("wrong.txt", [wrong]), ("empty.txt", [])):
        with open(os.path.join(args.out, file_name), "w") as stream:
            stream.writelines(entry.replace("\\", "") + "\n" for entry in names)
    return (f"Metal2 rectangle {box_text(box, layout.dbu)} added to net {net} at DEF line {line_index + 1}, "
            f"{wrong} in the wrong list")


PLANTS = {"moved-cell": plant_moved_cell, "metal2-shape": plant_metal2_shape, "edge-eco": plant_edge_eco,
          "rerouted-net": plant_rerouted_net}


def run_plant(args):
    os.makedirs(args.out, exist_ok=True)
    layout, top = read_gds(args.before_gds)
    text = PLANTS[args.plant](args, layout, top)
    layout.write(os.path.join(args.out, "final.gds"))
    shutil.copyfile(readable(args.before_v), os.path.join(args.out, "final.v"))
    print(f"plant {args.plant}: {text}, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--before-v", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-def")
    parser.add_argument("--after-v")
    parser.add_argument("--after-gds")
    parser.add_argument("--report")
    parser.add_argument("--edge-band", type=float, default=1.5, help="um from the south and north edges")
    parser.add_argument("--rerouted", help="nets that the ECO routed again, one a line")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef/sg13g2_tech.lef"))
    parser.add_argument("--block-cell", action="append", default=[], help="hardened block compared at its own level")
    parser.add_argument("--layer-props", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--plant", choices=sorted(PLANTS), help="write a changed copy of the before files")
    parser.add_argument("--shift", type=float, default=0.48, help="um moved or trimmed by --plant")
    parser.add_argument("--out", help="folder of the planted copy")
    args = parser.parse_args()

    if args.plant:
        if not args.out:
            parser.error("--plant needs --out")
        return run_plant(args)
    missing = [option for option in ("after_def", "after_v", "after_gds", "report") if not getattr(args, option)]
    if missing:
        parser.error("the check needs " + ", ".join("--" + option.replace("_", "-") for option in missing))
    return run_check(args)


if __name__ == "__main__":
    sys.exit(main())
