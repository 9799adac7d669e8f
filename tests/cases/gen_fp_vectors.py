#!/usr/bin/env python3
# ==========================================================================
# gen_fp_vectors.py : FP32 and BF16 vectors from exact arithmetic
# ==========================================================================
"""FP32 and BF16 vectors from exact rational arithmetic.

Each line is one hex word {op[7:0], a[31:0], b[31:0], result[31:0]}, with
op 1 an FP32 add, op 2 an FP32 multiply and op 3 a rounding of a to BF16.
"""

import argparse
import random
import struct
from fractions import Fraction

QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
MIN_NORMAL = Fraction(1, 2 ** 126)


# ==========================================================================
# Exact arithmetic with the interface rules
# ==========================================================================

def classify(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    sign = bits >> 31
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return "num", sign, -value if sign else value


def split_exponent(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_significand(magnitude, exponent, bits):
    scaled = magnitude / Fraction(2) ** (exponent - (bits - 1))
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << bits:
        whole >>= 1
        exponent += 1
    return whole, exponent


def pack_f32(value, zero_sign):
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    whole, exponent = round_significand(magnitude, split_exponent(magnitude), 24)
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def f32_add(a, b):
    kind_a, sign_a, value_a = classify(a)
    kind_b, sign_b, value_b = classify(b)
    if "nan" in (kind_a, kind_b):
        return QNAN
    if kind_a == "inf" and kind_b == "inf":
        return a if sign_a == sign_b else QNAN
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    exact = value_a + value_b
    if exact == 0:
        both_zero = kind_a == "zero" and kind_b == "zero"
        return pack_f32(exact, sign_a & sign_b if both_zero else 0)
    return pack_f32(exact, 0)


def f32_mul(a, b):
    kind_a, sign_a, value_a = classify(a)
    kind_b, sign_b, value_b = classify(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return QNAN
    if "inf" in (kind_a, kind_b):
        if "zero" in (kind_a, kind_b):
            return QNAN
        return (sign << 31) | 0x7F800000
    return pack_f32(value_a * value_b, sign)


def f32_to_bf16(a):
    kind, sign, value = classify(a)
    if kind == "nan":
        return BF16_QNAN
    if kind == "inf":
        return (sign << 15) | 0x7F80
    if kind == "zero":
        return sign << 15
    magnitude = abs(value)
    whole, exponent = round_significand(magnitude, split_exponent(magnitude), 8)
    if exponent > 127:
        return (sign << 15) | 0x7F80
    return (sign << 15) | ((exponent + 127) << 7) | (whole - (1 << 7))


# ==========================================================================
# Operand choice
# ==========================================================================

SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
            0x7F800001, 0x7FBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
            0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000]


def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def any_operand(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(SPECIALS)
    if choice < 0.35:
        return rng.getrandbits(32)
    if choice < 0.55:
        return rng.getrandbits(16) << 16
    exponent = rng.randint(100, 154)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def near_exponent(rng, exponent, bf16):
    exponent = max(1, min(254, exponent))
    fraction = rng.getrandbits(7) << 16 if bf16 else rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | fraction


def add_pair(rng):
    kind = rng.random()
    if kind < 0.3:
        return any_operand(rng), any_operand(rng)
    if kind < 0.5:
        a = any_operand(rng)
        return a, a ^ 0x80000000
    if kind < 0.7:
        exponent = rng.randint(1, 4)
        return near_exponent(rng, exponent, True), near_exponent(rng, exponent, True)
    if kind < 0.85:
        exponent = rng.randint(250, 254)
        return near_exponent(rng, exponent, False), near_exponent(rng, exponent, False)
    a = near_exponent(rng, rng.randint(60, 200), False)
    shift = rng.choice([0, 1, 2, 23, 24, 25, 26, 48, 60])
    b = near_exponent(rng, ((a >> 23) & 0xFF) - shift, rng.random() < 0.5)
    if rng.random() < 0.5:
        b ^= 0x80000000
    return a, b


def mul_pair(rng):
    kind = rng.random()
    if kind < 0.3:
        return any_operand(rng), any_operand(rng)
    a = near_exponent(rng, rng.randint(40, 120), kind < 0.6)
    a_exponent = (a >> 23) & 0xFF
    if kind < 0.8:
        target = rng.randint(-2, 1)
    else:
        target = rng.randint(253, 256) - 127
    b_exponent = target + 127 - (a_exponent - 127)
    return a, near_exponent(rng, b_exponent, False)


def tiny_edge_pair(rng):
    """Products just under 2^-126 that round to it or stay below."""
    while True:
        a = near_exponent(rng, rng.randint(60, 100), rng.random() < 0.5)
        _, _, value_a = classify(a)
        target = MIN_NORMAL * (1 - Fraction(rng.randint(1, 8), 1 << 26))
        b = f32_bits(float(target / abs(value_a)))
        if b & 0x7F800000 == 0:
            continue
        b |= rng.getrandbits(1) << 31
        _, _, value_b = classify(b)
        exact = abs(value_a * value_b)
        if exact < MIN_NORMAL:
            return a, b


# ==========================================================================
# Output
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=1500, help="vectors of each kind")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases/fp_vectors.hex")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for _ in range(args.count):
        a, b = add_pair(rng)
        lines.append((1, a, b, f32_add(a, b)))
        a, b = mul_pair(rng)
        lines.append((2, a, b, f32_mul(a, b)))
        a = any_operand(rng) if rng.random() < 0.5 else near_exponent(rng, rng.randint(1, 254), False)
        if rng.random() < 0.3:
            a = (a & 0xFFFF0000) | rng.choice([0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF])
        if a & 0x7F800000 == 0:
            # datapath results are never subnormal
            a &= 0x80000000
        lines.append((3, a, 0, f32_to_bf16(a)))
    for _ in range(args.count // 4):
        a, b = tiny_edge_pair(rng)
        lines.append((2, a, b, f32_mul(a, b)))

    with open(args.out, "w", encoding="ascii") as out:
        out.write("// " + "=" * 74 + "\n")
        out.write("// fp_vectors.hex : FP32 and BF16 vectors from exact arithmetic\n")
        out.write("// " + "=" * 74 + "\n")
        for op, a, b, result in lines:
            out.write(f"{op:02x}{a:08x}{b:08x}{result:08x}\n")
    into = sum(1 for op, a, b, r in lines if op == 2 and (r & 0x7FFFFFFF) == 0x00800000)
    print(f"{len(lines)} vectors, {into} products rounded up to 2^-126, in {args.out}")


if __name__ == "__main__":
    main()
