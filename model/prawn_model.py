"""Untimed reference model of the engine at its streams and registers."""

from dataclasses import dataclass, field

import numpy as np

from model import prawn_numerics as nm

HEADS = 16
Q_ELEMENTS = 576
Q_BEATS_PER_HEAD = 36
Q_BEATS = HEADS * Q_BEATS_PER_HEAD
Q_BLOCKS = 18
LATENT_BLOCKS = 16
LATENT = 512
ROTARY = 64
TOKEN_BEATS = 11
TILE = 16
W_ROW_BEATS = 17

KIND_Q = 0
KIND_T = 1
KIND_W = 2

ERROR_SEQ = 1
ERROR_FORMAT = 2
ERROR_NAN = 4
ERROR_CFG = 8

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_ERROR = 0x008
ADDR_OUT_ROWS = 0x00C
ADDR_PASS_COUNT = 0x010
ADDR_TOKEN_COUNT = 0x014
ADDR_SCALE = 0x100
ADDR_SINK = 0x140

ID_VALUE = 0x504D4C41
SCALE_RESET = 0x3F800000
OUT_ROWS_RESET = 8

K4_TABLE = np.array([nm.k4(c) for c in range(16)], dtype=np.int64)
K8_TABLE = np.array([nm.k8(c) or 0 for c in range(256)], dtype=np.int64)
FP8_NAN = np.array([nm.fp8_is_nan(c) for c in range(256)], dtype=bool)


def w_beats(out_rows):
    return HEADS * TILE * out_rows * W_ROW_BEATS


# beat layouts


def beats_to_bytes(beats):
    """Beats (256-bit integers) to an array of shape (beats, 32), byte 0 holding bits 7:0."""
    raw = b"".join(int(b).to_bytes(32, "little") for b in beats)
    return np.frombuffer(raw, dtype=np.uint8).reshape(len(beats), 32)


def bytes_to_beats(array):
    array = np.ascontiguousarray(array, dtype=np.uint8).reshape(-1, 32)
    return [int.from_bytes(row.tobytes(), "little") for row in array]


def nibbles(byte_array):
    """Split bytes into 4-bit codes, low nibble first."""
    out = np.empty(byte_array.shape[:-1] + (byte_array.shape[-1] * 2,), dtype=np.uint8)
    out[..., 0::2] = byte_array & 15
    out[..., 1::2] = byte_array >> 4
    return out


def decode_queries(beats):
    """576 Q beats to BF16 patterns of shape (16, 576)."""
    raw = beats_to_bytes(beats).reshape(HEADS, Q_BEATS_PER_HEAD * 32)
    return raw.view("<u2").reshape(HEADS, Q_ELEMENTS).astype(np.int64)


def encode_queries(queries):
    halves = np.asarray(queries, dtype="<u2").reshape(Q_BEATS, 16)
    return bytes_to_beats(halves.view(np.uint8))


@dataclass
class Tokens:
    latent: np.ndarray  # (N, 512) FP4 codes
    rotary: np.ndarray  # (N, 64) FP8 codes
    scales: np.ndarray  # (N, 18) E8M0

    @property
    def count(self):
        return self.latent.shape[0]


def decode_tokens(beats):
    count = len(beats) // TOKEN_BEATS
    raw = beats_to_bytes(beats[: count * TOKEN_BEATS]).reshape(count, TOKEN_BEATS, 32)
    latent = nibbles(raw[:, 0:8, :]).reshape(count, LATENT)
    rotary = raw[:, 8:10, :].reshape(count, ROTARY).copy()
    scales = raw[:, 10, 0:18].copy()
    return Tokens(latent, rotary, scales)


def encode_tokens(tokens):
    count = tokens.count
    raw = np.zeros((count, TOKEN_BEATS, 32), dtype=np.uint8)
    latent = np.asarray(tokens.latent, dtype=np.uint8).reshape(count, 8, 64)
    raw[:, 0:8, :] = latent[..., 0::2] | (latent[..., 1::2] << 4)
    raw[:, 8:10, :] = np.asarray(tokens.rotary, dtype=np.uint8).reshape(count, 2, 32)
    raw[:, 10, 0:18] = np.asarray(tokens.scales, dtype=np.uint8)
    return bytes_to_beats(raw)


