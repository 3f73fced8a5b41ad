#!/usr/bin/env python3
# ============================================================================
# fp_vectors.py : FP32 unit test vectors from the reference model
# ============================================================================
"""Writes fadd.hex, fmul.hex and fconv.hex for tb_fp_units.sv.

Entry 0 of each file holds the vector count, every later entry one vector
as {a, b, expected} (fconv: {value, 0, expected}) in 24 hex digits.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402

MASK = 0xFFFFFFFF


def pack(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    # few set bits make exact ties and carries likely
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


# ============================================================================
# Operand pairs
# ============================================================================

def special_values():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
              0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000,
              0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
              0xFF800000, 0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x3F000000,
              0x3FC00000, 0x4B800000, 0x33800000, 0x1F800000, 0x20000000]
    return [(a, b) for a in values for b in values]


def add_pairs(rng, count):
    pairs = special_values()
    for _ in range(count):
        kind = rng.randrange(9)
        a = normal(rng)
        if kind == 0:
            b = normal(rng)
        elif kind == 1:
            # close exponents
            exponent = (a >> 23) & 0xFF
            b = pack(rng.getrandbits(1), max(1, min(254, exponent + rng.randint(-3, 3))),
                     rng.getrandbits(23))
        elif kind == 2:
            # cancellation: opposite sign, nearly equal magnitude
            b = (a ^ 0x80000000) + rng.randint(-4, 4)
            b &= MASK
        elif kind == 3:
            # half an ulp of a, or a quarter when the result drops a binade
            exponent = (a >> 23) & 0xFF
            shift = rng.choice([24, 25, 26])
            a = pack(a >> 31, exponent, rng.choice([0, 1, 2, 3, rng.getrandbits(23)]))
            b = pack(rng.getrandbits(1), max(1, exponent - shift), sparse_fraction(rng))
        elif kind == 4:
            # tiny operands and results near the smallest normal
            a = pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
            b = pack(rng.getrandbits(1), rng.randint(0, 3), rng.getrandbits(23))
        elif kind == 5:
            # overflow
            a = pack(rng.getrandbits(1), rng.randint(252, 254), rng.getrandbits(23))
            b = pack(a >> 31, rng.randint(250, 254), rng.getrandbits(23))
        elif kind == 6:
            # zero-exponent inputs count as zeros
            b = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
        elif kind == 7:
            # sparse fractions, distant exponents
            exponent = (a >> 23) & 0xFF
            b = pack(rng.getrandbits(1), max(1, exponent - rng.randint(0, 30)),
                     sparse_fraction(rng))
            a = pack(a >> 31, exponent, sparse_fraction(rng))
        else:
            b = rng.getrandbits(32)
            a = rng.getrandbits(32)
        if rng.getrandbits(1):
            a, b = b, a
        pairs.append((a, b))
    return pairs


def mul_pairs(rng, count):
    pairs = special_values()
    for _ in range(count):
        kind = rng.randrange(7)
        if kind == 0:
            a = normal(rng, 64, 190)
            b = normal(rng, 64, 190)
        elif kind == 1:
            # products near the smallest normal, some rounding up into it
            ea = rng.randint(1, 126)
            a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), max(1, min(254, 127 - ea + rng.randint(-2, 1))),
                     rng.getrandbits(23) | rng.choice([0, 0x7FFF00, 0x7FFFFF]))
        elif kind == 2:
            # overflow
            ea = rng.randint(128, 254)
            a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), max(1, min(254, 381 - ea + rng.randint(-2, 1))),
                     rng.getrandbits(23))
        elif kind == 3:
            # sparse fractions give exact ties
            a = pack(rng.getrandbits(1), rng.randint(100, 150), sparse_fraction(rng))
            b = pack(rng.getrandbits(1), rng.randint(100, 150), sparse_fraction(rng))
        elif kind == 4:
            # zero-exponent and all-ones-exponent inputs
            a = normal(rng)
            b = pack(rng.getrandbits(1), rng.choice([0, 255]), rng.getrandbits(23))
        elif kind == 5:
            a = normal(rng)
            b = normal(rng)
        else:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        if rng.getrandbits(1):
            a, b = b, a
        pairs.append((a, b))
    return pairs


def conv_values(rng, count):
    values = [0, 1, MASK, 0x80000000, 0x7FFFFFFF, 0x80000001, 0x01000000,
              0x01000001, 0x01000002, 0x01000003, 0x00FFFFFF, 0x7FFFFFC0,
              0x7FFFFF80, 0x7FFFFFBF, 0xFEFFFFFF, 0xFF000001]
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            value = rng.getrandbits(32)
        elif kind == 1:
            value = rng.getrandbits(rng.randint(1, 32))
        elif kind == 2:
            # odd multiples of half an ulp: ties
            bits = rng.randint(25, 31)
            value = (rng.getrandbits(24) | (1 << 23)) << (bits - 24)
            value |= 1 << (bits - 25)
        else:
            value = rng.randint(-(1 << 20), 1 << 20)
        if rng.getrandbits(1):
            value = -value
        values.append(value & MASK)
    return values


# ============================================================================
# Files
# ============================================================================

def write(path, vectors):
    with open(path, "w") as out:
        out.write(f"{len(vectors):024x}\n")
        for a, b, y in vectors:
            out.write(f"{a:08x}{b:08x}{y:08x}\n")


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "solver_unit"))
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    write(out / "fadd.hex", [(a, b, fp32.fadd(a, b)) for a, b in add_pairs(rng, args.count)])
    write(out / "fmul.hex", [(a, b, fp32.fmul(a, b)) for a, b in mul_pairs(rng, args.count)])
    write(out / "fconv.hex", [(v, 0, fp32.fconv(signed(v)) & MASK)
                              for v in conv_values(rng, args.count)])


if __name__ == "__main__":
    main()
