"""Vectors for the FP32 primitive benches, with expected values from the numerics model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import prawn_numerics as numerics  # noqa: E402


def fp32(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def add_operands(rng, count):
    pairs = []
    corner = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
              0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
              0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x4B000000, 0x33800000, 0x34000000]
    for a in corner:
        for b in corner:
            pairs.append((a, b))
    while len(pairs) < count:
        kind = rng.randrange(8)
        a = rng.getrandbits(32)
        sign_a = a >> 31
        exp_a = (a >> 23) & 0xFF
        if kind == 0:
            b = rng.getrandbits(32)
        elif kind == 1:
            # cancellation
            b = fp32(sign_a ^ 1, exp_a - rng.randrange(2), rng.getrandbits(23))
            if rng.randrange(2):
                b = (a ^ 0x80000000) ^ (1 << rng.randrange(23))
        elif kind == 2:
            # halfway cases at and around the rounding position
            shift = rng.choice([23, 24, 25, 26])
            b = fp32(rng.randrange(2), exp_a - shift, rng.choice([0, 1 << 22, 0x400001, rng.getrandbits(23)]))
        elif kind == 3:
            # carry out of the significand, and overflow
            exp_a = rng.choice([exp_a, 253, 254])
            a = fp32(sign_a, exp_a, 0x7FFFFF - rng.randrange(16))
            b = fp32(sign_a, exp_a - rng.randrange(3), 0x7FFFFF - rng.randrange(1 << 12))
        elif kind == 4:
            # results at and below the normal range
            exp_a = rng.randrange(0, 4)
            a = fp32(sign_a, exp_a, rng.getrandbits(23))
            b = fp32(rng.randrange(2), rng.randrange(0, 4), rng.getrandbits(23))
        elif kind == 5:
            # far apart
            b = fp32(rng.randrange(2), exp_a - rng.randrange(20, 40), rng.getrandbits(23))
        elif kind == 6:
            # same exponent
            b = fp32(rng.randrange(2), exp_a, rng.getrandbits(23))
        else:
            # short significands, so that exact sums are common
            a = fp32(sign_a, rng.randrange(100, 150), rng.getrandbits(4) << 19)
            b = fp32(rng.randrange(2), rng.randrange(100, 150), rng.getrandbits(4) << 19)
        if rng.randrange(2):
            a, b = b, a
        pairs.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF))
    return pairs


def write_add(path, rng, count):
    with open(path, "w") as out:
        for a, b in add_operands(rng, count):
            y, bad = numerics.fp32_add(a, b)
            out.write("%08x %08x %08x %x\n" % (a, b, y, int(bad)))


def from_int_operands(rng, width, count):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    values = [0, 1, -1, low, high, low + 1, 1 << 23, (1 << 24) + 1, (1 << 24) + 3, -((1 << 25) + 2)]
    exponents = [0, -1, 1, -126, -127, -149, -150, -160, -512, 511, 127, 104, 96, 97, -263, 255]
    pairs = [(v, e) for v in values for e in exponents if low <= v <= high]
    while len(pairs) < count:
        kind = rng.randrange(4)
        if kind == 0:
            value = rng.randint(low, high)
        elif kind == 1:
            # ties: a run of ones or zeros around the guard bit
            length = rng.randrange(1, width)
            value = rng.getrandbits(length) | (1 << (length - 1))
            if length > 25:
                value = (value >> (length - 25)) << (length - 25)
                value |= 1 << (length - 26)
            if rng.randrange(2):
                value = -value
            value = max(low, min(high, value))
        elif kind == 2:
            value = rng.choice([-1, 1]) * ((1 << rng.randrange(width - 1)) - rng.randrange(3))
            value = max(low, min(high, value))
        else:
            value = rng.randint(-1000, 1000)
        exponent = rng.choice([rng.randint(-512, 511), rng.randint(-200, 130), rng.randint(-160, -120), rng.randint(90, 130)])
        pairs.append((value, exponent))
    return pairs


def write_from_int(path, rng, width, count):
    mask = (1 << width) - 1
    with open(path, "w") as out:
        for value, exponent in from_int_operands(rng, width, count):
            y, bad = numerics.fp32_from_int(value, exponent)
            out.write("%08x %03x %08x %x\n" % (value & mask, exponent & 0x3FF, y, int(bad)))


def write_bf16(path, rng, count):
    words = [0x00000000, 0x80000000, 0x007FFFFF, 0x80000001, 0x3F808000, 0x3F818000, 0x3F808001,
             0x3F807FFF, 0x7F7FFFFF, 0xFF7F8000, 0x7F7F7FFF, 0x7F800000, 0xFF800000, 0x7FC00000,
             0x7F800001, 0xFFFFFFFF, 0x00800000, 0x00FF8000]
    while len(words) < count:
        word = rng.getrandbits(32)
        if rng.randrange(2):
            word = (word & 0xFFFF0000) | rng.choice([0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF])
        words.append(word)
    with open(path, "w") as out:
        for word in words:
            out.write("%08x %04x\n" % (word, numerics.bf16_from_fp32(word)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["add", "from_int", "bf16"])
    parser.add_argument("path")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--width", type=int, default=32)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.kind == "add":
        write_add(args.path, rng, args.count)
    elif args.kind == "from_int":
        write_from_int(args.path, rng, args.width, args.count)
    else:
        write_bf16(args.path, rng, args.count)


if __name__ == "__main__":
    main()
