"""Vectors for the attention back-end benches, with expected values from the numerics model."""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import prawn_numerics as numerics  # noqa: E402


def fp32(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def fp32_of(value):
    bits, _ = numerics.rne(Fraction(value))
    return bits


# fp32 multiplier


def mul_vectors(rng, count):
    corner = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
              0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
              0x7FC00000, 0x7F800001, 0x3FFFFFFF, 0x3F800001, 0x1F800000, 0x20000000,
              0x5F800000, 0x60000000, 0x3FB504F3]
    pairs = [(a, b) for a in corner for b in corner]
    while len(pairs) < count:
        kind = rng.randrange(6)
        if kind == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            # products near the top and bottom of the range
            total = rng.choice([127 + 128, 127 + 127, 127 - 126, 127 - 125, 127 - 127])
            ea = rng.randrange(1, 255)
            eb = total - ea + rng.randrange(-1, 2)
            a = fp32(rng.randrange(2), ea, rng.getrandbits(23))
            b = fp32(rng.randrange(2), max(1, min(254, eb)), rng.getrandbits(23))
        elif kind == 2:
            # short significands give exact and halfway products
            a = fp32(rng.randrange(2), rng.randrange(100, 150), rng.getrandbits(12) << 11)
            b = fp32(rng.randrange(2), rng.randrange(100, 150), rng.getrandbits(12) << 11)
        elif kind == 3:
            # significands that round up to the next binade
            a = fp32(rng.randrange(2), rng.randrange(100, 150), 0x7FFFFF - rng.randrange(64))
            b = fp32(rng.randrange(2), rng.randrange(100, 150), rng.randrange(64))
        elif kind == 4:
            # subnormal operands read as zero
            a = fp32(rng.randrange(2), 0, rng.getrandbits(23))
            b = rng.getrandbits(32)
        else:
            a = fp32(rng.randrange(2), rng.randrange(110, 145), rng.getrandbits(23))
            b = fp32(rng.randrange(2), rng.randrange(110, 145), rng.getrandbits(23))
        pairs.append((a, b))
    lines = []
    for a, b in pairs:
        y, bad = numerics.fp32_mul(a, b)
        lines.append("%08x %08x %08x %d" % (a, b, y, int(bad)))
    return lines


# exp2 step


def exp2_vectors(rng):
    xs = []
    # every fraction at xi = 0, -1 and -31
    for base in (0, 1, 31):
        for fraction in range(4096):
            xs.append(fp32_of(-Fraction(base * 4096 + fraction, 4096)))
    # range ends, values between the grid points and tiny magnitudes
    xs += [0x00000000, 0x80000000, fp32_of(-32), fp32_of(Fraction(-131071, 4096)),
           fp32_of(Fraction(-131073, 4096)), fp32_of(-33), fp32_of(-40), fp32_of(-1e30),
           0xFF7FFFFF, 0xFF800000, 0x80800000, 0x80000001, fp32_of(-Fraction(1, 8192)),
           fp32_of(-Fraction(1, 4096)), fp32_of(Fraction(-131072 * 2 + 1, 8192))]
    for _ in range(4000):
        xs.append(fp32(1, rng.randrange(100, 133), rng.getrandbits(23)))
    lines = []
    for x in xs:
        result = numerics.exp2_step(x) if (x & 0x7F800000) != 0x7F800000 else None
        if result is None:
            lines.append("%08x 1 0000 00" % x)
        else:
            pm, xi = result
            lines.append("%08x 0 %04x %02x" % (x, pm, xi & 0x3F))
    return lines


# block quantizer


