# ============================================================================
# fp32.py : bit-exact binary32 operations on bit patterns
# ============================================================================

import struct
from fractions import Fraction

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

C0_5 = 0x3F000000
C1_5 = 0x3FC00000

ZERO, NORMAL, INF = 0, 1, 2


# ----------------------------------------------------------------------------
# Fields and classes
# ----------------------------------------------------------------------------

def neg(x):
    return (x ^ SIGN) & MASK32


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def classify(x):
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return ZERO
    if exponent == 0xFF:
        return INF
    return NORMAL


def signed_zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def signed_inf(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, magnitude, exponent):
    # Value is magnitude * 2^(exponent - 150). The significand is rounded to
    # 24 bits first and the exponent range is checked afterwards.
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        shift = width - 24
        kept = magnitude << (24 - width)
    biased = exponent + shift
    if biased < 1:
        return signed_zero(sign)
    if biased > 254:
        return signed_inf(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Add, subtract, multiply
# ----------------------------------------------------------------------------

def fadd(a, b):
    sign_a, exp_a, frac_a = fields(a)
    sign_b, exp_b, frac_b = fields(b)
    class_a = classify(a)
    class_b = classify(b)

    if class_a == INF or class_b == INF:
        if class_a == INF and class_b == INF:
            return signed_inf(sign_a) if sign_a == sign_b else POS_ZERO
        return signed_inf(sign_a if class_a == INF else sign_b)

    if class_a == ZERO and class_b == ZERO:
        return NEG_ZERO if (sign_a and sign_b) else POS_ZERO
    if class_a == ZERO:
        return b & MASK32
    if class_b == ZERO:
        return a & MASK32

    base = min(exp_a, exp_b)
    value_a = ((1 << 23) | frac_a) << (exp_a - base)
    value_b = ((1 << 23) | frac_b) << (exp_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return POS_ZERO
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), base)


def fsub(a, b):
    return fadd(a, neg(b))


def fmul(a, b):
    sign_a, exp_a, frac_a = fields(a)
    sign_b, exp_b, frac_b = fields(b)
    class_a = classify(a)
    class_b = classify(b)
    sign = sign_a ^ sign_b

    if class_a == INF or class_b == INF:
        if class_a == ZERO or class_b == ZERO:
            return POS_ZERO
        return signed_inf(sign)
    if class_a == ZERO or class_b == ZERO:
        return signed_zero(sign)

    product = ((1 << 23) | frac_a) * ((1 << 23) | frac_b)
    return round_pack(sign, product, exp_a + exp_b - 150)


# ----------------------------------------------------------------------------
# Integer conversion
# ----------------------------------------------------------------------------

def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & SIGN else value


def fconv(value):
    value = to_signed32(value)
    if value == 0:
        return POS_ZERO
    sign = 1 if value < 0 else 0
    return round_pack(sign, abs(value), 150)


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

def _seed_entry(index):
    # t = round(256 / sqrt(m)), half away from zero, in exact arithmetic
    odd = index >> 5
    low = index & 31
    m = Fraction(2 ** odd) * (1 + Fraction(2 * low + 1, 64))
    t = 0
    while Fraction(2 * t + 1, 2) ** 2 * m <= 65536:
        t += 1
    return t


SEED_TABLE = tuple(_seed_entry(index) for index in range(64))


def seed_fields(d):
    # Applied to the fields as they stand, whatever class d has
    _, biased, frac = fields(d)
    unbiased = biased - 127
    odd = unbiased & 1
    q = (unbiased - odd) // 2
    index = (odd << 5) | (frac >> 18)
    return index, q


def rsqrt_seed(d):
    index, q = seed_fields(d)
    t = SEED_TABLE[index]
    return ((127 - q - 1) << 23) | ((t & 0x7F) << 16)


def newton_step(y, h):
    return fmul(y, fsub(C1_5, fmul(fmul(h, y), y)))


def rsqrt(d):
    h = fmul(d, C0_5)
    y = rsqrt_seed(d)
    y = newton_step(y, h)
    y = newton_step(y, h)
    return y


def pivot_ok(d):
    exponent = (d >> 23) & 0xFF
    return not (d & SIGN) and exponent != 0 and exponent != 0xFF


# ----------------------------------------------------------------------------
# Fixed-point conversion of weights
# ----------------------------------------------------------------------------

def to_fixed(x, fraction_bits, low, high):
    # Value times 2^fraction_bits, rounded half away from zero, saturated.
    # Returns (integer, saturated).
    sign, biased, frac = fields(x)
    kind = classify(x)
    if kind == ZERO:
        return 0, False
    if kind == INF:
        return (low, True) if sign else (high, True)
    magnitude = (1 << 23) | frac
    shift = biased - 150 + fraction_bits
    if shift >= 0:
        rounded = magnitude << shift
    else:
        rounded = (magnitude + (1 << (-shift - 1))) >> (-shift)
    value = -rounded if sign else rounded
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


# ----------------------------------------------------------------------------
# Conversion for inspection only
# ----------------------------------------------------------------------------

def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & MASK32))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]
