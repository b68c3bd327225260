#!/usr/bin/env python3
"""Reference model of the Colville-SFU softmax and layer-norm unit.

Every result is computed in double precision from the definitions in the
specification, not from the unit's own arithmetic. Each output element is
returned as an interval of BF16 codes (lo, hi): an output code c passes when
code_key(lo) <= code_key(c) <= code_key(hi). A NaN expectation is the interval
(0x7FC0, 0x7FC0), and then only the code 0x7FC0 passes.
"""

import argparse
import math
import random
import struct
import sys
from fractions import Fraction

NAN_CODE = 0x7FC0
INF_KEY = 0x7F80
MAX_FINITE_KEY = 0x7F7F
MIN_NORMAL_KEY = 0x0080
MIN_NORMAL = 2.0 ** -126
MAX_FINITE = (2.0 - 2.0 ** -7) * 2.0 ** 127
LOGIT_MIN = -32768.0
LOGIT_MAX = 32767.0


# number formats

def bf16_to_float(code):
    sign = -1.0 if code & 0x8000 else 1.0
    exponent = (code >> 7) & 0xFF
    fraction = code & 0x7F
    if exponent == 0xFF:
        return sign * math.inf if fraction == 0 else math.nan
    if exponent == 0:
        return sign * 0.0
    return sign * math.ldexp(128 + fraction, exponent - 134)


def float_to_bf16(value):
    if math.isnan(value):
        return NAN_CODE
    sign = 0x8000 if math.copysign(1.0, value) < 0 else 0
    magnitude = abs(value)
    if magnitude < MIN_NORMAL:
        return sign
    if magnitude == math.inf:
        return sign | INF_KEY

    # mantissa * 256 is exact, and round() on a float rounds half to even
    mantissa, exponent = math.frexp(magnitude)
    significand = round(mantissa * 256)
    if significand == 256:
        significand = 128
        exponent += 1
    biased = exponent + 126
    if biased >= 255:
        return sign | INF_KEY
    return sign | (biased << 7) | (significand - 128)


