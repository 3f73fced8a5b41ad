#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench cases from the block model
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32       # noqa: E402
import rfi_model  # noqa: E402
from rfi_model import ADDR, Beat, Params, Write  # noqa: E402

SAMPLES = rfi_model.SAMPLES
CHANNELS = rfi_model.CHANNELS
SETUP_GAP = 64
START = 24

# Timing margins around the approximations of the model
SOLVER_WINDOW = Params().solver_window
SOLVER_MARGIN = 60
EARLIEST_APPLY = 300
REUSE_GUARD = 700
SETTLE = 450
# No broadcast lands before the solver's longest dependency chain has passed
FIRST_BROADCAST = 162
# Relaunch case: mode 0 writes sit in gaps longer than a CTRL write
RELAUNCH_STRETCH = 40
LONG_GAP = 500
MODE1_DELAY = 20
MODE1_LATEST = 100
STRETCH = 300
# Least distance in cycles between a CTRL.HOLD change, anywhere in the span
# in which its write may take effect, and a cycle that decides a broadcast
HOLD_MARGIN = 40


# ----------------------------------------------------------------------------
# Lanes per partition
# ----------------------------------------------------------------------------
# The cases are timed for the interval of the lane count, and regular beats
# come exactly one interval apart.

def set_lanes(lanes):
    global LANES, INTERVAL, REGULAR, GAP_MIN
    rfi_model.set_lanes(lanes)
    LANES = lanes
    INTERVAL = rfi_model.SAMPLE_INTERVAL
    REGULAR = INTERVAL - 1
    GAP_MIN = rfi_model.START_GAP_MIN


set_lanes(4)


# ----------------------------------------------------------------------------
# Sample scenes
# ----------------------------------------------------------------------------

