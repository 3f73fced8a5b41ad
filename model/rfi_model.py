# ============================================================================
# rfi_model.py : cycle-approximate, bit-exact model of vsetin-rfi
# ============================================================================

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32    # noqa: E402
import solver  # noqa: E402

CHANNELS = 64
SAMPLES = 64
ELEMENTS = 16
REFS = 4
PARTITIONS = 4
ELEMENTS_PER_PARTITION = ELEMENTS // PARTITIONS
COUNTER_MAX = 0xFFFF
START_GAP_RESET = 16


# ----------------------------------------------------------------------------
# Lanes per partition
# ----------------------------------------------------------------------------

def set_lanes(lanes):
    # The minimum beat interval and the least start gap follow from the
    # lane count, as in rfi_pkg
    global LANES, SAMPLE_INTERVAL, BURST_CYCLES, START_GAP_MIN
    if not 2 <= lanes <= 4:
        raise ValueError(f"{lanes} lanes per partition, 2 to 4 are built")
    LANES = lanes
    SAMPLE_INTERVAL = 4 * ((4 + lanes - 1) // lanes)
    BURST_CYCLES = SAMPLES * SAMPLE_INTERVAL
    START_GAP_MIN = 12 + SAMPLE_INTERVAL
    # CTRL.HOLD exists at four lanes only (interface specification, 2.1)
    global CTRL_BITS
    CTRL_BITS = 0x7 if lanes == 4 else 0x3


set_lanes(4)

WEIGHT_FRACTION_BITS = 10
WEIGHT_MIN, WEIGHT_MAX = -2048, 2047
OUTPUT_MIN, OUTPUT_MAX = -2048, 2047

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR = {
    "ID":           0x000,
    "CTRL":         0x004,
    "INT_FRAMES":   0x008,
    "DIAG_LOAD":    0x00C,
    "START_GAP":    0x010,
    "STATUS":       0x014,
    "SOLVE_FAIL":   0x018,
    "SOLVE_MISS":   0x01C,
    "WEIGHT_SAT":   0x020,
    "OUT_SAT":      0x024,
    "UPDATE_MAX":   0x028,
    "INTEGRATIONS": 0x02C,
    "WEIGHT_ADDR":  0x030,
    "WEIGHT_DATA":  0x034,
}
FINAL_REGISTERS = ("STATUS", "SOLVE_FAIL", "SOLVE_MISS", "WEIGHT_SAT",
                   "OUT_SAT", "INTEGRATIONS")
COUNTERS = ("SOLVE_FAIL", "SOLVE_MISS", "WEIGHT_SAT", "OUT_SAT", "INTEGRATIONS")
CTRL_ENABLE = 1
CTRL_BYPASS = 2
CTRL_HOLD = 4
# A broadcast's decision cycle begins this many cycles after the edge that
# samples the channel's last beat of the integration (interface
# specification, section 2.1)
HOLD_DECISION = 174
# A channel's burst whose last beat comes fewer than this many cycles after
# the channel's last beat that the solver took is left out of its
# integration (block specification, section 2.3)
RELAUNCH_GUARD = 269

PAIRS = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


# ----------------------------------------------------------------------------
# Inputs, settings and results
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    time: int
    data: int


@dataclass
class Write:
    # Takes effect for every beat at or after time
    time: int
    addr: int
    data: int


@dataclass
class Params:
    # Least distance between the last beats of two channels for the solver
    # to take both
    solver_window: int = 178
    # A burst of channel c starting more than this after c's last beat of a
    # solved integration uses the new weights
    weight_apply: int = 450
    # Idle cycles before a beat count towards START_GAP whatever ENABLE is
    idle_while_disabled: bool = True
    # The solver takes DIAG_LOAD from an integration that started while it
    # was busy, instead of from the channel's own integration
    diag_from_next: bool = False
    # Cycles from a channel's last beat to the cycle that decides whether
    # its broadcast is delivered or dropped under CTRL.HOLD
    hold_decision: int = HOLD_DECISION


@dataclass
class Result:
    outputs: list
    counters: dict
    overrun: int
    weights: list
    finals: list = field(default_factory=list)
    accepts: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    ends: list = field(default_factory=list)
    broadcasts: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    left_out: list = field(default_factory=list)
    integrated: int = 0
    frames: int = 0

    def final_registers(self):
        values = {"STATUS": self.overrun}
        values.update(self.counters)
        return [(ADDR[name], values[name]) for name in FINAL_REGISTERS]

    def final_values(self):
        return dict(zip(FINAL_REGISTERS, (value for _, value in self.final_registers())))


# ----------------------------------------------------------------------------
# Beat formats
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_input(data):
    samples = []
    for index in range(ELEMENTS + REFS):
        word = (data >> (16 * index)) & 0xFFFF
        samples.append((signed(word, 8), signed(word >> 8, 8)))
    return samples[:ELEMENTS], samples[ELEMENTS:]


def pack_input(elements, refs):
    data = 0
    for index, (re, im) in enumerate(list(elements) + list(refs)):
        data |= (((im & 0xFF) << 8) | (re & 0xFF)) << (16 * index)
    return data


def pack_output(values):
    data = 0
    for index, (re, im) in enumerate(values):
        data |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * index)
    return data