def fp32_to_float(bits):
    if bits & 0x7F800000 == 0:
        return -0.0 if bits & 0x80000000 else 0.0
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_to_fp32(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def code_key(code):
    if code & 0x8000:
        return -(code & 0x7FFF)
    return code & 0x7FFF


def key_to_code(key, negative_zero=False):
    if key < 0 or (key == 0 and negative_zero):
        return 0x8000 | -key
    return key


def is_nan_code(code):
    return code & 0x7F80 == 0x7F80 and code & 0x7F != 0


# acceptance rule

def ulp(value):
    if value == 0:
        return 2.0 ** -133
    return 2.0 ** (max(math.frexp(abs(value))[1] - 1, -126) - 7)


def grid_key(value, up):
    """Key of the nearest zero or finite normal BF16 value at or above
    (up) or at or below (not up) an exact rational. Above the largest
    finite value, rounding up gives the key of infinity."""
    if value < 0:
        return -grid_key(-value, not up)
    if value == 0:
        return 0

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if value < Fraction(2) ** exponent:
        exponent -= 1
    if exponent < -126:
        return MIN_NORMAL_KEY if up else 0

    scaled = value / Fraction(2) ** (exponent - 7)
    significand = math.ceil(scaled) if up else math.floor(scaled)
    key = ((exponent + 127) << 7) + significand - 128
    return min(key, INF_KEY if up else MAX_FINITE_KEY)


def infinity_passes(expected, tolerance):
    rounds_to_infinity = float_to_bf16(expected) & 0x7FFF == INF_KEY
    near_largest = abs(abs(Fraction(expected)) - Fraction(MAX_FINITE)) <= tolerance
    return rounds_to_infinity or near_largest


def accept_interval(expected, reference):
    """Interval of codes that pass for a double result, with the tolerance
    set by ulp(reference)."""
    if math.isnan(expected):
        return NAN_CODE, NAN_CODE
    if math.isinf(expected):
        code = float_to_bf16(expected)
        return code, code

    tolerance = Fraction(ulp(reference))
    centre = Fraction(expected)
    low = grid_key(centre - tolerance, up=True)
    high = grid_key(centre + tolerance, up=False)

    # both are empty ranges widened by the two special rules
    if abs(expected) < MIN_NORMAL:
        low = min(low, 0)
        high = max(high, 0)
    if infinity_passes(expected, tolerance):
        if expected > 0:
            high = INF_KEY
        else:
            low = -INF_KEY
    if low > high:
        raise ArithmeticError(f"no BF16 code passes for {expected!r}")

    negative = math.copysign(1.0, expected) < 0
    return key_to_code(low, negative), key_to_code(high, negative)


def passes(code, expected, reference):
    """The acceptance rule applied directly to one code."""
    if math.isnan(expected):
        return code == NAN_CODE
    if is_nan_code(code):
        return False
    value = bf16_to_float(code)
    if math.isinf(expected):
        return value == expected

    tolerance = Fraction(ulp(reference))
    if math.isinf(value):
        same_sign = (value > 0) == (expected > 0)
        return same_sign and infinity_passes(expected, tolerance)
    if value == 0 and abs(expected) < MIN_NORMAL:
        return True
    return abs(Fraction(value) - Fraction(expected)) <= tolerance


def in_interval(code, interval):
    low, high = interval
    if low == NAN_CODE:
        return code == NAN_CODE
    return code_key(low) <= code_key(code) <= code_key(high)


# softmax

def clamp_logit(value):
    if math.isfinite(value):
        return min(max(value, LOGIT_MIN), LOGIT_MAX)
    return value


def softmax_is_nan_row(values):
    if any(math.isnan(value) or value == math.inf for value in values):
        return True
    return all(value == -math.inf for value in values)


def softmax_values(codes):
    values = [bf16_to_float(code) for code in codes]
    if softmax_is_nan_row(values):
        return [math.nan] * len(values)

    logits = [clamp_logit(value) for value in values]
    peak = max(logits)
    weights = [2.0 ** (logit - peak) for logit in logits]
    total = math.fsum(weights)
    return [weight / total for weight in weights]


def softmax_row(codes):
    return [accept_interval(y, y) for y in softmax_values(codes)]


# layer norm

def row_shift(values):
    """K, the row's first element in lane 9."""
    return values[9] if len(values) > 9 else 0.0


def fp32_round(value):
    """An exact value rounded to FP32 at nearest even, zero below 2^-126
    after rounding and infinite beyond the largest finite value."""
    if isinstance(value, float) and not math.isfinite(value):
        return value
    exact = Fraction(value)
    if exact == 0:
        return 0.0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand >> 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        result = math.inf
    elif exponent < -126:
        result = 0.0
    else:
        result = math.ldexp(significand, exponent - 23)
    return -result if exact < 0 else result


def fp32_sum(terms):
    if all(math.isfinite(term) for term in terms):
        return fp32_round(sum(Fraction(term) for term in terms))
    return math.nan if any(math.isnan(term) for term in terms) else math.fsum(terms)


def fp32_product(a, b):
    if math.isfinite(a) and math.isfinite(b):
        return fp32_round(Fraction(a) * Fraction(b))
    return a * b


def evaluator_total(values, shift, eps_bits):
    """var + eps as the evaluator forms it in FP32, D + m^2 eps with N = 2^e m
    and m in [1, 2), from row sums of x - K and (x - K)^2 rounded once. The
    unit's own sums follow the pass-1 order, which only a total at the edge
    of zero or of the FP32 range can tell apart."""
    count = len(values)
    differences = [fp32_round(Fraction(value) - Fraction(shift)) for value in values]
    first = fp32_sum(differences)
    second = fp32_sum([fp32_product(step, step) for step in differences])
    if not (math.isfinite(first) and math.isfinite(second)):
        return math.nan

    exponent = count.bit_length() - 1
    scale = Fraction(count, 1 << exponent)
    spread = fp32_round(Fraction(second) * scale / (1 << exponent))
    centre = fp32_round(Fraction(first) / (1 << exponent))
    difference = fp32_sum([spread, -fp32_product(centre, centre)])
    scaled_epsilon = fp32_product(fp32_to_float(eps_bits), float(scale * scale))
    # the difference is clamped by taking the scaled epsilon alone
    if difference < 0:
        return scaled_epsilon
    return fp32_sum([difference, scaled_epsilon])


def layernorm_terms(codes, gamma_codes, beta_codes, eps_bits):
    """Pairs (s, y) of scaled value and result for every element."""
    if not len(codes) == len(gamma_codes) == len(beta_codes):
        raise ValueError("row, gamma and beta differ in length")
    values = [bf16_to_float(code) for code in codes]
    count = len(values)
    nan_row = [(math.nan, math.nan)] * count
    if not all(math.isfinite(value) for value in values):
        return nan_row

    if not evaluator_total(values, row_shift(values), eps_bits) > 0:
        return nan_row
    mean = math.fsum(values) / count
    variance = math.fsum((value - mean) ** 2 for value in values) / count
    root = math.sqrt(variance + fp32_to_float(eps_bits))

    terms = []
    for value, gamma_code, beta_code in zip(values, gamma_codes, beta_codes):
        scaled = fp32_range(bf16_to_float(gamma_code) * (value - mean) / root)
        terms.append((scaled, scaled + bf16_to_float(beta_code)))
    return terms


def fp32_range(value):
    """The scaled value is held in FP32 before beta is added: zero below 2^-126,
    infinite beyond the largest FP32 value once rounded."""
    if math.isnan(value) or value == 0.0:
        return value
    if abs(value) < 2.0 ** -126:
        return math.copysign(0.0, value)
    if abs(value) >= (2.0 - 2.0 ** -24) * 2.0 ** 127:
        return math.copysign(math.inf, value)
    return value


def layernorm_values(codes, gamma_codes, beta_codes, eps_bits):
    return [y for _, y in layernorm_terms(codes, gamma_codes, beta_codes, eps_bits)]


def layernorm_sum_floors(codes, gamma_codes, eps_bits):
    """2^-8 |gamma| r (mean of |x - K|) for every element. Each addition in the
    FP32 row sums of x - K rounds at 2^-24 of a partial sum, which the sum of
    |x - K| bounds, and the error reaches every scaled value through the mean."""
    values = [bf16_to_float(code) for code in codes]
    count = len(values)
    if count <= 9 or not all(math.isfinite(value) for value in values):
        return [0.0] * count
    mean = math.fsum(values) / count
    variance = math.fsum((value - mean) ** 2 for value in values) / count
    denominator = variance + fp32_to_float(eps_bits)
    if not denominator > 0:
        return [0.0] * count
    shift = row_shift(values)
    spread = math.fsum(abs(value - shift) for value in values) / count
    offset = spread / math.sqrt(denominator)
    return [2.0 ** -8 * abs(bf16_to_float(code)) * offset for code in gamma_codes]


def layernorm_row(codes, gamma_codes, beta_codes, eps_bits):
    intervals = []
    terms = layernorm_terms(codes, gamma_codes, beta_codes, eps_bits)
    floors = layernorm_sum_floors(codes, gamma_codes, eps_bits)
    for (scaled, y), floor, beta_code in zip(terms, floors, beta_codes):
        if math.isnan(y) or math.isinf(y):
            intervals.append(accept_interval(y, y))
            continue
        reference = max(abs(scaled), abs(bf16_to_float(beta_code)), abs(y), floor)
        intervals.append(accept_interval(y, reference))
    return intervals


# pass-1 statistics

def row_statistics(mode, codes, eps_bits=0, k_code=0):
    """Statistics that pass 2 of a row uses, in double. nan_row is set
    when every output of the row is NaN, and the other figures are then
    not specified (None or NaN), except the softmax maximum of a row of
    only -inf elements."""
    values = [bf16_to_float(code) for code in codes]
    count = len(values)

    if mode == 0:
        if softmax_is_nan_row(values):
            if all(value == -math.inf for value in values):
                return {"nan_row": True, "M": -32768, "S": 0.0, "R": math.nan}
            return {"nan_row": True, "M": None, "S": math.nan, "R": math.nan}
        logits = [clamp_logit(value) for value in values]
        peak = math.ceil(max(logits))
        total = math.fsum(2.0 ** (logit - peak) for logit in logits)
        return {"nan_row": False, "M": peak, "S": total, "R": 1.0 / total}

    unknown = {"nan_row": True, "S1": math.nan, "S2": math.nan,
               "mean": math.nan, "var": math.nan, "rsqrt": math.nan}
    if not all(math.isfinite(value) for value in values):
        return unknown
    shift = bf16_to_float(k_code)
    first = math.fsum(value - shift for value in values)
    second = math.fsum((value - shift) ** 2 for value in values)
    mean = shift + first / count
    variance = max(second / count - (first / count) ** 2, 0.0)
    denominator = variance + fp32_to_float(eps_bits)
    if not evaluator_total(values, shift, eps_bits) > 0:
        return dict(unknown, S1=first, S2=second, mean=mean, var=variance)
    return {"nan_row": False, "S1": first, "S2": second, "mean": mean,
            "var": variance, "rsqrt": 1.0 / math.sqrt(denominator)}


# self-test

EPS_1E5 = 0x3727C5AC
ONE = 0x3F80
ZERO = 0x0000
MINUS_ONE = 0xBF80
MINUS_INF = 0xFF80


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, actual, expected):
        if actual == expected:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {actual!r}, expected {expected!r}")

    def expect_close(self, name, actual, expected, relative):
        if abs(actual - expected) <= relative * abs(expected):
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {actual!r}, expected {expected!r}")