def clip8(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def quantize(value):
    return clip8(value.real), clip8(value.imag)


def gaussian(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def phasor(rng, low, high):
    return cmath.rect(rng.uniform(low, high), rng.uniform(0.0, 2.0 * math.pi))


class Scene:
    # Interferers seen by every element and every reference
    def __init__(self, rng, interferers=1, power=24.0, element_gain=(0.5, 1.0),
                 ref_gain=(0.6, 1.0), signal=2.0, noise=1.0, ref_noise=1.0):
        self.power = power
        self.signal = signal
        self.noise = noise
        self.ref_noise = ref_noise
        self.element_gains = [[phasor(rng, *element_gain) for _ in range(16)]
                              for _ in range(interferers)]
        self.ref_gains = [[phasor(rng, *ref_gain) for _ in range(4)]
                          for _ in range(interferers)]

    def sample(self, rng):
        sources = [gaussian(rng, self.power) for _ in self.ref_gains]
        elements = []
        for e in range(16):
            value = sum(g[e] * s for g, s in zip(self.element_gains, sources))
            value += gaussian(rng, self.signal) + gaussian(rng, self.noise)
            elements.append(quantize(value))
        refs = []
        for k in range(4):
            value = sum(a[k] * s for a, s in zip(self.ref_gains, sources))
            refs.append(quantize(value + gaussian(rng, self.ref_noise)))
        return elements, refs

    def draw(self, rng, count=SAMPLES):
        return [self.sample(rng) for _ in range(count)]


def random_samples(rng, count, sigma=25.0):
    return [([quantize(gaussian(rng, sigma)) for _ in range(16)],
             [quantize(gaussian(rng, sigma)) for _ in range(4)])
            for _ in range(count)]


# ----------------------------------------------------------------------------
# Case construction
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, title, shows, rules, int_frames=1,
                 diag=0x43800000, start_gap=16, ctrl=1):
        self.name = name
        self.title = title
        self.shows = shows
        self.rules = rules
        self.rng = random.Random(seed)
        self.lines = []
        self.writes = []
        self.expect = {}
        self.start_gap = start_gap
        self.stretch = STRETCH
        self.guard_edge = False
        self.write("INT_FRAMES", int_frames, 0)
        self.write("DIAG_LOAD", diag, 0)
        self.write("START_GAP", start_gap, 0)
        self.write("CTRL", ctrl, 0)
        self.preroll(SETUP_GAP)

    def write(self, register, value, mode):
        self.writes.append((len(self.lines), mode, ADDR[register], value & 0xFFFFFFFF))

    def beat(self, sample, gap=None):
        gap = REGULAR if gap is None else gap
        assert 0 <= gap <= 0xFFFF
        self.lines.append((gap, rfi_model.pack_input(*sample)))

    def send(self, samples, gaps=None, first_gap=None):
        gaps = REGULAR if gaps is None else gaps
        if isinstance(gaps, int):
            gaps = [gaps] * len(samples)
        gaps = list(gaps)
        if first_gap is not None:
            gaps[0] = first_gap
        for sample, gap in zip(samples, gaps):
            self.beat(sample, gap)

    def preroll(self, gap=None):
        # A zero beat gives a zero output whether or not it is counted, so
        # the outcome does not hang on when the preceding write completed
        self.beat(([(0, 0)] * 16, [(0, 0)] * 4), REGULAR if gap is None else gap)

    def enable(self, ctrl=1):
        # The write goes into the start gap of the next beat, so the count
        # starts there from the armed state, however long the write takes
        self.write("CTRL", ctrl, 0)

    # timing for the model

    def timeline(self, mode1_delay=MODE1_DELAY, stretch=0):
        mode0 = {beat for beat, mode, _, _ in self.writes if mode == 0}
        times = []
        time = -1
        for index, (gap, _) in enumerate(self.lines):
            time += gap + 1 + (stretch if index in mode0 else 0)
            times.append(time)
        beats = [Beat(t, data) for t, (_, data) in zip(times, self.lines)]
        writes = []
        for beat, mode, addr, data in self.writes:
            when = times[beat] if mode == 0 else times[beat] + mode1_delay
            writes.append(Write(when, addr, data))
        return beats, writes

    def run(self, params=None, **timing):
        beats, writes = self.timeline(**timing)
        return rfi_model.run(beats, writes, params or Params(solver_window=SOLVER_WINDOW))


# ----------------------------------------------------------------------------
# Robustness checks
# ----------------------------------------------------------------------------

def check_margins(case, result):
    lower = SOLVER_WINDOW - SOLVER_MARGIN
    upper = min(SOLVER_WINDOW + SOLVER_MARGIN, rfi_model.BURST_CYCLES)
    for end, channel, _ in result.finals:
        for accepted, other in result.accepts:
            distance = end - accepted
            assert not (lower < distance < upper), (
                f"{case.name}: channel {channel} ends {distance} cycles after "
                f"the solver took channel {other}")
    for accepted, channel in result.accepts:
        later = [start for start, c, held in result.bursts
                 if c == channel and start > accepted and held]
        if later and later[0] - accepted >= FIRST_BROADCAST:
            assert later[0] - accepted > REUSE_GUARD, (
                f"{case.name}: channel {channel} restarts {later[0] - accepted} "
                f"cycles after its update")
        # The former reads the channel's C until about 330 cycles after its
        # end. A burst that ends sooner is left out and not stored, so only
        # a case that shows the guard's edge stores one earlier.
        ends = [end for end, c in result.ends if c == channel and end > accepted]
        if ends and not case.guard_edge:
            assert ends[0] - accepted > SETTLE, (
                f"{case.name}: channel {channel} is stored again {ends[0] - accepted} "
                f"cycles after a solve")


def check_hold_margins(case, result):
    # A write that changes CTRL.HOLD takes effect somewhere between its
    # start and its completion: a mode 1 write from its beat to MODE1_LATEST
    # cycles after it, a mode 0 write in the gap before its beat, which the
    # testbench lengthens. No cycle that decides a broadcast (its
    # integration's first beat and its decision cycle) may fall in that span.
    beats, _ = case.timeline()
    hold = 0
    points = []
    for _, _, end, start, _, _ in result.broadcasts:
        points += [start, end + Params().hold_decision]
    for beat, mode, addr, data in case.writes:
        if addr != ADDR["CTRL"] or (data & rfi_model.CTRL_BITS & rfi_model.CTRL_HOLD) == hold:
            continue
        hold = data & rfi_model.CTRL_BITS & rfi_model.CTRL_HOLD
        if mode == 1:
            first, last = beats[beat].time, beats[beat].time + MODE1_LATEST
        else:
            first = beats[beat - 1].time if beat > 0 else 0
            last = beats[beat].time + STRETCH
        for point in points:
            assert not first - HOLD_MARGIN < point < last + HOLD_MARGIN, (
                f"{case.name}: the HOLD write at beat {beat} may take effect "
                f"{point - last} to {point - first} cycles before a hold decision")


def observable(result):
    return result.outputs, result.final_registers(), result.weights


def check_variants(case, nominal):
    window_low = SOLVER_WINDOW - SOLVER_MARGIN + 1
    window_high = min(SOLVER_WINDOW + SOLVER_MARGIN - 1, rfi_model.BURST_CYCLES)
    variants = [
        ("short solver window", Params(solver_window=window_low), {}),
        ("long solver window", Params(solver_window=window_high), {}),
        ("early weights", Params(solver_window=SOLVER_WINDOW, weight_apply=EARLIEST_APPLY), {}),
        ("late weights", Params(solver_window=SOLVER_WINDOW, weight_apply=REUSE_GUARD), {}),
        ("DIAG_LOAD of a later integration",
         Params(solver_window=SOLVER_WINDOW, diag_from_next=True), {}),
        ("immediate writes", None, {"mode1_delay": 0}),
        ("slow writes", None, {"mode1_delay": MODE1_LATEST}),
        ("lengthened write gaps", None, {"stretch": case.stretch}),
    ]
    reference = observable(nominal)
    for label, params, timing in variants:
        other = observable(case.run(params, **timing))
        for part, mine, theirs in zip(("outputs", "registers", "weights"), reference, other):
            if mine != theirs:
                index = next(i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b)
                raise AssertionError(f"{case.name}: {part} differ at {index} with {label}")


def check_expect(case, result):
    dropped = sum(not delivered for *_, delivered, _ in result.broadcasts)
    if "dropped" in case.expect:
        assert dropped == case.expect["dropped"], (
            f"{case.name}: {dropped} broadcasts dropped, expected {case.expect['dropped']}")
    values = result.final_values()
    for key, value in case.expect.items():
        if key == "dropped":
            continue
        assert values[key] == value, f"{case.name}: {key} = {values[key]}, expected {value}"


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 101, "Sustained workload",
                f"Three frames at one beat every {INTERVAL} cycles, one integration a frame. "
                "A strong interferer in the elements and the references is "
                "cancelled from the second frame on.",
                "1, 2.2, 2.3, 3.1 to 3.6")
    scenes = [Scene(case.rng, interferers=1 + channel % 2) for channel in range(CHANNELS)]
    for frame in range(3):
        for channel in range(CHANNELS):
            first = frame == 0 and channel == 0
            case.send(scenes[channel].draw(case.rng), first_gap=START if first else None)
    case.expect = {"INTEGRATIONS": 3, "SOLVE_MISS": 0, "SOLVE_FAIL": 0, "STATUS": 0}
    return case


