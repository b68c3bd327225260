#!/usr/bin/env python3
"""Bit-accurate model of the Colville-SFU datapath.

The reference model decides whether an output is correct. This model gives
the exact words that the unit produces: the FP32 sums of the lanes, the lane
combine and the chain in pass 1, the statistics word of the evaluator, and
the BF16 code of every pass-2 result, so that a bench can compare them bit
for bit.
"""

import argparse
import math
import random
import struct
import sys
from fractions import Fraction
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
def exp2_sum(fraction):
    """sfu_lane_exp2: the polynomial in units of 2^-28 modulo 2^32, and its squared term."""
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
    return total & mask, square


@lru_cache(maxsize=None)
def exp2_power(fraction):
    """sfu_lane_exp2: 2^(F / 2^24) as FP32, with the polynomial's truncations."""
    value = exp2_sum(fraction)[0] >> 4 & 0x3FFFFFF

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


# statistics evaluator

@lru_cache(maxsize=1)
def recip_table():
    return [gen_coeffs.fit_segment(segment) for segment in gen_coeffs.recip_segments()]


@lru_cache(maxsize=1)
def rsqrt_table():
    return [gen_coeffs.fit_segment(segment) for segment in gen_coeffs.rsqrt_segments()]


def count_parts(elements):
    """N as 2^e (1 + fraction / 2^8), with e from 8 to 13."""
    exponent = max(8, min(13, elements.bit_length() - 1))
    return exponent, elements >> (exponent - 8) & 0xFF


def poly_product(multiplicand, multiplier):
    """sfu_stats_poly: a signed 24-bit multiplicand times a 20-bit multiplier, in carry-save form."""
    mask = (1 << 46) - 1
    rows = [(signed(multiplicand, 24) << row) & mask if multiplier >> row & 1 else 0 for row in range(20)]
    return csa_tree(rows, 46)


def polynomial(table, segment, offset, scale=None):
    """sfu_stats_poly: c0 + t (c1 + c2 t) at 2^-26 with both carry-save halves truncated,
    and with a scale its top 23 bits times the scale at 2^-30."""
    c0, c1, c2 = table[segment]
    product_sum, product_carry = poly_product(c2, offset)
    linear = (c1 + (product_sum >> 15) + (product_carry >> 15)) & 0xFFFFFF
    product_sum, product_carry = poly_product(linear, offset)
    value = (c0 + (product_sum >> 19) + (product_carry >> 19)) & 0x7FFFFFF
    if scale is None:
        return value
    product_sum, product_carry = poly_product(value >> 4, scale)
    return value, (product_sum + product_carry) & 0x7FFFFFFF


def reciprocal(total):
    """R = 1/S from the reciprocal polynomial, rounded to nearest even, sign kept."""
    sign = total >> 31
    exponent = total >> 23 & 0xFF
    value = polynomial(recip_table(), total >> 18 & 0x1F, total & 0x3FFFF)
    if value >> 26:
        fraction, guard, sticky, shift = value >> 3 & 0x7FFFFF, value >> 2 & 1, value & 3, 0
    elif value >> 25:
        fraction, guard, sticky, shift = value >> 2 & 0x7FFFFF, value >> 1 & 1, value & 1, 1
    else:
        fraction, guard, sticky, shift = value >> 1 & 0x7FFFFF, value & 1, 0, 2
    rounded = fraction + (guard & (1 if sticky or fraction & 1 else 0))
    result_exponent = 254 - exponent - shift + (rounded >> 23)
    if exponent == 0:
        return sign << 31 | 0xFF << 23
    if exponent == 0xFF and total & 0x7FFFFF:
        return QUIET_NAN
    if exponent == 0xFF or result_exponent <= 0:
        return sign << 31
    return sign << 31 | (result_exponent & 0xFF) << 23 | rounded & 0x7FFFFF


def inverse_count(elements):
    """sfu_stats_inverse: 1/N from a radix-4 quotient of 2^33 by 256 m, rounded on one guard bit."""
    exponent, fraction = count_parts(elements)
    quotient = (1 << 33) // (256 + fraction) & 0x1FFFFFF
    if not quotient >> 24:
        return (127 - exponent) << 23
    return (126 - exponent) << 23 | ((quotient >> 1 & 0x7FFFFF) + (quotient & 1)) & 0x7FFFFF