def hex_pairs(intervals):
    return [(f"{low:04X}", f"{high:04X}") for low, high in intervals]


def check_codecs(test):
    encodings = [
        (1.0, 0x3F80), (-2.0, 0xC000), (1.0 + 2.0 ** -8, 0x3F80),
        (1.0 + 3 * 2.0 ** -8, 0x3F82), (300.0, 0x4396), (302.0, 0x4397),
        (MAX_FINITE, 0x7F7F), (MAX_FINITE + 2.0 ** 118, 0x7F7F), (MAX_FINITE + 2.0 ** 119, 0x7F80),
        (-1e39, 0xFF80), (2.0 ** -127, 0x0000), (-2.0 ** -127, 0x8000),
        (2.0 ** -126 * (2 - 2.0 ** -9), 0x0100), (math.nan, 0x7FC0),
    ]
    for value, code in encodings:
        test.expect(f"float_to_bf16({value!r})", float_to_bf16(value), code)
    decodings = [(0x0001, 0.0), (0x8040, -0.0), (0x7F80, math.inf), (0x4049, 3.140625)]
    for code, value in decodings:
        test.expect(f"bf16_to_float({code:#06x})", bf16_to_float(code), value)
    test.expect("bf16_to_float(0x7F81) is NaN", math.isnan(bf16_to_float(0x7F81)), True)
    test.expect("fp32 subnormal epsilon", fp32_to_float(0x00000001), 0.0)
    test.expect("float_to_fp32(1e-5)", float_to_fp32(1e-5), EPS_1E5)


