#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced and flushed on a netlist
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

import gate_sim

LEVELS = {
    "rfi_partition": {"chains": 2, "bench": ["tests/gate/scan_flush.sv", "tests/gate/rfi_partition_scan_tb.sv"]},
    "vsetin_rfi":    {"chains": 9, "bench": ["tests/gate/scan_flush.sv", "tests/gate/vsetin_rfi_scan_tb.sv"]},
}
BLOCK = "rfi_partition"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
# Cells that a chain may pass without a flop: buffers, hold delays and
# repair inverters, and the AND gate that holds scan_out low outside scan
# mode. The last field marks an inversion.
PASS_CELLS = [(re.compile(r"sg13g2_(buf|dlygate)"), ["A"], "X", 0),
              (re.compile(r"sg13g2_inv"), ["A"], "Y", 1),
              (re.compile(r"sg13g2_and2"), ["A", "B"], "X", 0)]
PATTERN_BITS = 96


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, [bit names])
        self.instances = []    # (cell, instance, {pin: [bit names, MSB first]})
        self.aliases = []      # (left bits, right bits) of assign statements


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_expression(stream, widths):
    """One connection or assign operand as a list of bit names."""
    token = next(stream)
    if token == "{":
        result = []
        while True:
            result += read_expression(stream, widths)
            token = next(stream)
            if token == "}":
                return result
    if re.match(r"\d+'", token):
        base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:]
        width = int(token.split("'")[0])
        value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base]) \
            if re.fullmatch(r"[0-9a-fA-F_]+", digits) else None
        return [f"1'b{(value >> i) & 1}" if value is not None else "1'bx"
                for i in range(width - 1, -1, -1)]
    name = token
    peek = next(stream)
    if peek == "[":
        msb = int(next(stream))
        mark = next(stream)
        if mark == ":":
            lsb = int(next(stream))
            next(stream)
            return bits_of(name, msb, lsb)
        return [f"{name}[{msb}]"]
    stream.push(peek)
    if name in widths:
        return bits_of(name, *widths[name])
    return [name]


class Stream:
    def __init__(self, iterable):
        self.iterator = iter(iterable)
        self.pushed = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.pushed.pop() if self.pushed else next(self.iterator)

    def push(self, token):
        self.pushed.append(token)


def read_netlist(path):
    with open(path) as handle:
        stream = Stream(tokens(handle.read()))
    modules = {}
    module = None
    widths = {}
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            modules[module.name] = module
            widths = {}
            while next(stream) != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            declared = []
            span = None
            for word in stream:
                if word == ";":
                    break
                if word == "[":
                    msb = int(next(stream)); next(stream); lsb = int(next(stream)); next(stream)
                    span = (msb, lsb)
                elif word != ",":
                    declared.append(word)
            for name in declared:
                if span:
                    widths[name] = span
                if token != "wire":
                    module.ports[name] = (token, bits_of(name, *span) if span else [name])
        elif token == "assign":
            left = read_expression(stream, widths)
            next(stream)
            right = read_expression(stream, widths)
            next(stream)
            module.aliases.append((left, right))
        elif re.match(r"[A-Za-z_]", token):
            cell, name = token, next(stream)
            if name == "#":
                raise ValueError(f"{path}: parameterized instance of {cell} is not read")
            next(stream)
            pins = {}
            word = next(stream)
            while word != ")":
                if word == ".":
                    pin = next(stream)
                    next(stream)
                    peek = next(stream)
                    if peek == ")":
                        pins[pin] = []
                    else:
                        stream.push(peek)
                        pins[pin] = read_expression(stream, widths)
                        next(stream)
                word = next(stream)
            next(stream)
            module.instances.append((cell, name, pins))
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Graph:
    """Loads of every net, with assign aliases merged."""

    def __init__(self, module, block_ports):
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.gates = {}
        self.flops = []
        self.clocks = {}
        for cell, name, pins in module.instances:
            directions = block_ports if cell == BLOCK else None
            for pin, bits in pins.items():
                if directions is not None:
                    width = len(directions[pin][1])
                    pin_bits = [f"{pin}[{i}]" for i in range(width - 1, -1, -1)] if width > 1 else [pin]
                    output = directions[pin][0] == "output"
                else:
                    pin_bits = [pin] * len(bits)
                    output = pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")
                for pin_bit, bit in zip(pin_bits, bits):
                    (self.drivers if output else self.loads)[self.find(bit)].append((cell, name, pin_bit, pins))
            if SCAN_FLOP.match(cell):
                self.flops.append(name)
                self.clocks[name] = pins["CLK"][0]

    def driver(self, net):
        drivers = self.drivers.get(self.find(net))
        return drivers[0] if drivers else None

    def constant(self, net, depth=0):
        """Value of a net tied through buffers and inverters, else None."""
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        found = self.driver(net)
        if found is None or depth > 32:
            return None
        cell, _, _, pins = found
        if "tiehi" in cell or "tielo" in cell:
            return int("tiehi" in cell)
        for pattern, inputs, output, inverts in PASS_CELLS[:2]:
            if pattern.match(cell):
                value = self.constant(pins[inputs[0]][0], depth + 1)
                return None if value is None else value ^ inverts
        return None

    def closed_gate(self, net):
        """A clock gate on the way to net whose test enable is tied low."""
        if net in self.gates:
            return self.gates[net]
        found = self.driver(net)
        gate = None
        if found is not None:
            cell, name, _, pins = found
            if "slgcp" in cell and self.constant(pins["SCE"][0]) == 0 and self.constant(pins["GATE"][0]) != 1:
                gate = name
            elif "slgcp" in cell or "lgcp" in cell:
                gate = self.closed_gate(pins["CLK"][0])
            elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                gate = self.closed_gate(pins["A"][0])
        self.gates[net] = gate
        return gate

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def next_sinks(self, net):
        """Scan inputs, block scan inputs and ports reached from net, each
        with the number of inversions on the way."""
        found = []
        seen = set()
        frontier = [(self.find(net), 0)]
        while frontier:
            net, parity = frontier.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, None, parity))
            for cell, name, pin, pins in self.loads[net]:
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, pins["Q"][0], parity))
                elif cell == BLOCK and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", f"{name}/{pin}", pin, parity))
                else:
                    for pattern, inputs, output, inverts in PASS_CELLS:
                        if pattern.match(cell) and pin in inputs and pins.get(output):
                            frontier.append((self.find(pins[output][0]), parity ^ inverts))
        return found