def quant_block(rng, kind):
    if kind == 0:
        top = rng.randrange(1, 255)
        return [fp32(rng.randrange(2), max(0, top - rng.randrange(30)), rng.getrandbits(23)) for _ in range(32)]
    if kind == 1:
        # ties: values with exactly one half below the kept bits
        top = rng.randrange(20, 240)
        words = []
        for _ in range(32):
            exponent = top - rng.randrange(8)
            kept_bits = 24 - (17 + top - exponent) + 1
            fraction = 0
            if kept_bits > 1:
                fraction = (rng.getrandbits(kept_bits - 1) << (24 - kept_bits)) | (1 << (23 - kept_bits))
            words.append(fp32(rng.randrange(2), exponent, fraction & 0x7FFFFF))
        return words
    if kind == 2:
        # tiny blocks, the scale held at 0
        return [fp32(rng.randrange(2), rng.randrange(0, 8), rng.getrandbits(23)) for _ in range(32)]
    if kind == 3:
        # saturation at 127 and zeros
        top = rng.randrange(10, 250)
        return [fp32(rng.randrange(2), top, 0x7FFFFF - rng.randrange(1 << 16)) if rng.randrange(3) else 0
                for _ in range(32)]
    if kind == 4:
        words = [rng.getrandbits(32) & 0xBFFFFFFF for _ in range(32)]
        words[rng.randrange(32)] = rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001])
        return words
    return [0] * 32


def quant_vectors(rng, count):
    lines = []
    for index in range(count):
        words = quant_block(rng, index % 6 if index >= 6 else index)
        scale, values, invalid = numerics.quant_fp32(words)
        block = "".join("%08x" % w for w in reversed(words))
        q = "".join("%02x" % (v & 0xFF) for v in reversed(values))
        lines.append("%s %02x %s %d" % (block, scale, q, int(invalid)))
    return lines


# reciprocal


def recip_vectors(rng, count):
    ls = [0x3F800000, 0x3F000000, 0x3FC00000, 0x40000000, 0x7F000000, 0x7F7FFFFF, 0x00800000,
          0x00FFFFFF, 0x7E800000, 0x7E800001, 0x7E7FFFFF, 0x00000000, 0x80000000, 0x7F800000,
          0xFF800000, 0x7FC00000, 0x3F800001, 0x3FFFFFFF, 0xBFC00000, 0x00000001]
    while len(ls) < count:
        kind = rng.randrange(3)
        if kind == 0:
            ls.append(fp32(0, rng.randrange(126, 140), rng.getrandbits(23)))
        elif kind == 1:
            ls.append(fp32(rng.randrange(2), rng.randrange(1, 255), rng.getrandbits(23)))
        else:
            ls.append(fp32(0, rng.randrange(120, 140), rng.choice([1, 0x7FFFFF, 0x400000, 0x555555, 0x2AAAAA])))
    lines = []
    for l in ls:
        r, bad = numerics.fp32_reciprocal(l)
        lines.append("%08x %08x %d" % (l, r, int(bad)))
    return lines


# whole passes through the back end


class Pass:
    def __init__(self, scale, tiles):
        self.scale = scale
        self.tiles = tiles


def random_tile(rng, level, mask_rate):
    valid = [rng.random() >= mask_rate for _ in range(16)]
    if not any(valid):
        valid[rng.randrange(16)] = True
    scores = []
    for _ in range(16):
        row = []
        for _ in range(4):
            value = level + rng.gauss(0, 6)
            row.append(fp32_of(Fraction(value).limit_denominator(1 << 20)))
        scores.append(row)
    scales = [[rng.randrange(112, 140) for _ in range(16)] for _ in range(16)]
    codes = [[[rng.randrange(16) for _ in range(32)] for _ in range(16)] for _ in range(16)]
    return {"valid": valid, "scores": scores, "scales": scales, "codes": codes, "invalid": [0] * 16,
            "value_valid": list(valid)}


def negligible_tile(rng):
    # head 0: token 0 p = 1 with scale 127 and elements 1.0, token 1 at s2 = -40
    # with scale 144; head 1 the same with token 1 at s2 = -20
    tile = random_tile(rng, 0, 0.0)
    tile["valid"] = [True, True] + [False] * 14
    tile["scores"][0] = [0x00000000, 0x00000000, fp32_of(3), fp32_of(-2)]
    tile["scores"][1] = [fp32_of(-40), fp32_of(-20), fp32_of(-31.5), fp32_of(5)]
    for b in range(16):
        tile["scales"][0][b] = 127
        tile["scales"][1][b] = 144
        tile["codes"][0][b] = [2] * 32
    return tile