@dataclass
class Weights:
    scales: np.ndarray  # (16, D, 16) E8M0
    codes: np.ndarray  # (16, D, 16, 32) FP8

    @property
    def rows(self):
        return self.scales.shape[1]


def decode_weights(beats, rows):
    raw = beats_to_bytes(beats).reshape(HEADS, rows, W_ROW_BEATS, 32)
    scales = raw[:, :, 0, 0:16].copy()
    codes = raw[:, :, 1:, :].copy()
    return Weights(scales, codes)


def encode_weights(weights):
    rows = weights.rows
    raw = np.zeros((HEADS, rows, W_ROW_BEATS, 32), dtype=np.uint8)
    raw[:, :, 0, 0:16] = np.asarray(weights.scales, dtype=np.uint8)
    raw[:, :, 1:, :] = np.asarray(weights.codes, dtype=np.uint8)
    return bytes_to_beats(raw)


def encode_outputs(results):
    """Results of shape (16, D) BF16 to output beats."""
    halves = np.asarray(results, dtype="<u2").reshape(-1, 16)
    return bytes_to_beats(halves.view(np.uint8))


# pass arithmetic


@dataclass
class TileTrace:
    m: list
    l: list
    alpha: list
    weights: list  # per head, 16 entries of (pm, xi) or None


@dataclass
class PassResult:
    count: int
    out_rows: int
    scale: int
    invalid: list
    results: np.ndarray  # (16, D) BF16
    unspecified: bool = False
    query_scales: np.ndarray = None
    query_values: np.ndarray = None
    scores: list = None
    scaled_scores: list = None
    tiles: list = field(default_factory=list)
    acc: list = None
    reciprocal: list = None
    normalized: list = None
    latent_scales: list = None
    latent_values: list = None
    sums: list = None

    @property
    def nan_mask(self):
        return sum(1 << h for h in range(HEADS) if self.invalid[h])

    def any_nan(self):
        return bool(np.any(self.results == nm.BF16_NAN))


def quantize_queries(queries):
    """(scales (16, 18), values (16, 18, 32), invalid per head)."""
    scales = np.zeros((HEADS, Q_BLOCKS), dtype=np.int64)
    values = np.zeros((HEADS, Q_BLOCKS, 32), dtype=np.int64)
    invalid = [False] * HEADS
    for h in range(HEADS):
        for b in range(Q_BLOCKS):
            block = [int(x) for x in queries[h, 32 * b : 32 * b + 32]]
            scale, q, bad = nm.quant_bf16(block)
            scales[h, b] = scale
            values[h, b] = q
            invalid[h] = invalid[h] or bad
    return scales, values, invalid


def token_integers(tokens):
    """Key integers (N, 18, 32) with k4 for blocks 0-15 and k8 for 16-17, and NaN per token."""
    count = tokens.count
    keys = np.zeros((count, Q_BLOCKS, 32), dtype=np.int64)
    keys[:, :LATENT_BLOCKS, :] = K4_TABLE[tokens.latent].reshape(count, LATENT_BLOCKS, 32)
    keys[:, LATENT_BLOCKS:, :] = K8_TABLE[tokens.rotary].reshape(count, 2, 32)
    bad = FP8_NAN[tokens.rotary].any(axis=1) | (tokens.scales == 255).any(axis=1)
    return keys, bad


def score_head(dots, exponents):
    """Running FP32 sum of the 18 block values of each token; None on overflow."""
    fp32_from_int = nm.fp32_from_int
    fp32_add = nm.fp32_add
    scores = []
    for token_dots, token_exponents in zip(dots.tolist(), exponents.tolist()):
        s = 0
        for total, exponent in zip(token_dots, token_exponents):
            v, bad = fp32_from_int(total, exponent)
            if bad:
                return None
            s, bad = fp32_add(s, v)
            if bad:
                return None
        scores.append(s)
    return scores


