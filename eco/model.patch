diff --git a/model/README.rst b/model/README.rst
index f955d39..5021a58 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -26,15 +26,18 @@ function                    result
 ``block_value``             v_b of one score or W block
 ``exp2_step``               x to ``None`` (p = 0) or ``(pm, xi)``; table ``EXP2_TABLE``
 ``value_partial``           E and the 32 partials P of one head and latent block
+``sink_start``              m0 and l0 of a finite sink logit
 ==========================  ==========================================================
 
 The same operations are available from the shell for unit benches, with hex
 arguments, for example ``python3 -m model.prawn_numerics quant_bf16 3f80 4000``,
-``add``, ``mul``, ``bf16``, ``exp2`` and ``recip``.
+``add``, ``mul``, ``bf16``, ``exp2``, ``recip`` and ``sink``.
 
-``prawn_model.compute_pass`` computes one pass from decoded queries, tokens
-and W rows, and with ``trace=True`` keeps the scores, the per-tile m, l,
-alpha and weights, the accumulators and the normalized latents of every head.
+``prawn_model.compute_pass`` computes one pass from decoded queries, tokens,
+W rows and the 16 sink logits (-inf when left out), and with ``trace=True``
+keeps the scores, the per-tile m, l, alpha and weights, the accumulators and
+the normalized latents of every head. ``start`` holds the start values of m
+and l of every head.
 ``prawn_model.Engine`` is the untimed engine at its ports: ``push`` takes one
 input beat, ``write`` and ``read`` perform register accesses between beats,
 and ``outputs`` collects the output beats with ``out_last``.
diff --git a/model/float_reference.py b/model/float_reference.py
index 79efa69..cb6586c 100644
--- a/model/float_reference.py
+++ b/model/float_reference.py
@@ -15,7 +15,14 @@ def bf16_queries(queries):
     return np.array([[float(nm.bf16_value(int(x))) for x in row] for row in queries])
 
 
-def attention(query_values, tokens, weights, scale):
+def sink_values(sinks):
+    """Sink logits as floats, -inf for none; +inf and NaN raise, since their heads are invalid."""
+    if sinks is None:
+        return np.full(pm.HEADS, -np.inf)
+    return np.array([-np.inf if s == nm.FP32_NEG_INF else float(nm.fp32_value(s)) for s in sinks])
+
+
+def attention(query_values, tokens, weights, scale, sinks=None):
     """(y, magnitude) of shape (16, D); magnitude is sum |w| |o| of each row."""
     count = tokens.count
     latent_scale = np.exp2(tokens.scales[:, : pm.LATENT_BLOCKS] - 127.0)[:, :, None]
@@ -26,8 +33,10 @@ def attention(query_values, tokens, weights, scale):
     keys = np.concatenate([latent, rotary.reshape(count, pm.ROTARY)], axis=1)
 
     scores = query_values @ keys.T * float(nm.fp32_value(scale))
-    p = np.exp2(scores - scores.max(axis=1, keepdims=True))
-    o = (p @ latent) / p.sum(axis=1, keepdims=True)
+    sink = sink_values(sinks)[:, None]
+    top = np.maximum(scores.max(axis=1, keepdims=True), sink)
+    p = np.exp2(scores - top)
+    o = (p @ latent) / (p.sum(axis=1, keepdims=True) + np.exp2(sink - top))
 
     w = pm.K8_TABLE[weights.codes] / 512.0 * np.exp2(weights.scales - 127.0)[..., None]
     w = w.reshape(pm.HEADS, weights.rows, pm.LATENT)
diff --git a/model/prawn_model.py b/model/prawn_model.py
index 8246a85..b673fd4 100644
--- a/model/prawn_model.py
+++ b/model/prawn_model.py
@@ -38,6 +38,7 @@ ADDR_SINK = 0x140
 
 ID_VALUE = 0x504D4C41
 SCALE_RESET = 0x3F800000
+SINK_RESET = nm.FP32_NEG_INF
 OUT_ROWS_RESET = 8
 
 K4_TABLE = np.array([nm.k4(c) for c in range(16)], dtype=np.int64)
