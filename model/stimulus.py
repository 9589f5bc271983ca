"""Deterministic random pass data, built from integers so that every host gives the same codes."""

import random

import numpy as np

from model import prawn_model as pm


def bf16_codes(rng, count, low, high, zero_share=0.0):
    """BF16 patterns with random sign and mantissa and exponent 127+low to 127+high."""
    codes = []
    for _ in range(count):
        if zero_share and rng.random() < zero_share:
            codes.append(0)
            continue
        exponent = 127 + rng.randint(low, high)
        codes.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
    return codes


def fp8_codes(rng, count, low, high):
    """E4M3 codes with random sign and mantissa and exponent field low to high, never NaN."""
    codes = []
    for _ in range(count):
        exponent = rng.randint(low, high)
        mantissa = rng.getrandbits(3)
        if exponent == 15 and mantissa == 7:
            mantissa = 6
        codes.append((rng.getrandbits(1) << 7) | (exponent << 3) | mantissa)
    return codes


def random_queries(rng, low=-3, high=1):
    codes = bf16_codes(rng, pm.HEADS * pm.Q_ELEMENTS, low, high, zero_share=0.02)
    return np.array(codes, dtype=np.int64).reshape(pm.HEADS, pm.Q_ELEMENTS)


def random_tokens(rng, count, latent_scales=(126, 127), rotary_scale=127):
    latent = np.array([rng.getrandbits(4) for _ in range(count * pm.LATENT)], dtype=np.int64)
    rotary = np.array(fp8_codes(rng, count * pm.ROTARY, 5, 8), dtype=np.int64)
    scales = np.zeros((count, pm.Q_BLOCKS), dtype=np.int64)
    for t in range(count):
        for b in range(pm.LATENT_BLOCKS):
            scales[t, b] = rng.randint(*latent_scales)
        scales[t, 16:] = rotary_scale
    return pm.Tokens(latent.reshape(count, pm.LATENT), rotary.reshape(count, pm.ROTARY), scales)


def random_weights(rng, rows, scale_range=(121, 123)):
    codes = np.array(fp8_codes(rng, pm.HEADS * rows * pm.LATENT, 4, 8), dtype=np.int64)
    scales = np.array([rng.randint(*scale_range) for _ in range(pm.HEADS * rows * pm.LATENT_BLOCKS)],
                      dtype=np.int64)
    return pm.Weights(scales.reshape(pm.HEADS, rows, pm.LATENT_BLOCKS),
                      codes.reshape(pm.HEADS, rows, pm.LATENT_BLOCKS, 32))


def random_pass(seed, count, out_rows=1):
    rng = random.Random(seed)
    return random_queries(rng), random_tokens(rng, count), random_weights(rng, pm.TILE * out_rows)


# hand-built passes

FP8_ONE = 0x38
FP4_ONE = 0x2
FP4_HALF = 0x1
BF16_ONE = 0x3F80


def fp8_code(value):
    """E4M3 code of a value that the format holds exactly."""
    for code in range(256):
        if not pm.FP8_NAN[code] and pm.K8_TABLE[code] == value * 512 and (value != 0 or code == 0):
            return code
    raise ValueError("%r is not an E4M3 value" % value)


def zero_pass(count, out_rows=1):
    queries = np.zeros((pm.HEADS, pm.Q_ELEMENTS), dtype=np.int64)
    tokens = pm.Tokens(np.zeros((count, pm.LATENT), dtype=np.int64),
                       np.zeros((count, pm.ROTARY), dtype=np.int64),
                       np.full((count, pm.Q_BLOCKS), 127, dtype=np.int64))
    rows = pm.TILE * out_rows
    weights = pm.Weights(np.full((pm.HEADS, rows, pm.LATENT_BLOCKS), 127, dtype=np.int64),
                         np.zeros((pm.HEADS, rows, pm.LATENT_BLOCKS, 32), dtype=np.int64))
    return queries, tokens, weights