def check_softmax(test, inject_error):
    uniform = softmax_row([ZERO] * 256)
    expected = ("3B7E", "3B82" if inject_error else "3B81")
    test.expect("softmax uniform row", set(hex_pairs(uniform)), {expected})

    # 2^15 and 1e10 both clamp to 32767; 32640 lies 127 below
    row = [0x4700, 0x5015, 0x46FF] + [MINUS_INF] * 253
    got = hex_pairs(softmax_row(row))
    test.expect("softmax clamped maxima", got[:2], [("3EFE", "3F01")] * 2)
    test.expect("softmax flush to zero", got[2], ("0000", "0000"))
    test.expect("softmax -inf element", set(got[3:]), {("0000", "0000")})

    nan = (NAN_CODE, NAN_CODE)
    for name, special in [("NaN", 0xFFC1), ("+inf", 0x7F80)]:
        got = softmax_row([ONE] * 255 + [special])
        test.expect(f"softmax row with {name}", set(got), {nan})
    test.expect("softmax row of -inf", set(softmax_row([MINUS_INF] * 256)), {nan})

    stats = row_statistics(0, [0x3FC0] * 255 + [0x4020])
    test.expect("softmax M", stats["M"], 3)
    test.expect_close("softmax S", stats["S"], 255 * 2.0 ** -1.5 + 2.0 ** -0.5, 1e-15)
    test.expect("softmax M of -inf row", row_statistics(0, [MINUS_INF] * 256)["M"], -32768)


