#!/usr/bin/env python3
# ============================================================================
# solver_vectors.py : solver unit test cases from the reference model
# ============================================================================
"""Writes solver.hex for tb_solver.sv.

Entry 0 holds the case count. Every later entry is one solve, as
{ok, channel, DIAG_LOAD, w7 .. w0, Q in broadcast order from the last to the
first}, 4 + 8 + 32 + 8 x 64 + 16 x 32 bits. R comes from 8-bit complex
references summed over 64 x INT_FRAMES samples, as the refcov forms it.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402
from model import solver  # noqa: E402

MASK = 0xFFFFFFFF
PAIRS = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def clamp8(value):
    return max(-128, min(127, int(round(value))))


# ============================================================================
# References
# ============================================================================

def references(rng, kind):
    samples = []
    for _ in range(64):
        if kind == "independent":
            row = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]
        elif kind == "interferer":
            # one strong common signal and a little noise: ill conditioned
            common = (rng.gauss(0, 60), rng.gauss(0, 60))
            noise = rng.choice([0.5, 2, 8])
            row = []
            for k in range(4):
                gain = (0.9 - 0.2 * k, 0.1 * k)
                re = common[0] * gain[0] - common[1] * gain[1] + rng.gauss(0, noise)
                im = common[0] * gain[1] + common[1] * gain[0] + rng.gauss(0, noise)
                row.append((clamp8(re), clamp8(im)))
        elif kind == "weak":
            row = [(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(4)]
        elif kind == "duplicate":
            # two equal references: singular without diagonal loading
            first = (rng.randint(-128, 127), rng.randint(-128, 127))
            row = [first, first, (rng.randint(-128, 127), rng.randint(-128, 127)),
                   (rng.randint(-128, 127), rng.randint(-128, 127))]
        elif kind == "silent":
            row = [(0, 0)] * 4
        else:
            # a dead reference
            row = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]
            row[rng.randrange(4)] = (0, 0)
        samples.append(row)
    return samples


def refcov(samples, frames):
    # 16 integers in the model's input order
    diagonal = []
    for k in range(4):
        diagonal.append(frames * sum(s[k][0] ** 2 + s[k][1] ** 2 for s in samples))
    cross = []
    for i, j in PAIRS:
        re = sum(s[i][0] * s[j][0] + s[i][1] * s[j][1] for s in samples)
        im = sum(s[i][1] * s[j][0] - s[i][0] * s[j][1] for s in samples)
        cross += [frames * re, frames * im]
    return diagonal + cross


def words(values):
    # refcov SRAM words w0 .. w7 (vsetin-rfi block specification, section 5)
    low_high = [(values[0], values[1]), (values[2], values[3])]
    low_high += [(values[4 + 2 * p], values[5 + 2 * p]) for p in range(6)]
    return [((high & MASK) << 32) | (low & MASK) for low, high in low_high]


# ============================================================================
# Cases
# ============================================================================

def diag_for(rng, kind, values):
    trace = sum(values[:4])
    choice = rng.randrange(6)
    if kind in ("duplicate", "silent", "dead") and choice < 3:
        return 0
    if choice == 0:
        return 0
    if choice == 1:
        return fp32.from_float(float(rng.randint(1, 1000)))
    if choice == 2:
        return fp32.from_float(max(1.0, trace * rng.choice([1e-4, 1e-2, 0.1])))
    if choice == 3 and rng.random() < 0.3:
        # negative loading makes a pivot fail
        return fp32.from_float(-max(1.0, trace))
    return fp32.from_float(rng.uniform(0.0, 50.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "solver_unit"))
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["independent"] * 5 + ["interferer"] * 3 + ["weak", "duplicate", "silent", "dead"]
    lines = []
    failures = 0
    for _ in range(args.count):
        kind = rng.choice(kinds)
        frames = rng.choice([1, 1, 2, 7, 100, 1023])
        values = refcov(references(rng, kind), frames)
        diag = diag_for(rng, kind, values)
        outputs, ok = solver.solve(values, diag)
        failures += 0 if ok else 1
        channel = rng.randrange(64)
        text = f"{int(ok):01x}{channel:02x}{diag:08x}"
        text += "".join(f"{w:016x}" for w in reversed(words(values)))
        text += "".join(f"{q & MASK:08x}" for q in reversed(outputs))
        lines.append(text)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "solver.hex", "w") as handle:
        handle.write(f"{len(lines):0267x}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} solves, {failures} with a failed pivot")


if __name__ == "__main__":
    main()
