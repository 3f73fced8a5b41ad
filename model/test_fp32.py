# ============================================================================
# test_fp32.py : binary32 operations against numpy and the rules
# ============================================================================

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

COUNT = 20000
MIN_NORMAL = 2.0 ** -126
MAX_FINITE = float(np.finfo(np.float32).max)


def random_normal(rng, low_exp=-60, high_exp=60):
    sign = rng.getrandbits(1)
    biased = 127 + rng.randint(low_exp, high_exp)
    return (sign << 31) | (biased << 23) | rng.getrandbits(23)


def bits_of(value):
    return int(np.float32(value).view(np.uint32))


def np_of(bits):
    return np.uint32(bits).view(np.float32)


def reference_in_range(value):
    magnitude = abs(float(value))
    return MIN_NORMAL <= magnitude <= MAX_FINITE


# ----------------------------------------------------------------------------
# Agreement with numpy in the normal range
# ----------------------------------------------------------------------------

def test_fadd_fmul_random():
    rng = random.Random(1)
    compared = 0
    with np.errstate(all="ignore"):
        for _ in range(COUNT):
            a = random_normal(rng)
            b = random_normal(rng)
            if rng.random() < 0.3:
                b = (b & 0xFF800000) | rng.getrandbits(23)
                b = (b & 0x807FFFFF) | (a & 0x7F800000)
            total = np_of(a) + np_of(b)
            if float(total) == 0.0 or reference_in_range(total):
                assert fp32.fadd(a, b) == bits_of(total), (hex(a), hex(b))
                assert fp32.fsub(a, fp32.neg(b)) == bits_of(total)
                compared += 1
            product = np_of(a) * np_of(b)
            if reference_in_range(product):
                assert fp32.fmul(a, b) == bits_of(product), (hex(a), hex(b))
                compared += 1
    assert compared > COUNT


def test_wide_exponents():
    rng = random.Random(2)
    with np.errstate(all="ignore"):
        for _ in range(COUNT // 4):
            a = random_normal(rng, -126, 127)
            b = random_normal(rng, -126, 127)
            total = np_of(a) + np_of(b)
            if float(total) == 0.0 or reference_in_range(total):
                assert fp32.fadd(a, b) == bits_of(total), (hex(a), hex(b))
            product = np_of(a) * np_of(b)
            if reference_in_range(product):
                assert fp32.fmul(a, b) == bits_of(product), (hex(a), hex(b))


def test_fconv_random():
    rng = random.Random(3)
    values = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 24 + 1, 2 ** 24 + 3,
              -(2 ** 25 + 2), 16777217, 33554435]
    values += [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(COUNT)]
    values += [rng.randint(-2 ** 20, 2 ** 20) for _ in range(1000)]
    for value in values:
        expected = bits_of(np.float32(np.int32(value)))
        assert fp32.fconv(value) == expected, value
        assert fp32.fconv(value & 0xFFFFFFFF) == expected, value


# ----------------------------------------------------------------------------
# Flush to zero, signed zeros, infinities
# ----------------------------------------------------------------------------

ONE = 0x3F800000
TWO = 0x40000000
SUBNORMAL = 0x00000123


def test_zero_rules():
    assert fp32.fadd(fp32.POS_ZERO, fp32.POS_ZERO) == fp32.POS_ZERO
    assert fp32.fadd(fp32.POS_ZERO, fp32.NEG_ZERO) == fp32.POS_ZERO
    assert fp32.fadd(fp32.NEG_ZERO, fp32.POS_ZERO) == fp32.POS_ZERO
    assert fp32.fadd(fp32.NEG_ZERO, fp32.NEG_ZERO) == fp32.NEG_ZERO
    assert fp32.fsub(fp32.NEG_ZERO, fp32.POS_ZERO) == fp32.NEG_ZERO
    assert fp32.fsub(ONE, ONE) == fp32.POS_ZERO
    assert fp32.fadd(fp32.neg(ONE), ONE) == fp32.POS_ZERO
    assert fp32.fadd(fp32.NEG_ZERO, ONE) == ONE
    assert fp32.fadd(ONE, fp32.NEG_ZERO) == ONE
    assert fp32.fmul(fp32.NEG_ZERO, ONE) == fp32.NEG_ZERO
    assert fp32.fmul(fp32.NEG_ZERO, fp32.neg(ONE)) == fp32.POS_ZERO
    assert fp32.fconv(0) == fp32.POS_ZERO