def softmax_tile(s2_tile, m, l):
    """One tile of one head: (m_new, l_new, alpha, weights) or None on overflow."""
    m_new = max(nm.fp32_ceil(s) for s in s2_tile)
    if m is not None:
        m_new = max(m, m_new)
    negative_m = nm.fp32_negate(nm.fp32_exact_integer(m_new))
    weights = []
    total = 0
    for s in s2_tile:
        x, bad = nm.fp32_add(s, negative_m)
        if bad:
            return None
        w = nm.exp2_step(x)
        weights.append(w)
        if w is not None:
            total += w[0] << (w[1] + 32)
    alpha = None if m is None else m - m_new
    scaled, bad_scaled = nm.fp32_scale2(l, alpha)
    tile_sum, bad_sum = nm.fp32_from_int(total, -47)
    l_new, bad_add = nm.fp32_add(scaled, tile_sum)
    if bad_scaled or bad_sum or bad_add:
        return None
    return m_new, l_new, alpha, weights


def value_partials(weights, latent_scales, latent_values):
    """E (H, 16) and P (H, 16, 32) of one tile for several heads.

    weights is a list per head of 16 entries (pm, xi) or None, latent_scales
    has shape (16, 16) and latent_values (16, 16, 32) k4 integers, slot-major.
    """
    heads = len(weights)
    pm = np.zeros((heads, TILE), dtype=np.int64)
    xi = np.zeros((heads, TILE), dtype=np.int64)
    mask = np.zeros((heads, TILE), dtype=bool)
    for h, head_weights in enumerate(weights):
        for t, w in enumerate(head_weights):
            if w is not None:
                pm[h, t], xi[h, t] = w
                mask[h, t] = True
    ks = np.asarray(latent_scales, dtype=np.int64)
    exponent = ks[None, :, :] + xi[:, :, None]
    low = np.iinfo(np.int64).min
    e = np.where(mask[:, :, None], exponent, low).max(axis=1)
    e = np.where(mask.any(axis=1)[:, None], e, 0)
    shift = e[:, None, :] - exponent
    shift = np.where(mask[:, :, None], shift, 63)
    shift = np.minimum(shift, 63)
    shifted = np.where(mask[:, :, None], pm[:, :, None] >> shift, 0)
    partial = np.einsum("htb,tbi->hbi", shifted, np.asarray(latent_values, dtype=np.int64))
    return e, partial


def up_project_row(latent_scales, latent_values, weight_scales, weight_codes):
    """FP32 row sum of one W row, or None for a NaN or overflowing row."""
    if any(int(s) == 255 for s in weight_scales) or FP8_NAN[weight_codes].any():
        return None
    dots = (np.asarray(latent_values, dtype=np.int64) * K8_TABLE[weight_codes]).sum(axis=1)
    y = 0
    for b in range(LATENT_BLOCKS):
        v, bad = nm.fp32_from_int(int(dots[b]), int(latent_scales[b]) + int(weight_scales[b]) - 254 - nm.C_FP8)
        if bad:
            return None
        y, bad = nm.fp32_add(y, v)
        if bad:
            return None
    return y


