#!/usr/bin/env python3
# ============================================================================
# run_partition.py : partition stimulus, build, run and check
# ============================================================================
"""Generates a stream of short bursts with broadcasts and readbacks, runs the
partition testbench in Verilator and compares every SRAM write, output beat,
status pulse and readback with the reference model."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402
import rfi_model  # noqa: E402

RTL = ["rfi_fp_mul.sv", "rfi_fp_add.sv", "rfi_fp_from_int.sv",
       "rfi_xcov_lane.sv", "rfi_xcov_store.sv", "rfi_weight_former.sv",
       "rfi_weight_cache.sv", "rfi_subtract_lane.sv", "rfi_partition.sv"]
KIT = ["ihp/rfi_clock_gate.sv", "ihp/rfi_sram_512x64.sv"]
IHP_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
IHP_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]

Q_NAMES = ["Q00", "Q11", "Q22", "Q33", "Q10re", "Q10im", "Q20re", "Q20im",
           "Q30re", "Q30im", "Q21re", "Q21im", "Q31re", "Q31im", "Q32re", "Q32im"]
BUDGET_UPDATE = 160
BUDGET_READBACK = 40


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def random_sample(rng):
    return rng.randint(-128, 127), rng.randint(-128, 127)


def pack_samples(samples):
    word = 0
    for i, (re_, im) in enumerate(samples):
        word |= ((im & 0xFF) << 8 | (re_ & 0xFF)) << (16 * i)
    return word


def random_fp(rng, low_exp, high_exp, positive=False):
    sign = 0 if positive or rng.random() < 0.5 else 1
    exponent = rng.randint(low_exp, high_exp) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


# ----------------------------------------------------------------------------
# Stimulus and expected results
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, args):
        self.args = args
        self.rng = random.Random(args.seed)
        self.interval = 4 * (4 // args.lanes)
        self.latency = 10 + (self.interval - 4)
        self.lines = []
        self.beats = []
        self.xcov_writes = {0: [], 1: []}
        self.weight_writes = []
        self.broadcasts = []
        self.readbacks = []
        self.weights = {}
        self.cross = {}
        self.rewriting = {}
        self.active = None
        self.cache_channel = 0
        self.previous_channel = 63
        self.pending_broadcast = []
        self.pending_readback = []

    def idle_line(self, channel):
        return {"valid": 0, "elem": 0, "ref": 0, "channel": channel, "first": 0,
                "last": 0, "int_first": 0, "int_last": 0, "inv_valid": 0,
                "inv_channel": 0, "inv_data": 0, "inv_ok": 0, "rbk_req": 0,
                "rbk_addr": 0}

    def weights_of(self, channel):
        return self.weights.get(channel, rfi_model.ZERO_WEIGHTS[:4])

    def burst(self, channel, int_first, int_last, restart_zero):
        rng = self.rng
        count = self.args.beats
        skip_first = rng.random() < 0.3
        skip_last = rng.random() < 0.3
        weights = rfi_model.ZERO_WEIGHTS[:4] if restart_zero else self.weights_of(channel)
        sums = [[(0, 0)] * 4 for _ in range(4)]
        for sample in range(count):
            for step in range(self.interval):
                line = self.idle_line(channel)
                line["int_first"] = int_first
                line["int_last"] = int_last
                if step == 0:
                    line["first"] = int(sample == 0)
                    line["last"] = int(sample == count - 1)
                    integrated = not ((sample == 0 and skip_first)
                                      or (sample == count - 1 and skip_last))
                    if integrated:
                        elements = [random_sample(rng) for _ in range(4)]
                        refs = [random_sample(rng) for _ in range(4)]
                        line["valid"] = 1
                        line["elem"] = pack_samples(elements)
                        line["ref"] = pack_samples(refs)
                        products, _ = rfi_model.beat_products(elements, refs)
                        for e in range(4):
                            for k in range(4):
                                re_, im = sums[e][k]
                                sums[e][k] = (re_ + products[e][k][0], im + products[e][k][1])
                        outputs, saturated = rfi_model.cancel(
                            elements, refs, weights, self.args.bypass)
                        self.beats.append((len(self.lines) + self.latency,
                                           outputs, int(saturated[0])))
                self.add_line(line)
        self.store(channel, sums, int_first)
        return sums

    def store(self, channel, sums, int_first):
        for e in range(4):
            for k in range(4):
                key = (channel, e, k)
                old = (0, 0) if int_first else self.cross[key]
                self.cross[key] = (old[0] + sums[e][k][0], old[1] + sums[e][k][1])
        for ram in range(2):
            for word in range(8):
                e = 2 * ram + word // 4
                re_, im = self.cross[(channel, e, word % 4)]
                value = ((im & 0xFFFFFFFF) << 32) | (re_ & 0xFFFFFFFF)
                self.xcov_writes[ram].append((8 * channel + word, value))

    def add_line(self, line):
        cycle = len(self.lines)
        if self.pending_broadcast and self.pending_broadcast[0][0] == cycle:
            _, channel, beat, data, ok = self.pending_broadcast.pop(0)
            line["inv_valid"] = 1
            line["inv_channel"] = channel
            line["inv_data"] = data
            line["inv_ok"] = ok
        if self.pending_readback and self.pending_readback[0][0] == cycle:
            _, address = self.pending_readback.pop(0)
            line["rbk_req"] = 1
            line["rbk_addr"] = address
        self.lines.append(line)

    def broadcast(self, channel, start, scale, ok, accepted):
        rng = self.rng
        q_values = []
        for i, name in enumerate(Q_NAMES):
            if i < 4:
                q_values.append(random_fp(rng, scale - 1, scale + 1, positive=True))
            else:
                q_values.append(random_fp(rng, scale - 3, scale))
        for beat in range(8):
            data = (q_values[2 * beat + 1] << 32) | q_values[2 * beat]
            self.pending_broadcast.append((start + beat, channel, beat, data, ok))
        if not accepted:
            self.broadcasts.append((start, channel, None, 0, ok))
            return
        q = dict(zip(Q_NAMES, q_values))
        cross = [[self.cross[(channel, e, k)] for k in range(4)] for e in range(4)]
        cross += [[(0, 0)] * 4 for _ in range(12)]
        weights, saturated = rfi_model.form_weights(tuple(tuple(r) for r in cross), q)
        weights = weights[:4] if ok else rfi_model.ZERO_WEIGHTS[:4]
        if not ok:
            saturated = 0
        self.weights[channel] = weights
        self.rewriting[channel] = (len(self.lines), start + 220)
        for e in range(4):
            for m in range(2):
                low = rfi_model.pack_weight(*weights[e][2 * m])
                high = rfi_model.pack_weight(*weights[e][2 * m + 1])
                self.weight_writes.append((8 * channel + 2 * e + m, (high << 24) | low))
        self.broadcasts.append((start, channel, weights, saturated, ok))

    def readback(self, cycle):
        rng = self.rng
        channel = rng.choice(sorted(self.weights) + [rng.randrange(64)])
        window = self.rewriting.get(channel)
        if window and window[0] <= cycle <= window[1]:
            return
        if self.readbacks and cycle < self.readbacks[-1][0] + 45:
            return
        e = rng.randrange(4)
        k = rng.randrange(4)
        weights = self.weights_of(channel)
        self.pending_readback.append((cycle, (channel << 4) | (e << 2) | k))
        self.readbacks.append((cycle, rfi_model.pack_weight(*weights[e][k])))

    def build(self):
        args = self.args
        rng = self.rng
        for _ in range(60):
            self.add_line(self.idle_line(63))
        burst_cycles = args.beats * self.interval
        plan = []
        for integration in range(args.integrations):
            for frame in range(args.frames):
                for channel in range(64):
                    plan.append((integration, frame, channel))
        restart_at = len(plan) - 64 + 20 if args.restart else None
        index = 0
        next_broadcast_ok = 0
        restart_zero = False
        while index < len(plan):
            integration, frame, channel = plan[index]
            int_first = int(frame == 0)
            int_last = int(frame == args.frames - 1)
            start = len(self.lines)
            # Readbacks during the burst
            if rng.random() < 0.25:
                self.readback(start + rng.randrange(burst_cycles))
                self.pending_readback.sort()
            if index == restart_at:
                # Abandoned burst: tags start but the count restarts mid-way
                for step in range(burst_cycles // 2):
                    line = self.idle_line(channel)
                    line["first"] = int(step == 0)
                    line["int_first"] = int_first
                    line["int_last"] = int_last
                    self.add_line(line)
                plan = plan[:index + 1] + [(integration + 1, f, c)
                                           for f in range(args.frames) for c in range(64)]
                index += 1
                restart_zero = channel != 63
                continue
            self.burst(channel, int_first, int_last, restart_zero)
            restart_zero = False
            if int_last and integration < args.integrations - 1 + int(args.restart) \
                    and channel % args.update_every == integration % args.update_every:
                next_broadcast_ok += 1
                ok = 0 if next_broadcast_ok == 3 else 1
                scale = -16 if next_broadcast_ok == 2 else -21
                self.broadcast(channel, len(self.lines) + 45, scale, ok, True)
            elif int_last and channel % args.update_every == 1 and integration == 0:
                self.broadcast((channel + 5) % 64, len(self.lines) + 45, -21, 1, False)
            index += 1
        for _ in range(400):
            self.add_line(self.idle_line(63))

    def write(self, path):
        keys = ["valid", "elem", "ref", "channel", "first", "last", "int_first",
                "int_last", "inv_valid", "inv_channel", "inv_data", "inv_ok",
                "rbk_req", "rbk_addr"]
        with open(os.path.join(path, "stimulus.txt"), "w") as out:
            for line in self.lines:
                out.write(" ".join(f"{line[key]:x}" for key in keys) + "\n")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(scenario, path, broken):
    errors = []
    observed = {key: [] for key in "OQDSAXWE"}
    with open(os.path.join(path, "observed.txt")) as log:
        for line in log:
            fields = line.split()
            observed[fields[0]].append(fields[1:])
    if not observed["E"]:
        errors.append("simulation did not reach the end of the stimulus")

    # Output beats
    expected = scenario.beats
    if broken:
        cycle, outputs, saturated = expected[5]
        outputs = list(outputs)
        outputs[0] = (outputs[0][0] ^ 1, outputs[0][1])
        expected = expected[:5] + [(cycle, outputs, saturated)] + expected[6:]
    if len(observed["O"]) != len(expected):
        errors.append(f"{len(observed['O'])} output beats, expected {len(expected)}")
    for (cycle, data, sat), (want_cycle, outputs, want_sat) in zip(observed["O"], expected):
        word = int(data, 16)
        got = [(signed(word >> (24 * e), 12), signed(word >> (24 * e + 12), 12)) for e in range(4)]
        if int(cycle) != want_cycle or got != list(outputs) or int(sat) != want_sat:
            errors.append(f"beat at {cycle}: {got} sat {sat}, expected {list(outputs)} "
                          f"sat {want_sat} at {want_cycle}")
            if len(errors) > 10:
                break
    if observed["Q"]:
        errors.append("sts_out_sat without out_valid")

    # SRAM writes
    for ram in range(2):
        got = [(int(a, 16), int(d, 16)) for _, r, a, d in observed["X"] if int(r) == ram]
        if got != scenario.xcov_writes[ram]:
            bad = next((i for i, (g, w) in enumerate(zip(got, scenario.xcov_writes[ram]))
                        if g != w), min(len(got), len(scenario.xcov_writes[ram])))
            errors.append(f"xcov SRAM {ram}: {len(got)} writes, first mismatch at {bad}")
    got = [(int(a, 16), int(d, 16)) for _, a, d in observed["W"]]
    if got != scenario.weight_writes:
        errors.append(f"weight SRAM: {len(got)} writes, expected {len(scenario.weight_writes)}"
                      f", first mismatch "
                      f"{next((i for i, (g, w) in enumerate(zip(got, scenario.weight_writes)) if g != w), None)}")

    # Updates: one wgt_done per accepted broadcast, within budget, with its
    # saturation pulses
    done = [int(c) for (c,) in observed["D"]]
    sats = [int(c) for (c,) in observed["S"]]
    accepted = [b for b in scenario.broadcasts if b[2] is not None]
    if len(done) != len(accepted):
        errors.append(f"{len(done)} wgt_done pulses, expected {len(accepted)}")
    longest = 0
    for (start, channel, _, saturated, ok), finish in zip(accepted, done):
        latency = finish - (start + 1)
        longest = max(longest, latency)
        if latency > BUDGET_UPDATE:
            errors.append(f"channel {channel}: update took {latency} cycles")
        pulses = sum(1 for c in sats if start < c <= finish)
        if pulses != saturated:
            errors.append(f"channel {channel}: {pulses} weight saturation pulses, "
                          f"expected {saturated}")
    if len(sats) != sum(b[3] for b in accepted):
        errors.append("weight saturation pulses outside an update")

    # Readbacks
    acks = [(int(c), int(d, 16)) for c, d in observed["A"]]
    if len(acks) != len(scenario.readbacks):
        errors.append(f"{len(acks)} readback acks, expected {len(scenario.readbacks)}")
    slowest = 0
    for (cycle, data), (request, want) in zip(acks, scenario.readbacks):
        wait = cycle - (request + 1)
        slowest = max(slowest, wait)
        if data != want or wait > BUDGET_READBACK:
            errors.append(f"readback at {request}: {data:06x} after {wait}, expected {want:06x}")
    return errors, longest, slowest


def build_and_run(args, path):
    rtl = os.path.join(ROOT, "rtl")
    lanes_packages = {4: "rfi_lanes_pkg.sv", 2: os.path.join("lanes2", "rfi_lanes_pkg.sv")}
    if args.lanes not in lanes_packages:
        return f"no lanes package for LANES = {args.lanes}"
    packages = [os.path.join(rtl, lanes_packages[args.lanes]), os.path.join(rtl, "rfi_pkg.sv")]
    files = ([os.path.join(IHP_REF, m) for m in IHP_MODELS] + packages
             + [os.path.join(rtl, f) for f in KIT + RTL]
             + [os.path.join(ROOT, "tests", "unit", "partition", "tb_partition.sv")])
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        return f"missing sources: {' '.join(missing)}"
    obj = os.path.join(path, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "--top-module", "tb_partition", "--Mdir", obj] + files
    with open(os.path.join(path, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            return "build failed, see " + os.path.join(path, "build.log")
    run = [os.path.join(obj, "Vtb_partition"), f"+dir={path}"]
    if args.bypass:
        run.append("+bypass")
    with open(os.path.join(path, "run.log"), "w") as log:
        if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode:
            return "simulation failed, see " + os.path.join(path, "run.log")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="stream")
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", type=int, default=16)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--integrations", type=int, default=3)
    parser.add_argument("--update-every", type=int, default=7)
    parser.add_argument("--restart", action="store_true")
    parser.add_argument("--bypass", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--broken", action="store_true",
                        help="flip one expected output bit to see the check fail")
    args = parser.parse_args()

    path = os.path.join(ROOT, "build", "partition_rtl", "unit", args.name)
    os.makedirs(path, exist_ok=True)
    scenario = Scenario(args)
    scenario.build()
    scenario.write(path)
    failure = build_and_run(args, path)
    if failure:
        print(f"FAIL {args.name}: {failure}")
        return 1
    errors, longest, slowest = check(scenario, path, args.broken)
    print(f"{args.name}: {len(scenario.beats)} beats, "
          f"{sum(1 for b in scenario.broadcasts if b[2] is not None)} updates "
          f"(longest {longest} cycles), {len(scenario.readbacks)} readbacks "
          f"(slowest {slowest} cycles)")
    for error in errors[:20]:
        print("  " + error)
    print(f"{'FAIL' if errors else 'PASS'} {args.name}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