def check_layernorm(test, inject_error):
    # 767 of 300.0 and one 302.0: var = 767/147456, which an unshifted
    # FP32 accumulation loses to cancellation
    row = [0x4396] * 767 + [0x4397]
    gamma = [ONE] * 768
    beta = [ZERO] * 768
    got = hex_pairs(layernorm_row(row, gamma, beta, EPS_1E5))
    test.expect("layer norm 300.0 elements", set(got[:767]), {("BD14", "BD13")})
    expected = ("41DD", "41DF" if inject_error else "41DE")
    test.expect("layer norm 302.0 element", got[767], expected)

    stats = row_statistics(1, row, EPS_1E5, 0x4396)
    test.expect("layer norm S1", stats["S1"], 2.0)
    test.expect("layer norm S2", stats["S2"], 4.0)
    test.expect_close("layer norm var", stats["var"], 767 / 147456, 1e-15)
    expected_rsqrt = 1 / math.sqrt(767 / 147456 + fp32_to_float(EPS_1E5))
    test.expect_close("layer norm rsqrt", stats["rsqrt"], expected_rsqrt, 1e-15)

    # beta cancels the scaled value: tolerance follows |beta| = 1
    row = [ONE, MINUS_ONE] * 128
    got = hex_pairs(layernorm_row(row, [ONE] * 256, [MINUS_ONE] * 256, 0x37800000))
    test.expect("layer norm cancellation", got[:2], [("BC00", "3BFF"), ("C000", "BFFF")])

    constant = [0x4396] * 256
    got = layernorm_row(constant, [ONE] * 256, [0x3F00] * 256, EPS_1E5)
    test.expect("layer norm constant row", set(hex_pairs(got)), {("3EFE", "3F01")})

    nan = (NAN_CODE, NAN_CODE)
    got = layernorm_row(constant, [ONE] * 256, [ZERO] * 256, 0x00000001)
    test.expect("layer norm var + eps of zero", set(got), {nan})

    # differences of 2^-77 square to zero in FP32, though var is 2^-156 in double
    tiny = [0x1C80, 0x1C81] * 128
    test.expect("layer norm FP32 total of zero", evaluator_total([bf16_to_float(code) for code in tiny],
                                                                 bf16_to_float(tiny[9]), 0), 0.0)
    got = layernorm_row(tiny, [ONE] * 256, [ZERO] * 256, 0x00000000)
    test.expect("layer norm squares below 2^-126", set(got), {nan})
    test.expect("statistics of squares below 2^-126", row_statistics(1, tiny, 0, tiny[9])["nan_row"], True)
    got = layernorm_row([ONE] * 255 + [MINUS_INF], [ONE] * 256, [ZERO] * 256, EPS_1E5)
    test.expect("layer norm row with -inf", set(got), {nan})