def mean_word(addend, k_code, invalid):
    """sfu_stats_mean: K + S1/N as a 40-bit float with a 31-bit fraction."""
    if invalid:
        return 0xFF << 31 | 1 << 30
    addend_exponent = addend >> 23 & 0xFF
    shift_exponent = k_code >> 7 & 0xFF
    addend_magnitude = addend & 0x7FFFFFFF if addend_exponent else 0
    shift_magnitude = (k_code & 0x7FFF) << 16 if shift_exponent else 0
    addend_significand = (1 << 23 if addend_magnitude else 0) | addend_magnitude & 0x7FFFFF
    shift_significand = (1 << 23 if shift_magnitude else 0) | shift_magnitude & 0x7FFFFF
    addend_sign = addend >> 31
    shift_sign = k_code >> 15
    if addend_magnitude >= shift_magnitude:
        sign, exponent = addend_sign, addend_exponent
        large, small = addend_significand, shift_significand
        distance = (addend_exponent - shift_exponent) & 0xFF
    else:
        sign, exponent = shift_sign, shift_exponent
        large, small = shift_significand, addend_significand
        distance = (shift_exponent - addend_exponent) & 0xFF
    subtract = addend_sign ^ shift_sign
    zero_sign = addend_sign & shift_sign

    shifted = (small << 35) >> min(distance, 35)
    large_aligned = large << 11
    small_aligned = (shifted >> 25) << 1 | (1 if shifted & ((1 << 25) - 1) else 0)
    total = (large_aligned - small_aligned if subtract else large_aligned + small_aligned) & ((1 << 36) - 1)

    if total == 0:
        return zero_sign << 39
    leading_zeros = 36 - total.bit_length()
    normalized = (total << leading_zeros) & ((1 << 35) - 1)
    result_exponent = exponent + 1 - leading_zeros
    round_up = normalized >> 3 & 1 and (normalized >> 4 & 1 or normalized & 7)
    rounded = (normalized >> 4) + (1 if round_up else 0)
    result_exponent += rounded >> 31
    if result_exponent <= 0:
        return sign << 39
    if result_exponent >= 255:
        return sign << 39 | 0xFF << 31
    return sign << 39 | result_exponent << 31 | rounded & 0x7FFFFFFF


def root_word(total, fraction, invalid):
    """r = m rsqrt(m^2 (var + eps)) as an 8-bit exponent and a 16-bit fraction."""
    exponent = total >> 23 & 0xFF
    odd = 0 if total >> 23 & 1 else 1
    offset = (total & 0x7FFFF) << 1 if odd else total & 0x7FFFF
    _, scaled = polynomial(rsqrt_table(), odd << 4 | total >> 19 & 0xF, offset, 0x100 | fraction)
    if scaled >> 30:
        root_fraction, guard, sticky, shift = scaled >> 14 & 0xFFFF, scaled >> 13 & 1, scaled & 0x1FFF, 0
    elif scaled >> 29:
        root_fraction, guard, sticky, shift = scaled >> 13 & 0xFFFF, scaled >> 12 & 1, scaled & 0xFFF, 1
    else:
        root_fraction, guard, sticky, shift = scaled >> 12 & 0xFFFF, scaled >> 11 & 1, scaled & 0x7FF, 2
    rounded = root_fraction + (guard & (1 if sticky or root_fraction & 1 else 0))
    base = (191 - ((exponent >> 1) + (exponent & 1))) & 0xFF
    # a zero total (either sign, or flushed) is invalid, as a negative one is
    root_invalid = (exponent == 0xFF and total & 0x7FFFFF) or total >> 31 or exponent == 0
    if invalid or root_invalid:
        return 0xFF << 16 | 0x8000
    if total == 0x7F800000:
        return 0
    return ((base - shift + (rounded >> 16)) & 0xFF) << 16 | rounded & 0xFFFF


def variance_total(token, elements, epsilon):
    """D + m^2 epsilon in FP32, the argument of the rsqrt, with N = 2^e m."""
    first_sum = token & 0xFFFFFFFF
    second_sum = token >> 32 & 0xFFFFFFFF
    exponent, fraction = count_parts(elements)

    first_exponent = first_sum >> 23 & 0xFF
    if first_exponent == 0xFF:
        first_scaled = first_sum
    elif first_exponent > exponent:
        first_scaled = first_sum & 0x807FFFFF | (first_exponent - exponent) << 23
    else:
        first_scaled = first_sum & 0x80000000
    count_scale = (127 - exponent) << 23 | fraction << 15
    # m^2 is exact in FP32
    square = (0x100 | fraction) ** 2
    if square >> 17:
        count_square = 128 << 23 | (square & 0x1FFFF) << 6
    else:
        count_square = 127 << 23 | (square & 0xFFFF) << 7

    squared = float_mul(first_scaled, first_scaled)
    spread = float_mul(second_sum, count_scale)
    scaled_epsilon = float_mul(epsilon, count_square)
    difference = float_add(spread, squared ^ 0x80000000)
    if difference >> 31:
        return scaled_epsilon
    return float_add(difference, scaled_epsilon)


def layernorm_word(token, elements, k_code, epsilon):
    first_sum = token & 0xFFFFFFFF
    second_sum = token >> 32 & 0xFFFFFFFF
    invalid = (first_sum >> 23 & 0xFF) == 0xFF or (second_sum >> 23 & 0xFF) == 0xFF or (k_code >> 7 & 0xFF) == 0xFF
    total = variance_total(token, elements, epsilon)
    mean = mean_word(float_mul(first_sum, inverse_count(elements)), k_code, invalid)
    return root_word(total, count_parts(elements)[1], invalid) << 40 | mean


