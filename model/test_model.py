import random
import struct
import time
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

from model import float_reference as ref
from model import prawn_model as pm
from model import prawn_numerics as nm
from model import stimulus as st

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
SCALE_ONE = 0x3F800000
SCALE_WORKLOAD = nm.rne(Fraction(14426950408889634, 10 ** 16) / 24)[0]

# float comparison tolerances, as a share of sum |w| |o_ref| of the row
TOLERANCE_QUANTIZED = 0.01
TOLERANCE_BF16 = 0.03


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def expect_failure(check, *args):
    with pytest.raises(AssertionError):
        check(*args)


# element formats


def check_decoders():
    assert [nm.k4(c) for c in range(16)] == [0, 1, 2, 3, 4, 6, 8, 12, 0, -1, -2, -3, -4, -6, -8, -12]
    assert nm.k8(0x00) == 0 and nm.k8(0x01) == 1 and nm.k8(0x07) == 7
    assert nm.k8(0x08) == 8 and nm.k8(0x38) == 512 and nm.k8(0xB8) == -512
    assert nm.k8(0x7E) == 229376 and nm.k8(0xFE) == -229376
    assert nm.k8(0x7F) is None and nm.k8(0xFF) is None
    assert nm.e8m0(127) == 0 and nm.e8m0(0) == -127 and nm.e8m0(255) is None
    assert nm.bf16_fields(0x0001) == (0, 0, 0) and nm.bf16_fields(0x8040) == (1, 0, 0)
    assert nm.bf16_fields(0x3F80) == (0, 127, 128)


def test_decoders():
    check_decoders()


def test_decoders_detect_a_wrong_fp4_entry(monkeypatch):
    monkeypatch.setattr(nm, "FP4_MAGNITUDE_X2", (0, 1, 2, 3, 4, 5, 8, 12))
    expect_failure(check_decoders)


# fp32 rounding


def check_rounding_cases():
    one = 0x3F800000
    assert nm.fp32_from_int(1, 0) == (one, False)
    assert nm.fp32_from_int((1 << 24) + 1, -24) == (one, False)
    assert nm.fp32_from_int((1 << 24) + 3, -24) == (0x3F800002, False)
    assert nm.fp32_from_int((1 << 25) - 1, -24) == (0x40000000, False)
    assert nm.fp32_from_int(-((1 << 24) + 2), -24) == (0xBF800001, False)
    assert nm.fp32_from_int(1, -126) == (0x00800000, False)
    assert nm.fp32_from_int(1, -127) == (0, False)
    assert nm.fp32_from_int(-1, -127) == (0x80000000, False)
    assert nm.fp32_from_int((1 << 25) - 1, -151) == (0x00800000, False)
    assert nm.fp32_from_int((1 << 24) - 1, 104) == (0x7F7FFFFF, False)
    assert nm.fp32_from_int((1 << 25) - 1, 103) == (0x7F800000, True)
    assert nm.fp32_from_int(-1, 128) == (0xFF800000, True)
    assert nm.fp32_from_int(0, 500) == (0, False)
    assert nm.rne(Fraction(1, 3)) == (0x3EAAAAAB, False)
    assert nm.rne(Fraction(-2, 3)) == (0xBF2AAAAB, False)


def test_rounding_cases():
    check_rounding_cases()


def test_rounding_cases_detect_truncation(monkeypatch):
    monkeypatch.setattr(nm, "rne_dyadic", _wrap_truncating(nm.rne_dyadic))
    expect_failure(check_rounding_cases)


def _wrap_truncating(original):
    def truncating(sign, magnitude, exponent):
        length = magnitude.bit_length()
        if length > 24:
            magnitude >>= length - 24
            exponent += length - 24
        return original(sign, magnitude, exponent)
    return truncating