def compute_pass(queries, tokens, weights, scale, out_rows, trace=False):
    """Results of one pass from BF16 queries (16, 576), tokens and W rows."""
    rows = TILE * out_rows
    count = tokens.count
    result = PassResult(count, out_rows, scale, [False] * HEADS, np.zeros((HEADS, rows), dtype=np.int64))
    if count == 0:
        result.unspecified = True
        return result

    q_scales, q_values, invalid = quantize_queries(queries)
    result.query_scales, result.query_values = q_scales, q_values
    keys, token_bad = token_integers(tokens)
    if token_bad.any() or nm.fp32_is_special(scale):
        invalid = [True] * HEADS

    # scores
    dots = np.einsum("hbi,tbi->htb", q_values, keys)
    c = np.array([nm.C_FP4] * LATENT_BLOCKS + [nm.C_FP8] * 2, dtype=np.int64)
    exponents = q_scales[:, None, :] + tokens.scales.astype(np.int64)[None, :, :] - 254 - c[None, None, :]
    scores = [None] * HEADS
    s2 = [None] * HEADS
    for h in range(HEADS):
        if invalid[h]:
            continue
        scores[h] = score_head(dots[h], exponents[h])
        if scores[h] is None:
            invalid[h] = True
            continue
        head_s2 = []
        for s in scores[h]:
            value, bad = nm.fp32_mul(s, scale)
            if bad:
                invalid[h] = True
                break
            head_s2.append(value)
        s2[h] = head_s2 if not invalid[h] else None

    # tiles
    m = [None] * HEADS
    l = [0] * HEADS
    acc = [None] * HEADS
    latent_k4 = keys[:, :LATENT_BLOCKS, :]
    latent_scales = tokens.scales[:, :LATENT_BLOCKS].astype(np.int64)
    for start in range(0, count, TILE):
        stop = min(start + TILE, count)
        live = [h for h in range(HEADS) if not invalid[h]]
        tile_weights = {}
        alpha = {}
        for h in live:
            step = softmax_tile(s2[h][start:stop], m[h], l[h])
            if step is None:
                invalid[h] = True
                continue
            m[h], l[h], alpha[h], w = step
            tile_weights[h] = w + [None] * (TILE - (stop - start))
        live = [h for h in live if not invalid[h]]
        if trace:
            result.tiles.append(TileTrace(list(m), list(l), [alpha.get(h) for h in range(HEADS)],
                                          [tile_weights.get(h) for h in range(HEADS)]))
        if not live:
            continue
        ks = np.zeros((TILE, LATENT_BLOCKS), dtype=np.int64)
        kv = np.zeros((TILE, LATENT_BLOCKS, 32), dtype=np.int64)
        ks[: stop - start] = latent_scales[start:stop]
        kv[: stop - start] = latent_k4[start:stop]
        e, partial = value_partials([tile_weights[h] for h in live], ks, kv)
        e = e.tolist()
        partial = partial.tolist()
        for index, h in enumerate(live):
            head_acc = acc[h]
            first = head_acc is None
            if first:
                head_acc = [0] * LATENT
            shift = alpha[h]
            bad_any = False
            for b in range(LATENT_BLOCKS):
                exponent = e[index][b] - 143
                block_partial = partial[index][b]
                for i in range(32):
                    term, bad = nm.fp32_from_int(block_partial[i], exponent)
                    if not first:
                        scaled = head_acc[32 * b + i]
                        if shift:
                            scaled, bad_scale = nm.fp32_scale2(scaled, shift)
                            bad = bad or bad_scale
                        term, bad_add = nm.fp32_add(scaled, term)
                        bad = bad or bad_add
                    head_acc[32 * b + i] = term
                    bad_any = bad_any or bad
            acc[h] = head_acc
            if bad_any:
                invalid[h] = True

    # normalization
    result.acc = acc
    result.reciprocal = [None] * HEADS
    result.normalized = [None] * HEADS
    result.latent_scales = [None] * HEADS
    result.latent_values = [None] * HEADS
    for h in range(HEADS):
        if invalid[h]:
            continue
        r, bad = nm.fp32_reciprocal(l[h])
        if bad:
            invalid[h] = True
            continue
        o = []
        for a in acc[h]:
            value, bad_mul = nm.fp32_mul(a, r)
            bad = bad or bad_mul
            o.append(value)
        if bad:
            invalid[h] = True
            continue
        scales_h = []
        values_h = []
        for b in range(LATENT_BLOCKS):
            s, q, bad_block = nm.quant_fp32(o[32 * b : 32 * b + 32])
            bad = bad or bad_block
            scales_h.append(s)
            values_h.append(q)
        if bad:
            invalid[h] = True
            continue
        result.reciprocal[h] = r
        result.normalized[h] = o
        result.latent_scales[h] = scales_h
        result.latent_values[h] = np.array(values_h, dtype=np.int64)

    # up-projection
    result.sums = [[None] * rows for _ in range(HEADS)]
    for h in range(HEADS):
        for row in range(rows):
            if invalid[h]:
                result.results[h, row] = nm.BF16_NAN
                continue
            y = up_project_row(result.latent_scales[h], result.latent_values[h],
                               weights.scales[h, row], weights.codes[h, row])
            result.sums[h][row] = y
            result.results[h, row] = nm.BF16_NAN if y is None else nm.bf16_from_fp32(y)

    result.invalid = invalid
    if trace:
        result.scores = scores
        result.scaled_scores = s2
    return result


# stream engine


@dataclass
class Segment:
    role: str  # Q, T, W, or X for a discarded segment
    length: int = None
    beats: list = field(default_factory=list)
    count: int = 0