def model_pass(one_pass):
    scale = one_pass.scale
    flags = [False] * 4
    if numerics.fp32_is_special(scale):
        flags = [True] * 4
    # the softmax of a head whose flag is set is not compared
    care = [not f for f in flags]
    m = [None] * 4
    l = [0] * 4
    acc = [[0] * 512 for _ in range(4)]
    tile_results = []
    for tile_index, tile in enumerate(one_pass.tiles):
        weights = [[None] * 16 for _ in range(4)]
        alphas = [None] * 4
        for h in range(4):
            for t in range(16):
                if tile["invalid"][t] >> h & 1:
                    flags[h] = True
            if not care[h]:
                continue
            s2 = [None] * 16
            for t in range(16):
                if tile["valid"][t]:
                    s2[t], bad = numerics.fp32_mul(tile["scores"][t][h], scale)
                    flags[h] |= bad
            if any(v is not None and numerics.fp32_is_special(v) for v in s2):
                care[h] = False
                continue
            tile_max = max(numerics.fp32_value(v) for v in s2 if v is not None)
            ceiling = -((-tile_max.numerator) // tile_max.denominator)
            m_new = ceiling if m[h] is None else max(m[h], ceiling)
            m_bits = numerics.fp32_exact_integer(m_new)
            total = Fraction(0)
            for t in range(16):
                if s2[t] is None:
                    continue
                x, bad = numerics.fp32_add(s2[t], numerics.fp32_negate(m_bits))
                flags[h] |= bad
                weights[h][t] = numerics.exp2_step(x)
                total += numerics.p_value(weights[h][t])
            alpha = None if m[h] is None else m[h] - m_new
            scaled, _ = numerics.fp32_scale2(l[h], alpha)
            rounded, bad = numerics.rne(total)
            flags[h] |= bad
            l[h], bad = numerics.fp32_add(scaled, rounded)
            flags[h] |= bad
            m[h] = m_new
            alphas[h] = alpha
            for b in range(16):
                ks = [tile["scales"][t][b] for t in range(16)]
                elements = [[numerics.k4(c) for c in tile["codes"][t][b]] for t in range(16)]
                present = [w if tile["value_valid"][t] else None for t, w in enumerate(weights[h])]
                e, partial = numerics.value_partial(present, ks, elements)
                for i in range(32):
                    term, bad = numerics.acc_term(partial[i], e)
                    flags[h] |= bad
                    index = 32 * b + i
                    if tile_index == 0:
                        acc[h][index] = term
                    else:
                        old, _ = numerics.fp32_scale2(acc[h][index], alpha)
                        acc[h][index], bad = numerics.fp32_add(old, term)
                        flags[h] |= bad
        tile_results.append((weights, alphas, list(l), list(care)))
    outputs = []
    for h in range(4):
        r, bad = numerics.fp32_reciprocal(l[h])
        flags[h] |= bad
        for b in range(16):
            words = []
            for i in range(32):
                o, bad = numerics.fp32_mul(acc[h][32 * b + i], r)
                flags[h] |= bad
                words.append(o)
            block_scale, values, invalid = numerics.quant_fp32(words)
            flags[h] |= invalid
            outputs.append((h, b, block_scale, values, invalid))
    return tile_results, outputs, flags


def overflow_tile(rng):
    # large value scales overflow acc for every head with weight on the token;
    # head 3 overflows s2 and head 2 gets an invalid score
    tile = random_tile(rng, 0, 0.0)
    for t in range(16):
        for b in range(16):
            tile["scales"][t][b] = 254
            tile["codes"][t][b] = [7] * 32
    tile["scores"][5][3] = 0x7F000000
    tile["invalid"][9] = 0b0100
    return tile


def attend_passes(rng, tiles_per_pass):
    log2e = Fraction(1442695, 1000000)
    passes = []
    # a pass that starts with the negligible-p tile
    tiles = [negligible_tile(rng)] + [random_tile(rng, 10 + 9 * t, 0.2) for t in range(2)]
    # slots that the value stream marks empty add nothing, whatever their p
    for t in (3, 8, 14):
        tiles[2]["valid"][t] = True
        tiles[2]["value_valid"][t] = False
    passes.append(Pass(fp32_of(log2e), tiles))
    # overflow, then a clean pass with a negative SCALE over the stale banks
    passes.append(Pass(fp32_of(log2e * 2), [random_tile(rng, 0, 0.3), overflow_tile(rng)]))
    passes.append(Pass(fp32_of(-log2e), [random_tile(rng, -20 - 9 * t, 0.3) for t in range(3)]))
    # a SCALE that is not finite flags every head
    passes.append(Pass(0x7F800000, [random_tile(rng, 0, 0.2)]))
    for count in tiles_per_pass:
        scale = fp32_of(log2e * Fraction(rng.choice([1, 3, 7, 16]), 8))
        tiles = []
        level = rng.uniform(-50, 50)
        for t in range(count):
            # maxima rise on most tiles, so alpha is negative, and fall on some
            level += rng.choice([0, 3, 9, 40, -20])
            tiles.append(random_tile(rng, level, rng.choice([0.0, 0.2, 0.6])))
        passes.append(Pass(scale, tiles))
    return passes


def attend_lines(passes):
    lines = []
    for one_pass in passes:
        tile_results, outputs, flags = model_pass(one_pass)
        lines.append("P %08x %x" % (one_pass.scale, sum(1 << h for h in range(4) if flags[h])))
        for tile_index, tile in enumerate(one_pass.tiles):
            weights, alphas, ls, care = tile_results[tile_index]
            for t in range(16):
                score = "".join("%08x" % tile["scores"][t][h] for h in reversed(range(4)))
                lines.append("C %d %d %x %s" % (int(tile["valid"][t]), int(t == 15), tile["invalid"][t], score))
            for h in range(4):
                alpha = -256 if alphas[h] is None else max(-256, alphas[h])
                lines.append("A %d %03x %08x %d" % (h, alpha & 0x1FF, ls[h], int(care[h])))
                for t in range(16):
                    w = weights[h][t]
                    if w is None:
                        lines.append("W 0 00 0000")
                    else:
                        lines.append("W 1 %02x %04x" % (w[1] & 0x3F, w[0]))
        for tile_index, tile in enumerate(one_pass.tiles):
            first = int(tile_index == 0)
            last = int(tile_index == len(one_pass.tiles) - 1)
            for t in range(16):
                lines.append("V 1 %d %d %d 0 %x %02x %02x %s" % (
                    int(tile["value_valid"][t]), first, last, t, 0, tile["scales"][t][0], "0" * 32))
            for b in range(16):
                for t in range(16):
                    nxt = tile["scales"][t][b + 1] if b < 15 else 0
                    data = "".join("%x" % c for c in reversed(tile["codes"][t][b]))
                    lines.append("V 0 %d %d %d %x %x %02x %02x %s" % (
                        int(tile["value_valid"][t]), first, last, b, t, tile["scales"][t][b], nxt, data))
        for h, b, block_scale, values, invalid in outputs:
            q = "".join("%02x" % (v & 0xFF) for v in reversed(values))
            lines.append("N %d %x %02x %d %d %s" % (h, b, block_scale, int(invalid), int(flags[h]), q))
        lines.append("D")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["mul", "exp2", "quant", "recip", "attend"])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--tiles", default="3,2")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.kind == "mul":
        lines = mul_vectors(rng, args.count)
    elif args.kind == "exp2":
        lines = exp2_vectors(rng)
    elif args.kind == "quant":
        lines = quant_vectors(rng, args.count)
    elif args.kind == "recip":
        lines = recip_vectors(rng, args.count)
    else:
        lines = attend_lines(attend_passes(rng, [int(n) for n in args.tiles.split(",")]))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