def test_flush_to_zero():
    assert fp32.fadd(SUBNORMAL, ONE) == ONE
    assert fp32.fadd(SUBNORMAL, SUBNORMAL) == fp32.POS_ZERO
    assert fp32.fadd(SUBNORMAL | fp32.SIGN, SUBNORMAL | fp32.SIGN) == fp32.NEG_ZERO
    assert fp32.fmul(SUBNORMAL, TWO) == fp32.POS_ZERO
    assert fp32.fmul(SUBNORMAL | fp32.SIGN, TWO) == fp32.NEG_ZERO
    smallest = 0x00800000
    assert fp32.fmul(smallest, 0x3F000000) == fp32.POS_ZERO
    assert fp32.fmul(smallest | fp32.SIGN, 0x3F000000) == fp32.NEG_ZERO
    # 1.5 x 2^-126 minus 2^-126 leaves a subnormal, flushed with its sign
    assert fp32.fsub(0x00C00000, smallest) == fp32.POS_ZERO
    assert fp32.fsub(smallest, 0x00C00000) == fp32.NEG_ZERO
    # rounding up into the normal range keeps the result
    just_below = fp32.fmul(0x3F7FFFFF, 0x00800001)
    assert just_below == 0x00800000


def test_infinity_rules():
    big = 0x7F7FFFFF
    assert fp32.fadd(big, big) == fp32.POS_INF
    assert fp32.fmul(big, fp32.neg(TWO)) == fp32.NEG_INF
    assert fp32.fadd(fp32.POS_INF, fp32.NEG_INF) == fp32.POS_ZERO
    assert fp32.fsub(fp32.POS_INF, fp32.POS_INF) == fp32.POS_ZERO
    assert fp32.fadd(fp32.NEG_INF, fp32.NEG_INF) == fp32.NEG_INF
    assert fp32.fadd(fp32.NEG_INF, ONE) == fp32.NEG_INF
    assert fp32.fmul(fp32.POS_INF, fp32.NEG_ZERO) == fp32.POS_ZERO
    assert fp32.fmul(fp32.NEG_INF, fp32.POS_ZERO) == fp32.POS_ZERO
    assert fp32.fmul(fp32.NEG_INF, fp32.neg(ONE)) == fp32.POS_INF
    nan_pattern = 0x7FC00001
    assert fp32.fadd(nan_pattern, ONE) == fp32.POS_INF
    assert fp32.fmul(nan_pattern | fp32.SIGN, ONE) == fp32.NEG_INF


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

def test_seed_table():
    assert len(fp32.SEED_TABLE) == 64
    assert all(128 <= entry <= 255 for entry in fp32.SEED_TABLE)
    for index, entry in enumerate(fp32.SEED_TABLE):
        odd, low = index >> 5, index & 31
        m = 2 ** odd * (1 + (low + 0.5) / 32)
        assert entry == math.floor(256 / math.sqrt(m) + 0.5)
    # d = 1.0: E = 0, q = 0, index 0, seed t / 256
    seed = fp32.rsqrt_seed(ONE)
    assert seed == ((126 << 23) | ((fp32.SEED_TABLE[0] & 0x7F) << 16))
    # d = 2.0 and d = 0.5 select the odd half
    assert fp32.seed_fields(TWO) == (32, 0)
    assert fp32.seed_fields(0x3F000000) == (32, -1)


def test_rsqrt_accuracy():
    rng = random.Random(4)
    worst = 0.0
    for _ in range(COUNT // 4):
        d = random_normal(rng, -100, 100) & 0x7FFFFFFF
        g = fp32.rsqrt(d)
        exact = 1.0 / math.sqrt(fp32.to_float(d))
        error = abs(fp32.to_float(g) - exact) / exact
        worst = max(worst, error)
    assert worst < 4 * 2.0 ** -24, worst


def test_pivot_check():
    assert fp32.pivot_ok(ONE)
    assert not fp32.pivot_ok(fp32.POS_ZERO)
    assert not fp32.pivot_ok(fp32.NEG_ZERO)
    assert not fp32.pivot_ok(SUBNORMAL)
    assert not fp32.pivot_ok(fp32.neg(ONE))


def test_to_fixed():
    assert fp32.to_fixed(ONE, 10, -2048, 2047) == (1024, False)
    assert fp32.to_fixed(fp32.neg(ONE), 10, -2048, 2047) == (-1024, False)
    assert fp32.to_fixed(TWO, 10, -2048, 2047) == (2047, True)
    assert fp32.to_fixed(fp32.neg(TWO), 10, -2048, 2047) == (-2048, False)
    half_step = fp32.from_float(0.5 / 1024)
    assert fp32.to_fixed(half_step, 10, -2048, 2047) == (1, False)
    assert fp32.to_fixed(fp32.neg(half_step), 10, -2048, 2047) == (-1, False)
    assert fp32.to_fixed(fp32.from_float(1.4 / 1024), 10, -2048, 2047) == (1, False)
    assert fp32.to_fixed(fp32.from_float(2047.5 / 1024), 10, -2048, 2047) == (2047, True)
    assert fp32.to_fixed(fp32.NEG_INF, 10, -2048, 2047) == (-2048, True)


def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for test in tests:
        test()
        print("pass", test.__name__)
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