class Engine:
    """Stream-level model: push input beats, apply register accesses between beats."""

    def __init__(self, trace=False):
        self.trace = trace
        self.reset()

    def reset(self):
        self.out_rows = OUT_ROWS_RESET
        self.scale = SCALE_RESET
        self.error = 0
        self.pass_count = 0
        self.token_count = 0
        self.status_nan = 0
        self.current = None
        self.ahead = False
        self.queries = []
        self.segment = None
        self.captured = None
        self.tokens = None
        self.outputs = []
        self.passes = []
        self.pass_starts = []
        self.beats_taken = 0

    # registers

    def write(self, address, data):
        """A word write; returns False for an ERROR response."""
        data &= 0xFFFFFFFF
        if address == ADDR_ERROR:
            self.error &= ~data & 0xF
        elif address == ADDR_OUT_ROWS:
            rows = data & 0xF
            if 1 <= rows <= 8:
                self.out_rows = rows
            else:
                self.error |= ERROR_CFG
        elif address == ADDR_SCALE:
            self.scale = data
        elif address in (ADDR_ID, ADDR_STATUS, ADDR_PASS_COUNT, ADDR_TOKEN_COUNT):
            pass
        elif ADDR_SINK <= address < ADDR_SINK + 4 * HEADS and address % 4 == 0:
            pass
        else:
            return False
        return True

    def status(self):
        busy = self.current is not None or self.segment is not None
        return int(busy) | (int(self.ahead) << 1) | (self.status_nan << 16)

    def read(self, address):
        """A word read; returns None for an ERROR response."""
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_STATUS: self.status(),
            ADDR_ERROR: self.error,
            ADDR_OUT_ROWS: self.out_rows,
            ADDR_PASS_COUNT: self.pass_count & 0xFFFFFFFF,
            ADDR_TOKEN_COUNT: self.token_count,
            ADDR_SCALE: self.scale,
        }
        if address in values:
            return values[address]
        if ADDR_SINK <= address < ADDR_SINK + 4 * HEADS and address % 4 == 0:
            return 0
        return None

    # intake

    def _role(self, kind):
        if kind == KIND_Q and (self.current is None or not self.ahead):
            return "Q"
        if kind == KIND_T and self.current == "T":
            return "T"
        if kind == KIND_W and self.current == "W":
            return "W"
        return None

    def push(self, kind, last, data):
        """Accept one input beat."""
        index = self.beats_taken
        self.beats_taken += 1
        if self.segment is None:
            role = self._role(kind)
            if role is None:
                self.error |= ERROR_SEQ
                self.segment = Segment("X")
            elif role == "Q":
                self.segment = Segment("Q", Q_BEATS)
            elif role == "T":
                self.captured = (self.out_rows, self.scale)
                self.pass_starts.append(index)
                self.segment = Segment("T")
            else:
                self.segment = Segment("W", w_beats(self.captured[0]))
        segment = self.segment
        segment.count += 1
        if segment.role != "X":
            segment.beats.append(data)
        if segment.length is None:
            if last:
                self._finish(segment)
        else:
            at_end = segment.count == segment.length
            if bool(last) != at_end:
                self.error |= ERROR_FORMAT
            if at_end:
                self._finish(segment)

    def _finish(self, segment):
        self.segment = None
        if segment.role == "Q":
            self.queries.append(decode_queries(segment.beats))
            if self.current is None:
                self.current = "T"
            else:
                self.ahead = True
        elif segment.role == "T":
            count = len(segment.beats) // TOKEN_BEATS
            if len(segment.beats) % TOKEN_BEATS or count == 0:
                self.error |= ERROR_FORMAT
            self.token_count = count
            self.tokens = decode_tokens(segment.beats)
            self.current = "W"
        elif segment.role == "W":
            out_rows, scale = self.captured
            weights = decode_weights(segment.beats, TILE * out_rows)
            result = compute_pass(self.queries.pop(0), self.tokens, weights, scale, out_rows, self.trace)
            self._send(result)
            self.tokens = None
            if self.ahead:
                self.current = "T"
                self.ahead = False
            else:
                self.current = None

    def _send(self, result):
        beats = encode_outputs(result.results)
        for index, beat in enumerate(beats):
            self.outputs.append((beat, index == len(beats) - 1))
        self.passes.append(result)
        self.pass_count += 1
        self.status_nan = result.nan_mask
        if result.any_nan():
            self.error |= ERROR_NAN
