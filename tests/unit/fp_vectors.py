#!/usr/bin/env python3
"""Write the FP32 unit test vectors into tests/cases from exact rational arithmetic."""

import random
import sys
from fractions import Fraction
from math import isqrt
from pathlib import Path

NAN32 = 0x7FC00000
CASES = Path(__file__).resolve().parent.parent / "cases"


def decode(bits):
    """Read an FP32 word with subnormals as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    value = Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150)
    return ("num", -value if sign else value)


def round_float(value, sign, mantissa_bits, exponent_bits):
    """Round a nonzero rational to nearest even with the engine's flush and overflow rules."""
    bias = (1 << (exponent_bits - 1)) - 1
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - mantissa_bits)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << (mantissa_bits + 1):
        whole >>= 1
        exponent += 1
    width = 1 + exponent_bits + mantissa_bits
    if exponent + bias <= 0:
        return sign << (width - 1)
    if exponent + bias >= (1 << exponent_bits) - 1:
        return (sign << (width - 1)) | (((1 << exponent_bits) - 1) << mantissa_bits)
    return (sign << (width - 1)) | ((exponent + bias) << mantissa_bits) | (whole - (1 << mantissa_bits))


def round32(value, sign):
    return round_float(value, sign, 23, 8)


def add(a, b):
    kind_a, va = decode(a)
    kind_b, vb = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if kind_a == "inf" and kind_b == "inf":
        return NAN32 if va != vb else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    if kind_a == "zero" and kind_b == "zero":
        return (va & vb) << 31
    exact = (0 if kind_a == "zero" else va) + (0 if kind_b == "zero" else vb)
    if exact == 0:
        return 0
    return round32(exact, int(exact < 0))


def mul(a, b):
    kind_a, va = decode(a)
    kind_b, vb = decode(b)
    sign = (a ^ b) >> 31
    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return NAN32
    if kind_a == "inf" or kind_b == "inf":
        return (sign << 31) | 0x7F800000
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return round32(va * vb, sign)


def fixed(value, exponent, nan, width, signed):
    if nan:
        return NAN32
    if signed and value >> (width - 1):
        value -= 1 << width
    if value == 0:
        return 0
    return round32(Fraction(value) * Fraction(2) ** exponent, int(value < 0))


def bf16(bits):
    kind, value = decode(bits)
    sign = bits >> 31
    if kind == "nan":
        return 0x7FC0
    if kind == "inf":
        return (sign << 15) | 0x7F80
    if kind == "zero":
        return sign << 15
    return round_float(value, sign, 7, 8)


def divide(total, length):
    kind, value = decode(total)
    if kind == "nan":
        return NAN32
    if kind == "inf":
        return total
    if kind == "zero":
        return total & 0x80000000
    return round32(value / length, int(value < 0))