def block_pin_net(module, block_ports, instance, port, index):
    for cell, name, pins in module.instances:
        if name == instance:
            return pins[port][len(block_ports[port][1]) - 1 - index]
    raise KeyError(instance)


def trace(graph, module, block_ports, chain, block_lengths):
    """Flops of one chain, counted own and inside blocks, or an error."""
    net = f"scan_in[{chain}]"
    own = 0
    inside = 0
    path = []
    closed = defaultdict(int)
    while True:
        sinks = graph.next_sinks(net)
        if len(sinks) != 1:
            where = path[-1] if path else net
            what = "no scan input" if not sinks else f"{len(sinks)} scan inputs ({', '.join(s[1] for s in sinks[:3])})"
            return None, f"{what} after {where}"
        kind, name, following, parity = sinks[0]
        if parity:
            return None, f"inverts between {path[-1] if path else net} and {name}"
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"reaches {name}"
            return (own, inside, path, closed), None
        if name in path:
            return None, f"loops back to {name}"
        if kind == "flop":
            own += 1
            path.append(name)
            net = following
            gate = graph.closed_gate(graph.clocks[name])
            if gate:
                closed[gate] += 1
        else:
            instance, pin = name.split("/")
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            if index not in block_lengths:
                return None, f"block chain {index} unknown"
            inside += block_lengths[index]
            path.append(name)
            net = block_pin_net(module, block_ports, instance, "scan_out", index)


def closed_gates(result, label, closed):
    for gate, count in closed.items():
        result(False, f"{label}: {count} flops clocked through {gate}, whose test enable is tied low")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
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
    if args.level != BLOCK and not args.block_netlist:
        result(False, "the top needs --block-netlist")
    if failures:
        return 1

    # Partition chains, as the top passes through them
    block_lengths = {}
    block_ports = {}
    if args.block_netlist:
        block = read_netlist(args.block_netlist).get(BLOCK)
        if block is None:
            result(False, f"{args.block_netlist} holds no module {BLOCK}")
            return 1
        block_ports = block.ports
        block_graph = Graph(block, {})
        for chain in range(LEVELS[BLOCK]["chains"]):
            found, error = trace(block_graph, block, {}, chain, {})
            result(found is not None, f"block chain {chain}: " + (f"{found[0]} flops" if found else error))
            if found:
                block_lengths[chain] = found[0]
                closed_gates(result, f"block chain {chain}", found[3])

    # Chains of this level
    module = read_netlist(args.netlist).get(args.level)
    if module is None:
        result(False, f"{args.netlist} holds no module {args.level}")
        return 1
    graph = Graph(module, block_ports)
    lengths = {}
    counted = 0
    for chain in range(level["chains"]):
        found, error = trace(graph, module, block_ports, chain, block_lengths)
        if found:
            own, inside, _, closed = found
            lengths[chain] = own + inside
            counted += own
            result(True, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], "
                         f"{own + inside} flops ({own} here, {inside} in the partition)")
            closed_gates(result, f"chain {chain}", closed)
        else:
            result(False, f"chain {chain}: {error}")
    result(counted == len(graph.flops),
           f"scan flops on the chains: {counted} of {len(graph.flops)}")
    if not lengths:
        return 1

    # Shift simulation
    plusargs = {"pattern_bits": PATTERN_BITS}
    plusargs.update({f"length{chain}": length for chain, length in lengths.items()})
    status, log = gate_sim.simulate(args.work, netlists, level["bench"], plusargs, args.seed)
    reported = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+) compared (\d+) errors (\d+)(.*)", line)
            if match:
                reported[int(match.group(1))] = match.groups()[1:]
    for chain, length in lengths.items():
        if chain not in reported:
            result(False, f"shift {chain}: no result in {log}")
            continue
        seen_length, compared, errors, detail = reported[chain]
        ok = int(seen_length) == length and int(compared) == PATTERN_BITS and int(errors) == 0
        result(ok, f"shift {chain}: {compared} bits compared after {seen_length} cycles, "
                   f"{errors} wrong{detail}")
    result(status == 0, f"simulation exit {status} ({log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
