#!/usr/bin/env python3
"""Bit-accurate model of the pass-1 statistics of Colville-SFU.

The reference model decides whether an output is correct. This model gives
the exact FP32 words that the lanes, the lane combine and the chain produce
for a row, so that a bench can compare them bit for bit.
"""

import argparse
import random
import struct
import sys
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_coeffs  # noqa: E402

QUIET_NAN = 0x7FC00000
IDENTITY_TOKEN = 0x0000_8000_0000_0000
MAXIMUM_FLOOR = -32768
MAXIMUM_CEILING = 32767
# an idle stretch longer than this stops the accumulator clock, which then holds the slot ring
ACCUMULATE_WINDOW = 13


# fp32 arithmetic, flushing subnormals at the inputs and after rounding

def unpack(bits, fraction):
    sign = bits >> (fraction + 8) & 1
    exponent = bits >> fraction & 0xFF
    mantissa = bits & ((1 << fraction) - 1)
    return sign, exponent, mantissa


def round_significand(magnitude):
    """Nearest even to 24 bits: (significand, shift) with magnitude ~ significand << shift."""
    extra = magnitude.bit_length() - 24
    if extra <= 0:
        return magnitude << -extra, extra
    significand = magnitude >> extra
    rest = magnitude & ((1 << extra) - 1)
    half = 1 << (extra - 1)
    if rest > half or (rest == half and significand & 1):
        significand += 1
    if significand >> 24:
        significand >>= 1
        extra += 1
    return significand, extra


def pack(sign, exponent, significand):
    return sign << 31 | exponent << 23 | (significand & 0x7FFFFF)


def float_add(a, b, fraction=23, scale=0):
    """sfu_float_add: a + b rounded to FP32, then divided by 2^scale.
    Overflow is judged before the scale and underflow after it."""
    a_sign, a_exponent, a_mantissa = unpack(a, fraction)
    b_sign, b_exponent, b_mantissa = unpack(b, fraction)
    a_nan = a_exponent == 0xFF and a_mantissa != 0
    b_nan = b_exponent == 0xFF and b_mantissa != 0
    a_inf = a_exponent == 0xFF and a_mantissa == 0
    b_inf = b_exponent == 0xFF and b_mantissa == 0
    if a_nan or b_nan or (a_inf and b_inf and a_sign != b_sign):
        return QUIET_NAN
    if a_inf or b_inf:
        return pack(a_sign if a_inf else b_sign, 0xFF, 0)

    terms = []
    for sign, exponent, mantissa in [(a_sign, a_exponent, a_mantissa), (b_sign, b_exponent, b_mantissa)]:
        if exponent != 0:
            terms.append((-1 if sign else 1, exponent, (1 << fraction) | mantissa))
    if not terms:
        return pack(a_sign & b_sign, 0, 0)
    base = min(exponent for _, exponent, _ in terms)
    total = sum(sign * (significand << (exponent - base)) for sign, exponent, significand in terms)
    if total == 0:
        return pack(a_sign & b_sign, 0, 0)

    sign = 1 if total < 0 else 0
    significand, shift = round_significand(abs(total))
    exponent = base + shift + 23 - fraction
    if exponent >= 0xFF:
        return pack(sign, 0xFF, 0)
    exponent -= scale
    if exponent <= 0:
        return pack(sign, 0, 0)
    return pack(sign, exponent, significand)


def float_mul(a, b):
    """sfu_fp32_mul: a * b rounded to FP32."""
    a_sign, a_exponent, a_mantissa = unpack(a, 23)
    b_sign, b_exponent, b_mantissa = unpack(b, 23)
    sign = a_sign ^ b_sign
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    a_inf = a_exponent == 0xFF and a_mantissa == 0
    b_inf = b_exponent == 0xFF and b_mantissa == 0
    a_nan = a_exponent == 0xFF and a_mantissa != 0
    b_nan = b_exponent == 0xFF and b_mantissa != 0
    if a_nan or b_nan or (a_inf and b_zero) or (a_zero and b_inf):
        return QUIET_NAN
    if a_inf or b_inf:
        return pack(sign, 0xFF, 0)
    if a_zero or b_zero:
        return pack(sign, 0, 0)

    significand, shift = round_significand(((1 << 23) | a_mantissa) * ((1 << 23) | b_mantissa))
    exponent = a_exponent + b_exponent - 127 + shift - 23
    if exponent <= 0:
        return pack(sign, 0, 0)
    if exponent >= 0xFF:
        return pack(sign, 0xFF, 0)
    return pack(sign, exponent, significand)


# softmax term

