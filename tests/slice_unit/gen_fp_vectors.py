# ==========================================================================
# gen_fp_vectors.py : FP32 adder and multiplier test vectors
# ==========================================================================
"""Write lines 'a b sum product bf16(product)' in hex for the unit bench."""

import argparse
import random
from pathlib import Path

from fp_ref import add32, bf16, mul32


def special_values(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            values.append(int(line, 16))
    return values


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def near_pair(rng):
    """Operands of close magnitude, often of opposite sign, for cancellation."""
    a = random_normal(rng)
    exp = (a >> 23) & 0xFF
    shift = rng.choice([0, 0, 0, 1, 1, 2, 3])
    b_exp = max(1, min(254, exp - shift))
    b = (rng.getrandbits(1) << 31) | (b_exp << 23) | rng.getrandbits(23)
    if rng.random() < 0.5:
        b = (b & 0x807FFFFF) | (a & 0x7F800000)
        b = (b & ~0x7FFFFF) | ((a + rng.randint(-4, 4)) & 0x7FFFFF)
    return a, b


def spread_pair(rng):
    """Exponent distances across the whole alignment range."""
    a = random_normal(rng, 30, 224)
    distance = rng.randint(0, 40)
    exp = (a >> 23) & 0xFF
    b = (rng.getrandbits(1) << 31) | (max(1, exp - distance) << 23) | rng.getrandbits(23)
    if rng.random() < 0.3:
        b &= ~((1 << rng.randint(0, 23)) - 1) & 0xFFFFFFFF
    return (a, b) if rng.random() < 0.5 else (b, a)


def range_edge_pair(rng):
    """Products near underflow and overflow."""
    a = random_normal(rng)
    exp_a = (a >> 23) & 0xFF
    target = rng.choice([0, 1, 2, 253, 254, 255, 256]) + 127
    exp_b = max(1, min(254, target - exp_a + rng.randint(-1, 1)))
    b = (rng.getrandbits(1) << 31) | (exp_b << 23) | rng.getrandbits(23)
    if rng.random() < 0.3:
        a |= 0x7FFFFF
        b |= 0x7FFFFF
    return a, b


def bf16_pair(rng):
    """BF16 operands as the forward pass sees them."""
    return random_normal(rng) & 0xFFFF0000, random_normal(rng) & 0xFFFF0000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--specials", required=True)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    specials = special_values(args.specials)
    pairs = [(a, b) for a in specials for b in specials]
    makers = [
        lambda: (rng.getrandbits(32), rng.getrandbits(32)),
        lambda: (random_normal(rng), random_normal(rng)),
        lambda: near_pair(rng),
        lambda: spread_pair(rng),
        lambda: range_edge_pair(rng),
        lambda: bf16_pair(rng),
        lambda: (rng.choice(specials), random_normal(rng)),
    ]
    for _ in range(args.count):
        pairs.append(rng.choice(makers)())

    with open(args.out, "w") as out:
        for a, b in pairs:
            product = mul32(a, b)
            out.write(f"{a:08x} {b:08x} {add32(a, b):08x} {product:08x} {bf16(product):04x}\n")


if __name__ == "__main__":
    main()
