"""Query blocks for the quantizer bench, with the scale and values of the numerics model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import prawn_numerics as numerics  # noqa: E402


def bf16(sign, exponent, fraction):
    return (sign << 15) | ((exponent & 0xFF) << 7) | (fraction & 0x7F)


def block(rng, kind):
    if kind == 0:
        return [rng.getrandbits(16) for _ in range(32)]
    if kind == 1:
        # a narrow exponent range, so that rounding and saturation decide
        top = rng.randrange(1, 255)
        return [bf16(rng.randrange(2), max(0, top - rng.randrange(10)), rng.getrandbits(7)) for _ in range(32)]
    if kind == 2:
        # small exponents, where the scale clamps at zero
        return [bf16(rng.randrange(2), rng.randrange(8), rng.getrandbits(7)) for _ in range(32)]
    if kind == 3:
        # zeros and subnormals with one normal element
        values = [bf16(rng.randrange(2), 0, rng.getrandbits(7)) for _ in range(32)]
        values[rng.randrange(32)] = bf16(rng.randrange(2), rng.randrange(1, 255), rng.getrandbits(7))
        return values
    if kind == 4:
        # one infinity or NaN among finite values
        values = [bf16(rng.randrange(2), rng.randrange(1, 255), rng.getrandbits(7)) for _ in range(32)]
        values[rng.randrange(32)] = bf16(rng.randrange(2), 255, rng.choice([0, rng.getrandbits(7)]))
        return values
    if kind == 5:
        # halfway cases: the largest element sets the scale, the rest sit on .5 steps
        top = rng.randrange(7, 254)
        values = [bf16(0, top, 0x7F)]
        for _ in range(31):
            shift = rng.randrange(1, 9)
            values.append(bf16(rng.randrange(2), top - shift, rng.choice([0x00, 0x40, 0x60, 0x20, 0x7F])))
        rng.shuffle(values)
        return values
    return [0] * 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    with open(args.output, "w") as out:
        for index in range(args.count):
            values = block(rng, index % 7)
            scale, quantized, invalid = numerics.quant_bf16(values)
            out.write(" ".join("%04x" % v for v in values))
            out.write(" %02x " % scale)
            out.write(" ".join("%02x" % (q & 0xFF) for q in quantized))
            out.write(" %d\n" % int(invalid))


if __name__ == "__main__":
    main()
