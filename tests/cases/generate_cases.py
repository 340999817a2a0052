#!/usr/bin/env python3
"""Reference cases for the nqg model.

Every expected value in the case files beside this script is generated here
from exact rational arithmetic (fractions.Fraction), following the rules of the
specification's Arithmetic section. The hand-picked inputs carry the value that
was worked out by hand, and the script stops if the exact computation disagrees.
Run it from any folder; it rewrites the *.txt files next to it.
"""

import math
import random
import struct
from fractions import Fraction
from pathlib import Path

HERE = Path(__file__).resolve().parent
NAN32 = 0x7FC00000
NAN16 = 0x7FC0


def power(exponent):
    return Fraction(2) ** exponent


# FP32 decoding; subnormal inputs read as zero
def decode32(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    value = Fraction(0x800000 + fraction) * power(exponent - 150)
    return ("num", sign, -value if sign else value)


def round_binary(value, precision):
    """Round a nonzero rational to `precision` significant bits, ties to even.

    Returns (sign, significand, exponent) with significand in [2^(p-1), 2^p)
    and |result| = significand x 2^exponent, exponent unbounded."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    top = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude < power(top):
        top -= 1
    while magnitude >= power(top + 1):
        top += 1
    scaled = magnitude / power(top - precision + 1)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** precision:
        whole //= 2
        top += 1
    return sign, whole, top - precision + 1


def encode32(value):
    """Exact rational to FP32 bits, with flush to zero and overflow to infinity."""
    if value == 0:
        return 0
    sign, significand, exponent = round_binary(value, 24)
    top = exponent + 23
    if top > 127:
        return (sign << 31) | 0x7F800000
    if top < -126:
        return sign << 31
    return (sign << 31) | ((top + 127) << 23) | (significand - 0x800000)


def fp32_add(a, b):
    kind_a, sign_a, value_a = decode32(a)
    kind_b, sign_b, value_b = decode32(b)
    if "nan" in (kind_a, kind_b):
        return NAN32
    if kind_a == "inf" and kind_b == "inf":
        return a if sign_a == sign_b else NAN32
    if kind_a == "inf":
        return (sign_a << 31) | 0x7F800000
    if kind_b == "inf":
        return (sign_b << 31) | 0x7F800000
    if kind_a == "zero" and kind_b == "zero":
        return 0x80000000 if sign_a and sign_b else 0
    total = value_a + value_b
    if total == 0:
        return 0
    return encode32(total)


def fp32_mul(a, b):
    kind_a, sign_a, value_a = decode32(a)
    kind_b, sign_b, value_b = decode32(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return NAN32
    if {kind_a, kind_b} == {"inf", "zero"}:
        return NAN32
    if "inf" in (kind_a, kind_b):
        return (sign << 31) | 0x7F800000
    if "zero" in (kind_a, kind_b):
        return sign << 31
    return encode32(value_a * value_b)


def fp32_div(a, b):
    kind_a, sign_a, value_a = decode32(a)
    kind_b, sign_b, value_b = decode32(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return NAN32
    if kind_a == kind_b and kind_a in ("inf", "zero"):
        return NAN32
    if kind_a == "inf" or kind_b == "zero":
        return (sign << 31) | 0x7F800000
    if kind_a == "zero" or kind_b == "inf":
        return sign << 31
    return encode32(value_a / value_b)


def float32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_rsqrt(t):
    """Nearest FP32 to 1/sqrt(t), found by exact comparison of squares."""
    kind, sign, value = decode32(t)
    if kind == "nan":
        return NAN32
    if kind == "zero":
        return 0x7F800000
    if sign:
        return NAN32
    if kind == "inf":
        return 0
    candidate = float32_bits(1.0 / math.sqrt(float(value)))
    while True:
        here = decode32(candidate)[2]
        below = decode32(candidate - 1)[2]
        above = decode32(candidate + 1)[2]
        low = (below + here) / 2
        high = (here + above) / 2
        # r lies in [low, high] exactly when low^2 t <= 1 <= high^2 t
        low_test = low * low * value
        high_test = high * high * value
        assert low_test != 1 and high_test != 1, "a tie cannot occur"
        if low_test > 1:
            candidate -= 1
        elif high_test < 1:
            candidate += 1
        else:
            return candidate


def fp32_to_bf16(bits):
    kind, sign, value = decode32(bits)
    if kind == "nan":
        return NAN16
    if kind in ("inf", "zero"):
        return bits >> 16
    sign, significand, exponent = round_binary(value, 8)
    top = exponent + 7
    if top > 127:
        return (sign << 15) | 0x7F80
    return (sign << 15) | ((top + 127) << 7) | (significand - 0x80)


def bf16_value(bits):
    return decode32(bits << 16)


# E4M3 values by code, 0x00 to 0x7E
def e4m3_magnitude(code):
    exponent = (code >> 3) & 0xF
    fraction = code & 7
    if exponent == 0:
        return Fraction(fraction, 8) * power(-6)
    return (1 + Fraction(fraction, 8)) * power(exponent - 7)


E4M3_CODES = [(code, e4m3_magnitude(code)) for code in range(0x7F)]


def e4m3_value(code):
    magnitude = e4m3_magnitude(code & 0x7F)
    return -magnitude if code & 0x80 else magnitude


def e4m3_nearest(magnitude):
    """Nearest E4M3 code to a magnitude, ties to the even code, 448 at most."""
    best = None
    for code, value in E4M3_CODES:
        distance = abs(value - magnitude)
        if best is None or distance < best[1] or (distance == best[1] and code % 2 == 0):
            best = (code, distance)
    return best[0]


def quantize_block(block):
    exponents = [(x >> 7) & 0xFF for x in block]
    if 0xFF in exponents:
        return 0xFF, None, None, None
    finite = [e for e in exponents if 1 <= e <= 254]
    largest = max(finite) if finite else 0
    scale = max(largest - 8, 0)
    elements = []
    square_sum = 0
    for x in block:
        kind, sign, value = bf16_value(x)
        if kind == "zero":
            elements.append(sign << 7)
            continue
        elements.append((sign << 7) | e4m3_nearest(abs(value) / power(scale - 127)))
        term = value * value / power(2 * largest - 295)
        square_sum += term.numerator // term.denominator
    assert square_sum < 2 ** 48
    square_value = encode32(square_sum * power(2 * largest - 295)) if square_sum else 0
    return scale, elements, square_sum, square_value


def block_sum(weights, activations):
    total = sum(e4m3_value(w) * e4m3_value(a) for w, a in zip(weights, activations))
    units = total * power(18)
    assert units.denominator == 1
    return int(units)


def block_value(weights, activations, scale):
    if scale == 0xFF or any((w & 0x7F) == 0x7F for w in weights):
        return None, NAN32
    units = block_sum(weights, activations)
    if units == 0:
        return 0, 0
    return units, encode32(units * power(scale - 145))


def row_finish(partial, norm, row_scale):
    factor = fp32_mul(norm, row_scale << 16)
    return fp32_to_bf16(fp32_mul(partial, factor))


def vector_results(x, epsilon, row_scales, weights):
    length = len(x)
    blocks = [quantize_block(x[b:b + 32]) for b in range(0, length, 32)]
    total = 0
    for scale, _, _, square_value in blocks:
        total = NAN32 if scale == 0xFF else fp32_add(total, square_value)
    mean = fp32_div(total, encode32(Fraction(length)))
    norm = fp32_rsqrt(fp32_add(mean, epsilon))
    results = []
    for row_scale, row in zip(row_scales, weights):
        partial = 0
        for index, (scale, elements, _, _) in enumerate(blocks):
            row_block = row[32 * index:32 * index + 32]
            if scale == 0xFF:
                value = NAN32
            else:
                value = block_value(row_block, elements, scale)[1]
            partial = fp32_add(partial, value)
        results.append(row_finish(partial, norm, row_scale))
    return norm, results


# random operands
def random_fp32(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_bf16(rng, low, high, zero_share=0.0):
    if rng.random() < zero_share:
        return rng.choice([0x0000, 0x8000, 0x0001, 0x807F])
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def random_e4m3(rng):
    code = rng.getrandbits(8)
    while (code & 0x7F) == 0x7F:
        code = rng.getrandbits(8)
    return code


def write_cases(name, description, rows):
    path = HERE / name
    with path.open("w") as handle:
        handle.write(f"# {description}\n")
        handle.write("# Generated by generate_cases.py from exact fractions; edit the script, not this file.\n")
        for row in rows:
            handle.write(row + "\n")
    print(f"wrote {path.name}: {len(rows)} cases")


def hex_words(values, width=8):
    return " ".join(f"{value:0{width}x}" for value in values)


def check_hand(kind, computed, expected, note):
    if computed != expected:
        raise SystemExit(f"{kind}: hand value {expected:#x} disagrees with exact {computed:#x} ({note})")


# hand-worked FP32 sums: a, b, result
HAND_ADD = [
    (0x3F800000, 0x33800000, 0x3F800000, "1 + 2^-24 is a tie, stays at the even 1"),
    (0x3F800001, 0x33800000, 0x3F800002, "1 + 2^-23 + 2^-24 is a tie, rounds up to even"),
    (0x3F800000, 0x33800001, 0x3F800001, "just above the tie rounds up"),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF, "1 - 2^-24 is exact below 1"),
    (0x3F800000, 0xB3000000, 0x3F800000, "1 - 2^-25 is a tie between 1 - 2^-24 and 1, even is 1"),
    (0x00800001, 0x80800000, 0x00000000, "2^-149 flushes to +0"),
    (0x80800001, 0x00800000, 0x80000000, "-2^-149 flushes to -0"),
    (0x3F800000, 0xBF800000, 0x00000000, "x - x is +0"),
    (0x80000000, 0x80000000, 0x80000000, "-0 + -0 is -0"),
    (0x80000000, 0x00000000, 0x00000000, "-0 + +0 is +0"),
    (0x80000001, 0x80000001, 0x80000000, "subnormal inputs read as -0"),
    (0x00000001, 0x3F800000, 0x3F800000, "subnormal input adds nothing"),
    (0x7F800000, 0xFF800000, NAN32, "inf - inf is NaN"),
    (0x7F800000, 0x7F800000, 0x7F800000, "inf + inf"),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, "overflow to infinity"),
    (0x7F7FFFFF, 0x73000000, 0x7F800000, "largest + half ulp is a tie; the largest is odd, so it rounds to infinity"),
    (0x7FA00000, 0x3F800000, NAN32, "signalling NaN gives the canonical NaN"),
    (0x3F800000, 0x00800000, 0x3F800000, "large exponent difference"),
    (0x00800000, 0x00800000, 0x01000000, "sum of two smallest normals"),
]

# hand-worked FP32 products
HAND_MUL = [
    (0x3F800001, 0x3F800001, 0x3F800002, "(1 + 2^-23)^2 = 1 + 2^-22 + 2^-46 rounds down"),
    (0x3FC00000, 0x3FC00000, 0x40100000, "1.5 x 1.5 = 2.25"),
    (0x3F000000, 0x00800000, 0x00000000, "2^-127 flushes to +0"),
    (0xBF000000, 0x00800000, 0x80000000, "-2^-127 flushes to -0"),
    (0x3F7FFFFE, 0x00800001, 0x00800000, "just below 2^-126 rounds up to 2^-126 and stays"),
    (0x7F800000, 0x00000000, NAN32, "infinity x 0 is NaN"),
    (0x7F800000, 0x00000001, NAN32, "infinity x subnormal (zero) is NaN"),
    (0x7F000000, 0x40000000, 0x7F800000, "2^127 x 2 overflows"),
    (0x00000000, 0xBF800000, 0x80000000, "+0 x -1 is -0"),
    (0x3F800003, 0x3F7FFFFF, 0x3F800002, "(1 + 3u)(1 - u/2) rounds to nearest"),
]

# hand-worked divisions by d
HAND_DIV = [
    (0x42000000, 0x42000000, 0x3F800000, "32 / 32"),
    (0x3F800000, 0x42C00000, 0x3C2AAAAB, "1 / 96 rounds up"),
    (0x3F800000, 0x45800000, 0x39800000, "1 / 4096 is exact"),
    (0x00800000, 0x42000000, 0x00000000, "2^-126 / 32 flushes"),
    (0x7F800000, 0x42000000, 0x7F800000, "infinity / d"),
    (0x00000000, 0x42000000, 0x00000000, "0 / d"),
    (0x7FC00000, 0x42000000, NAN32, "NaN / d"),
]

# hand-worked inverse square roots
HAND_RSQRT = [
    (0x3F800000, 0x3F800000, "1"),
    (0x40800000, 0x3F000000, "1/sqrt(4) = 0.5"),
    (0x40000000, 0x3F3504F3, "1/sqrt(2) = 0.70710677 rounds down"),
    (0x00000000, 0x7F800000, "+0 gives +infinity"),
    (0x80000000, 0x7F800000, "-0 gives +infinity"),
    (0x00000010, 0x7F800000, "subnormal reads as zero"),
    (0xBF800000, NAN32, "negative gives NaN"),
    (0x7F800000, 0x00000000, "infinity gives +0"),
    (0x7FC00000, NAN32, "NaN"),
    (0x00800000, 0x5F000000, "2^-126 gives 2^63"),
    (0x3727C5AC, 0x439E1D28, "epsilon 1e-5 alone, 316.22777"),
]

# hand-worked BF16 roundings
HAND_BF16 = [
    (0x3F808000, 0x3F80, "tie to even, down"),
    (0x3F818000, 0x3F82, "tie to even, up"),
    (0x3F808001, 0x3F81, "above the tie"),
    (0x3F807FFF, 0x3F80, "below the tie"),
    (0x7F7FFFFF, 0x7F80, "overflow to infinity"),
    (0xFF7F8000, 0xFF80, "negative tie at the top rounds to -infinity"),
    (0x7F800001, NAN16, "NaN"),
    (0x80000000, 0x8000, "-0"),
    (0xFF800000, 0xFF80, "-infinity"),
]


def main():
    rng = random.Random(20261225)

    # FP32 add
    rows = []
    for a, b, expected, note in HAND_ADD:
        computed = fp32_add(a, b)
        check_hand("add", computed, expected, note)
        rows.append(f"{a:08x} {b:08x} {computed:08x}")
    for _ in range(400):
        a = random_fp32(rng)
        b = random_fp32(rng)
        if rng.random() < 0.5:
            b = (b & 0x807FFFFF) | (max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-30, 30))) << 23)
        rows.append(f"{a:08x} {b:08x} {fp32_add(a, b):08x}")
    for _ in range(100):
        a = random_fp32(rng, 1, 6)
        b = (a ^ 0x80000000) + rng.randint(-3, 3)
        rows.append(f"{a:08x} {b:08x} {fp32_add(a, b):08x}")
    write_cases("fp32_add.txt", "FP32 add: a b sum", rows)

    # FP32 multiply
    rows = []
    for a, b, expected, note in HAND_MUL:
        computed = fp32_mul(a, b)
        check_hand("mul", computed, expected, note)
        rows.append(f"{a:08x} {b:08x} {computed:08x}")
    for _ in range(400):
        a = random_fp32(rng)
        b = random_fp32(rng, max(1, 254 - ((a >> 23) & 0xFF) - 20), min(254, 254 - ((a >> 23) & 0xFF) + 20))
        rows.append(f"{a:08x} {b:08x} {fp32_mul(a, b):08x}")
    write_cases("fp32_mul.txt", "FP32 multiply: a b product", rows)

    # FP32 divide
    rows = []
    for a, b, expected, note in HAND_DIV:
        computed = fp32_div(a, b)
        check_hand("div", computed, expected, note)
        rows.append(f"{a:08x} {b:08x} {computed:08x}")
    for _ in range(300):
        a = random_fp32(rng) & 0x7FFFFFFF
        b = encode32(Fraction(32 * rng.randint(1, 128)))
        rows.append(f"{a:08x} {b:08x} {fp32_div(a, b):08x}")
    for _ in range(100):
        a = random_fp32(rng)
        b = random_fp32(rng, 100, 154)
        rows.append(f"{a:08x} {b:08x} {fp32_div(a, b):08x}")
    write_cases("fp32_div.txt", "FP32 divide: a b quotient", rows)

    # inverse square root
    rows = []
    for t, expected, note in HAND_RSQRT:
        computed = fp32_rsqrt(t)
        check_hand("rsqrt", computed, expected, note)
        rows.append(f"{t:08x} {computed:08x}")
    for _ in range(3000):
        t = random_fp32(rng) & 0x7FFFFFFF
        rows.append(f"{t:08x} {fp32_rsqrt(t):08x}")
    for exponent in range(1, 255):
        for offset in (0, 1, 0x7FFFFF, 0x400000):
            t = (exponent << 23) | offset
            rows.append(f"{t:08x} {fp32_rsqrt(t):08x}")
    write_cases("fp32_rsqrt.txt", "inverse square root: t r", rows)

    # BF16 rounding
    rows = []
    for y, expected, note in HAND_BF16:
        computed = fp32_to_bf16(y)
        check_hand("bf16", computed, expected, note)
        rows.append(f"{y:08x} {computed:04x}")
    for _ in range(300):
        y = random_fp32(rng)
        if rng.random() < 0.3:
            y = (y & 0xFFFF0000) | rng.choice([0x8000, 0x7FFF, 0x8001])
        rows.append(f"{y:08x} {fp32_to_bf16(y):04x}")
    write_cases("bf16_round.txt", "FP32 to BF16: y result", rows)

    # block quantization
    rows = []
    hand_blocks = []
    # Largest 1.0 x 2^0 (0x3F80): s = 119, elements 1.0 x 2^8 = 256 is 0x78.
    # 0x3F88 is 1.0625, scaled 272, between 256 and 288: a tie, even code 0x78.
    # 0x3F98 is 1.1875, scaled 304, between 288 and 320: a tie, even code 0x7A.
    # 0x3FFF is 1.9921875, scaled 510: rounds to 512, saturates to 448 (0x7E).
    # 0x3FE0 is 1.75, scaled 448 exactly (0x7E). 0x3FF0 (1.875, 480) saturates.
    # 0x3B80 is 2^-8, k = 0: 1.0 (0x38). 0x3780 is 2^-16, k = -8: 2^-8, subnormal
    # 128 x 2^-6 = 2 (0x02). 0x3580 is 2^-20, k = -12: 128 x 2^-10 = 0.125 (0x00).
    # 0x3680 is 2^-18, k = -10: 128 x 2^-8 = 0.5, a tie to even 0 (0x00).
    # 0x36C0 is 1.5 x 2^-18: 192 x 2^-8 = 0.75, rounds to 1 (0x01).
    # 0x38FC is 1.96875 x 2^-14, k = -6: normal, fraction 0.96875 rounds to 1,
    # carry to k = -5 (0x10).
    # 0x38BC is 1.46875 x 2^-14, k = -6 with fraction .46875 nearest .5 (0x0C).
    # 0x387C is 1.96875 x 2^-15, k = -7: 252 x 2^-5 = 7.875, rounds to 8 (0x08).
    block = [0x3F80, 0x3F88, 0x3F98, 0xBFFF, 0x3FE0, 0x3FF0, 0x3B80, 0x3780,
             0x3580, 0x3680, 0x36C0, 0x38FC, 0xB8BC, 0x387C, 0x0000, 0x8000,
             0x0001, 0x8040, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80,
             0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80]
    hand_expected = [0x78, 0x78, 0x7A, 0xFE, 0x7E, 0x7E, 0x38, 0x02,
                     0x00, 0x00, 0x01, 0x10, 0x8C, 0x08, 0x00, 0x80,
                     0x00, 0x80] + [0x78] * 14
    scale, elements, _, _ = quantize_block(block)
    if scale != 119 or elements != hand_expected:
        raise SystemExit(f"quantize: hand block disagrees: {scale} {elements}")
    hand_blocks.append(block)
    # all-zero block: s = 0, B = 0
    hand_blocks.append([0x0000] * 16 + [0x8000] * 16)
    # infinity and NaN make the scale 0xFF
    hand_blocks.append([0x3F80] * 31 + [0x7F80])
    hand_blocks.append([0xFFC1] + [0x3F80] * 31)
    # largest exponent below 8: s = 0
    hand_blocks.append([(4 << 7) | k for k in range(32)])
    # largest exponent 254
    hand_blocks.append([0x7F7F] + [0x3F80] * 31)
    # largest exponent 8: s = 0 and k = 8
    hand_blocks.append([(8 << 7) | 0x7F] + [(1 << 7) | k for k in range(31)])
    # Square sum of 32 elements 0x3F80 (1.0): E_max = 127, each term
    # 128^2 x 2^27 = 2^41, B = 2^46, value 2^46 x 2^-41 = 32 (0x42000000).
    hand_blocks.append([0x3F80] * 32)
    scale, elements, square_sum, square_value = quantize_block(hand_blocks[-1])
    if square_sum != 2 ** 46 or square_value != 0x42000000:
        raise SystemExit("quantize: hand square sum disagrees")
    # truncation: 1.0 with 31 elements of 2^-20 (term 2^41 x 2^-40 = 2) and
    # 1.0078125 x 2^-24 (129^2 x 2^27 x 2^-48 = 16641 / 2^21, truncated to 0)
    hand_blocks.append([0x3F80] + [0x3580] * 30 + [0x3381])
    scale, elements, square_sum, square_value = quantize_block(hand_blocks[-1])
    if square_sum != 2 ** 41 + 30 * 2:
        raise SystemExit(f"quantize: hand truncation disagrees: {square_sum}")
    for _ in range(200):
        centre = rng.randint(20, 230)
        hand_blocks.append([random_bf16(rng, max(1, centre - 12), min(254, centre + 2), 0.1)
                            for _ in range(32)])
    for block in hand_blocks:
        scale, elements, square_sum, square_value = quantize_block(block)
        if scale == 0xFF:
            rows.append(f"{hex_words(block, 4)} ff")
        else:
            rows.append(f"{hex_words(block, 4)} {scale:02x} {hex_words(elements, 2)} "
                        f"{square_sum:012x} {square_value:08x}")
    write_cases("quantize.txt",
                "block quantization: 32 x, scale, then for a finite scale 32 E4M3, square sum B, FP32 block value",
                rows)

    # block values
    rows = []
    cases = []
    # one product 1.0 x 1.0: A = 8 x 8 << 12 = 2^18, scale 127 gives 1.0
    cases.append(([0x38] + [0x00] * 31, [0x38] + [0x00] * 31, 127))
    # products that cancel give +0
    cases.append(([0x38, 0xB8] + [0x00] * 30, [0x38, 0x38] + [0x00] * 30, 127))
    # NaN weight codes
    cases.append(([0x7F] + [0x38] * 31, [0x38] * 32, 127))
    cases.append(([0x38] * 31 + [0xFF], [0x38] * 32, 127))
    # non-finite block scale
    cases.append(([0x38] * 32, [0x38] * 32, 0xFF))
    # largest sum: 32 x 448 x 448 with scale 254 overflows
    cases.append(([0x7E] * 32, [0x7E] * 32, 254))
    # smallest: subnormal x subnormal, scale 0 flushes
    cases.append(([0x01] * 32, [0x01] * 32, 0))
    for _ in range(300):
        weights = [random_e4m3(rng) for _ in range(32)]
        activations = [random_e4m3(rng) for _ in range(32)]
        cases.append((weights, activations, rng.randint(90, 160)))
    for weights, activations, scale in cases:
        units, value = block_value(weights, activations, scale)
        units = units if units is not None else 0
        rows.append(f"{hex_words(weights, 2)} {hex_words(activations, 2)} {scale:02x} "
                    f"{units & 0xFFFFFFFFFFFFFFFF:016x} {value:08x}")
    write_cases("block_value.txt",
                "block value: 32 weights, 32 activations, scale, sum A (64-bit two's complement, 0 if NaN), FP32 value",
                rows)

    # row finish
    rows = []
    finish_cases = [
        (0x3F800000, 0x3F800000, 0x3F80),
        (0x00000000, 0x3F800000, 0xBF80),
        (0x3F800000, 0x7F800000, 0x3F80),
        (0x00000000, 0x7F800000, 0x3F80),
        (0x3F800000, 0x3F800000, 0x7FC0),
        (0x3F800000, 0x3F800000, 0x0001),
        (0x7F000000, 0x7F000000, 0x3F80),
        (0x3F800000, 0x00000000, 0x7F80),
    ]
    for _ in range(300):
        finish_cases.append((random_fp32(rng, 100, 150), random_fp32(rng, 100, 150) & 0x7FFFFFFF,
                             random_bf16(rng, 110, 140)))
    for partial, norm, row_scale in finish_cases:
        rows.append(f"{partial:08x} {norm:08x} {row_scale:04x} {row_finish(partial, norm, row_scale):04x}")
    write_cases("row_finish.txt", "row finish: partial, r, row scale, BF16 result", rows)

    # whole vectors
    rows = []
    vectors = []
    x = [random_bf16(rng, 115, 130, 0.05) for _ in range(64)]
    vectors.append((x, 0x3727C5AC, 32))
    x = [random_bf16(rng, 60, 135, 0.1) for _ in range(96)]
    vectors.append((x, 0x3A83126F, 32))
    x = [0x0000] * 32
    vectors.append((x, 0x00000000, 8))
    x = [random_bf16(rng, 120, 128) for _ in range(32)]
    x[7] = 0x7F80
    vectors.append((x, 0x3727C5AC, 8))
    for x, epsilon, row_count in vectors:
        length = len(x)
        row_scales = [random_bf16(rng, 118, 130) for _ in range(row_count)]
        weights = [[random_e4m3(rng) for _ in range(length)] for _ in range(row_count)]
        if row_count > 4:
            weights[3][5] = 0x7F
            row_scales[4] = 0x7F80
            row_scales[5] = 0x0001
        norm, results = vector_results(x, epsilon, row_scales, weights)
        rows.append(f"# vector of {length} elements, {row_count} rows, r = {norm:08x}")
        rows.append(f"{length:x} {row_count:x} {epsilon:08x} {norm:08x}")
        rows.append(hex_words(x, 4))
        for row_scale, row, result in zip(row_scales, weights, results):
            rows.append(f"{row_scale:04x} {hex_words(row, 2)} {result:04x}")
    write_cases("vector.txt",
                "whole vectors: length rows epsilon r, then x, then per row: row scale, weights, BF16 result",
                rows)


if __name__ == "__main__":
    main()