def convert(code):
    """sfu_lane_convert: floor and ceiling of a clamped logit, and the 24-bit fraction F.
    A NaN or an infinity gives zeros."""
    sign = code >> 15
    exponent = code >> 7 & 0xFF
    if exponent == 0xFF:
        return 0, 0, 0
    if exponent >= 142:
        bound = MAXIMUM_FLOOR if sign else MAXIMUM_CEILING
        return bound, bound, 0
    significand = (0x80 | code & 0x7F) if exponent else 0
    # magnitude in units of 2^-31, with whatever lies below them kept as sticky
    if exponent >= 103:
        magnitude = significand << (exponent - 103)
        below = 0
    else:
        magnitude = 0
        below = 1 if exponent else 0
    fixed = (magnitude >> 7) * 2 + (1 if (magnitude & 0x7F) or below else 0)
    # fixed is the value in units of 2^-25 with a sticky bit at the bottom
    if sign and fixed:
        fixed = -fixed
    floor = fixed >> 25
    ceiling = -((-fixed) >> 25)
    fraction = (fixed - (floor << 25)) >> 1
    return floor, ceiling, fraction


def csa_tree(rows, width, drop=0):
    """sfu_csa_tree: the sum and carry words of a 3:2 tree, less the dropped low columns."""
    mask = (1 << width) - 1
    stage = [row & mask for row in rows]
    while len(stage) > 2:
        groups = len(stage) // 3
        reduced = []
        for group in range(groups):
            x, y, z = stage[3 * group:3 * group + 3]
            reduced.append(x ^ y ^ z)
            reduced.append(((x & y) | (x & z) | (y & z)) << 1 & mask)
        stage = reduced + stage[3 * groups:]
    if len(stage) == 1:
        stage.append(0)
    return stage[0] >> drop, stage[1] >> drop