def check_against_ieee(seed, count=20000):
    """add and mul against the host's IEEE single precision, on normal results only."""
    rng = random.Random(seed)
    for n in range(count):
        ea = rng.randint(1, 254)
        eb = min(254, max(1, ea + rng.randint(-30, 30))) if n % 2 else rng.randint(1, 254)
        a = (rng.getrandbits(1) << 31) | (ea << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (eb << 23) | rng.getrandbits(23)
        fa, fb = np.uint32(a).view(np.float32), np.uint32(b).view(np.float32)
        with np.errstate(all="ignore"):
            for host, ours in ((np.add(fa, fb), nm.fp32_add(a, b)), (np.multiply(fa, fb), nm.fp32_mul(a, b))):
                expected = int(np.float32(host).view(np.uint32))
                exponent = (expected >> 23) & 0xFF
                if exponent == 0:
                    assert ours[0] & 0x7FFFFFFF in (0, 0x00800000)
                elif exponent == 255:
                    assert ours == (expected, True)
                else:
                    assert ours == (expected, False), (hex(a), hex(b))


def test_add_mul_match_ieee():
    check_against_ieee(7)


def test_add_mul_check_detects_truncation(monkeypatch):
    monkeypatch.setattr(nm, "rne_dyadic", _wrap_truncating(nm.rne_dyadic))
    expect_failure(check_against_ieee, 7, 2000)


def check_fp32_rules():
    one, minus_one = 0x3F800000, 0xBF800000
    assert nm.fp32_add(one, minus_one) == (0, False)
    assert nm.fp32_add(0x80000000, 0x80000000) == (0, False)
    tiny = 0x00800001
    assert nm.fp32_add(tiny, 0x80800000) == (0, False)
    assert nm.fp32_add(0x80800001, 0x00800000) == (0x80000000, False)
    assert nm.fp32_add(0x00000001, one) == (one, False)
    assert nm.fp32_scale2(one, -126) == (0x00800000, False)
    assert nm.fp32_scale2(one, -127) == (0, False)
    assert nm.fp32_scale2(one, -(1 << 100)) == (0, False)
    assert nm.fp32_scale2(one, None) == (0, False)
    assert nm.fp32_mul(0x7F000000, 0x40000000) == (0x7F800000, True)
    assert nm.fp32_reciprocal(f32(3.0)) == (0x3EAAAAAB, False)
    assert nm.fp32_reciprocal(f32(0.75)) == (f32(4 / 3), False)


def test_fp32_rules():
    check_fp32_rules()


def test_fp32_rules_detect_a_signed_zero_sum(monkeypatch):
    original = nm.fp32_from_int

    def signed_zero(i, e):
        return (0x80000000, False) if i == 0 else original(i, e)
    monkeypatch.setattr(nm, "fp32_from_int", signed_zero)
    monkeypatch.setattr(nm, "fp32_add", _add_without_zero_rule(signed_zero))
    expect_failure(check_fp32_rules)


def _add_without_zero_rule(from_int):
    def add(a, b):
        a_int, a_exp = nm.fp32_dyadic(a)
        b_int, b_exp = nm.fp32_dyadic(b)
        low = min(a_exp, b_exp)
        return from_int((a_int << (a_exp - low)) + (b_int << (b_exp - low)), low)
    return add


def check_bf16_rounding():
    assert nm.bf16_from_fp32(0x3F808000) == 0x3F80
    assert nm.bf16_from_fp32(0x3F818000) == 0x3F82
    assert nm.bf16_from_fp32(0x3F808001) == 0x3F81
    assert nm.bf16_from_fp32(0xBF7FFFFF) == 0xBF80
    assert nm.bf16_from_fp32(0x7F7FFFFF) == 0x7F80
    assert nm.bf16_from_fp32(0xFF7F8000) == 0xFF80
    assert nm.bf16_from_fp32(0x7FC00000) == 0x7FC0
    assert nm.bf16_from_fp32(0xFFFFFFFF) == 0x7FC0
    assert nm.bf16_from_fp32(0x80000000) == 0x8000


def test_bf16_rounding():
    check_bf16_rounding()


def test_bf16_rounding_check_detects_truncation(monkeypatch):
    monkeypatch.setattr(nm, "bf16_from_fp32", lambda bits: (bits >> 16) & 0xFFFF)
    expect_failure(check_bf16_rounding)


# quantizer


def check_quantizer():
    block = [0x3F80, 0x4000, 0xC040] + [0] * 29
    assert nm.quant_bf16(block) == (122, [32, 64, -96] + [0] * 29, False)
    # 255 x 2^-1 ties to 128 and clamps
    assert nm.quant_bf16([0x3FFF] + [0] * 31)[1][0] == 127
    # 1.5 and 2.5 units tie to even
    assert nm.quant_bf16([0x4000, 0x3D40, 0x3DA0] + [0] * 29)[1][1:3] == [2, 2]
    assert nm.quant_bf16([0] * 32) == (0, [0] * 32, False)
    assert nm.quant_bf16([0x0001] * 32) == (0, [0] * 32, False)
    assert nm.quant_bf16([0x7F80] + [0x3F80] * 31) == (255, [0] * 32, True)
    assert nm.quant_bf16([0x7FC1] + [0] * 31)[2]
    # emax below 6 keeps scale 0
    assert nm.quant_bf16([0x0280] + [0] * 31) == (0, [32] + [0] * 31, False)
    assert nm.quant_fp32([0x3F800000, 0xC0400000] + [0] * 30) == (122, [32, -96] + [0] * 30, False)
    assert nm.quant_fp32([0x3F808000] + [0] * 31)[1][0] == 64
    assert nm.quant_fp32([0x3F818000] + [0] * 31)[1][0] == 65


def test_quantizer():
    check_quantizer()


def test_quantizer_check_detects_truncation(monkeypatch):
    monkeypatch.setattr(nm, "round_half_even", lambda numerator, shift: numerator >> shift if shift > 0
                        else numerator << -shift)
    expect_failure(check_quantizer)


# exp2


def check_exp2_table():
    table = nm.EXP2_TABLE
    assert len(table) == 65 and table[0] == 32768 and table[64] == 65536
    for i in range(64):
        exact = 32768 * 2 ** (i / 64) + 0.5
        assert abs(exact - round(exact)) > 1e-6
        assert table[i] == int(exact), i


def test_exp2_table():
    check_exp2_table()


def test_exp2_table_check_detects_a_wrong_entry(monkeypatch):
    table = list(nm.EXP2_TABLE)
    table[37] += 1
    monkeypatch.setattr(nm, "EXP2_TABLE", tuple(table))
    expect_failure(check_exp2_table)


def check_exp2_step():
    assert nm.exp2_step(0) == (32768, 0)
    assert nm.exp2_step(0x80000000) == (32768, 0)
    assert nm.exp2_step(f32(-0.5)) == (46341, -1)
    assert nm.exp2_step(f32(-1.0)) == (32768, -1)
    assert nm.exp2_step(f32(-32.0)) == (32768, -32)
    assert nm.exp2_step(f32(-32.0001)) is None
    assert nm.exp2_step(f32(-176000.0)) is None
    table = nm.EXP2_TABLE
    # x = -1/128 gives F = -32, xi = -1, fr = 4064
    assert nm.exp2_step(f32(-1 / 128)) == (table[63] + (((65536 - table[63]) * 32) >> 6), -1)
    # x = -1/8192 floors to F = -1
    assert nm.exp2_step(f32(-1 / 8192)) == (table[63] + (((65536 - table[63]) * 63) >> 6), -1)
    for x in np.linspace(-31.9, 0, 997):
        pm_, xi = nm.exp2_step(f32(float(x)))
        assert abs(pm_ * 2.0 ** (xi - 15) / 2.0 ** float(np.float32(x)) - 1) < 2e-4


def test_exp2_step():
    check_exp2_step()


def test_exp2_step_check_detects_missing_interpolation(monkeypatch):
    def table_only(f):
        if f < nm.EXP2_MIN_F:
            return None
        xi = f >> 12
        return nm.EXP2_TABLE[(f - 4096 * xi) >> 6], xi
    monkeypatch.setattr(nm, "exp2_fixed", table_only)
    expect_failure(check_exp2_step)


# value alignment


def check_value_partials(seed):
    rng = random.Random(seed)
    for _ in range(20):
        heads = 3
        weights = []
        for _ in range(heads):
            head = []
            for _ in range(pm.TILE):
                kind = rng.random()
                if kind < 0.2:
                    head.append(None)
                else:
                    head.append((rng.randint(32768, 65535), rng.randint(-32, 0)))
            weights.append(head)
        scales = np.array([[rng.randint(110, 140) for _ in range(16)] for _ in range(pm.TILE)])
        values = np.array([[[nm.k4(rng.getrandbits(4)) for _ in range(32)] for _ in range(16)]
                           for _ in range(pm.TILE)])
        e, partial = pm.value_partials(weights, scales, values)
        for h in range(heads):
            for b in range(16):
                e_ref, p_ref = nm.value_partial(weights[h], scales[:, b].tolist(), values[:, b, :].tolist())
                assert e[h, b] == e_ref
                assert partial[h, b].tolist() == p_ref
                assert all(abs(p) < 1 << 24 for p in p_ref)


def test_value_partials_agree():
    check_value_partials(3)


def test_value_partials_check_detects_a_rounding_shift(monkeypatch):
    original = nm.value_partial

    def rounding(weights, scales, elements):
        e, _ = original(weights, scales, elements)
        partial = [0] * 32
        for w, scale, values in zip(weights, scales, elements):
            if w is not None:
                d = e - scale - w[1]
                shifted = (w[0] + ((1 << d) >> 1)) >> d
                for i, k in enumerate(values):
                    partial[i] += shifted * k
        return e, partial
    monkeypatch.setattr(nm, "value_partial", rounding)
    expect_failure(check_value_partials, 3)


def check_alignment_uses_weight_exponent(scores, scales):
    queries, tokens, weights = st.negligible_pass(scores, scales)
    result = pm.compute_pass(queries, tokens, weights, SCALE_ONE, 1)
    assert not any(result.invalid)
    values = ref.bf16_results(result.results)
    assert np.all(np.abs(values - 1.0) < 2 ** -7), values[0]


def test_negligible_token_with_larger_scale():
    check_alignment_uses_weight_exponent((-40,), (144,))
    check_alignment_uses_weight_exponent((-30,), (150,))
    check_alignment_uses_weight_exponent((-40, -30, -32), (144, 150, 140))


def test_negligible_token_check_detects_scale_only_alignment(monkeypatch):
    def scale_only(weights, latent_scales, latent_values):
        # align to the largest scale of the valid tokens and shift p as a fixed-point value
        ks = np.asarray(latent_scales, dtype=np.int64)
        e = ks[ks.max(axis=1) > 0].max(axis=0)
        partial = np.zeros((len(weights), 16, 32), dtype=np.int64)
        for h, head in enumerate(weights):
            for t, w in enumerate(head):
                if w is not None:
                    shifted = (w[0] >> -w[1]) >> (e - ks[t])
                    partial[h] += shifted[:, None] * np.asarray(latent_values[t], dtype=np.int64)
        return np.tile(e, (len(weights), 1)), partial
    monkeypatch.setattr(pm, "value_partials", scale_only)
    expect_failure(check_alignment_uses_weight_exponent, (-40,), (144,))


# whole passes against float64


def check_against_float(seed, count, out_rows=1, scale=SCALE_WORKLOAD):
    queries, tokens, weights = st.random_pass(seed, count, out_rows)
    result = pm.compute_pass(queries, tokens, weights, scale, out_rows)
    assert not any(result.invalid)
    values = ref.bf16_results(result.results)
    y, magnitude = ref.attention(ref.dequantized_queries(result), tokens, weights, scale)
    assert np.all(np.abs(values - y) <= TOLERANCE_QUANTIZED * magnitude)
    y, magnitude = ref.attention(ref.bf16_queries(queries), tokens, weights, scale)
    assert np.all(np.abs(values - y) <= TOLERANCE_BF16 * magnitude)


@pytest.mark.parametrize("count", [1, 17, 40, 63, 130])
def test_pass_against_float(count):
    check_against_float(100 + count, count)


def test_pass_against_float_two_row_blocks():
    check_against_float(5, 21, out_rows=2, scale=f32(0.1))


def test_float_check_detects_a_wrong_rotary_offset(monkeypatch):
    monkeypatch.setattr(nm, "C_FP8", 8)
    expect_failure(check_against_float, 117, 17)


def test_float_check_detects_a_wrong_softmax_base(monkeypatch):
    original = pm.softmax_tile

    def doubled(s2_tile, m, l):
        doubled_tile = [nm.fp32_scale2(s, 1)[0] for s in s2_tile]
        return original(doubled_tile, None if m is None else m, l)
    monkeypatch.setattr(pm, "softmax_tile", doubled)
    expect_failure(check_against_float, 140, 40)


def check_extreme_scores():
    queries, tokens, weights = st.extreme_pass()
    result = pm.compute_pass(queries, tokens, weights, SCALE_ONE, 1, trace=True)
    clean = [h for h in range(pm.HEADS) if not result.invalid[h]]
    assert result.invalid[st.EXTREME_INF_HEAD] and len(clean) == pm.HEADS - 1
    alphas = [tile.alpha[0] for tile in result.tiles]
    assert alphas[0] is None and all(a < 0 for a in alphas[1:])
    assert [tile.m[0] for tile in result.tiles][-1] == 2 ** 100
    s2 = [nm.fp32_value(s) for s in result.scaled_scores[0]]
    assert -181000 < min(s2) and sorted(s2)[-2] < -160000
    # the only token left is the one scored at 2^100, so o is its latent
    latent = pm.K4_TABLE[tokens.latent[st.EXTREME_TOP_TOKEN]] / 2.0
    values = ref.bf16_results(result.results)
    for h in clean:
        for row in range(16):
            if (h, row) in st.EXTREME_NAN_ROWS:
                assert result.results[h, row] == nm.BF16_NAN
            else:
                assert values[h, row] == latent[row] * 2.0 ** (tokens.scales[st.EXTREME_TOP_TOKEN, 0] - 127)


def test_extreme_scores_and_rising_maximum():
    check_extreme_scores()


def test_extreme_check_detects_a_16_bit_maximum(monkeypatch):
    original = nm.fp32_ceil
    monkeypatch.setattr(nm, "fp32_ceil", lambda a: max(-32768, original(a)))
    expect_failure(check_extreme_scores)


def check_overflow_heads():
    queries, tokens, weights = st.overflow_pass()
    result = pm.compute_pass(queries, tokens, weights, SCALE_ONE, 1)
    assert [h for h in range(pm.HEADS) if result.invalid[h]] == list(st.OVERFLOW_HEADS)
    assert np.all(result.results[list(st.OVERFLOW_HEADS)] == nm.BF16_NAN)
    assert not np.any(np.delete(result.results, list(st.OVERFLOW_HEADS), axis=0) == nm.BF16_NAN)


def test_accumulator_overflow_sets_only_flat_heads():
    check_overflow_heads()


def test_overflow_check_detects_saturation(monkeypatch):
    original = nm.rne_dyadic

    def saturating(sign, magnitude, exponent):
        bits, bad = original(sign, magnitude, exponent)
        return ((sign << 31) | 0x7F7FFFFF, False) if bad else (bits, bad)
    monkeypatch.setattr(nm, "rne_dyadic", saturating)
    expect_failure(check_overflow_heads)


def check_invalid_sources():
    queries, tokens, weights = st.random_pass(9, 20)
    clean = pm.compute_pass(queries, tokens, weights, SCALE_WORKLOAD, 1).results
    bad = queries.copy()
    bad[3, 100] = 0xFF80
    result = pm.compute_pass(bad, tokens, weights, SCALE_WORKLOAD, 1)
    assert result.nan_mask == 1 << 3
    assert np.all(result.results[3] == nm.BF16_NAN) and np.array_equal(np.delete(result.results, 3, 0),
                                                                        np.delete(clean, 3, 0))
    for field_name, index, code in (("rotary", (7, 3), 0x7F), ("scales", (19, 5), 255), ("scales", (2, 17), 255)):
        changed = pm.Tokens(tokens.latent, tokens.rotary.copy(), tokens.scales.copy())
        getattr(changed, field_name)[index] = code
        assert pm.compute_pass(queries, changed, weights, SCALE_WORKLOAD, 1).nan_mask == 0xFFFF
    for scale in (0x7F800000, 0x7FC00000):
        assert pm.compute_pass(queries, tokens, weights, scale, 1).nan_mask == 0xFFFF
    changed = pm.Weights(weights.scales.copy(), weights.codes.copy())
    changed.codes[4, 6, 2, 9] = 0xFF
    changed.scales[11, 0, 15] = 255
    result = pm.compute_pass(queries, tokens, changed, SCALE_WORKLOAD, 1)
    assert result.nan_mask == 0
    expected = clean.copy()
    expected[4, 6] = expected[11, 0] = nm.BF16_NAN
    assert np.array_equal(result.results, expected)


def test_invalid_sources():
    check_invalid_sources()


def test_invalid_check_detects_an_ignored_key_scale(monkeypatch):
    original = pm.token_integers

    def rotary_only(tokens):
        keys, _ = original(tokens)
        return keys, pm.FP8_NAN[tokens.rotary].any(axis=1)
    monkeypatch.setattr(pm, "token_integers", rotary_only)
    expect_failure(check_invalid_sources)


def check_subnormal_scale():
    queries, tokens, weights = st.random_pass(12, 5)
    result = pm.compute_pass(queries, tokens, weights, 0x007FFFFF, 1, trace=True)
    assert all(w == (32768, 0) for w in result.tiles[0].weights[0][:5])


def test_subnormal_scale_reads_as_zero():
    check_subnormal_scale()


def test_subnormal_check_detects_no_flush(monkeypatch):
    def keep_subnormals(bits):
        exponent = (bits >> 23) & 0xFF
        if exponent == 0:
            return bits >> 31, -22, bits & 0x7FFFFF
        return bits >> 31, exponent, 0x800000 | (bits & 0x7FFFFF)

    def dyadic(bits):
        sign, exponent, significand = keep_subnormals(bits)
        if exponent == -22:
            return (-significand if sign else significand), -149
        return (-significand if sign else significand), exponent - nm.F_FP32
    monkeypatch.setattr(nm, "fp32_dyadic", dyadic)
    expect_failure(check_subnormal_scale)


# stream level


def pass_stream(queries, tokens, weights):
    """(q, t, w) beat lists as (kind, last, data)."""
    def segment(kind, beats):
        return [(kind, i == len(beats) - 1, b) for i, b in enumerate(beats)]
    return (segment(pm.KIND_Q, pm.encode_queries(queries)), segment(pm.KIND_T, pm.encode_tokens(tokens)),
            segment(pm.KIND_W, pm.encode_weights(weights)))


def push_all(engine, beats):
    for kind, last, data in beats:
        engine.push(kind, last, data)


def expected_beats(results):
    beats = pm.encode_outputs(results)
    return [(b, i == len(beats) - 1) for i, b in enumerate(beats)]


def check_layouts():
    queries, tokens, weights = st.random_pass(1, 5, 2)
    assert np.array_equal(pm.decode_queries(pm.encode_queries(queries)), queries)
    back = pm.decode_tokens(pm.encode_tokens(tokens))
    assert np.array_equal(back.latent, tokens.latent) and np.array_equal(back.rotary, tokens.rotary)
    assert np.array_equal(back.scales, tokens.scales)
    back = pm.decode_weights(pm.encode_weights(weights), 32)
    assert np.array_equal(back.codes, weights.codes) and np.array_equal(back.scales, weights.scales)
    beat = pm.encode_tokens(tokens)[10]
    assert (beat >> 136) & 0xFF == tokens.scales[0, 17] and beat >> 144 == 0
    assert pm.encode_tokens(tokens)[1] & 0xF == tokens.latent[0, 64]
    assert (pm.encode_tokens(tokens)[0] >> 128) & 0xF == tokens.latent[0, 32]
    assert pm.encode_queries(queries)[37] & 0xFFFF == queries[1, 16]


def test_layouts_round_trip():
    check_layouts()


def test_layout_check_detects_swapped_nibbles(monkeypatch):
    original = pm.nibbles
    monkeypatch.setattr(pm, "nibbles", lambda array: original((array >> 4) | ((array & 15) << 4)))
    expect_failure(check_layouts)


def check_single_pass(engine, data, out_rows):
    q, t, w = pass_stream(*data)
    push_all(engine, q + t + w)
    result = pm.compute_pass(*data, engine.scale, out_rows)
    assert engine.outputs == expected_beats(result.results)
    assert len(engine.outputs) == 16 * out_rows
    assert engine.read(pm.ADDR_PASS_COUNT) == 1 and engine.read(pm.ADDR_TOKEN_COUNT) == data[1].count
    assert engine.read(pm.ADDR_STATUS) == 0 and engine.read(pm.ADDR_ERROR) == 0


def test_single_pass_stream():
    engine = pm.Engine()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    check_single_pass(engine, st.random_pass(2, 3), 1)


def test_single_pass_check_detects_a_lost_beat():
    engine = pm.Engine()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    data = st.random_pass(2, 3)
    original = engine.push
    dropped = []

    def drop_one(kind, last, value):
        if kind == pm.KIND_T and not dropped:
            dropped.append(value)
            return original(kind, last, 0)
        return original(kind, last, value)
    engine.push = drop_one
    expect_failure(check_single_pass, engine, data, 1)


def check_registers(engine):
    assert engine.read(pm.ADDR_ID) == 0x504D4C41
    assert engine.read(pm.ADDR_OUT_ROWS) == 8 and engine.read(pm.ADDR_SCALE) == 0x3F800000
    assert engine.read(pm.ADDR_STATUS) == 0 and engine.read(pm.ADDR_ERROR) == 0
    for value in (0, 9, 15):
        assert engine.write(pm.ADDR_OUT_ROWS, value)
        assert engine.read(pm.ADDR_OUT_ROWS) == 8
    assert engine.read(pm.ADDR_ERROR) == pm.ERROR_CFG
    assert engine.write(pm.ADDR_OUT_ROWS, 0xFFFFFF03) and engine.read(pm.ADDR_OUT_ROWS) == 3
    assert engine.write(pm.ADDR_ERROR, 0xFFFFFFF7) and engine.read(pm.ADDR_ERROR) == pm.ERROR_CFG
    assert engine.write(pm.ADDR_ERROR, 8) and engine.read(pm.ADDR_ERROR) == 0
    assert engine.write(pm.ADDR_SINK + 8, 123) and engine.read(pm.ADDR_SINK + 8) == 0
    assert engine.write(pm.ADDR_ID, 0) and engine.read(pm.ADDR_ID) == 0x504D4C41
    assert not engine.write(0x018, 1) and engine.read(0x018) is None
    assert not engine.write(0x00D, 1) and engine.read(0x102) is None
    assert engine.read(pm.ADDR_SINK + 64) is None


def test_registers():
    check_registers(pm.Engine())


class LooseOutRows(pm.Engine):
    def write(self, address, data):
        if address == pm.ADDR_OUT_ROWS:
            self.out_rows = data & 0xF
            return True
        return super().write(address, data)


def test_register_check_detects_an_unchecked_out_rows():
    expect_failure(check_registers, LooseOutRows())


def check_overlap(engine_class):
    passes = [st.random_pass(20 + n, 5 + n) for n in range(3)]
    streams = [pass_stream(*data) for data in passes]
    (q0, t0, w0), (q1, t1, w1), (q2, t2, w2) = streams
    orders = [q0 + t0 + w0 + q1 + t1 + w1 + q2 + t2 + w2,
              q0 + q1 + t0 + w0 + t1 + q2 + w1 + t2 + w2,
              q0 + t0 + q1 + w0 + q2 + t1 + w1 + t2 + w2]
    outputs = []
    for order in orders:
        engine = engine_class()
        engine.write(pm.ADDR_OUT_ROWS, 1)
        push_all(engine, order)
        assert engine.read(pm.ADDR_ERROR) == 0 and engine.read(pm.ADDR_PASS_COUNT) == 3
        outputs.append(engine.outputs)
    expected = sum((expected_beats(pm.compute_pass(*data, SCALE_ONE, 1).results) for data in passes), [])
    assert all(out == expected for out in outputs)


def test_overlap_orders_give_the_same_results():
    check_overlap(pm.Engine)


class NoQueryAfterT(pm.Engine):
    def _role(self, kind):
        if kind == pm.KIND_Q and self.current == "W":
            return None
        return super()._role(kind)


def test_overlap_check_detects_a_refused_early_query():
    expect_failure(check_overlap, NoQueryAfterT)


def check_sequence_errors(engine_class):
    passes = [st.random_pass(40 + n, 2 + n) for n in range(2)]
    (q0, t0, w0), (q1, t1, w1) = [pass_stream(*data) for data in passes]
    q_extra = pass_stream(*st.random_pass(50, 1))[0]
    expected = sum((expected_beats(pm.compute_pass(*data, SCALE_ONE, 1).results) for data in passes), [])
    kind3 = [(3, False, 5), (3, True, 6)]
    w_early = [(pm.KIND_W, i == 16, b) for i, (_, _, b) in enumerate(w0[:17])]
    t_early = [(pm.KIND_T, i == 10, b) for i, (_, _, b) in enumerate(t1[:11])]
    cases = [
        (t_early + q0 + t0 + w0 + q1 + t1 + w1, pm.ERROR_SEQ),
        (w_early + q0 + t0 + w0 + q1 + t1 + w1, pm.ERROR_SEQ),
        (kind3 + q0 + q1 + q_extra + t0 + w0 + t1 + w1, pm.ERROR_SEQ),
        (q0 + w_early + t0 + q1 + t_early + w0 + t1 + w1, pm.ERROR_SEQ),
        ([(k, i == 100, b) for i, (k, _, b) in enumerate(q0)] + t0 + w0 + q1 + t1 + w1, pm.ERROR_FORMAT),
        ([(k, False, b) for k, _, b in q0] + t0 + w0 + q1 + t1 + w1, pm.ERROR_FORMAT),
        (q0 + t0 + [(k, i == 50, b) for i, (k, _, b) in enumerate(w0)] + q1 + t1 + w1, pm.ERROR_FORMAT),
    ]
    for stream, error in cases:
        engine = engine_class()
        engine.write(pm.ADDR_OUT_ROWS, 1)
        push_all(engine, stream)
        assert engine.read(pm.ADDR_ERROR) == error
        assert engine.outputs == expected
        assert engine.read(pm.ADDR_STATUS) == 0


def test_sequence_errors_discard_and_flag():
    check_sequence_errors(pm.Engine)


class SilentDiscard(pm.Engine):
    def push(self, kind, last, data):
        error = self.error
        starting = self.segment is None and self._role(kind) is None
        super().push(kind, last, data)
        if starting:
            self.error = error | (self.error & ~pm.ERROR_SEQ)


def test_sequence_check_detects_a_silent_discard():
    expect_failure(check_sequence_errors, SilentDiscard)


def check_token_lengths(engine_class):
    data = st.random_pass(60, 4)
    q, t, w = pass_stream(*data)
    engine = engine_class()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    extra = [(pm.KIND_T, False, 0xABC)] * 5
    push_all(engine, q + t[:-1] + [(pm.KIND_T, False, t[-1][2])] + extra[:-1] + [(pm.KIND_T, True, 0xABC)] + w)
    assert engine.read(pm.ADDR_ERROR) == pm.ERROR_FORMAT and engine.read(pm.ADDR_TOKEN_COUNT) == 4
    assert engine.outputs == expected_beats(pm.compute_pass(*data, SCALE_ONE, 1).results)

    engine = engine_class()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    push_all(engine, q + [(pm.KIND_T, i == 9, 0) for i in range(10)] + w)
    assert engine.read(pm.ADDR_ERROR) == pm.ERROR_FORMAT and engine.read(pm.ADDR_TOKEN_COUNT) == 0
    assert len(engine.outputs) == 16 and engine.passes[0].unspecified


def test_token_segment_length_rules():
    check_token_lengths(pm.Engine)


class NoTokenFormat(pm.Engine):
    def _finish(self, segment):
        error = self.error
        super()._finish(segment)
        if segment.role == "T":
            self.error = error


def test_token_length_check_detects_a_missing_format_error():
    expect_failure(check_token_lengths, NoTokenFormat)


def check_capture(engine_class):
    passes = [st.random_pass(70 + n, 3) for n in range(2)]
    (q0, t0, w0) = pass_stream(*passes[0])
    engine = engine_class()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    engine.write(pm.ADDR_SCALE, SCALE_WORKLOAD)
    push_all(engine, q0 + t0[:1])
    engine.write(pm.ADDR_OUT_ROWS, 2)
    engine.write(pm.ADDR_SCALE, f32(0.25))
    push_all(engine, t0[1:] + w0)
    assert engine.outputs == expected_beats(pm.compute_pass(*passes[0], SCALE_WORKLOAD, 1).results)
    queries, tokens, _ = passes[1]
    weights = st.random_weights(random.Random(5), 32)
    q1, t1, w1 = pass_stream(queries, tokens, weights)
    push_all(engine, q1 + t1 + w1)
    second = pm.compute_pass(queries, tokens, weights, f32(0.25), 2).results
    assert engine.outputs[16:] == expected_beats(second)
    assert engine.read(pm.ADDR_OUT_ROWS) == 2 and engine.read(pm.ADDR_ERROR) == 0


def test_pass_start_capture():
    check_capture(pm.Engine)


class LateScale(pm.Engine):
    def _finish(self, segment):
        if segment.role == "W":
            self.captured = (self.captured[0], self.scale)
        super()._finish(segment)


def test_capture_check_detects_a_late_scale():
    expect_failure(check_capture, LateScale)


def check_status(engine_class):
    (q0, t0, w0), (q1, t1, w1) = [pass_stream(*st.random_pass(80 + n, 2)) for n in range(2)]
    engine = engine_class()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    push_all(engine, q0[:10])
    assert engine.read(pm.ADDR_STATUS) == 1
    push_all(engine, q0[10:] + t0 + q1)
    assert engine.read(pm.ADDR_STATUS) == 3
    push_all(engine, w0)
    assert engine.read(pm.ADDR_STATUS) == 1 and engine.read(pm.ADDR_PASS_COUNT) == 1
    push_all(engine, t1 + w1)
    assert engine.read(pm.ADDR_STATUS) == 0 and engine.read(pm.ADDR_PASS_COUNT) == 2


def test_status_flags_during_passes():
    check_status(pm.Engine)


class NoQueryAhead(pm.Engine):
    def status(self):
        return super().status() & ~2


def test_status_check_detects_a_missing_q_ahead():
    expect_failure(check_status, NoQueryAhead)


def check_nan_status(engine_class):
    queries, tokens, weights = st.random_pass(90, 3)
    queries = queries.copy()
    queries[6, 0] = 0x7FC0
    engine = engine_class()
    engine.write(pm.ADDR_OUT_ROWS, 1)
    push_all(engine, sum(pass_stream(queries, tokens, weights), []))
    assert engine.read(pm.ADDR_STATUS) == 1 << 22 and engine.read(pm.ADDR_ERROR) == pm.ERROR_NAN


def test_nan_status_and_error():
    check_nan_status(pm.Engine)


class NoNanError(pm.Engine):
    def _send(self, result):
        error = self.error
        super()._send(result)
        self.error = error


def test_nan_check_detects_a_missing_error_bit():
    expect_failure(check_nan_status, NoNanError)


def check_fast(limit):
    queries, tokens, weights = st.random_pass(1, 1040)
    start = time.monotonic()
    pm.compute_pass(queries, tokens, weights, SCALE_WORKLOAD, 1)
    assert time.monotonic() - start < limit


def test_workload_pass_is_fast():
    check_fast(30)


def test_fast_check_detects_a_slow_pass():
    expect_failure(check_fast, 0)


# query blocks one exponent bit short of the invalid code, as the testbench's
# registers run sends them in the small case: head, block, half, lane, BF16
QUERY_EDGES = [(0, 3, 0, 3, 0x7F00), (2, 0, 0, 7, 0xFE80), (4, 13, 0, 14, 0x7D80), (6, 0, 1, 5, 0xFB80),
               (8, 5, 0, 12, 0x7780), (10, 10, 1, 3, 0xEF80), (12, 15, 0, 10, 0x5F80), (14, 2, 1, 1, 0xBF80)]


def small_case_engine(edges):
    beats = [int(line, 16) for line in (CASES / "small" / "in.hex").read_text().split()]
    writes = [[int(field, 16) for field in line.split()] for line in (CASES / "small" / "regs.hex").read_text().splitlines()]
    for head, block, half, lane, value in edges:
        index = pm.Q_BEATS_PER_HEAD * head + 2 * block + half
        beats[index] = beats[index] & ~(0xFFFF << (16 * lane)) | value << (16 * lane)
    engine = pm.Engine()
    for index, beat in enumerate(beats):
        for start, address, data in writes:
            if start == index:
                engine.write(address, data)
        if beat >> 259:
            break
        engine.push((beat >> 256) & 3, (beat >> 258) & 1, beat & ((1 << 256) - 1))
    return engine


def check_query_edges(edges):
    engine = small_case_engine(edges)
    reference = small_case_engine([])
    assert len(engine.outputs) == pm.HEADS
    assert engine.read(pm.ADDR_STATUS) == 0 and engine.read(pm.ADDR_ERROR) == 0
    changed = {edge[0] for edge in edges}
    for head in range(pm.HEADS):
        assert (engine.outputs[head] != reference.outputs[head]) == (head in changed), head


def test_query_edges_give_numbers():
    check_query_edges(QUERY_EDGES)


def test_query_edge_check_detects_an_overflowing_lane():
    expect_failure(check_query_edges, [(0, 3, 0, 0, 0x7F00)] + QUERY_EDGES[1:])


# committed cases


def check_cases_match(folder):
    generated = {}
    for case_folder in sorted(Path(folder).iterdir()):
        if case_folder.is_dir():
            for path in sorted(case_folder.iterdir()):
                generated[(case_folder.name, path.name)] = path.read_bytes()
    assert generated
    for (case, name), content in generated.items():
        assert (CASES / case / name).read_bytes() == content, (case, name)


def test_committed_cases_are_current(tmp_path):
    gen_cases = _load_generator()
    gen_cases.main(tmp_path)
    check_cases_match(tmp_path)


def test_case_check_detects_a_changed_beat(tmp_path):
    target = tmp_path / "small"
    target.mkdir()
    for path in (CASES / "small").iterdir():
        (target / path.name).write_bytes(path.read_bytes())
    lines = (target / "out.hex").read_text().split("\n")
    lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
    (target / "out.hex").write_text("\n".join(lines))
    expect_failure(check_cases_match, tmp_path)


def _load_generator():
    import importlib.util
    spec = importlib.util.spec_from_file_location("gen_cases", CASES / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module
