#!/usr/bin/env python3
import random
import sys

import numpy as np

QUIET_NAN = 0x7FC00000

CORNERS = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x80000001, 0x00000002, 0x00000003,  # smallest subnormals
    0x007FFFFF, 0x807FFFFF, 0x00400000, 0x00400001,  # largest subnormals
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # smallest normals
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF,  # around one
    0x3F7FFFFF, 0x33800000, 0xB3800000, 0x34000000,  # one ulp and half ulp of one
    0x33800001, 0x4B000000, 0x4B000001, 0xCB000001,  # half ulp ties and 2^23
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x73800000,  # largest finite and its ulp
    0x73000000, 0xF3000000,                          # half ulp of the largest finite
    0x7F000000, 0x7E800000, 0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,  # quiet and signalling NaNs
    0x40490FDB, 0xC0490FDB, 0x3DCCCCCD, 0xBDCCCCCD,
]


def add(a, b):
    x = np.array([a], dtype=np.uint32).view(np.float32)
    y = np.array([b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        s = (x + y).view(np.uint32)[0]
    if (s & 0x7F800000) == 0x7F800000 and (s & 0x007FFFFF) != 0:
        return QUIET_NAN
    return int(s)


def random_pair(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    a = rng.getrandbits(32)
    if kind == 1:
        # close exponents, opposite signs: cancellation
        exponent = (a >> 23) & 0xFF
        b = (((a >> 31) ^ 1) << 31) | (max(0, min(254, exponent + rng.randrange(-2, 3))) << 23) | rng.getrandbits(23)
    elif kind == 2:
        # subnormal and tiny normal operands
        a &= 0x80FFFFFF
        b = rng.getrandbits(32) & 0x80FFFFFF
    else:
        # exponent differences around the guard, round and sticky positions
        exponent = (a >> 23) & 0xFF
        b = (rng.getrandbits(1) << 31) | (max(0, exponent - rng.randrange(20, 30)) << 23) | rng.getrandbits(23)
    return a, b


# one "a b sum" line of hex words for each case
def main():
    rng = random.Random(7)
    pairs = [(a, b) for a in CORNERS for b in CORNERS]
    pairs += [random_pair(rng) for _ in range(1200)]
    out = sys.stdout
    for a, b in pairs:
        out.write(f"{a:08x} {b:08x} {add(a, b):08x}\n")


if __name__ == "__main__":
    main()
