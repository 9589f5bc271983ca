"""Query store contents, key and weight beats and expected scores for the score array bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import prawn_numerics as numerics  # noqa: E402

LATENT, ROTARY, WEIGHT = 0, 1, 2


def pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def random_query_block(rng):
    if rng.random() < 0.01:
        return 255, [0] * 32, 1
    scale = rng.randint(0, 254) if rng.random() < 0.03 else rng.randint(110, 140)
    spread = rng.choice([127, 127, 20, 1])
    return scale, [rng.randint(-spread, spread) for _ in range(32)], 0


def random_key_block(rng, kind, nan_rate):
    scale = rng.randint(0, 254) if rng.random() < 0.03 else rng.randint(100, 150)
    if rng.random() < nan_rate:
        scale = 255
    if kind == LATENT:
        codes = [rng.getrandbits(4) for _ in range(32)]
        return scale, codes, pack(codes, 4)
    codes = [rng.getrandbits(8) for _ in range(32)]
    if rng.random() > nan_rate * 4:
        codes = [c if not numerics.fp8_is_nan(c) else c & 0xF7 for c in codes]
    return scale, codes, pack(codes, 8)


def key_integers(kind, codes):
    if kind == LATENT:
        return [numerics.k4(c) for c in codes], False
    values = [numerics.k8(c) for c in codes]
    return [v if v is not None else 0 for v in values], any(v is None for v in values)


def running_sum(blocks):
    """blocks: (q_scale, q_values, q_invalid, k_scale, k_values, k_nan, c)."""
    total = 0
    invalid = False
    for q_scale, q_values, q_invalid, k_scale, k_values, k_nan, c in blocks:
        invalid |= bool(q_invalid) or q_scale == 255 or k_scale == 255 or k_nan
        value, bad = numerics.block_value(q_scale, q_values, k_scale, k_values, c)
        invalid |= bad
        total, bad = numerics.fp32_add(total, value)
        invalid |= bad
    return total, invalid


def write_dot(path, rng, count):
    """Single block sums, extremes first: q x k at full range of both."""
    cases = []
    for kind in (LATENT, ROTARY):
        biggest = 0x7 if kind == LATENT else 0x7E
        for q_value in (127, -127, -128):
            for sign in (0, 1):
                code = biggest | ((8 if kind == LATENT else 0x80) if sign else 0)
                cases.append((kind, [q_value] * 32, [code] * 32))
    while len(cases) < count:
        kind = rng.choice([LATENT, ROTARY])
        q_values = [rng.randint(-127, 127) for _ in range(32)]
        codes = [rng.getrandbits(4 if kind == LATENT else 8) for _ in range(32)]
        if kind == ROTARY:
            codes = [c if not numerics.fp8_is_nan(c) else c & 0xF7 for c in codes]
        cases.append((kind, q_values, codes))
    with open(path, "w") as out:
        for kind, q_values, codes in cases:
            k_values, _ = key_integers(kind, codes)
            total = sum(q * k for q, k in zip(q_values, k_values))
            out.write("%x %064x %064x %08x\n" % (kind, pack(q_values, 8), pack(codes, 4 if kind == LATENT else 8),
                                                  total & 0x7FFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--dot", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=2)
    parser.add_argument("--rows", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_dot(os.path.join(args.folder, "dot.hex"), rng, args.dot)

    # query store: slot a, slot b, then the normalized latents
    store = {}
    with open(os.path.join(args.folder, "store.hex"), "w") as out:
        for head in range(4):
            for word in range(52):
                scale, values, invalid = random_query_block(rng)
                if word >= 36:
                    invalid = 1 if rng.random() < 0.05 else 0
                store[head, word] = (scale, values, invalid)
                out.write("%02x %x %064x\n" % (scale, invalid, pack(values, 8)))

    beats = open(os.path.join(args.folder, "beats.hex"), "w")
    scores = open(os.path.join(args.folder, "scores.hex"), "w")

    # key tiles: 8 pairs, blocks 0 to 17, first token then second
    for tile in range(args.tiles):
        slot = rng.randrange(2)
        pass_last = int(tile == args.tiles - 1)
        for pair in range(8):
            tokens = []
            for second in range(2):
                valid = 0 if rng.random() < 0.15 else 1
                nan_rate = 0.02 if rng.random() < 0.2 else 0.0
                blocks = []
                for block in range(18):
                    kind = LATENT if block < 16 else ROTARY
                    blocks.append((kind,) + random_key_block(rng, kind, nan_rate))
                tokens.append((valid, blocks))
            for block in range(18):
                for second in range(2):
                    valid, blocks = tokens[second]
                    kind, scale, codes, data = blocks[block]
                    tile_last = int(pair == 7 and block == 17 and second == 1)
                    beats.write("%x %02x %x %x %x %x %x %x %02x %064x\n" % (
                        kind, block, second, valid, slot, 0, tile_last, pass_last, scale, data))
            for second in range(2):
                valid, blocks = tokens[second]
                line = []
                flags = 0
                for head in range(4):
                    terms = []
                    for block, (kind, scale, codes, data) in enumerate(blocks):
                        q_scale, q_values, q_invalid = store[head, 18 * slot + block]
                        k_values, k_nan = key_integers(kind, codes)
                        c = numerics.C_FP4 if kind == LATENT else numerics.C_FP8
                        terms.append((q_scale, q_values, q_invalid, scale, k_values, k_nan, c))
                    total, invalid = running_sum(terms)
                    line.append(total)
                    if invalid and valid:
                        flags |= 1 << head
                tile_last = int(pair == 7 and second == 1)
                scores.write("%x %x %x %x %s\n" % (valid, tile_last, pass_last, flags,
                                                   " ".join("%08x" % v for v in line)))

    # weight rows, blocks 0 to 15 against the normalized latents of one head
    rows = open(os.path.join(args.folder, "rows.hex"), "w")
    head = 0
    for row in range(args.rows):
        if rng.random() < 0.3:
            head = rng.randrange(4)
        nan_rate = 0.02 if rng.random() < 0.2 else 0.0
        terms = []
        for block in range(16):
            scale, codes, data = random_key_block(rng, WEIGHT, nan_rate)
            beats.write("%x %02x %x %x %x %x %x %x %02x %064x\n" % (WEIGHT, block, 0, 0, 0, head, 0, 0, scale, data))
            o_scale, o_values, o_invalid = store[head, 36 + block]
            k_values, k_nan = key_integers(WEIGHT, codes)
            terms.append((o_scale, o_values, o_invalid, scale, k_values, k_nan, numerics.C_FP8))
        total, invalid = running_sum(terms)
        rows.write("%x %x %08x\n" % (head, int(invalid), total))
    beats.close()
    scores.close()
    rows.close()


if __name__ == "__main__":
    main()
