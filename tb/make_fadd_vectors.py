#!/usr/bin/env python3
"""Write tests/cases/fadd_vectors.hex: binary32 operand pairs and their sums."""

import random
import sys

import numpy as np

QNAN = 0x7FC00000

SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000, 0x3F800001,
    0x33800000, 0x33800001, 0x337FFFFF, 0x34000000, 0x4B000000, 0x4B000001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000,
    0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0x3FFFFFFF, 0x40000000, 0xC0000000,
]


def fadd(a, b):
    with np.errstate(all="ignore"):
        total = np.array([a], dtype=np.uint32).view(np.float32) + np.array([b], dtype=np.uint32).view(np.float32)
    result = int(total.view(np.uint32)[0])
    if (result & 0x7F800000) == 0x7F800000 and (result & 0x007FFFFF):
        result = QNAN
    return result


def random_operand(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return (rng.getrandbits(1) << 31) | rng.getrandbits(23)
    exponent = rng.choice([1, 2, 24, 25, 126, 127, 128, 253, 254])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def near_pair(rng):
    # operands a few binades apart, so that guard, round and sticky all matter
    a = random_operand(rng) & 0x7FFFFFFF
    exponent = (a >> 23) & 0xFF
    shift = rng.randrange(0, 30)
    b_exponent = max(0, min(254, exponent - shift))
    b = (rng.getrandbits(1) << 31) | (b_exponent << 23) | rng.getrandbits(23)
    return a | (rng.getrandbits(1) << 31), b


def main():
    rng = random.Random(7)
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]
    pairs += [(random_operand(rng), random_operand(rng)) for _ in range(3000)]
    pairs += [near_pair(rng) for _ in range(3000)]
    # exact ties: b is half an ulp of a
    for _ in range(500):
        a = (rng.randrange(1, 254) << 23) | rng.getrandbits(23)
        b = ((((a >> 23) & 0xFF) - 24) << 23) if ((a >> 23) & 0xFF) > 24 else 0
        pairs.append((a, b | (rng.getrandbits(1) << 31)))
    out = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/fadd_vectors.hex"
    with open(out, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:08x}{b:08x}{fadd(a, b):08x}\n")


if __name__ == "__main__":
    main()