def inverse_root(t):
    kind, value = decode(t)
    if kind == "nan":
        return NAN32
    if kind == "zero":
        return 0x7F800000
    if kind == "inf":
        return NAN32 if value else 0
    if value < 0:
        return NAN32
    # find e with 2^e <= 1/sqrt(t) < 2^(e+1), then truncate to 25 bits; a tie cannot occur
    exponent = 0
    while Fraction(2) ** (2 * exponent) * value > 1:
        exponent -= 1
    while Fraction(2) ** (2 * exponent + 2) * value <= 1:
        exponent += 1
    shift = 24 - exponent
    scaled = Fraction(2) ** (2 * shift) / value
    root = isqrt(scaled.numerator // scaled.denominator)
    mantissa = (root >> 1) + (root & 1)
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    return ((exponent + 127) << 23) | (mantissa - (1 << 23))


def norm(total, length, epsilon):
    return inverse_root(add(divide(total, length), epsilon))


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_word(rng):
    """Mostly normal numbers, with zeros, subnormals, infinities and NaNs mixed in."""
    pick = rng.random()
    sign = rng.getrandbits(1)
    if pick < 0.03:
        return fp32(sign, 0, 0)
    if pick < 0.05:
        return fp32(sign, 0, rng.getrandbits(23))
    if pick < 0.07:
        return fp32(sign, 255, 0)
    if pick < 0.08:
        return fp32(sign, 255, rng.getrandbits(23) | 1)
    return fp32(sign, rng.randint(1, 254), rng.getrandbits(23))


def near_word(rng, other):
    """An operand close in exponent to another, for cancellation and carries."""
    exponent = min(254, max(1, ((other >> 23) & 0xFF) + rng.randint(-2, 2)))
    fraction = (other & 0x7FFFFF) ^ rng.getrandbits(rng.randint(0, 23))
    return fp32(rng.getrandbits(1), exponent, fraction)


def add_cases(rng):
    cases = []
    edges = [
        fp32(0, 0, 0), fp32(1, 0, 0), fp32(0, 0, 1), fp32(1, 0, 0x7FFFFF), fp32(0, 1, 0), fp32(1, 1, 0),
        fp32(0, 1, 1), fp32(0, 254, 0x7FFFFF), fp32(1, 254, 0x7FFFFF), fp32(0, 255, 0), fp32(1, 255, 0),
        fp32(0, 255, 1), fp32(1, 255, 0x400000), fp32(0, 127, 0), fp32(1, 127, 0), fp32(0, 127, 1),
        fp32(0, 103, 0), fp32(0, 104, 0), fp32(0, 102, 0x7FFFFF), fp32(0, 126, 0x7FFFFF), fp32(0, 2, 0),
    ]
    for a in edges:
        for b in edges:
            cases.append((a, b))
    # ties, sticky bits and carries into the exponent
    for _ in range(4000):
        a = fp32(rng.getrandbits(1), rng.randint(24, 230), rng.getrandbits(23))
        shift = rng.randint(0, 27)
        b = fp32(rng.getrandbits(1), max(0, ((a >> 23) & 0xFF) - shift), rng.getrandbits(23) & ~((1 << rng.randint(0, 23)) - 1))
        cases.append((a, b))
    for _ in range(1000):
        a = fp32(0, rng.randint(1, 254), 0x7FFFFF - rng.getrandbits(3))
        exponent = ((a >> 23) & 0xFF) - rng.randint(20, 26)
        if exponent > 0:
            cases.append((a, fp32(0, exponent, rng.getrandbits(23))))
    # cancellation, exact zero and flush near the bottom of the range
    for _ in range(4000):
        a = fp32(rng.getrandbits(1), rng.randint(1, 40) if rng.random() < 0.3 else rng.randint(1, 254), rng.getrandbits(23))
        cases.append((a, near_word(rng, a)))
    for _ in range(500):
        a = random_word(rng)
        cases.append((a, a ^ 0x80000000))
    # overflow
    for _ in range(500):
        a = fp32(rng.getrandbits(1), rng.randint(252, 254), rng.getrandbits(23))
        cases.append((a, fp32(a >> 31, rng.randint(225, 254), rng.getrandbits(23))))
    for _ in range(6000):
        cases.append((random_word(rng), random_word(rng)))
    return [(a, b, add(a, b)) for a, b in cases]


def mul_cases(rng):
    cases = []
    edges = [
        fp32(0, 0, 0), fp32(1, 0, 0), fp32(0, 0, 5), fp32(0, 1, 0), fp32(1, 1, 0x7FFFFF), fp32(0, 254, 0x7FFFFF),
        fp32(0, 255, 0), fp32(1, 255, 0), fp32(0, 255, 3), fp32(0, 127, 0), fp32(1, 127, 0x7FFFFF),
        fp32(0, 63, 0), fp32(0, 64, 0), fp32(0, 190, 0), fp32(0, 191, 0), fp32(0, 126, 0x7FFFFF),
    ]
    for a in edges:
        for b in edges:
            cases.append((a, b))
    # exact ties: a product with exactly 25 significant bits
    for _ in range(1500):
        x = rng.randrange(1 << 11, 1 << 12) | 1
        y = rng.randrange(1 << 13, 1 << 14) | 1
        while (x * y).bit_length() != 25:
            x = rng.randrange(1 << 11, 1 << 12) | 1
            y = rng.randrange(1 << 13, 1 << 14) | 1
        xa = x << (24 - x.bit_length())
        ya = y << (24 - y.bit_length())
        cases.append((fp32(rng.getrandbits(1), rng.randint(60, 190), xa & 0x7FFFFF), fp32(rng.getrandbits(1), rng.randint(60, 190), ya & 0x7FFFFF)))
    # results near the flush and overflow limits, and carries from rounding
    for _ in range(3000):
        ea = rng.randint(1, 254)
        eb = min(254, max(1, rng.choice([127 - ea + 254, 1 - ea + 127, 2 - ea + 127, 128 + 127 - ea]) + rng.randint(-2, 2)))
        cases.append((fp32(rng.getrandbits(1), ea, rng.getrandbits(23)), fp32(rng.getrandbits(1), eb, rng.getrandbits(23))))
    for _ in range(1000):
        cases.append((fp32(0, rng.randint(100, 150), 0x7FFFFF - rng.getrandbits(4)), fp32(0, rng.randint(100, 150), 0x7FFFFF - rng.getrandbits(4))))
    for _ in range(8000):
        cases.append((random_word(rng), random_word(rng)))
    return [(a, b, mul(a, b)) for a, b in cases]


def fixed_cases(rng, width, signed):
    cases = []
    top = 1 << width
    values = [0, 1, top - 1, 2, 3, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, (1 << 25) - 1, (1 << 25) + 1, (1 << 25) + 3]
    if signed:
        values += [top >> 1, (top >> 1) - 1, (top >> 1) + 1, top - 2, top - ((1 << 24) + 1), top - ((1 << 25) + 1)]
    # every exponent near the limits, and every position of the leading one
    for exponent in list(range(-1024, -1000)) + list(range(-200, -100)) + list(range(60, 140)) + list(range(1000, 1024)):
        values_here = list(values)
        for _ in range(4):
            length = rng.randint(1, width)
            values_here.append(rng.getrandbits(length))
        for v in values_here:
            cases.append((v, exponent, 0))
    for position in range(width):
        for _ in range(30):
            v = (1 << position) | rng.getrandbits(position) if position else 1
            if signed and rng.getrandbits(1):
                v = (top - v) % top
            cases.append((v, rng.randint(-200, 60), 0))
        # exact ties above 24 significant bits
        if position >= 24:
            base = (1 << position) | (rng.getrandbits(23) << (position - 23))
            cases.append((base | (1 << (position - 24)), rng.randint(-150, 0), 0))
            cases.append((base | (1 << (position - 24)) | (1 << (position - 23)), rng.randint(-150, 0), 0))
    for _ in range(3000):
        cases.append((rng.getrandbits(width), rng.randint(-1024, 1023), 0))
    for _ in range(40):
        cases.append((rng.getrandbits(width), rng.randint(-300, 300), 1))
    return [(v, e, n, fixed(v, e, n, width, signed)) for v, e, n in cases]


def bf16_cases(rng):
    words = [fp32(s, e, f) for s in (0, 1) for e in (0, 1, 126, 127, 254, 255) for f in (0, 1, 0x7FFF, 0x8000, 0x8001, 0x18000, 0x17FFF, 0x7F8000, 0x7FFFFF, 0x400000)]
    for _ in range(6000):
        words.append(random_word(rng))
    for _ in range(2000):
        words.append(fp32(rng.getrandbits(1), rng.randint(1, 254), (rng.getrandbits(7) << 16) | rng.choice([0x8000, 0x7FFF, 0xFFFF, 0x0])))
    return [(w, bf16(w)) for w in words]


def norm_cases(rng):
    lengths = list(range(32, 4097, 32))
    specials = [0x00000000, 0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                0x3F800000, 0x00800000, 0x7F7FFFFF, 0xBF800000, 0x42000000, 0x01000000]
    epsilons = [0x00000000, 0x80000000, 0x3727C5AC, 0x358637BD, 0x00000007, 0x7F800000, 0xFF800000, 0x7FC00000, 0xBF800000]
    cases = []
    for total in specials:
        for epsilon in epsilons:
            cases.append((total, rng.choice(lengths), epsilon))
    for length in lengths:
        cases.append((0x42000000, length, 0))
        cases.append((fp32(0, 127 + (length.bit_length() - 1), 0), length, 0))
    # powers of four give exact roots
    for exponent in range(1, 255):
        cases.append((fp32(0, exponent, 0), 32, 0))
        cases.append((fp32(0, exponent, 0), 4096, 0))
    # epsilon dominates, and cancellation in t
    for _ in range(300):
        cases.append((fp32(0, rng.randint(1, 60), rng.getrandbits(23)), rng.choice(lengths), fp32(0, rng.randint(90, 130), rng.getrandbits(23))))
    for i in range(300):
        total = fp32(0, rng.randint(20, 200), rng.getrandbits(23))
        length = rng.choice(lengths)
        nudge = rng.getrandbits(3) if i % 4 else 0
        cases.append((total, length, divide(total, length) ^ 0x80000000 ^ nudge))
    for _ in range(2500):
        total = fp32(0, rng.randint(1, 254), rng.getrandbits(23))
        epsilon = fp32(0, rng.randint(80, 140), rng.getrandbits(23)) if rng.random() < 0.8 else rng.getrandbits(32)
        cases.append((total, rng.choice(lengths), epsilon))
    for _ in range(400):
        cases.append((rng.getrandbits(32), rng.choice(lengths), rng.getrandbits(32)))
    return [(s, d, e, norm(s, d, e)) for s, d, e in cases]


def write(folder, name, words_per_line, rows, header):
    path = folder / name
    with path.open("w") as handle:
        handle.write(f"// generated by tests/unit/fp_vectors.py: {header}\n")
        for row in rows:
            handle.write(" ".join(f"{word:0{width}X}" for word, width in zip(row, words_per_line)) + "\n")
    print(f"wrote {len(rows)} cases to {path}")


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 2026
    folder = Path(sys.argv[2]) if len(sys.argv) > 2 else CASES
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)
    write(folder, "fp32_add.hex", (8, 8, 8), add_cases(rng), "a b sum")
    write(folder, "fp32_mul.hex", (8, 8, 8), mul_cases(rng), "a b product")
    for width, signed in ((42, True), (48, False)):
        rows = [(v, ((e & 0x7FF) << 1) | n, r) for v, e, n, r in fixed_cases(rng, width, signed)]
        write(folder, f"fixed_to_fp32_{width}.hex", (16, 16, 16), rows, "value, exponent and nan flag, result")
    write(folder, "fp32_to_bf16.hex", (8, 8), bf16_cases(rng), "value result")
    write(folder, "norm_unit.hex", (8, 8, 8, 8), norm_cases(rng), "sum length epsilon r")


if __name__ == "__main__":
    main()