def statistics_word(mode, token, elements, k_code, epsilon):
    """sfu_stats_eval: the word that the broadcast writes for a row, from the chain's last token."""
    if mode:
        return layernorm_word(token, elements, k_code, epsilon)
    return reciprocal(token & 0xFFFFFFFF) << 16 | token >> 32 & 0xFFFF


# pass 2

def round_result(value, scale=0):
    """sfu_lane_round: FP32 to BF16 at nearest even, the exponent moved by scale first."""
    sign = value >> 31
    exponent = value >> 23 & 0xFF
    if exponent == 0xFF and value & 0x7FFFFF:
        return 0x7FC0
    round_up = value >> 15 & 1 and (value & 0x7FFF or value >> 16 & 1)
    rounded = (value >> 16 & 0x7F) + (1 if round_up else 0)
    result_exponent = exponent + scale + (rounded >> 7)
    if exponent == 0 or result_exponent <= 0:
        return sign << 15
    if exponent == 0xFF or result_exponent >= 255:
        return sign << 15 | 0xFF << 7
    return sign << 15 | result_exponent << 7 | rounded & 0x7F


def softmax_result(code, word):
    maximum = signed(word, 16)
    exponent = code >> 7 & 0xFF
    if exponent == 0xFF:
        floor = 0
        power = 0 if code == 0xFF80 else QUIET_NAN
    else:
        floor, _, fraction = convert(code)
        power = exp2_power(fraction)
    scale = max(-256, min(255, floor - maximum))
    return round_result(float_mul(power, word >> 16 & 0xFFFFFFFF), scale)


def layernorm_scaled(code, word, gamma):
    """gamma (x - mean) r in FP32, before beta is added."""
    mean = word & ((1 << 40) - 1)
    centred = float_add(code << 24, mean ^ 1 << 39, fraction=31)
    return float_mul(float_mul(centred, (word >> 40) << 7), gamma << 16)


def layernorm_result(code, word, gamma, beta):
    return round_result(float_add(layernorm_scaled(code, word, gamma), beta << 16))


def row_results(mode, row, gaps, epsilon, gammas=None, betas=None):
    """The statistics word of a row and the BF16 code of each of its pass-2 results."""
    tokens = chain_tokens(mode, row, gaps)
    word = statistics_word(mode, tokens[-1], len(row), row[9], epsilon)
    if mode == 0:
        return word, [softmax_result(code, word) for code in row]
    return word, [layernorm_result(code, word, gamma, beta) for code, gamma, beta in zip(row, gammas, betas)]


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
        ("root of +0", root_word(0x00000000, 0, False), 0xFF8000),
        ("root of -0", root_word(0x80000000, 0, False), 0xFF8000),
        ("root of a flushed total", root_word(0x00400000, 5, False), 0xFF8000),
        ("root of -1", root_word(0xBF800000, 0, False), 0xFF8000),
        ("var + epsilon of +1, -1 and epsilon -1", variance_total(0x44000000 << 32 | 0xC3800000, 256, 0xBF800000), 0),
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

    # evaluator: 1/N exact, R and r near their functions, the mean rounded to nearest
    for elements in range(256, 8193, 16):
        if inverse_count(elements) != single(1.0 / elements):
            print(f"FAIL 1/{elements}: {inverse_count(elements):08x}")
            failures += 1
    for _ in range(4000):
        total = rng.randint(1, 252) << 23 | rng.getrandbits(23)
        inverse = from_single(reciprocal(total)) * from_single(total)
        if abs(inverse - 1) > 2.0 ** -19:
            print(f"FAIL reciprocal of {total:08x}: {reciprocal(total):08x}")
            failures += 1
        fraction = rng.getrandbits(8)
        root = root_word(total, fraction, False)
        value = (1 + (root & 0xFFFF) / 2.0 ** 16) * 2.0 ** ((root >> 16) - 127)
        if abs(value * math.sqrt(from_single(total)) / (1 + fraction / 256) - 1) > 2.0 ** -16:
            print(f"FAIL root of {total:08x}, m {fraction:02x}: {root:06x}")
            failures += 1
        addend = rng.getrandbits(1) << 31 | rng.randint(100, 150) << 23 | rng.getrandbits(23)
        k_code = rng.getrandbits(1) << 15 | rng.randint(100, 150) << 7 | rng.getrandbits(7)
        exact = Fraction(from_single(addend)) + Fraction(from_single(k_code << 16))
        mean = mean_word(addend, k_code, False)
        got = Fraction(0)
        if mean >> 31 & 0xFF:
            got = (-1) ** (mean >> 39) * (1 + Fraction(mean & 0x7FFFFFFF, 1 << 31)) * Fraction(2) ** ((mean >> 31 & 0xFF) - 127)
        if exact and abs(got - exact) > Fraction(2) ** (math.floor(math.log2(abs(exact))) - 32):
            print(f"FAIL mean of {addend:08x} and {k_code:04x}: {mean:010x}")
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