def identity_weights(weights):
    """Row r of every head picks normalized latent element r with weight 1.0."""
    for row in range(weights.rows):
        weights.codes[:, row, row // 32, row % 32] = FP8_ONE
    return weights


def negligible_pass(scores=(-40,), scales=(144,)):
    """Token 0 has p = 1, scale 127 and elements 1.0; token t has s2 = scores[t-1] and scale scales[t-1].

    The rotary query element 0 is 1.0 and the latent query is zero, so the
    score of a token is its rotary key element 0 at scale 127 (SCALE 1.0).
    """
    count = 1 + len(scores)
    queries, tokens, weights = zero_pass(count)
    queries[:, pm.LATENT] = BF16_ONE
    tokens.latent[:, :] = FP4_ONE
    for t, (score, scale) in enumerate(zip(scores, scales), start=1):
        tokens.rotary[t, 0] = fp8_code(score)
        tokens.scales[t, : pm.LATENT_BLOCKS] = scale
    identity_weights(weights)
    return queries, tokens, weights


EXTREME_TOP_TOKEN = 49
EXTREME_INF_HEAD = 5
EXTREME_NAN_ROWS = ((2, 7), (9, 0))


def extreme_pass(seed=11):
    """Scores near -176,000 whose maximum rises on every tile, then one token at 2^100.

    With SCALE 1.0 the rotary block 16 gives every token -180,224 plus 4,096 for
    each tile index, the latent part adds a few units, and rotary block 17 at
    scale 227 puts token EXTREME_TOP_TOKEN at 2^100. Head EXTREME_INF_HEAD has a
    BF16 infinity in its queries, and the rows in EXTREME_NAN_ROWS hold a NaN
    weight and a NaN scale.
    """
    rng = random.Random(seed)
    count = 52
    queries, tokens, weights = zero_pass(count)
    queries[:, : pm.LATENT] = np.array(bf16_codes(rng, pm.HEADS * pm.LATENT, -5, -3)).reshape(pm.HEADS, -1)
    queries[:, pm.LATENT] = BF16_ONE
    queries[:, pm.LATENT + 1] = BF16_ONE
    queries[:, pm.LATENT + 32] = BF16_ONE
    queries[EXTREME_INF_HEAD, 40] = 0x7F80
    tokens.latent[:, :] = np.array([rng.getrandbits(4) for _ in range(count * pm.LATENT)]).reshape(count, -1)
    tokens.scales[:, 16] = 137
    for t in range(count):
        tokens.rotary[t, 0] = 0x80 | fp8_code(176)
        if t // pm.TILE:
            tokens.rotary[t, 1] = fp8_code(4 * (t // pm.TILE))
    tokens.rotary[EXTREME_TOP_TOKEN, 32] = FP8_ONE
    tokens.scales[EXTREME_TOP_TOKEN, 17] = 227
    identity_weights(weights)
    weights.codes[2, 7, 0, 20] = 0x7F
    weights.scales[9, 0, 3] = 255
    return queries, tokens, weights


OVERFLOW_HEADS = (1, 6, 11)


def overflow_pass(seed=13):
    """Latent scale 252 with positive elements; heads OVERFLOW_HEADS have zero queries.

    A zero query gives equal scores, so those heads sum 16 tokens at p = 1 and
    their accumulators overflow, while the tiny queries of the other heads pick
    one token and stay below 2^128.
    """
    rng = random.Random(seed)
    count = 20
    queries, tokens, weights = zero_pass(count)
    tiny = np.array(bf16_codes(rng, pm.HEADS * pm.LATENT, -126, -122)).reshape(pm.HEADS, -1)
    queries[:, : pm.LATENT] = tiny
    queries[list(OVERFLOW_HEADS), :] = 0
    tokens.latent[:, :] = np.array([4 + rng.getrandbits(2) for _ in range(count * pm.LATENT)]).reshape(count, -1)
    tokens.scales[:, : pm.LATENT_BLOCKS] = 252
    weights = random_weights(rng, pm.TILE, (96, 98))
    return queries, tokens, weights


def stale_pass(seed=17, count=64):
    """Huge keys and NaN scales and elements in every tile slot; every head is invalid."""
    rng = random.Random(seed)
    queries = random_queries(rng)
    tokens = random_tokens(rng, count, latent_scales=(246, 254), rotary_scale=254)
    tokens.rotary[:, :] = np.array([0x7E | (rng.getrandbits(1) << 7) for _ in range(count * pm.ROTARY)]).reshape(
        count, -1)
    for t in range(count):
        if t % 3 == 0:
            tokens.scales[t, rng.randrange(pm.Q_BLOCKS)] = 255
        elif t % 3 == 1:
            tokens.rotary[t, rng.randrange(pm.ROTARY)] = 0x7F | (rng.getrandbits(1) << 7)
    weights = random_weights(rng, pm.TILE)
    return queries, tokens, weights


# passes for single bits of the tile sum, the exp2 argument and the quantizer


def fp8_terms(total, count=32):
    """E4M3 codes of at most count elements whose k8 integers add up to total."""
    values = sorted({int(pm.K8_TABLE[c]) for c in range(128) if not pm.FP8_NAN[c]}, reverse=True)
    codes = []
    left = abs(total)
    while left:
        value = next(v for v in values if v <= left)
        codes.append(fp8_code(value / 512) | (0x80 if total < 0 else 0))
        left -= value
    if len(codes) > count:
        raise ValueError("%d needs more than %d E4M3 elements" % (total, count))
    return codes + [0] * (count - len(codes))


def rotary_scores(queries, tokens, totals, scale):
    """Give token t the score totals[t] x 2^(scale - 136) through rotary block 16 alone.

    Every query element of block 16 is 1.0 (INT8 64 at scale 121), so block 16
    of a token at scale s adds the sum of its k8 integers times 2^(s - 136).
    """
    queries[:, pm.LATENT : pm.LATENT + 32] = BF16_ONE
    for t, total in enumerate(totals):
        tokens.rotary[t, :32] = fp8_terms(total)
        tokens.scales[t, 16] = scale


SCALE_HOLD_BLOCKS = (3, 14)
SCALE_HOLD_CODE = 0x7280


def hold_query_scale(queries, tokens):
    """Give query blocks SCALE_HOLD_BLOCKS of every head the scale 0xDF against zero keys.

    One element of 2^102 sets the block scale to 229 - 6 = 0xDF, one bit short
    of the invalid code 0xFF; the keys of those blocks are zero, so the scores
    do not change.
    """
    for block in SCALE_HOLD_BLOCKS:
        start = 32 * block
        queries[:, start : start + 32] = 0
        queries[:, start] = SCALE_HOLD_CODE
        tokens.latent[:, start : start + 32] = 0


TIE_EXPONENTS = (-1793, -7927, -53247, -52892)


def tile_sum_pass():
    """One tile whose exact sum of p is 1 - 2^-25, so that l rounds to 1.0 as a tie.

    F = floor(x x 4096) of the four tokens is TIE_EXPONENTS, which gives
    (pm, xi) = (48384, -1), (34271, -2), (32773, -13) and (34803, -13). The
    sum lies halfway between 1 - 2^-24 and 1.0 and rounds to 1.0, so r = 1.0.
    A sum short by 2^-28 would round down and give r = 1 + 2^-23. Token 0
    carries latent block 0 at 1.0, so that block normalizes to
    pm x 2^-16 = 189/256, which quantizes to 94.5 and rounds to 94 as a tie
    with nothing below its guard bit. Latent block 1 adds 0.5 from token 2
    at scale 130, whose pm >> 9 is 64, so that block normalizes to
    (189 x 512 + 64) x 2^-17 and quantizes to 94.5 + 2^-4, where only bit 13
    of the FP32 significand lies below the guard bit. Rows 0 to 15 of every
    head pick elements 0 to 15 of block 0, and rows 8 to 15 add the same
    elements of block 1. Query blocks SCALE_HOLD_BLOCKS have the scale 0xDF.
    """
    count = len(TIE_EXPONENTS)
    queries, tokens, weights = zero_pass(count)
    rotary_scores(queries, tokens, TIE_EXPONENTS, 124)
    tokens.latent[0, :64] = FP4_ONE
    tokens.latent[2, 32:64] = FP4_HALF
    tokens.scales[2, 1] = 130
    hold_query_scale(queries, tokens)
    identity_weights(weights)
    weights.codes[:, 8:16, 1, 8:16] = np.eye(8, dtype=np.int64) * FP8_ONE
    return queries, tokens, weights


CANCEL_TOP = 98304
CANCEL_FINE = (-16, -100, -500, -1000, -1900)


def cancel_pass(seed=19):
    """Scores of 98,304 + CANCEL_FINE / 64, so that x = s2 - m_new cancels 16 or more leading bits.

    With SCALE 1.0, m_new is 98,304, and the first two tokens have x = -0.25
    and -1.5625, whose sums keep at most 8 of the 24 significant bits of the
    larger operand. Rotary block 17 at scale 144 adds 98,304 and block 16 at
    scale 130 adds the fine part. The latent part is random with a zero query,
    and query blocks SCALE_HOLD_BLOCKS have the scale 0xDF.
    """
    rng = random.Random(seed)
    count = len(CANCEL_FINE)
    queries, tokens, weights = zero_pass(count)
    rotary_scores(queries, tokens, CANCEL_FINE, 130)
    queries[:, pm.LATENT + 32] = BF16_ONE
    tokens.rotary[:, 32] = fp8_code(0.75)
    tokens.scales[:, 17] = 144
    tokens.latent[:, :] = np.array([rng.getrandbits(4) for _ in range(count * pm.LATENT)]).reshape(count, -1)
    tokens.scales[:, : pm.LATENT_BLOCKS] = np.array(
        [rng.randint(124, 127) for _ in range(count * pm.LATENT_BLOCKS)]).reshape(count, -1)
    hold_query_scale(queries, tokens)
    weights = random_weights(rng, pm.TILE)
    return queries, tokens, weights


STICKY_HEADS = (12, 13, 14, 15)
STICKY_BLOCK_CODES = (0x7,) * 7 + (0x6, 0x2, 0x1, 0x1)
STICKY_BLOCK_SCALES = (127,) * 9 + (126, 112)


def sticky_pass(seed=23):
    """Latent block 0 of heads STICKY_HEADS normalizes to 94.5 + 2^-15 quantizer steps.

    Those heads have zero queries, so all 16 tokens have p = 1, l = 16 and
    r = 2^-4, which the reciprocal gives without a division; the other heads
    have random queries, so their slices normalize later. Tokens 0 to 8 carry
    k4 = 12 (seven of them), 8 and 2 at scale 127, token 9 k4 = 1 at 126 and
    token 10 k4 = 1 at 112, so the exact partial of block 0 is
    94 x 2^15 + 2^14 + 1. It quantizes to 94.5 + 2^-15, where only bit 2 of
    the FP32 significand lies below the guard bit, and rounds up to 95. Rows 0
    to 15 pick elements 0 to 15 of block 0.
    """
    rng = random.Random(seed)
    count = pm.TILE
    queries = random_queries(rng)
    tokens = random_tokens(rng, count)
    queries[list(STICKY_HEADS), :] = 0
    tokens.latent[:, :32] = 0
    tokens.scales[:, 0] = 127
    for t, (code, scale) in enumerate(zip(STICKY_BLOCK_CODES, STICKY_BLOCK_SCALES)):
        tokens.latent[t, :32] = code
        tokens.scales[t, 0] = scale
    weights = identity_weights(zero_pass(count)[2])
    return queries, tokens, weights


def invalid_token_pass(seed=29):
    """Token 5 holds a NaN rotary element and token 9 a latent scale of 255; every head is invalid."""
    rng = random.Random(seed)
    queries, tokens, weights = random_queries(rng), random_tokens(rng, pm.TILE), random_weights(rng, pm.TILE)
    tokens.rotary[5, 40] = 0x7F
    tokens.scales[9, 4] = 255
    return queries, tokens, weights