def unpack_output(data):
    return [(signed(data >> (24 * e), 12), signed(data >> (24 * e + 12), 12))
            for e in range(ELEMENTS)]


def pack_weight(re, im):
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


# ----------------------------------------------------------------------------
# Weight former
# ----------------------------------------------------------------------------

def q_entry(q, j, k):
    if j > k:
        return q[f"Q{j}{k}re"], q[f"Q{j}{k}im"]
    if j < k:
        return q[f"Q{k}{j}re"], fp32.neg(q[f"Q{k}{j}im"])
    return q[f"Q{j}{j}"], fp32.POS_ZERO


def complex_product(u_re, u_im, v_re, v_im):
    re = fp32.fsub(fp32.fmul(u_re, v_re), fp32.fmul(u_im, v_im))
    im = fp32.fadd(fp32.fmul(u_re, v_im), fp32.fmul(u_im, v_re))
    return re, im


def form_weights(cross, q):
    # cross[e][k] = (re, im) integers; returns weights[e][k] and saturations
    weights = []
    saturated = 0
    for e in range(ELEMENTS):
        converted = [(fp32.fconv(re), fp32.fconv(im)) for re, im in cross[e]]
        row = []
        for k in range(REFS):
            terms = [complex_product(*converted[j], *q_entry(q, j, k))
                     for j in range(REFS)]
            total_re = fp32.fadd(fp32.fadd(terms[0][0], terms[1][0]),
                                 fp32.fadd(terms[2][0], terms[3][0]))
            total_im = fp32.fadd(fp32.fadd(terms[0][1], terms[1][1]),
                                 fp32.fadd(terms[2][1], terms[3][1]))
            re, sat_re = fp32.to_fixed(total_re, WEIGHT_FRACTION_BITS,
                                       WEIGHT_MIN, WEIGHT_MAX)
            im, sat_im = fp32.to_fixed(total_im, WEIGHT_FRACTION_BITS,
                                       WEIGHT_MIN, WEIGHT_MAX)
            saturated += sat_re or sat_im
            row.append((re, im))
        weights.append(tuple(row))
    return tuple(weights), saturated


ZERO_WEIGHTS = tuple(tuple((0, 0) for _ in range(REFS)) for _ in range(ELEMENTS))

_solve_cache = {}


def solve_channel(refcov, cross, diag):
    # Returns (weights, saturated weights, ok); memoized across runs
    key = (tuple(refcov), cross, diag)
    if key not in _solve_cache:
        q_list, ok = solver.solve(refcov, diag)
        if ok:
            q = dict(zip(solver.solver_outputs(), q_list))
            weights, saturated = form_weights(cross, q)
        else:
            weights, saturated = ZERO_WEIGHTS, 0
        _solve_cache[key] = (weights, saturated, ok)
    return _solve_cache[key]