@@ -162,6 +163,8 @@ class PassResult:
     invalid: list
     results: np.ndarray  # (16, D) BF16
     unspecified: bool = False
+    sinks: tuple = None
+    start: list = None
     query_scales: np.ndarray = None
     query_values: np.ndarray = None
     scores: list = None
@@ -227,6 +230,8 @@ def score_head(dots, exponents):
 
 def softmax_tile(s2_tile, m, l):
     """One tile of one head: (m_new, l_new, alpha, weights) or None on overflow."""
+    if not s2_tile:
+        return m, l, None if m is None else 0, []
     m_new = max(nm.fp32_ceil(s) for s in s2_tile)
     if m is not None:
         m_new = max(m, m_new)
@@ -294,11 +299,13 @@ def up_project_row(latent_scales, latent_values, weight_scales, weight_codes):
     return y
 
 
-def compute_pass(queries, tokens, weights, scale, out_rows, trace=False):
-    """Results of one pass from BF16 queries (16, 576), tokens and W rows."""
+def compute_pass(queries, tokens, weights, scale, out_rows, trace=False, sinks=None):
+    """Results of one pass from BF16 queries (16, 576), tokens, W rows and the 16 sink logits (default -inf)."""
     rows = TILE * out_rows
     count = tokens.count
-    result = PassResult(count, out_rows, scale, [False] * HEADS, np.zeros((HEADS, rows), dtype=np.int64))
+    sinks = tuple(sinks) if sinks is not None else (SINK_RESET,) * HEADS
+    result = PassResult(count, out_rows, scale, [False] * HEADS, np.zeros((HEADS, rows), dtype=np.int64),
+                        sinks=sinks)
     if count == 0:
         result.unspecified = True
         return result
@@ -309,6 +316,18 @@ def compute_pass(queries, tokens, weights, scale, out_rows, trace=False):
     if token_bad.any() or nm.fp32_is_special(scale):
         invalid = [True] * HEADS
 
+    # start values from the sink logits
+    m = [None] * HEADS
+    l = [0] * HEADS
+    for h, sink in enumerate(sinks):
+        if sink == nm.FP32_NEG_INF:
+            continue
+        if nm.fp32_is_special(sink):
+            invalid[h] = True
+        else:
+            m[h], l[h] = nm.sink_start(sink)
+    result.start = list(zip(m, l))
+
     # scores
     dots = np.einsum("hbi,tbi->htb", q_values, keys)
     c = np.array([nm.C_FP4] * LATENT_BLOCKS + [nm.C_FP8] * 2, dtype=np.int64)
@@ -332,8 +351,6 @@ def compute_pass(queries, tokens, weights, scale, out_rows, trace=False):
         s2[h] = head_s2 if not invalid[h] else None
 
     # tiles
-    m = [None] * HEADS
-    l = [0] * HEADS
     acc = [None] * HEADS
     latent_k4 = keys[:, :LATENT_BLOCKS, :]
     latent_scales = tokens.scales[:, :LATENT_BLOCKS].astype(np.int64)
@@ -463,6 +480,7 @@ class Engine:
     def reset(self):
         self.out_rows = OUT_ROWS_RESET
         self.scale = SCALE_RESET
+        self.sinks = [SINK_RESET] * HEADS
         self.error = 0
         self.pass_count = 0
         self.token_count = 0
@@ -472,6 +490,7 @@ class Engine:
         self.queries = []
         self.segment = None
         self.captured = None
+        self.captured_sinks = None
         self.tokens = None
         self.outputs = []
         self.passes = []
@@ -496,7 +515,7 @@ class Engine:
         elif address in (ADDR_ID, ADDR_STATUS, ADDR_PASS_COUNT, ADDR_TOKEN_COUNT):
             pass
         elif ADDR_SINK <= address < ADDR_SINK + 4 * HEADS and address % 4 == 0:
-            pass
+            self.sinks[(address - ADDR_SINK) // 4] = data
         else:
             return False
         return True
@@ -519,7 +538,7 @@ class Engine:
         if address in values:
             return values[address]
         if ADDR_SINK <= address < ADDR_SINK + 4 * HEADS and address % 4 == 0:
-            return 0
+            return self.sinks[(address - ADDR_SINK) // 4]
         return None
 
     # intake
@@ -546,6 +565,7 @@ class Engine:
                 self.segment = Segment("Q", Q_BEATS)
             elif role == "T":
                 self.captured = (self.out_rows, self.scale)
+                self.captured_sinks = tuple(self.sinks)
                 self.pass_starts.append(index)
                 self.segment = Segment("T")
             else:
@@ -582,7 +602,8 @@ class Engine:
         elif segment.role == "W":
             out_rows, scale = self.captured
             weights = decode_weights(segment.beats, TILE * out_rows)
-            result = compute_pass(self.queries.pop(0), self.tokens, weights, scale, out_rows, self.trace)
+            result = compute_pass(self.queries.pop(0), self.tokens, weights, scale, out_rows, self.trace,
+                                  self.captured_sinks)
             self._send(result)
             self.tokens = None
             if self.ahead:
diff --git a/model/prawn_numerics.py b/model/prawn_numerics.py
index 1edbd9a..c6e1aa5 100644
--- a/model/prawn_numerics.py
+++ b/model/prawn_numerics.py
@@ -410,6 +410,18 @@ def acc_term(partial, e):
     return fp32_from_int(partial, e - 143)
 
 
+# sink logit
+
+
+def sink_start(bits):
+    """Start values (m0, l0) of a finite sink logit, m0 = ceil(sink) as an integer and l0 as FP32."""
+    m0 = fp32_ceil(bits)
+    x0, _ = fp32_add(bits, fp32_negate(fp32_exact_integer(m0)))
+    pm, xi = exp2_step(x0)
+    l0, _ = fp32_from_int(pm, xi - 15)
+    return m0, l0
+
+
 # command line
 
 
@@ -440,6 +452,14 @@ def _main(argv):
     elif operation == "recip":
         bits, bad = fp32_reciprocal(args[0])
         print("%08x %d" % (bits, bad))
+    elif operation == "sink":
+        if args[0] == FP32_NEG_INF:
+            print("none")
+        elif fp32_is_special(args[0]):
+            print("invalid")
+        else:
+            m0, l0 = sink_start(args[0])
+            print("%08x %08x" % (fp32_exact_integer(m0), l0))
     else:
         print("unknown operation %s" % operation, file=sys.stderr)
         return 2
diff --git a/model/test_model.py b/model/test_model.py
index e6d6dea..53e6a33 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import math
 import random
 import struct
 import time
@@ -596,7 +597,8 @@ def check_registers(engine):
     assert engine.write(pm.ADDR_OUT_ROWS, 0xFFFFFF03) and engine.read(pm.ADDR_OUT_ROWS) == 3
     assert engine.write(pm.ADDR_ERROR, 0xFFFFFFF7) and engine.read(pm.ADDR_ERROR) == pm.ERROR_CFG
     assert engine.write(pm.ADDR_ERROR, 8) and engine.read(pm.ADDR_ERROR) == 0
-    assert engine.write(pm.ADDR_SINK + 8, 123) and engine.read(pm.ADDR_SINK + 8) == 0
+    assert engine.read(pm.ADDR_SINK + 8) == 0xFF800000
+    assert engine.write(pm.ADDR_SINK + 8, 123) and engine.read(pm.ADDR_SINK + 8) == 123
     assert engine.write(pm.ADDR_ID, 0) and engine.read(pm.ADDR_ID) == 0x504D4C41
     assert not engine.write(0x018, 1) and engine.read(0x018) is None
     assert not engine.write(0x00D, 1) and engine.read(0x102) is None
@@ -830,6 +832,243 @@ def test_fast_check_detects_a_slow_pass():
     expect_failure(check_fast, 0)
 
 
+# sink logit
+
+NEG_INF = 0xFF800000
+POS_INF = 0x7F800000
+SINK_NANS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0xFFFFFFFF)
+
+
+def check_sink_start():
+    # finite sinks: m0 = ceil(sink) and l0 close to 2^(sink - m0), in [0.5, 1]
+    for value in (2.5, -2.5, 0.3, -0.5, 7.0, -7.0, 2.0 ** -100, 1e6 + 0.25, -33.875, 2.0 ** 23 + 2):
+        bits = f32(value)
+        m0, l0 = nm.sink_start(bits)
+        assert m0 == math.ceil(struct.unpack("<f", struct.pack("<I", bits))[0]), value
+        l0_value = nm.fp32_value(l0)
+        assert Fraction(1, 2) <= l0_value <= 1, value
+        target = 2.0 ** float(nm.fp32_value(bits) - m0)
+        assert abs(float(l0_value) - target) <= 2.0 ** -11 * target, value
+    assert nm.sink_start(f32(2.5)) == (3, f32(46341 / 65536))
+    assert nm.sink_start(f32(2.0 ** -100)) == (1, f32(0.5))
+    assert nm.sink_start(f32(2.0 ** 100)) == (2 ** 100, f32(1.0))
+    for zero in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF):
+        assert nm.sink_start(zero) == (0, f32(1.0)), hex(zero)
+
+
+def test_sink_start_values():
+    check_sink_start()
+
+
+def test_sink_start_check_detects_a_floor(monkeypatch):
+    monkeypatch.setattr(nm, "fp32_ceil", lambda a: math.floor(nm.fp32_value(a)))
+    expect_failure(check_sink_start)
+
+
+def sink_trace(sinks, seed=100, count=40, scale=SCALE_WORKLOAD):
+    data = st.random_pass(seed, count)
+    return data, pm.compute_pass(*data, scale, 1, trace=True), pm.compute_pass(*data, scale, 1, trace=True,
+                                                                                  sinks=sinks)
+
+
+def head_max(result, h):
+    return max(nm.fp32_value(s2) for s2 in result.scaled_scores[h])
+
+
+def check_sink_outcomes():
+    data, plain, _ = sink_trace(None)
+    sinks = [NEG_INF] * pm.HEADS
+    above = [0, 5, 10, 15]
+    far = [1, 6]
+    equal = [2, 7, 11, 12]
+    low = [3, 8]
+    zero = {4: 0x00000000, 9: 0x80000000, 13: 0x00000001, 14: 0x807FFFFF}
+    for h in above:
+        sinks[h] = nm.rne(head_max(plain, h) + Fraction(3, 4))[0]
+    for h in far:
+        sinks[h] = nm.rne(head_max(plain, h) + 33)[0]
+    for h in equal:
+        sinks[h] = nm.fp32_exact_integer(plain.tiles[-1].m[h])
+    for h in low:
+        sinks[h] = nm.fp32_exact_integer(plain.tiles[0].m[h] - 127)
+    for h, bits in zero.items():
+        sinks[h] = bits
+    result = pm.compute_pass(*data, SCALE_WORKLOAD, 1, trace=True, sinks=sinks)
+    assert not any(result.invalid)
+
+    # above every s2 and equal to the running maximum: m stays and every alpha is 0
+    for h in above + far + equal:
+        m0 = nm.fp32_ceil(sinks[h])
+        assert result.start[h][0] == m0
+        assert all(tile.m[h] == m0 and tile.alpha[h] == 0 for tile in result.tiles), h
+        assert list(result.results[h]) != list(plain.results[h]), h
+    for h in equal:
+        assert result.start[h] == (nm.fp32_ceil(sinks[h]), f32(1.0)), h
+
+    # every x below -32: acc and the results are +0 and the flag stays clear
+    for h in far:
+        assert all(w is None for tile in result.tiles for w in tile.weights[h]), h
+        assert all(a == 0 for a in result.acc[h]) and list(result.results[h]) == [0] * 16, h
+
+    # 127 below the first tile: as without a sink, bit for bit
+    for h in low:
+        assert result.tiles[0].l[h] == plain.tiles[0].l[h] and list(result.results[h]) == list(plain.results[h])
+        assert [tile.m[h] for tile in result.tiles] == [tile.m[h] for tile in plain.tiles], h
+
+    # zeros and subnormals start at +0 and 1.0 alike
+    for h in zero:
+        assert result.start[h] == (0, f32(1.0)), h
+    alike = pm.compute_pass(*data, SCALE_WORKLOAD, 1, sinks=[0] * pm.HEADS)
+    assert all(list(result.results[h]) == list(alike.results[h]) for h in zero)
+
+    # float64 attention with the sink in the denominator
+    values = ref.bf16_results(result.results)
+    quantized = ref.dequantized_queries(result)
+    y, magnitude = ref.attention(quantized, data[1], data[2], SCALE_WORKLOAD, sinks)
+    compared = [h for h in range(pm.HEADS) if h not in far]
+    assert np.all((np.abs(values - y) <= TOLERANCE_QUANTIZED * magnitude)[compared])
+
+
+def test_sink_outcomes():
+    check_sink_outcomes()
+
+
+def test_sink_outcome_check_detects_a_scaled_sink(monkeypatch):
+    start = nm.sink_start
+    monkeypatch.setattr(nm, "sink_start", lambda bits: start(nm.fp32_mul(bits, SCALE_WORKLOAD)[0]))
+    expect_failure(check_sink_outcomes)
+
+
+def test_sink_outcome_check_detects_l0_of_one(monkeypatch):
+    start = nm.sink_start
+    monkeypatch.setattr(nm, "sink_start", lambda bits: (start(bits)[0], f32(1.0)))
+    expect_failure(check_sink_outcomes)
+
+
+def check_sink_invalid():
+    data, plain, _ = sink_trace(None, count=3)
+    for bits in (POS_INF,) + SINK_NANS:
+        for h in (0, 7, 9, 14):
+            sinks = [NEG_INF] * pm.HEADS
+            sinks[h] = bits
+            result = pm.compute_pass(*data, SCALE_WORKLOAD, 1, sinks=sinks)
+            assert result.nan_mask == 1 << h, (hex(bits), h)
+            assert list(result.results[h]) == [nm.BF16_NAN] * 16
+            others = [g for g in range(pm.HEADS) if g != h]
+            assert np.array_equal(result.results[others], plain.results[others])
+
+    # at the ports: STATUS[16+h] from the last output beat and ERROR.NAN
+    engine = pm.Engine()
+    engine.write(pm.ADDR_OUT_ROWS, 1)
+    engine.write(pm.ADDR_SINK + 4 * 6, 0xFF800001)
+    engine.write(pm.ADDR_SINK + 4 * 13, POS_INF)
+    push_all(engine, sum(pass_stream(*data), []))
+    assert engine.read(pm.ADDR_STATUS) == (1 << 22) | (1 << 29) and engine.read(pm.ADDR_ERROR) == pm.ERROR_NAN
+
+
+def test_sink_invalid():
+    check_sink_invalid()
+
+
+def test_sink_invalid_check_detects_a_nan_taken_as_none(monkeypatch):
+    compute = pm.compute_pass
+
+    def nan_as_none(*args, sinks=None, **kwargs):
+        sinks = None if sinks is None else [NEG_INF if nm.fp32_is_nan(s) else s for s in sinks]
+        return compute(*args, sinks=sinks, **kwargs)
+    monkeypatch.setattr(pm, "compute_pass", nan_as_none)
+    expect_failure(check_sink_invalid)
+
+
+def check_sink_none(engine_class):
+    # -inf, written over other values, gives the engine without the sink logit, N = 0 included
+    passes = [st.random_pass(110, 20), st.random_pass(111, 3)]
+    engine = engine_class()
+    engine.write(pm.ADDR_OUT_ROWS, 1)
+    for h in range(pm.HEADS):
+        assert engine.read(pm.ADDR_SINK + 4 * h) == NEG_INF
+        engine.write(pm.ADDR_SINK + 4 * h, f32(1.0 + h))
+        engine.write(pm.ADDR_SINK + 4 * h, NEG_INF)
+    for data in passes:
+        push_all(engine, sum(pass_stream(*data), []))
+    expected = sum((expected_beats(pm.compute_pass(*data, SCALE_ONE, 1).results) for data in passes), [])
+    assert engine.outputs == expected and engine.read(pm.ADDR_ERROR) == 0
+    q, _, w = pass_stream(*st.random_pass(112, 1))
+    push_all(engine, q + [(pm.KIND_T, i == 9, 0) for i in range(10)] + w)
+    assert engine.passes[-1].unspecified and engine.read(pm.ADDR_ERROR) == pm.ERROR_FORMAT
+
+
+def test_sink_none():
+    check_sink_none(pm.Engine)
+
+
+class ZeroSinkReset(pm.Engine):
+    def reset(self):
+        super().reset()
+        self.sinks = [0] * pm.HEADS
+
+
+def test_sink_none_check_detects_a_reset_to_zero():
+    expect_failure(check_sink_none, ZeroSinkReset)
+
+
+def check_sink_empty_tiles(tile):
+    # an all-empty tile keeps m and l, with or without a sink
+    m0, l0 = nm.sink_start(f32(3.25))
+    assert tile([], m0, l0) == (m0, l0, 0, [])
+    assert tile([], None, 0) == (None, 0, None, [])
+    full = [f32(x) for x in (1.5, -2.0, 0.75, 2.25)]
+    m, l, _, _ = tile(full, m0, l0)
+    assert tile([], m, l)[:2] == (m, l)
+
+
+def test_sink_empty_tiles():
+    check_sink_empty_tiles(pm.softmax_tile)
+
+
+def test_sink_empty_tile_check_detects_a_cleared_l():
+    def clearing(s2_tile, m, l):
+        return pm.softmax_tile(s2_tile, m, l) if s2_tile else (m, 0, 0 if m is not None else None, [])
+    expect_failure(check_sink_empty_tiles, clearing)
+
+
+def check_sink_capture(engine_class):
+    # a write during a pass applies from the next pass start and reads back at once
+    passes = [st.random_pass(120 + n, 4) for n in range(2)]
+    (q0, t0, w0), (q1, t1, w1) = [pass_stream(*data) for data in passes]
+    sinks = [NEG_INF] * pm.HEADS
+    sinks[5] = f32(12.5)
+    sinks[10] = 0x7FC12345
+    engine = engine_class()
+    engine.write(pm.ADDR_OUT_ROWS, 1)
+    push_all(engine, q0 + t0[:3])
+    for h in (5, 10):
+        engine.write(pm.ADDR_SINK + 4 * h, sinks[h])
+        assert engine.read(pm.ADDR_SINK + 4 * h) == sinks[h]
+    push_all(engine, t0[3:] + w0 + q1 + t1 + w1)
+    first = pm.compute_pass(*passes[0], SCALE_ONE, 1)
+    second = pm.compute_pass(*passes[1], SCALE_ONE, 1, sinks=sinks)
+    assert engine.outputs == expected_beats(first.results) + expected_beats(second.results)
+    assert engine.passes[1].nan_mask == 1 << 10 and engine.read(pm.ADDR_STATUS) == 1 << 26
+    engine.reset()
+    assert all(engine.read(pm.ADDR_SINK + 4 * h) == NEG_INF for h in range(pm.HEADS))
+
+
+def test_sink_capture():
+    check_sink_capture(pm.Engine)
+
+
+class LateSink(pm.Engine):
+    def _finish(self, segment):
+        if segment.role == "W":
+            self.captured_sinks = tuple(self.sinks)
+        super()._finish(segment)
+
+
+def test_sink_capture_check_detects_a_late_copy():
+    expect_failure(check_sink_capture, LateSink)
+
+
 # committed cases
 
 