def check_sum_error(test):
    """Pairs of +a and -a around K = 0: the mean is exactly K, but the FP32
    sums round at the size of a and move every output of the unit."""
    import sfu_bits

    row = [ZERO] * 256
    places = [index for index in range(256) if index != 9]
    for pair in range(85):
        magnitude = float_to_bf16(2.0 ** (-12 + 24 * pair / 84))
        row[places[2 * pair]] = magnitude
        row[places[2 * pair + 1]] = magnitude | 0x8000
    gamma = [ONE] * 256
    beta = [ZERO] * 256
    codes = sfu_bits.row_results(1, row, [0] * 16, EPS_1E5, gamma, beta)[1]

    intervals = layernorm_row(row, gamma, beta, EPS_1E5)
    inside = sum(in_interval(code, interval) for code, interval in zip(codes, intervals))
    test.expect("sum error, outputs within the rule", inside, 256)

    # the same rule with |mean - K| in place of the mean of |x - K|
    values = [bf16_to_float(code) for code in row]
    mean = math.fsum(values) / 256
    root = 1 / math.sqrt(math.fsum((value - mean) ** 2 for value in values) / 256 + fp32_to_float(EPS_1E5))
    floor = 2.0 ** -8 * root * abs(mean - values[9])
    inside = 0
    for code, (scaled, y) in zip(codes, layernorm_terms(row, gamma, beta, EPS_1E5)):
        inside += in_interval(code, accept_interval(y, max(abs(scaled), abs(y), floor)))
    test.expect("sum error, outputs within the rule on |mean - K|", inside < 256, True)


def random_code(generator):
    exponent = generator.choice([0, 1, 2, 100, 120, 126, 127, 128, 130, 140, 200, 253, 254])
    return generator.getrandbits(1) << 15 | exponent << 7 | generator.getrandbits(7)


def neighbour_key(key, step):
    key += step
    if 0 < abs(key) < MIN_NORMAL_KEY:
        key = 0 if abs(key - step) >= MIN_NORMAL_KEY else step * MIN_NORMAL_KEY
    return key


def interval_is_exact(interval, expected, reference):
    """The interval's ends pass and the next codes outside them fail."""
    low, high = interval
    if low == NAN_CODE:
        return math.isnan(expected)
    if code_key(low) > code_key(high):
        return False
    if not (passes(low, expected, reference) and passes(high, expected, reference)):
        return False
    outside = [neighbour_key(code_key(low), -1), neighbour_key(code_key(high), 1)]
    return not any(passes(key_to_code(key), expected, reference)
                   for key in outside if abs(key) <= INF_KEY)


def check_random_rows(test):
    generator = random.Random(7)
    for row_index in range(4):
        row = [generator.choice([0x3F00, 0x4000, 0xC100, 0x4200]) + generator.getrandbits(7)
               for _ in range(256)]
        row[generator.randrange(256)] = 0x42FE
        exact = all(interval_is_exact(interval, y, y)
                    for interval, y in zip(softmax_row(row), softmax_values(row)))
        test.expect(f"softmax random row {row_index}", exact, True)

    # the last rows take codes of every magnitude, so that results overflow and flush
    for row_index in range(6):
        if row_index < 3:
            row = [0x4300 + generator.getrandbits(6) for _ in range(256)]
        else:
            row = [random_code(generator) for _ in range(256)]
        gamma = [random_code(generator) for _ in range(256)]
        beta = [random_code(generator) for _ in range(256)]
        terms = layernorm_terms(row, gamma, beta, EPS_1E5)
        floors = layernorm_sum_floors(row, gamma, EPS_1E5)
        intervals = layernorm_row(row, gamma, beta, EPS_1E5)
        exact = True
        for interval, (scaled, y), floor, beta_code in zip(intervals, terms, floors, beta):
            reference = max(abs(scaled), abs(bf16_to_float(beta_code)), abs(y), floor)
            if math.isinf(y):
                reference = y
            exact = exact and interval_is_exact(interval, y, reference)
        test.expect(f"layer norm random row {row_index}", exact, True)


def self_test(inject_error):
    test = SelfTest()
    check_codecs(test)
    check_softmax(test, inject_error)
    check_layernorm(test, inject_error)
    check_sum_error(test)
    check_random_rows(test)
    print(f"self-test: {test.passed} passed, {test.failed} failed")
    return 1 if test.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    parser.add_argument("--inject-error", action="store_true",
                        help="corrupt two expected results, so the self-test must fail")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do without --self-test")
    return self_test(arguments.inject_error)


if __name__ == "__main__":
    sys.exit(main())