# ----------------------------------------------------------------------------
# Per-beat arithmetic
# ----------------------------------------------------------------------------

def beat_products(elements, refs):
    cross = []
    for x_re, x_im in elements:
        row = []
        for r_re, r_im in refs:
            row.append((x_re * r_re + x_im * r_im, x_im * r_re - x_re * r_im))
        cross.append(row)
    refcov = [r_re * r_re + r_im * r_im for r_re, r_im in refs]
    pairs_re = []
    for i, j in PAIRS:
        u_re, u_im = refs[i]
        v_re, v_im = refs[j]
        pairs_re += [u_re * v_re + u_im * v_im, u_im * v_re - u_re * v_im]
    return cross, refcov + pairs_re


def saturate(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def cancel(elements, refs, weights, bypass):
    # Returns the output samples and the partitions with a saturated component
    outputs = []
    saturated = [False] * PARTITIONS
    for e, (x_re, x_im) in enumerate(elements):
        if bypass:
            outputs.append((8 * x_re, 8 * x_im))
            continue
        acc_re = 0
        acc_im = 0
        for (w_re, w_im), (r_re, r_im) in zip(weights[e], refs):
            acc_re += w_re * r_re - w_im * r_im
            acc_im += w_re * r_im + w_im * r_re
        y_re, sat_re = saturate(((x_re << 10) - acc_re + 64) >> 7,
                                OUTPUT_MIN, OUTPUT_MAX)
        y_im, sat_im = saturate(((x_im << 10) - acc_im + 64) >> 7,
                                OUTPUT_MIN, OUTPUT_MAX)
        if sat_re or sat_im:
            saturated[e // ELEMENTS_PER_PARTITION] = True
        outputs.append((y_re, y_im))
    return outputs, saturated


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class RfiModel:
    def __init__(self, params=None):
        self.params = params or Params()
        self.ctrl = 0
        # CTRL.HOLD as (time, value) changes, a change applying from its time
        self.hold_changes = [(-1, 0)]
        self.integration_start = None
        self.int_frames_reg = 1
        self.diag_reg = 0
        self.start_gap_reg = START_GAP_RESET
        self.enable_time = None
        self.counters = {name: 0 for name in COUNTERS}
        self.overrun = 0

        self.state = "off"
        self.last_beat_time = -1
        self.sample = 0
        self.channel = 0
        self.frame = 0
        self.int_frames = 1
        self.diag = 0
        self.integration_pending = True
        self.last_integrated = None
        self.burst_cross = None
        self.burst_refcov = None
        self.burst_weights = ZERO_WEIGHTS
        self.held_channel = CHANNELS - 1

        self.cross_store = [None] * CHANNELS
        self.refcov_store = [None] * CHANNELS
        self.solver_idle_at = -1
        self.diag_history = []
        self.pending = []
        self.cross_final = [False] * CHANNELS
        # Last beats that the solver took, and the channels left out of the
        # integration in progress
        self.takes = []
        self.left_out = set()
        self.history = [[] for _ in range(CHANNELS)]

        self.result = Result(outputs=[], counters=self.counters, overrun=0,
                             weights=[])

    # registers

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def write(self, write):
        addr, data = write.addr, write.data & 0xFFFFFFFF
        if addr == ADDR["CTRL"]:
            was_enabled = self.ctrl & CTRL_ENABLE
            self.ctrl = data & CTRL_BITS
            hold = 1 if self.ctrl & CTRL_HOLD else 0
            if hold != self.hold_changes[-1][1]:
                assert write.time >= self.hold_changes[-1][0]
                self.hold_changes.append((write.time, hold))
            if not was_enabled and self.ctrl & CTRL_ENABLE:
                self.state = "armed"
                self.enable_time = write.time
            elif was_enabled and not self.ctrl & CTRL_ENABLE:
                self.state = "off"
            if self.state != "counting":
                self.held_channel = CHANNELS - 1
        elif addr == ADDR["INT_FRAMES"]:
            self.int_frames_reg = data & 0x3FF
        elif addr == ADDR["DIAG_LOAD"]:
            self.diag_reg = data
        elif addr == ADDR["START_GAP"]:
            self.start_gap_reg = data & 0xFFFF
        elif addr == ADDR["STATUS"]:
            if data & 1:
                self.overrun = 0
        else:
            for name in COUNTERS:
                if addr == ADDR[name]:
                    self.counters[name] = 0

    # solver and weight former

    def offer(self, time, channel):
        if time >= self.solver_idle_at:
            self.solver_idle_at = time + self.params.solver_window
            self.pending.append((time + self.params.solver_window, channel, time,
                                 self.refcov_store[channel],
                                 self.cross_store[channel], self.diag,
                                 self.integration_start))
            self.result.accepts.append((time, channel))
            self.takes = [take for take in self.takes if time - take[0] < RELAUNCH_GUARD]
            self.takes.append((time, channel))
            return True
        self.count("SOLVE_MISS")
        return False

    def held(self, first, last):
        # CTRL.HOLD was 1 in some cycle from first to last
        for index, (time, value) in enumerate(self.hold_changes):
            following = self.hold_changes[index + 1][0] if index + 1 < len(self.hold_changes) \
                else float("inf")
            if value and time <= last and following > first:
                return True
        return False

    def hold_points(self):
        # Cycles at which a broadcast's hold condition is decided: the first
        # beat of its integration and its decision cycle
        points = []
        for _, channel, end, start, delivered, taken in self.result.broadcasts:
            points += [start, end + self.params.hold_decision]
        return points

    def deliver(self, until):
        # A broadcast is judged once its decision cycle has passed, so the
        # writes up to it must be known: deliver() is called with the time
        # of the next beat, and the writes before that beat are applied
        while self.pending and max(self.pending[0][0],
                                   self.pending[0][2] + self.params.hold_decision) <= until:
            arrival, channel, end, refcov, cross, diag, start = self.pending.pop(0)
            if self.params.diag_from_next:
                for began, value in self.diag_history:
                    if end < began <= arrival:
                        diag = value
            weights, saturated, ok = solve_channel(refcov, cross, diag)
            if not ok:
                self.count("SOLVE_FAIL")
            # A broadcast is dropped whole if HOLD was set in any cycle from
            # its integration's first beat to its decision cycle
            delivered = not self.held(start, end + self.params.hold_decision)
            taken = self.cross_final[channel] and delivered
            if taken:
                self.history[channel].append((end, weights))
                self.count("WEIGHT_SAT", saturated)
            self.result.broadcasts.append((arrival, channel, end, start, delivered, taken))

    def weights_at(self, channel, start):
        current = ZERO_WEIGHTS
        for end, weights in self.history[channel]:
            if start - end > self.params.weight_apply:
                current = weights
        return current

    # stream

    def idle_cycles(self, time):
        idle = time - self.last_beat_time - 1
        if not self.params.idle_while_disabled and self.enable_time is not None:
            idle = min(idle, time - max(self.last_beat_time + 1, self.enable_time))
        return idle

    def start_count(self):
        self.state = "counting"
        self.sample = 0
        self.channel = 0
        self.frame = 0
        self.integration_pending = True

    def beat(self, beat):
        time = beat.time
        assert time > self.last_beat_time
        self.deliver(time)
        idle = self.idle_cycles(time)
        self.last_beat_time = time
        enabled = bool(self.ctrl & CTRL_ENABLE)

        if enabled and idle >= max(START_GAP_MIN, self.start_gap_reg):
            self.start_count()
            self.result.starts.append(time)
        if self.state != "counting":
            self.result.outputs.append(0)
            return

        if self.integration_pending:
            self.integration_start = time
            self.left_out = set()
            self.int_frames = max(1, self.int_frames_reg)
            self.diag = self.diag_reg
            self.diag_history.append((time, self.diag))
            self.integration_pending = False

        integrated = (self.last_integrated is None
                      or time - self.last_integrated >= SAMPLE_INTERVAL)
        if not integrated:
            self.overrun = 1

        if self.sample == 0:
            self.burst_cross = [[(0, 0)] * REFS for _ in range(ELEMENTS)]
            self.burst_refcov = [0] * 16
            # The cache holds the successor of the last burst's channel, so
            # a restart while counting finds channel 0 only after channel 63
            held = (self.held_channel + 1) % CHANNELS == self.channel
            if held:
                self.burst_weights = self.weights_at(self.channel, time)
            else:
                self.burst_weights = ZERO_WEIGHTS
            self.held_channel = self.channel
            self.result.bursts.append((time, self.channel, held))

        output = 0
        if integrated:
            self.last_integrated = time
            self.result.integrated += 1
            elements, refs = unpack_input(beat.data)
            cross, refcov = beat_products(elements, refs)
            for e in range(ELEMENTS):
                row = self.burst_cross[e]
                products = cross[e]
                self.burst_cross[e] = [(a + c, b + d) for (a, b), (c, d)
                                       in zip(row, products)]
            self.burst_refcov = [a + b for a, b in zip(self.burst_refcov, refcov)]
            values, saturated = cancel(elements, refs, self.burst_weights,
                                       bool(self.ctrl & CTRL_BYPASS))
            self.count("OUT_SAT", sum(saturated))
            output = pack_output(values)
        self.result.outputs.append(output)

        if self.sample == SAMPLES - 1:
            self.end_burst(time)
        self.advance()

    def end_burst(self, time):
        channel = self.channel
        last_frame = self.frame == self.int_frames - 1
        # A burst that ends too soon after the channel's last take leaves the
        # channel out: nothing is stored, the update in flight arrives, and
        # the integration's last burst counts a miss instead of a solve
        guarded = any(c == channel and time - taken < RELAUNCH_GUARD
                      for taken, c in self.takes)
        if guarded or channel in self.left_out:
            self.left_out.add(channel)
            self.result.left_out.append((time, channel))
            if last_frame:
                self.count("SOLVE_MISS")
            return
        self.result.ends.append((time, channel))
        if self.frame == 0:
            self.cross_store[channel] = tuple(tuple(row) for row in self.burst_cross)
            self.refcov_store[channel] = list(self.burst_refcov)
        else:
            self.cross_store[channel] = tuple(
                tuple((a + c, b + d) for (a, b), (c, d) in zip(old, new))
                for old, new in zip(self.cross_store[channel], self.burst_cross))
            self.refcov_store[channel] = [a + b for a, b in
                                          zip(self.refcov_store[channel],
                                              self.burst_refcov)]
        # The former takes a broadcast only while the channel's C is final
        self.cross_final[channel] = self.frame == self.int_frames - 1
        if self.cross_final[channel]:
            accepted = self.offer(time, channel)
            self.result.finals.append((time, channel, accepted))

    def advance(self):
        self.sample += 1
        if self.sample < SAMPLES:
            return
        self.sample = 0
        self.channel += 1
        if self.channel < CHANNELS:
            return
        self.channel = 0
        self.frame += 1
        self.result.frames += 1
        if self.frame == self.int_frames:
            self.count("INTEGRATIONS")
            self.frame = 0
            self.integration_pending = True

    def finish(self):
        self.deliver(float("inf"))
        weights = []
        for partition in range(PARTITIONS):
            for channel in range(CHANNELS):
                final = self.history[channel][-1][1] if self.history[channel] \
                    else ZERO_WEIGHTS
                for local in range(ELEMENTS_PER_PARTITION):
                    element = partition * ELEMENTS_PER_PARTITION + local
                    for ref in range(REFS):
                        weights.append(pack_weight(*final[element][ref]))
        self.result.weights = weights
        self.result.overrun = self.overrun
        return self.result


def run(beats, writes, params=None):
    model = RfiModel(params)
    writes = sorted(writes, key=lambda w: w.time)
    position = 0
    for beat in beats:
        while position < len(writes) and writes[position].time <= beat.time:
            model.write(writes[position])
            position += 1
        model.beat(beat)
    for write in writes[position:]:
        model.write(write)
    return model.finish()
