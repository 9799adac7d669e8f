# ==========================================================================
# fp_ref.py : reference FP32 and BF16 arithmetic of the slice
# ==========================================================================
"""Exact-rational model of the slice arithmetic rules.

Every operation is computed exactly and rounded once, to nearest even, with
an unbounded exponent. Subnormal inputs are read as zeros of their sign, and a
rounded magnitude below 2^-126 becomes a zero with the sign of the exact
result.
"""

from fractions import Fraction

NAN32 = 0x7FC00000
NAN16 = 0x7FC0


def decode(bits):
    """Return (kind, sign, magnitude) with kind 'nan', 'inf' or 'num'."""
    sign = (bits >> 31) & 1
    exp = (bits >> 23) & 0xFF
    frac = bits & 0x7FFFFF
    if exp == 0xFF:
        return ("nan" if frac else "inf", sign, None)
    if exp == 0:
        return ("num", sign, Fraction(0))
    return ("num", sign, Fraction(0x800000 | frac) * Fraction(2) ** (exp - 150))


def encode(sign, magnitude):
    """Round a positive exact magnitude to FP32."""
    exp = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exp > magnitude:
        exp -= 1
    if Fraction(2) ** (exp + 1) <= magnitude:
        exp += 1
    scaled = magnitude / Fraction(2) ** (exp - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exp += 1
    biased = exp + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (whole & 0x7FFFFF)


def add32(a, b):
    kind_a, sign_a, mag_a = decode(a)
    kind_b, sign_b, mag_b = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if kind_a == "inf" and kind_b == "inf":
        return NAN32 if sign_a != sign_b else (sign_a << 31) | 0x7F800000
    if kind_a == "inf":
        return (sign_a << 31) | 0x7F800000
    if kind_b == "inf":
        return (sign_b << 31) | 0x7F800000
    exact = (-mag_a if sign_a else mag_a) + (-mag_b if sign_b else mag_b)
    if exact == 0:
        if mag_a == 0 and mag_b == 0 and sign_a == sign_b:
            return sign_a << 31
        return 0
    return encode(1 if exact < 0 else 0, abs(exact))


def mul32(a, b):
    kind_a, sign_a, mag_a = decode(a)
    kind_b, sign_b, mag_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if kind_a == "inf" or kind_b == "inf":
        if (kind_a == "num" and mag_a == 0) or (kind_b == "num" and mag_b == 0):
            return NAN32
        return (sign << 31) | 0x7F800000
    if mag_a == 0 or mag_b == 0:
        return sign << 31
    return encode(sign, mag_a * mag_b)


def bf16(value):
    """Round FP32 bits to BF16 bits."""
    kind, sign, magnitude = decode(value)
    if kind == "nan":
        return NAN16
    if kind == "inf":
        return (sign << 15) | 0x7F80
    if magnitude == 0:
        return sign << 15
    upper = value >> 16
    lower = value & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


def widen(half):
    return (half & 0xFFFF) << 16


def fused(pos, time, action, embedding, gain):
    """One forward dimension, all operands BF16 except the FP32 gain."""
    pair_first = add32(widen(pos), widen(time))
    pair_second = add32(widen(action), widen(embedding))
    return bf16(mul32(add32(pair_first, pair_second), gain))


def _self_check():
    one = 0x3F800000
    assert add32(one, one) == 0x40000000
    assert add32(one, one | 0x80000000) == 0
    assert add32(0x80000000, 0x80000000) == 0x80000000
    assert add32(0x80000000, 0) == 0
    assert add32(0x7F800000, 0xFF800000) == NAN32
    assert mul32(0x7F800000, 0) == NAN32
    assert mul32(0x00800000, 0x3F000000) == 0
    assert mul32(0x80800000, 0x3F000000) == 0x80000000
    assert mul32(0x7F7FFFFF, 0x40000000) == 0x7F800000
    assert mul32(0x00000001, one) == 0
    assert add32(0x3F800000, 0x33800000) == 0x3F800000
    assert add32(0x3F800001, 0x33800000) == 0x3F800002
    assert bf16(0x3F808000) == 0x3F80
    assert bf16(0x3F818000) == 0x3F82
    assert bf16(0x7F7FFFFF) == 0x7F80


_self_check()