def case_int2():
    case = Case("int2", 202, "Two frames per integration",
                "The first frame writes the sums and the second adds to them and "
                "solves. INT_FRAMES written during the first frame applies from the "
                "next integration, which a start gap opens after four channels of "
                "the second frame and which uses the new weights.",
                "2.2, 2.3, 3.1",
                int_frames=2)
    scenes = [Scene(case.rng, interferers=1 + channel % 2) for channel in range(CHANNELS)]
    for channel in range(CHANNELS):
        if channel == 10:
            case.write("INT_FRAMES", 1, 1)
        case.send(scenes[channel].draw(case.rng), first_gap=START if channel == 0 else None)
    for channel in range(4):
        case.send(scenes[channel].draw(case.rng))
    for channel in range(4):
        case.send(scenes[channel].draw(case.rng), first_gap=LONG_GAP if channel == 0 else None)
    case.expect = {"INTEGRATIONS": 0, "SOLVE_MISS": 0, "SOLVE_FAIL": 0, "STATUS": 0}
    return case


def case_overrun():
    case = Case("overrun", 303, "Beats inside the minimum interval",
                "Beats inside the minimum interval after the count starts, at burst "
                "ends and starts, and across the frame and integration boundary. "
                "Bursts of 116 cycles make the solver miss every other channel, and "
                "the channel before each miss, in bursts of 128 to 199 cycles, is "
                "still updated.",
                "2.1, 2.3")
    scenes = [Scene(case.rng) for _ in range(CHANNELS)]

    def paced(*changes):
        gaps = [REGULAR] * SAMPLES
        for index, gap in changes:
            gaps[index] = gap
        return gaps

    def lasting(cycles):
        # Gaps spread so that the burst's last beat comes this long after
        # the previous burst's
        base, extra = divmod(cycles - SAMPLES, SAMPLES)
        return [base + (i + 1) * extra // SAMPLES - i * extra // SAMPLES
                for i in range(SAMPLES)]

    taken_lengths = [150, 185, 199, 128]

    for channel in range(CHANNELS):
        samples = scenes[channel].draw(case.rng)
        # Sample 2 of channel 0 comes exactly one interval after sample 0,
        # and sample 63 one cycle inside the interval
        if channel == 0:
            gaps = paced((0, START), (1, 0), (2, INTERVAL - 2), (63, INTERVAL - 2))
        elif channel == 2:
            gaps = paced((0, 1), (1, INTERVAL + 1))
        elif channel == 63:
            gaps = paced((62, INTERVAL + 2), (63, 0))
        elif 5 <= channel <= 59 and channel % 2 == 1:
            gaps = lasting(116)
        elif 5 <= channel <= 59:
            gaps = lasting(taken_lengths[(channel // 2) % len(taken_lengths)])
        else:
            gaps = paced()
        case.send(samples, gaps)
    for channel in range(4):
        gaps = paced((0, 0), (1, 2 * INTERVAL)) if channel == 0 else paced()
        case.send(scenes[channel].draw(case.rng), gaps)
    case.expect = {"INTEGRATIONS": 1, "SOLVE_MISS": 28, "SOLVE_FAIL": 0, "STATUS": 1}
    return case


def case_singular():
    case = Case("singular", 404, "Singular R and saturation",
                "Zero references fail the solve at DIAG_LOAD = 0, and four equal "
                "references pass it only by rounding. A positive DIAG_LOAD solves "
                "both, and a negative one fails every channel. Weak references "
                "saturate the weights, which saturate the outputs once the "
                "references are strong. A last channel leaves a weight that "
                "is right only if ties in C x Q round to even, and one more "
                "leaves weights that are right only if no bit of the low "
                "partial product of C x Q is lost.",
                "3.2 to 3.7",
                diag=0)
    rng = case.rng
    normal = [Scene(rng, interferers=2) for _ in range(6)]
    strong = Scene(rng, power=40.0, element_gain=(0.05, 0.15), ref_gain=(0.9, 1.0))

    def zero_refs(samples, refs):
        return [(elements, [(0, 0) if k in refs else r for k, r in enumerate(rs)])
                for elements, rs in samples]

    def repeated_refs(samples):
        return [(elements, [rs[0]] * 4) for elements, rs in samples]

    def weak_refs(count):
        samples = []
        for _ in range(count):
            source = gaussian(rng, 40.0)
            elements = [quantize(source * 0.9 + gaussian(rng, 2.0)) for _ in range(16)]
            refs = [quantize(source * 0.05 + gaussian(rng, 0.7)) for _ in range(4)]
            samples.append((elements, refs))
        return samples

    def segment(channels, builders, diag=None):
        gap = START
        if diag is not None:
            case.write("DIAG_LOAD", diag, 0)
            gap = LONG_GAP
        for position, channel in enumerate(channels):
            case.send(builders[channel](), first_gap=gap if position == 0 else None)

    first = {
        0: lambda: zero_refs(normal[0].draw(rng), range(4)),
        1: lambda: repeated_refs(normal[1].draw(rng)),
        2: lambda: zero_refs(normal[2].draw(rng), [3]),
        3: lambda: weak_refs(SAMPLES),
        4: lambda: normal[4].draw(rng),
        5: lambda: normal[5].draw(rng),
    }
    def tie_channel():
        # Reference 0 alone on samples 0 and 1 sets C_e0 = (-1736, 310) for
        # every element. Weight (e, 1) is then 190 only if each tie in the
        # C x Q products rounds to even, and 191 if it rounds up.
        local = random.Random(3)
        refs = [[(16, 0), (0, 0), (0, 0), (0, 0)], [(1, 0), (0, 0), (0, 0), (0, 0)]]
        refs += [[(int(local.gauss(0, 3.0)), int(local.gauss(0, 3.0))) for _ in range(4)]
                 for _ in range(62)]
        elements = {0: (-108, 19), 1: (-8, 6)}
        return [([elements.get(s, (0, 0))] * 16, rs) for s, rs in enumerate(refs)]

    def low_bit_channel():
        # References 0 and 1 are equal on samples 0 to 47 and differ only in
        # samples 48 and 49, so Q00 and Q10 are large and cancel in W_e0. The
        # elements set C_e0.re = 1,013,812, for which the exact product
        # c_0.re x Q00 has its round bit set and bit 6 of the low partial
        # product as its only sticky bit. One unit in the last place of that
        # product is 8 units of the weight.
        target = 1013812
        fine = (target + 127) % 254 - 127
        left = (target - fine) // 254
        steps = []
        for _ in range(47):
            steps.append(max(-128, min(127, left)))
            left -= steps[-1]
        assert left == 0
        samples = [([(v, v)] * 16, [(127, 127), (127, 127), (0, 0), (0, 0)]) for v in steps]
        samples.append(([(fine, 0)] * 16, [(1, 0), (1, 0), (0, 0), (0, 0)]))
        samples.append(([(0, 0)] * 16, [(2, 0), (0, 0), (0, 0), (0, 0)]))
        samples.append(([(0, 0)] * 16, [(0, 0), (3, 0), (0, 0), (0, 0)]))
        for i in range(14):
            samples.append(([(0, 0)] * 16, [(0, 0), (0, 0), (i % 7 - 3, i % 5 - 2),
                                             (i % 3 - 1, 4 - i % 9)]))
        return samples

    second = dict(first)
    second[3] = lambda: strong.draw(rng)
    segment(range(6), first)
    segment(range(6), second, diag=fp32.from_float(2000.0))
    segment(range(4), second, diag=fp32.from_float(-1.0e12))
    segment([0, 1], {0: tie_channel, 1: low_bit_channel}, diag=0)
    case.expect = {"INTEGRATIONS": 0, "SOLVE_MISS": 0, "STATUS": 0}
    return case


def case_restart():
    case = Case("restart", 505, "Arming and restarting the count",
                "ENABLE set in a continuous stream arms the sequencer. Counting "
                "starts after a gap of START_GAP = 24 cycles but not after 23, and "
                "a gap of 24 inside a burst restarts it at channel 0. Restarts "
                "right after a stop one or three beats into a burst keep the last "
                "channel's sums, restarts 150 to 280 cycles after a channel end "
                "still give that channel its update, and START_GAP = 4 is taken "
                f"as {GAP_MIN}.",
                "2.2, 4.2",
                start_gap=24, ctrl=0)
    rng = case.rng
    scenes = [Scene(rng, interferers=1 + channel % 2) for channel in range(6)]
    other = random_samples(rng, 100)
    case.send(other[:20], first_gap=START + 16)
    case.write("CTRL", 1, 1)
    case.send(other[20:60])
    case.send(other[60:70], 0)
    case.send(other[70:100], first_gap=23)

    for channel in range(6):
        samples = scenes[channel].draw(rng)
        gaps = [REGULAR] * SAMPLES
        if channel == 0:
            gaps[0] = 24
        if channel == 2:
            gaps[20] = 23
        if channel == 5:
            samples = samples[:30]
            gaps = [15] * 30
        case.send(samples, gaps[:len(samples)])
    for channel in range(6):
        case.send(scenes[channel].draw(rng), first_gap=24 if channel == 0 else None)

    # Stop one beat into channel 6 while channel 5's sums are being stored
    case.send(random_samples(rng, 1))
    case.send(scenes[0].draw(rng), first_gap=24)
    case.send(scenes[1].draw(rng))

    # Restarts while channel 1's update is on its way, with channel 0 slow
    # enough for channel 1 to come after the update. Channel 0 is never
    # faster than the interval, so its beats are all integrated.
    for pause, spacing in ((150, 8), (200, 7), (280, 6)):
        case.send(scenes[0].draw(rng), max(spacing, REGULAR), first_gap=pause)
        case.send(scenes[1].draw(rng))

    # START_GAP = 4 is taken as the least gap, so gaps of 10 and one cycle
    # less than the least gap do not restart, and the least gap does
    case.write("START_GAP", 4, 0)
    gaps = [10] * SAMPLES
    gaps[0] = 24
    gaps[40] = GAP_MIN - 1
    case.send(scenes[0].draw(rng), gaps)
    case.send(scenes[1].draw(rng))
    case.send(random_samples(rng, 3))
    case.send(scenes[0].draw(rng), first_gap=GAP_MIN)
    case.expect = {"INTEGRATIONS": 0, "SOLVE_MISS": 0, "SOLVE_FAIL": 0, "STATUS": 0}
    return case


def case_toggle():
    case = Case("toggle", 606, "ENABLE cleared and set again",
                "ENABLE cleared in a gap inside a burst abandons the burst. Set "
                "again, the count restarts at channel 0 after a start gap, with "
                "channel 0's own weights. Close beats while disabled set no "
                "OVERRUN, and BYPASS gives 8 x_e.",
                "2.2, 2.3, 3.6")
    rng = case.rng
    scenes = [Scene(rng, interferers=1 + channel % 2) for channel in range(6)]

    def segment(channels):
        for channel in channels:
            case.send(scenes[channel].draw(rng), first_gap=START if channel == 0 else None)

    def abandon():
        # A slow start on channel 5 lets the last update land before the clear
        samples = scenes[5].draw(rng)
        case.send(samples[:40], 15)
        case.write("CTRL", 0, 0)
        case.send(samples[40:])
        case.send(random_samples(rng, 30), 0)

    segment(range(5))
    abandon()
    case.enable(1)
    segment(range(5))
    abandon()
    case.enable(3)
    segment(range(4))
    case.expect = {"INTEGRATIONS": 0, "SOLVE_MISS": 0, "SOLVE_FAIL": 0, "STATUS": 0,
                   "OUT_SAT": 0}
    return case


def case_hold():
    # Decision cycle of channel c's broadcast, counted from the frame's
    # first beat, at one beat every INTERVAL cycles
    def decision(channel):
        return (SAMPLES * channel + SAMPLES - 1) * INTERVAL + rfi_model.HOLD_DECISION

    def beat_after(time):
        # Index, in the frame, of the first regular beat at or after a time
        return -(-time // INTERVAL)

    held_from, held_to = 20, 50
    case = Case("hold", 606, "Weight hold",
                f"CTRL.HOLD set by a write after channel {held_from - 1}'s broadcast was "
                f"decided and cleared after channel {held_to - 1}'s, in one integration. "
                f"Channels 0 to {held_from - 1} are updated and every later one keeps "
                "its weights, channel 63 too, whose broadcast is decided after the clear "
                "and after the next integration began. That integration starts after "
                "the clear, and its first channels are updated.",
                "interface 2.1")
    scenes = [Scene(case.rng, interferers=1 + channel % 2) for channel in range(CHANNELS)]
    first = len(case.lines)
    set_beat = first + beat_after(decision(held_from - 1) + 2 * HOLD_MARGIN)
    clear_beat = first + beat_after(decision(held_to - 1) + 2 * HOLD_MARGIN)
    for channel in range(CHANNELS):
        case.send(scenes[channel].draw(case.rng), first_gap=START if channel == 0 else None)
    for channel in range(4):
        case.send(scenes[channel].draw(case.rng))
    case.writes.append((set_beat, 1, ADDR["CTRL"], 5))
    case.writes.append((clear_beat, 1, ADDR["CTRL"], 1))
    case.writes.sort(key=lambda write: write[0])
    case.expect = {"INTEGRATIONS": 1, "SOLVE_MISS": 0, "SOLVE_FAIL": 0, "STATUS": 0,
                   "dropped": CHANNELS - held_from}
    return case


def case_relaunch():
    guard = rfi_model.RELAUNCH_GUARD
    case = Case("relaunch", 707, "Restarts inside a channel's update",
                f"Channel 0 is solved and the count starts again after the least gap, "
                f"or after ENABLE is cleared and set, with beats closer than the interval. "
                f"A burst of the channel that ends fewer than {guard} cycles after the "
                "solved one is left out of its integration, which counts a missed solve "
                "and keeps the update, at one and two frames. The edge of the rule is "
                "shown at both parities of the solved burst's end.",
                "2.2, 2.3")
    case.guard_edge = True
    case.stretch = RELAUNCH_STRETCH
    rng = case.rng
    scenes = [Scene(rng, interferers=1 + channel % 2) for channel in range(4)]
    zero = ([(0, 0)] * 16, [(0, 0)] * 4)

    def now():
        return sum(gap + 1 for gap, _ in case.lines) - 1

    def zeros(count, gap):
        for _ in range(count):
            case.beat(zero, gap)

    def burst(channel, gaps, first_gap=None):
        case.send(scenes[channel].draw(rng), gaps, first_gap=first_gap)
        return now()

    def relaunch(end):
        # Channel 0 again after the least gap, its last beat at end
        first = now() + GAP_MIN + 1
        base, extra = divmod(end - first - (SAMPLES - 1), SAMPLES - 1)
        assert base >= 0
        gaps = [GAP_MIN] + [base + (1 if index < extra else 0) for index in range(SAMPLES - 1)]
        assert burst(0, gaps) == end
        return end

    def rearm(taken, parity=None, writes=()):
        # ENABLE cleared and set by mode 1 writes on zero beats, each given
        # the latest write time, then channel 0 at the interval with its own
        # weights, well after the last update
        case.write("CTRL", 0, 1)
        zeros(MODE1_LATEST // 2 + 4, 1)
        case.write("CTRL", 1, 1)
        set_at = now() + 2
        zeros(1, 1)
        while now() < max(set_at + MODE1_LATEST + 8, taken + REUSE_GUARD):
            zeros(1, 1)
        gap = START
        if parity is not None and (now() + gap + 1 + (SAMPLES - 1) * INTERVAL) % 2 != parity:
            gap += 1
        # Writes on the burst's second beat apply from the next integration
        for register, value in writes:
            case.writes.append((len(case.lines) + 1, 1, ADDR[register], value))
        return burst(0, REGULAR, first_gap=gap)

    # Weights in channels 0 to 3
    for channel in range(4):
        taken = burst(channel, REGULAR, first_gap=START if channel == 0 else None)

    # One frame: beats one, two and three cycles apart
    for spacing in (1, 2, 3):
        taken = rearm(taken)
        relaunch(taken + GAP_MIN + 1 + (SAMPLES - 1) * spacing)

    # The guard's edge: last beats at n + guard and n + guard - 1, each at
    # both parities of n
    first = rearm(taken)
    second = relaunch(first + guard)
    relaunch(second + guard - 1)
    taken = rearm(second, parity=first % 2)
    relaunch(taken + guard - 1)
    taken = rearm(taken, parity=second % 2)
    taken = relaunch(taken + guard)

    # ENABLE cleared and set in gaps longer than a write, then beats at once
    taken = rearm(taken)
    case.write("CTRL", 0, 0)
    zeros(1, START)
    zeros(3, 0)
    case.write("CTRL", 1, 0)
    zeros(1, START)
    burst(0, 0, first_gap=START)

    # Two frames: the restart after channel 0 of the second frame, then the
    # channel left out of both frames of the next integration
    taken = rearm(taken, writes=[("INT_FRAMES", 2)])
    rearm(taken)
    zeros((CHANNELS - 1) * SAMPLES, 0)
    taken = burst(0, REGULAR)
    relaunch(taken + GAP_MIN + SAMPLES)
    zeros(SAMPLES, 0)
    case.write("INT_FRAMES", 1, 1)
    zeros((CHANNELS - 2) * SAMPLES, 0)
    burst(0, 0)
    rearm(taken)
    case.expect = {"SOLVE_MISS": 7, "SOLVE_FAIL": 0, "STATUS": 1}
    return case


CASES = [case_workload, case_int2, case_overrun, case_singular, case_restart,
         case_toggle, case_hold, case_relaunch]

# Cases of features that only the four-lane block has
FOUR_LANES_ONLY = (case_hold,)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def output_power(result, first, count):
    total = 0
    for data in result.outputs[first:first + count]:
        for re, im in rfi_model.unpack_output(data):
            total += re * re + im * im
    return total / (count * 16 * 64.0)


def figures(case, result):
    values = {}
    if case.name == "workload":
        frame = SAMPLES * CHANNELS
        powers = [output_power(result, 1 + index * frame, frame) for index in range(3)]
        for index, power in enumerate(powers):
            values[f"output_power_frame{index}"] = f"{power:.2f}"
        cancelled = 0.5 * (powers[1] + powers[2])
        values["suppression_db"] = f"{10 * math.log10(powers[0] / cancelled):.1f}"
    return values


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(case, result, out):
    base = os.path.join(out, case.name)
    write_lines(base + ".stim.hex",
                [f"{0:04x}{gap:04x}{data:080x}" for gap, data in case.lines])
    write_lines(base + ".ctrl.hex",
                [f"000{beat:05x}{mode:01x}{addr:03x}{data:08x}"
                 for beat, mode, addr, data in case.writes])
    write_lines(base + ".resp.hex",
                [f"{0:04x}{data:096x}" for data in result.outputs])
    write_lines(base + ".final.hex",
                [f"{addr:03x}{value:08x}0" for addr, value in result.final_registers()])
    write_lines(base + ".weights.hex", [f"{weight:06x}" for weight in result.weights])

    beats, _ = case.timeline()
    int_frames = next(data for _, _, addr, data in case.writes if addr == ADDR["INT_FRAMES"])
    meta = {
        "case": case.name,
        "title": case.title,
        "generator": generator_command(),
        "beats": len(case.lines),
        "cycles": beats[-1].time + 1,
        "frames": result.frames,
        "int_frames": int_frames,
        "integrated_beats": result.integrated,
        "solves": len(result.accepts),
        "weight_updates": sum(broadcast[-1] for broadcast in result.broadcasts),
        "apb_writes": len(case.writes),
    }
    dropped = sum(not delivered for *_, delivered, _ in result.broadcasts)
    if dropped:
        meta["broadcasts_dropped"] = dropped
    for name, value in result.final_values().items():
        meta[name.lower()] = value
    meta.update(figures(case, result))
    width = max(len(key) for key in meta)
    write_lines(base + ".meta", [f"{key:{width}} = {value}" for key, value in meta.items()])
    return meta


def wrap(text, width):
    rows = []
    row = ""
    for word in str(text).split():
        if row and len(row) + len(word) + 1 > width:
            rows.append(row)
            row = word
        else:
            row = f"{row} {word}" if row else word
    rows.append(row)
    return rows


def rst_table(headers, rows, widths):
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{h:{w}}" for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [wrap(cell, width) for cell, width in zip(row, widths)]
        for index in range(max(len(cell) for cell in cells)):
            parts = [cell[index] if index < len(cell) else "" for cell in cells]
            lines.append(" ".join(f"{p:{w}}" for p, w in zip(parts, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


README_DESIGN = """\
.. ============================================================================
.. README.rst : generated testbench cases{banner}
.. ============================================================================

{rule}
{title}
{rule}

1 Cases
=======

Each case is a stream of input beats with its register writes, and the
output beats, final registers and weights that the reference model in
``model/`` expects. Every file in this directory is generated by
``model/gen_cases.py`` and must not be edited by hand. {command}
{lanes}
The cases are listed below with the sections of the vsetin-rfi block
specification that they exercise.

"""

README_LANES = """
These cases are timed for the derivative with {lanes} lanes per partition,
whose minimum beat interval is {interval} cycles and whose least start gap is
{gap} cycles. Regular beats come exactly {interval} cycles apart, and every
boundary that the four-lane cases place against the interval or the least
gap is placed against these values. Bursts that the solver must miss keep
their length in cycles, because the solver's window does not depend on the
lane count.
"""


HOLD_NOTE = """\
The hold case exists at four lanes only, because CTRL.HOLD (interface
specification, section 2.1) is built at four lanes only.
"""


def case_folder():
    return "tests/cases" if LANES == 4 else f"tests/cases/lanes{LANES}"


def generator_command():
    return "model/gen_cases.py" if LANES == 4 else f"model/gen_cases.py --lanes {LANES}"


def readme_design():
    if LANES == 4:
        title, banner, lanes = "vsetin-rfi testbench cases", "", ""
    else:
        title = f"vsetin-rfi testbench cases, {LANES} lanes"
        banner = f", {LANES} lanes"
        lanes = README_LANES.format(lanes=LANES, interval=INTERVAL, gap=GAP_MIN)
    # The four-lane text keeps its line breaks
    command = f"``python3 {generator_command()} --out {case_folder()}``"
    if LANES == 4:
        command = (f"The command\n{command} regenerates all of them\n"
                   "identically, because every random source has a fixed seed.\n\n"
                   + HOLD_NOTE)
    else:
        command = (f"The command\n{command}\nregenerates all of them identically, because "
                   "every random source has a\nfixed seed.")
    return README_DESIGN.format(banner=banner, rule="=" * len(title), title=title,
                                command=command, lanes=lanes)

README_FILES = """
2 Files
=======

Each case NAME has the files listed below. Every line is hexadecimal with
the most significant digit first.

"""

README_WRITES = """
The first four writes of every case set INT_FRAMES, DIAG_LOAD, START_GAP and
CTRL before beat 0. A write of mode 0 is done in the gap before its beat,
and the testbench lengthens that gap until the write has completed. A write
of mode 1 starts when its beat is sent, and the stream does not wait for it.

The final registers are read once the stream has been idle for at least
1,000 cycles, so that the last weight updates have landed. Only bit 0
(OVERRUN) of STATUS is given, and its other bits are masked in the
comparison.

3 Timing margins
================

The model is exact in its arithmetic but approximates the timing of the
solver, the weight update and the APB writes. The values with which the
cases were generated, and the margins that every case keeps around them, are
listed below.

"""

README_CHECKS = """
A channel that ends one full burst at the minimum interval ({burst} cycles)
after the last channel the solver took is always taken, because the solver
must accept one channel per burst. The generator asserts every margin above.
It also runs the model with each timing at the edge of its margin, with
every gap before a mode 0 write lengthened by {stretch} cycles, with idle
cycles counted only from the write that sets ENABLE, and with the solver
taking DIAG_LOAD from an integration that started while it was busy. Every
variant must give exactly the same files.

Every ENABLE that a mode 0 write sets is followed by a beat of zero data and
then a start gap. A zero beat gives a zero output beat whether or not it is
counted, so the outcome does not depend on how long the write takes.
"""

README_RELAUNCH = """
In the relaunch case the guard of the block specification, section 2.3,
decides every restart exactly, so two of these margins are kept only in
part. A burst of channel 0 that ends {guard} cycles after the solved one is
stored, and the bursts that the guard leaves out start as soon as {gap}
cycles after it, before any broadcast can land ({first} cycles, the
solver's longest dependency chain). The case's restarts are timed
without mode 0 writes, and ENABLE is cleared and set there by mode 1 writes
on zero beats, each followed by the latest time of a mode 1 write. Only the
restart after ENABLE set again at once uses mode 0 writes, in gaps of
{start} cycles, and its variant lengthens them by {stretch} cycles.
"""


def write_readme(out, entries):
    parts = [readme_design()]
    parts.append(rst_table(
        ["case", "beats", "cycles", "shows", "sections"],
        [[case.name, f"{meta['beats']:,}", f"{meta['cycles']:,}", case.shows, case.rules]
         for case, meta in entries],
        [9, 6, 6, 44, 10]))
    total_beats = sum(meta["beats"] for _, meta in entries)
    total_cycles = sum(meta["cycles"] for _, meta in entries)
    sentence = (f"The cases hold {total_beats:,} beats and {total_cycles:,} cycles in all. "
                "Their expected registers are listed below.")
    parts.append("\n" + "\n".join(wrap(sentence, 76)) + "\n\n")
    parts.append(rst_table(
        ["case", "INT_FRAMES", "frames", "OVERRUN", "SOLVE_FAIL", "SOLVE_MISS",
         "WEIGHT_SAT", "OUT_SAT", "INTEGRATIONS"],
        [[case.name, meta["int_frames"], meta["frames"], meta["status"],
          meta["solve_fail"], meta["solve_miss"], meta["weight_sat"],
          meta["out_sat"], meta["integrations"]] for case, meta in entries],
        [9, 10, 6, 7, 10, 10, 10, 7, 12]))
    parts.append(README_FILES)
    parts.append(rst_table(
        ["file", "digits", "line"],
        [["NAME.stim.hex", "88", "``{ctrl[15:0], gap[15:0], fb_data[319:0]}`` for one input "
          "beat, where gap is the number of cycles with fb_valid low before the beat "
          "and ctrl is 0"],
         ["NAME.ctrl.hex", "20", "``{12'h0, beat[19:0], mode[3:0], addr[11:0], data[31:0]}`` "
          "for one APB write"],
         ["NAME.resp.hex", "100", "``{mask[15:0], bf_data[383:0]}`` for the output beat of "
          "each input beat (mask bit 0 would exclude the beat from the comparison, and it "
          "is never set)"],
         ["NAME.final.hex", "12", "``{addr[11:0], value[31:0], 4'h0}`` for one register "
          "read at the end, in the order STATUS, SOLVE_FAIL, SOLVE_MISS, WEIGHT_SAT, "
          "OUT_SAT, INTEGRATIONS"],
         ["NAME.weights.hex", "6", "``{im[11:0], re[11:0]}`` of the weight at WEIGHT_ADDR "
          "index partition x 1024 + channel x 16 + element x 4 + reference, 4,096 lines"],
         ["NAME.meta", "", "``key = value`` lines with the sizes and the expected registers"]],
        [16, 6, 54]))
    parts.append(README_WRITES)
    low = SOLVER_WINDOW - SOLVER_MARGIN
    high = min(SOLVER_WINDOW + SOLVER_MARGIN, rfi_model.BURST_CYCLES)
    parts.append(rst_table(
        ["quantity", "model", "margin kept"],
        [["least distance between the last beats of two channels the solver takes",
          f"{SOLVER_WINDOW} cycles",
          f"no channel ends {low + 1} to {high - 1} cycles after a channel the solver took"],
         ["new weights used by a burst that starts this long after the channel's last beat",
          f"{Params().weight_apply} cycles",
          f"no burst that uses a solved channel's weights starts {FIRST_BROADCAST} to "
          f"{REUSE_GUARD} cycles after its last beat"],
         ["a solved channel's sums stored again after its last beat", "",
          f"more than {SETTLE} cycles, but in the relaunch case"],
         ["mode 1 write takes effect after its beat", f"{MODE1_DELAY} cycles",
          f"same outcome for 0 and {MODE1_LATEST} cycles"]],
        [40, 10, 36]))
    parts.append(README_CHECKS.format(stretch=STRETCH, burst=rfi_model.BURST_CYCLES))
    parts.append(README_RELAUNCH.format(guard=rfi_model.RELAUNCH_GUARD, first=FIRST_BROADCAST,
                                        gap=GAP_MIN + 1, stretch=RELAUNCH_STRETCH,
                                        start=START))
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write("".join(parts))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build(factory):
    case = factory()
    result = case.run()
    check_margins(case, result)
    check_hold_margins(case, result)
    check_expect(case, result)
    check_variants(case, result)
    return case, result


LINE_DIGITS = {".stim.hex": 88, ".ctrl.hex": 20, ".resp.hex": 100,
               ".final.hex": 12, ".weights.hex": 6}


def check_directory(directory, jobs, lanes):
    import filecmp
    import subprocess
    import tempfile
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.abspath(__file__), "--out", scratch,
                        "--jobs", str(jobs), "--lanes", str(lanes)],
                       check=True, stdout=subprocess.DEVNULL)
        names = sorted(os.listdir(scratch))
        failures = []
        for name in names:
            mine = os.path.join(directory, name)
            if not os.path.exists(mine):
                failures.append(f"missing {name}")
            elif not filecmp.cmp(mine, os.path.join(scratch, name), shallow=False):
                failures.append(f"differs {name}")
            for suffix, digits in LINE_DIGITS.items():
                if name.endswith(suffix):
                    with open(os.path.join(scratch, name)) as handle:
                        lines = handle.read().splitlines()
                    if any(len(line) != digits for line in lines):
                        failures.append(f"line width {name}")
                    if suffix == ".weights.hex" and len(lines) != 4096:
                        failures.append(f"line count {name}")
        # Folders hold the case sets of other lane counts
        present = {name for name in os.listdir(directory)
                   if not os.path.isdir(os.path.join(directory, name))}
        extra = present - set(names)
        failures += [f"not generated {name}" for name in sorted(extra)]
    for failure in failures:
        print(failure)
    print(f"{len(names)} files checked, {len(failures)} failures")
    return 1 if failures or not names else 0


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--case", action="append", help="generate only this case")
    parser.add_argument("--jobs", type=int, default=4, help="parallel cases")
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 3, 4),
                        help="lanes per partition of the block the cases are timed for")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing")
    args = parser.parse_args()

    if args.check:
        sys.exit(check_directory(args.out, args.jobs, args.lanes))

    set_lanes(args.lanes)

    factories = [f for f in CASES if not args.case or f.__name__[5:] in args.case]
    if args.lanes != 4:
        factories = [f for f in factories if f not in FOUR_LANES_ONLY]
    os.makedirs(args.out, exist_ok=True)
    if args.jobs > 1 and len(factories) > 1:
        import multiprocessing
        with multiprocessing.Pool(min(args.jobs, len(factories)), initializer=set_lanes,
                                  initargs=(args.lanes,)) as pool:
            built = pool.map(build, factories)
    else:
        built = [build(factory) for factory in factories]

    entries = []
    for case, result in built:
        meta = write_case(case, result, args.out)
        entries.append((case, meta))
        print(f"{case.name:10} beats {meta['beats']:6} cycles {meta['cycles']:7} "
              + " ".join(f"{k}={v}" for k, v in result.final_values().items()))
    if not args.case:
        write_readme(args.out, entries)


if __name__ == "__main__":
    main()