@lru_cache(maxsize=1)
def exp2_table():
    return [gen_coeffs.fit_segment(segment) for segment in gen_coeffs.exp2_segments()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@lru_cache(maxsize=None)
def exp2_power(fraction):
    """sfu_lane_exp2: 2^(F / 2^24) as FP32, with the polynomial's truncations."""
    c0, c1, c2 = exp2_table()[fraction >> 19]
    t = fraction & 0x7FFFF
    t_high = fraction >> 8 & 0x7FF

    square_rows = [t_high << i if t_high >> i & 1 else 0 for i in range(11)]
    square_sum, square_carry = csa_tree(square_rows, 22, 10)
    square = (square_sum + square_carry) & 0xFFF

    c1_offset = (c1 + (1 << 23)) & 0xFFFFFF
    linear_rows = [c1_offset << i if t >> i & 1 else 0 for i in range(19)]
    linear_sum, linear_carry = csa_tree(linear_rows, 43, 18)

    mask = 0xFFFFFFFF
    total = (c0 << 2 | 1) + (~(t << 5) & mask) + linear_sum + linear_carry
    for i in range(12):
        if square >> i & 1:
            total += ((c2 << i) >> 8) & mask
    value = (total & mask) >> 4 & 0x3FFFFFF

    if value >> 25:
        return pack(0, 128, value >> 2)
    if value >> 24:
        return pack(0, 127, value >> 1)
    return pack(0, 126, value)


def softmax_term(code, maximum):
    """The lane's addend for an element, 2^f 2^(floor(x) - M), once M includes the element."""
    exponent = code >> 7 & 0xFF
    if exponent == 0xFF:
        return 0 if code == 0xFF80 else QUIET_NAN
    floor, _, fraction = convert(code)
    power = exp2_power(fraction)
    offset = max(floor - maximum, -255)
    term_exponent = (power >> 23 & 0xFF) + offset
    if term_exponent <= 0:
        return 0
    return pack(0, term_exponent, power)


def rescale(bits, steps):
    """An exponent shift of a slot sum, flushed when nothing is left of the exponent."""
    exponent = bits >> 23 & 0xFF
    if steps == 0 or exponent in (0, 0xFF):
        return bits
    return float_add(bits, 0, scale=steps)


# layer-norm terms

def difference(code, k_code):
    """The centre adder in pass 1: x - K from two BF16 codes, rounded to FP32."""
    return float_add(code << 24, (k_code ^ 0x8000) << 24, fraction=31)


# one lane over one row

def slot_positions(gaps):
    """Position of each beat on the accumulator's clock, from the idle cycles before each beat."""
    positions = []
    position = 0
    for index, idle in enumerate(gaps):
        if index:
            position += min(idle + 1, ACCUMULATE_WINDOW)
        positions.append(position)
    return positions


def lane_slots(mode, codes, k_code, gaps):
    """The three interleaved slots of a lane, as [oldest, middle, last] by the
    order in which they leave the adders at the row end."""
    positions = slot_positions(gaps)
    last = positions[-1]
    maxima = [MAXIMUM_FLOOR] * 3
    low = [0] * 3
    high = [0] * 3
    for code, position in zip(codes, positions):
        slot = 2 - (last - position) % 3
        if mode == 0:
            exponent = code >> 7 & 0xFF
            if exponent != 0xFF:
                ceiling = convert(code)[1]
                if ceiling > maxima[slot]:
                    low[slot] = rescale(low[slot], min(ceiling - maxima[slot], 255))
                    maxima[slot] = ceiling
            low[slot] = float_add(low[slot], softmax_term(code, maxima[slot]))
        else:
            step = difference(code, k_code)
            low[slot] = float_add(low[slot], step)
            high[slot] = float_add(high[slot], float_mul(step, step))
    if mode == 0:
        high = [maximum & 0xFFFF for maximum in maxima]
    return [high[slot] << 32 | low[slot] for slot in range(3)]


def merge(mode, a, b):
    """sfu_stat_merge: the sum of two pairs, the softmax sum of the smaller maximum rescaled."""
    if mode:
        return float_add(a >> 32, b >> 32) << 32 | float_add(a & 0xFFFFFFFF, b & 0xFFFFFFFF)
    a_maximum = signed(a >> 32, 16)
    b_maximum = signed(b >> 32, 16)
    a_sum = a & 0xFFFFFFFF
    b_sum = b & 0xFFFFFFFF
    if a_maximum >= b_maximum:
        b_sum = shift_sum(b_sum, b_maximum - a_maximum)
    else:
        a_sum = shift_sum(a_sum, a_maximum - b_maximum)
    return (max(a_maximum, b_maximum) & 0xFFFF) << 32 | float_add(a_sum, b_sum)


def shift_sum(bits, offset):
    exponent = bits >> 23 & 0xFF
    if exponent in (0, 0xFF):
        return bits
    exponent += offset
    if exponent <= 0:
        return bits & 0x80000000
    return bits & 0x807FFFFF | exponent << 23


def lane_partial(mode, codes, k_code, gaps):
    """The lane's row partial: the slot that leaves last merged with the merge of the other two."""
    oldest, middle, last = lane_slots(mode, codes, k_code, gaps)
    return merge(mode, last, merge(mode, oldest, middle))


def chain_tokens(mode, row, gaps, lanes=16):
    """Chain words of a row: entry k is what partition k receives, entry 8 what the last sends.
    gaps holds the idle cycles before each beat of the row in pass 1."""
    k_code = row[9]
    beats = len(row) // lanes
    tokens = [IDENTITY_TOKEN]
    for partition in range(lanes // 2):
        partials = []
        for lane in range(2):
            codes = [row[lanes * beat + 2 * partition + lane] for beat in range(beats)]
            partials.append(lane_partial(mode, codes, k_code, gaps))
        combined = merge(mode, partials[0], partials[1])
        tokens.append(merge(mode, tokens[-1], combined))
    return tokens


# self-test against the host's own IEEE single precision

def single(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_single(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def host_add(a, b):
    # the host rounds the exact double sum of two singles once more, which is exact for FP32
    return single(from_single(a) + from_single(b))


def self_test():
    rng = random.Random(11)
    failures = 0
    for _ in range(20000):
        a = rng.getrandbits(1) << 31 | rng.randint(1, 0xFC) << 23 | rng.getrandbits(23)
        exponent = (a >> 23 & 0xFF) + rng.randint(-25, 25)
        if not 1 <= exponent <= 0xFC:
            continue
        b = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        expected = host_add(a, b)
        if 2 <= (expected >> 23 & 0xFF) <= 0xFE and float_add(a, b) != expected:
            print(f"FAIL add {a:08x} {b:08x}: {float_add(a, b):08x}, host {expected:08x}")
            failures += 1
        product = from_single(a) * from_single(b)
        expected = single(product) if abs(product) < 3.4e38 else None
        if expected is not None and 2 <= (expected >> 23 & 0xFF) <= 0xFE and float_mul(a, b) != expected:
            print(f"FAIL mul {a:08x} {b:08x}: {float_mul(a, b):08x}, host {expected:08x}")
            failures += 1

    checks = [
        ("exp2 of 0", exp2_power(0), 0x3F800000),
        ("convert -2.5", convert(0xC020), (-3, -2, 1 << 23)),
        ("convert 1.5", convert(0x3FC0), (1, 2, 1 << 23)),
        ("convert -inf", convert(0xFF80), (0, 0, 0)),
        ("convert clamp", convert(0xC780), (-32768, -32768, 0)),
        ("flush after rounding", float_add(0x00FFFFFF, 0x80800000), 0x00000000),
        ("cancel to +0", float_add(0x3F800000, 0xBF800000), 0x00000000),
        ("rescale to nothing", rescale(0x3F800000, 127), 0x00000000),
        ("softmax merge", merge(0, 3 << 32 | 0x3F800000, 1 << 32 | 0x40000000), 3 << 32 | 0x3FC00000),
    ]
    for name, got, expected in checks:
        if got != expected:
            print(f"FAIL {name}: {got!r}, expected {expected!r}")
            failures += 1
    for fraction in range(0, 1 << 24, 4099):
        power = from_single(exp2_power(fraction))
        if abs(power / 2.0 ** (fraction / 2.0 ** 24) - 1) > 2.0 ** -18:
            print(f"FAIL exp2 of {fraction:06x}: {power!r}")
            failures += 1
    print(f"self-test: {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do without --self-test")
    return self_test()


if __name__ == "__main__":
    sys.exit(main())
