diff --git a/tb/prawn_tb.sv b/tb/prawn_tb.sv
index cd56cb5..b3332b2 100644
--- a/tb/prawn_tb.sv
+++ b/tb/prawn_tb.sv
@@ -29,6 +29,7 @@ module prawn_tb;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
   localparam logic [7:0] OUT_ROWS_RESET = 8'd8;
+  localparam logic [31:0] SINK_NONE = 32'hFF80_0000;
   localparam logic [31:0] ERROR_NAN = 32'h4;
 
   // clocks
@@ -312,10 +313,13 @@ module prawn_tb;
   // register shadows for the checks
   logic [31:0] shadow_out_rows = 32'd8;
   logic [31:0] shadow_scale = SCALE_RESET;
+  logic [31:0] shadow_sink [16] = '{default: SINK_NONE};
+  int sink_written = -1;
 
   task automatic shadow_reset();
     shadow_out_rows = 32'd8;
     shadow_scale = SCALE_RESET;
+    shadow_sink = '{default: SINK_NONE};
   endtask
 
   function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
@@ -323,6 +327,10 @@ module prawn_tb;
       shadow_out_rows = {28'd0, data[3:0]};
     if (address == ADDR_SCALE)
       shadow_scale = data;
+    if (address[11:6] == ADDR_SINK[11:6]) begin
+      shadow_sink[address[5:2]] = data;
+      sink_written = int'(address[5:2]);
+    end
   endfunction
 
   // run control
@@ -806,18 +814,29 @@ module prawn_tb;
           in_index >= int'(reg_mem[3 * reg_next])) begin
         int epoch;
         int slot;
-        int status;
-        logic [31:0] unused;
+        int count;
         epoch = reset_epoch;
         slot = reg_next;
-        ahb_access(1'b1, reg_mem[3 * slot + 1][11:0], SIZE_WORD, reg_mem[3 * slot + 2], 1'b0, status, unused);
-        if (epoch == reset_epoch && slot == reg_next) begin
-          if (status == RESP_OKAY) begin
-            shadow_write(reg_mem[3 * slot + 1][11:0], reg_mem[3 * slot + 2]);
+        // bit 31 of the address pipelines the write with the next one
+        count = reg_mem[3 * slot + 1][31] && slot + 1 < reg_count ? 2 : 1;
+        ahb_acquire();
+        seq_length = count;
+        seq_burst = 1'b0;
+        for (int i = 0; i < count; i++) begin
+          seq_write[i] = 1'b1;
+          seq_addr[i] = reg_mem[3 * (slot + i) + 1][11:0];
+          seq_size[i] = SIZE_WORD;
+          seq_wdata[i] = reg_mem[3 * (slot + i) + 2];
+        end
+        ahb_run(1'b0);
+        ahb_lock = 1'b0;
+        for (int i = 0; i < count && epoch == reset_epoch && slot + i == reg_next; i++) begin
+          if (seq_status[i] == RESP_OKAY) begin
+            shadow_write(seq_addr[i], seq_wdata[i]);
             reg_next++;
-          end else if (status == RESP_ERROR) begin
+          end else if (seq_status[i] == RESP_ERROR) begin
             fail($sformatf("case %s: scheduled write %0d (%h to 0x%03h) ended with ERROR",
-                           case_name, slot, reg_mem[3 * slot + 2], reg_mem[3 * slot + 1][11:0]));
+                           case_name, slot + i, seq_wdata[i], seq_addr[i]));
             reg_next++;
           end
         end
@@ -1183,7 +1202,7 @@ module prawn_tb;
     for (int i = 0; i < 7; i++)
       reg_check(readable[i], reset_value[i], "reset value");
     for (int h = 0; h < 16; h++)
-      reg_check(ADDR_SINK + 12'(4 * h), 32'd0, "SINK reset value");
+      reg_check(ADDR_SINK + 12'(4 * h), SINK_NONE, "SINK reset value");
 
     // read-only registers ignore writes
     reg_write(ADDR_ID, 32'hFFFFFFFF);
@@ -1195,7 +1214,9 @@ module prawn_tb;
     for (int i = 0; i < 7; i++)
       reg_check(readable[i], reset_value[i], "after writes to read-only registers");
     for (int h = 0; h < 16; h++)
-      reg_check(ADDR_SINK + 12'(4 * h), 32'd0, "SINK after a write");
+      reg_check(ADDR_SINK + 12'(4 * h), 32'h4000_0000 + h, "SINK after a write");
+    for (int h = 0; h < 16; h++)
+      reg_write(ADDR_SINK + 12'(4 * h), SINK_NONE);
 
     // OUT_ROWS
     for (int value = 1; value <= 8; value++) begin
@@ -1268,9 +1289,13 @@ module prawn_tb;
         if (seq_status[i] != RESP_OKAY)
           fail($sformatf("SINK[%0d] sequence: transfer %0d to 0x%03h ended with %s", h, i, seq_addr[i],
                          resp_name(seq_status[i])));
-      if (seq_rdata[1] !== value || seq_rdata[2] !== 32'd0 || seq_rdata[4] !== ID_VALUE || seq_rdata[5] !== 32'd0)
-        fail($sformatf("SINK[%0d] sequence: SCALE %h, SINK %h, ID %h, SINK after a write %h; expected %h, 0, %h, 0",
-                       h, seq_rdata[1], seq_rdata[2], seq_rdata[4], seq_rdata[5], value, ID_VALUE));
+      if (seq_rdata[1] !== value || seq_rdata[2] !== shadow_sink[h] || seq_rdata[4] !== ID_VALUE ||
+          seq_rdata[5] !== ~value)
+        fail($sformatf("SINK[%0d] sequence: SCALE %h, SINK %h, ID %h, SINK after a write %h; expected %h, %h, %h, %h",
+                       h, seq_rdata[1], seq_rdata[2], seq_rdata[4], seq_rdata[5], value, shadow_sink[h], ID_VALUE,
+                       ~value));
+      // the head's sink goes back to what it held, so that the cases after it see no sink
+      reg_write(sink, shadow_sink[h]);
     end
     reg_write(ADDR_SCALE, 32'h5A5A_A5A5);
 
@@ -1394,7 +1419,7 @@ module prawn_tb;
         3: if (reg_next >= reg_count) reg_check(ADDR_SCALE, shadow_scale, "SCALE during traffic");
         4: bad_access($urandom_range(1), 12'h0F0, SIZE_WORD, "unlisted during traffic");
         5: reg_write(ADDR_ERROR, 32'd0);
-        6: reg_write(ADDR_SINK + 12'(4 * $urandom_range(15)), 32'h3F80_0000);
+        6: reg_write(ADDR_SINK + 12'(4 * $urandom_range(15)), SINK_NONE);
         default: if (reg_next >= reg_count) reg_write(ADDR_SCALE, shadow_scale);
       endcase
       wait_hclk($urandom_range(6));
@@ -1613,6 +1638,128 @@ module prawn_tb;
     end
   endtask
 
+  // sink logits
+  logic [31:0] error_mem [PASS_DEPTH];
+  int sink_readbacks = 0;
+
+  task automatic check_sinks(string what);
+    for (int h = 0; h < 16; h++)
+      reg_check(ADDR_SINK + 12'(4 * h), shadow_sink[h], $sformatf("%s, SINK[%0d]", what, h));
+  endtask
+
+  task automatic check_sinks_reset(string what);
+    for (int h = 0; h < 16; h++)
+      reg_check(ADDR_SINK + 12'(4 * h), SINK_NONE, $sformatf("%s, SINK[%0d]", what, h));
+  endtask
+
+  // A SINK just written by the case is read back at once, the others at random.
+  task automatic poll_sinks();
+    int h;
+    logic [31:0] data;
+    while (polling) begin
+      wait_hclk(1 + $urandom_range(4));
+      if (!polling || hresetn !== 1'b1 || !regs_open)
+        continue;
+      h = sink_written >= 0 ? sink_written : $urandom_range(15);
+      if (sink_written >= 0 && track_q_started > track_passes_out)
+        sink_readbacks++;
+      sink_written = -1;
+      reg_read(ADDR_SINK + 12'(4 * h), data);
+      if (data !== shadow_sink[h])
+        fail($sformatf("SINK[%0d] reads %h during traffic, expected %h", h, data, shadow_sink[h]));
+    end
+  endtask
+
+  // STATUS.NAN and ERROR once each pass has sent its last beat
+  task automatic check_pass_ends();
+    int seen;
+    logic [31:0] data;
+    seen = 0;
+    while (seen < pass_total) begin
+      @(posedge clk);
+      if (track_passes_out > seen) begin
+        seen++;
+        reg_read(ADDR_STATUS, data);
+        if (data[31:16] !== nan_mem[seen - 1][15:0])
+          fail($sformatf("case %s: STATUS %h after pass %0d, NAN expected %04h", case_name, data, seen - 1,
+                         nan_mem[seen - 1][15:0]));
+        reg_read(ADDR_ERROR, data);
+        if (data !== error_mem[seen - 1])
+          fail($sformatf("case %s: ERROR %h after pass %0d, expected %h", case_name, data, seen - 1,
+                         error_mem[seen - 1]));
+      end
+    end
+  endtask
+
+  task automatic test_sink();
+    logic [31:0] pattern;
+
+    // reset value, then every bit of every head as 1 and as 0, NaN payloads and subnormals
+    check_sinks_reset("after power-up");
+    for (int h = 0; h < 16; h++)
+      reg_write(ADDR_SINK + 12'(4 * h), 32'hA5C3_F00F ^ (32'h0101_0101 * h));
+    check_sinks("after writes");
+    for (int h = 0; h < 16; h++)
+      reg_write(ADDR_SINK + 12'(4 * h), ~(32'hA5C3_F00F ^ (32'h0101_0101 * h)));
+    check_sinks("after inverted writes");
+    for (int h = 0; h < 16; h++) begin
+      case (h % 4)
+        0: pattern = 32'h7F80_0001 + h;
+        1: pattern = 32'hFFC0_0000 | (h << 12);
+        2: pattern = 32'h0000_0001 << h;
+        default: pattern = 32'h807F_FFFF - h;
+      endcase
+      reg_write(ADDR_SINK + 12'(4 * h), pattern);
+    end
+    check_sinks("after NaN and subnormal writes");
+
+    // hresetn keeps them, rst_n alone or with hresetn restores -inf
+    reset_ahb(min_reset);
+    wait_hclk(4);
+    check_sinks("after hresetn");
+    reset_main(min_reset * 1.5, 1'b0, 1'b0);
+    first_access_after_rst("sink rst_n");
+    check_sinks_reset("after rst_n");
+    for (int h = 0; h < 16; h++)
+      reg_write(ADDR_SINK + 12'(4 * h), 32'h3F80_0000 + h);
+    reset_main(min_reset * 1.5, 1'b1, 1'b0);
+    first_access_after_rst("sink rst_n and hresetn");
+    check_sinks_reset("after rst_n and hresetn");
+
+    // the sink case
+    load_case("sink");
+    foreach (error_mem[i])
+      error_mem[i] = '0;
+    if (!file_exists({cases_root, "/sink/error.hex"})) begin
+      fail("case sink: error.hex is missing");
+      finish_run();
+    end
+    $readmemh({cases_root, "/sink/error.hex"}, error_mem);
+    if (error_mem[pass_total] !== 32'hFFFF_FFFF)
+      fail($sformatf("case sink: error.hex does not give %0d passes", pass_total));
+    stream_start();
+    polling = 1'b1;
+    fork
+      poll_status(8);
+      poll_sinks();
+      check_pass_ends();
+      begin
+        wait_done();
+        polling = 1'b0;
+      end
+    join
+    $display("%0d SINK read-backs during passes, %0d register values compared during traffic", sink_readbacks,
+             status_checks);
+    if (sink_readbacks == 0)
+      fail("case sink: no SINK read back while a pass was under way");
+    check_expect();
+    reg_check(ADDR_PASS_COUNT, pass_total, "case sink: PASS_COUNT");
+
+    reset_main(min_reset * 1.5, 1'b0, 1'b0);
+    first_access_after_rst("sink rst_n after the case");
+    check_sinks_reset("after the case and rst_n");
+  endtask
+
   // T1 accepted a set number of cycles after W0's last beat, at OUT_ROWS 1
   localparam int SHORT_STALL_LIMIT = 4000;
 
@@ -1766,6 +1913,7 @@ module prawn_tb;
         "reset_sweep": test_reset_sweep();
         "reset_min": test_reset_min();
         "short_pass": test_short_pass();
+        "sink": test_sink();
         default: fail($sformatf("unknown test %s", tests[k]));
       endcase
     end
diff --git a/tb/unit/prawn_attend_tb.sv b/tb/unit/prawn_attend_tb.sv
index 79830cb..77f284b 100644
--- a/tb/unit/prawn_attend_tb.sv
+++ b/tb/unit/prawn_attend_tb.sv
@@ -426,9 +426,10 @@ module prawn_attend_tb;
                      busy, nl_valid, value_ready, norm_done, head_nan, norm_invalid, win_rdata));
     end
     window_access(1'b0, 4'd0, 32'd0, 32'h3F800000);
-    window_access(1'b0, 4'd4, 32'd0, 32'd0);
+    window_access(1'b0, 4'd4, 32'd0, 32'hFF800000);
     window_access(1'b1, 4'd5, 32'h12345678, 32'd0);
-    window_access(1'b0, 4'd5, 32'd0, 32'd0);
+    window_access(1'b0, 4'd5, 32'd0, 32'h12345678);
+    window_access(1'b1, 4'd5, 32'hFF800000, 32'd0);
 
     passes = 0;
     while (read_pass(file)) begin
diff --git a/tb/unit/prawn_slice_tb.sv b/tb/unit/prawn_slice_tb.sv
index 9285aa5..19f1ada 100644
--- a/tb/unit/prawn_slice_tb.sv
+++ b/tb/unit/prawn_slice_tb.sv
@@ -122,9 +122,18 @@ module prawn_slice_tb;
     expect_true(answer === 32'h40490FDB, $sformatf("SCALE read back %08h", answer));
     for (int word = 1; word < 16; word++) begin
       if (word != 0) begin
+        if (word >= WIN_SINK && word < WIN_SINK + 4) begin
+          access(1'b0, 4'(word), '0, answer);
+          expect_true(answer === 32'hFF800000, $sformatf("SINK word %0d read %08h after reset", word, answer));
+        end
         access(1'b1, 4'(word), 32'hFFFFFFFF, answer);
         access(1'b0, 4'(word), '0, answer);
-        expect_true(answer === '0, $sformatf("window word %0d read %08h", word, answer));
+        if (word >= WIN_SINK && word < WIN_SINK + 4) begin
+          expect_true(answer === 32'hFFFFFFFF, $sformatf("SINK word %0d read back %08h", word, answer));
+          access(1'b1, 4'(word), 32'hFF800000, answer);
+        end else begin
+          expect_true(answer === '0, $sformatf("window word %0d read %08h", word, answer));
+        end
       end
     end
     expect_true(gclk_edges == 0, "window accesses ran the gated clock");
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 8c24295..1c6fc2c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,13 +18,16 @@ in.hex         one input beat a line, 65 hex digits: bit 259 end marker, bit 258
 out.hex        one expected output beat a line, 65 hex digits: bit 259 end marker, bit 256
                ``out_last``, bits 255:0 ``out_data``; the sentinel has only bit 259 set
 regs.hex       register writes ``BBBBBBBB AAAAAAAA DDDDDDDD``: the write to byte address A with data D
-               must have ended with OKAY before input beat B (counted from 0) is presented;
+               must have ended with OKAY before input beat B (counted from 0) is presented; bit 31
+               of A set sends the write and the next one as one pipelined AHB sequence;
                sentinel ``FFFFFFFF 00000000 00000000``
 expect.hex     register reads after the last output beat, ``AAAAAAAA DDDDDDDD`` (address, expected
                value); sentinel ``FFFFFFFF 00000000``
 status.hex     STATUS.NAN of each pass in pass order, ``0000MMMM``, which STATUS[31:16] must hold from
                that pass's last output beat until the next pass's; bit 16 set marks a pass whose flags
                are unspecified (N = 0); sentinel ``FFFFFFFF``
+error.hex      only in ``sink``: ERROR after each pass's last output beat, one ``EEEEEEEE`` a line in
+               pass order; sentinel ``FFFFFFFF``
 info.txt       description, N, OUT_ROWS, SCALE and T start beat of each pass, beat counts, the
                beat indices of the events in the case, and the expected register values
 =============  ==================================================================================
@@ -50,7 +53,12 @@ sequence         discarded segments, malformed lengths, writes during passes, a
 short_pass       Q0 Q1 T0 W0 T1 W1 and a third pass, with N of 9, 1 and 5 at OUT_ROWS 1,
                  so that the testbench can hold T1 a set number of cycles behind W0
 short_malformed  the passes of ``short_pass`` with a T1 of three beats (N = 0)
+sink             every outcome of the sink logit in heads of all four slices, sink writes during
+                 passes and in pipelined pairs with SCALE, per-pass ERROR
 ===============  ==========================================================================
 
+The ``sink`` case is not kept in this folder. ``python3 tests/cases/gen_cases.py DIR sink``
+writes it (and any named case) below DIR.
+
 A pass needs at least 4,939 input beats at OUT_ROWS 1 (576 Q beats and 4,352
 W beats), so the cases with several passes are longer than one pass.
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 5cb50ef..cea2094 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -22,6 +22,9 @@ SCALE_TENTH = nm.rne(Fraction(1, 10))[0]
 SCALE_MINUS_ONE = 0xBF800000
 SCALE_HUGE = 0x7B800000
 SCALE_INFINITY = 0x7F800000
+SCALE_HALF = 0x3F000000
+SCALE_TWO = 0x40000000
+SCALE_QUARTER = 0x3E800000
 READS = (pm.ADDR_ID, pm.ADDR_STATUS, pm.ADDR_ERROR, pm.ADDR_OUT_ROWS, pm.ADDR_PASS_COUNT,
          pm.ADDR_TOKEN_COUNT, pm.ADDR_SCALE, pm.ADDR_SINK, pm.ADDR_SINK + 60)
 TOLERANCE = 0.03
@@ -35,9 +38,12 @@ class Case:
         self.notes = []
         self.clean = []
         self.nan_masks = None
+        self.reads = READS
+        self.pass_errors = False
 
-    def write(self, address, data):
-        self.events.append(("write", address, data))
+    def write(self, address, data, paired=False):
+        """A register write; paired sends it and the next write as one pipelined AHB sequence."""
+        self.events.append(("write", address, data, paired))
 
     def segment(self, kind, beats, last_at=None):
         """Add a segment; last_at lists the beat indices with in_last (default: the final beat)."""
@@ -73,17 +79,20 @@ def run(case):
     engine = pm.Engine(trace=False)
     inputs = []
     writes = []
+    errors = []
     for event in case.events:
         if event[0] == "write":
-            _, address, data = event
+            _, address, data, paired = event
             assert engine.write(address, data)
-            writes.append((len(inputs), address, data))
+            writes.append((len(inputs), address | (int(paired) << 31), data))
         else:
             _, kind, last, data = event
             inputs.append((kind, last, data))
             engine.push(kind, last, data)
-    reads = [(address, engine.read(address)) for address in READS]
-    return engine, inputs, writes, reads
+            if len(engine.passes) > len(errors):
+                errors.append(engine.error)
+    reads = [(address, engine.read(address)) for address in case.reads]
+    return engine, inputs, writes, reads, errors
 
 
 def check_against_float(case, engine, pass_data):
@@ -96,7 +105,7 @@ def check_against_float(case, engine, pass_data):
 
 
 def save(case, out):
-    engine, inputs, writes, reads = run(case)
+    engine, inputs, writes, reads, errors = run(case)
     check_against_float(case, engine, case.clean)
     if case.nan_masks is not None:
         masks = [p.nan_mask for p in engine.passes]
@@ -124,6 +133,11 @@ def save(case, out):
         for result in engine.passes:
             handle.write("%08X\n" % ((int(result.unspecified) << 16) | result.nan_mask))
         handle.write("FFFFFFFF\n")
+    if case.pass_errors:
+        with open(folder / "error.hex", "w") as handle:
+            for error in errors:
+                handle.write("%08X\n" % error)
+            handle.write("FFFFFFFF\n")
 
     lines = [case.description, ""]
     lines.append("Generated by tests/cases/gen_cases.py from the reference model in model/.")
@@ -137,6 +151,11 @@ def save(case, out):
         lines.append("%-5d %-5d %-9d %08X  %-8d %-13d %04X" % (index, result.count, result.out_rows, result.scale,
                                                               engine.pass_starts[index], 16 * result.out_rows,
                                                               result.nan_mask))
+    if any(sink != nm.FP32_NEG_INF for result in engine.passes for sink in result.sinks):
+        lines.append("")
+        lines.append("pass  SINK[0] to SINK[15] as copied at the pass start")
+        for index, result in enumerate(engine.passes):
+            lines.append("%-5d %s" % (index, " ".join("%08X" % sink for sink in result.sinks)))
     if case.notes:
         lines.append("")
         lines.append("input beat  event")
@@ -145,8 +164,8 @@ def save(case, out):
     lines.append("")
     lines.append("register reads after the last output beat")
     names = {pm.ADDR_ID: "ID", pm.ADDR_STATUS: "STATUS", pm.ADDR_ERROR: "ERROR", pm.ADDR_OUT_ROWS: "OUT_ROWS",
-             pm.ADDR_PASS_COUNT: "PASS_COUNT", pm.ADDR_TOKEN_COUNT: "TOKEN_COUNT", pm.ADDR_SCALE: "SCALE",
-             pm.ADDR_SINK: "SINK[0]", pm.ADDR_SINK + 60: "SINK[15]"}
+             pm.ADDR_PASS_COUNT: "PASS_COUNT", pm.ADDR_TOKEN_COUNT: "TOKEN_COUNT", pm.ADDR_SCALE: "SCALE"}
+    names.update({pm.ADDR_SINK + 4 * h: "SINK[%d]" % h for h in range(pm.HEADS)})
     for address, value in reads:
         lines.append("%-12s 0x%03X  %08X" % (names[address], address, value))
     (folder / "info.txt").write_text("\n".join(lines) + "\n")
@@ -372,13 +391,149 @@ def short_malformed():
                       "(N = 0), so pass 1 returns 16 beats with unspecified values and sets ERROR.FORMAT.", 3)
 
 
-CASES = (workload, small, passes, overlap, special, sequence, short_pass, short_malformed)
+SINK_FIXED = {"none": nm.FP32_NEG_INF, "inf": 0x7F800000, "nan": 0x7FC00000, "nan_low": 0xFF800001,
+              "nan_high": 0x7F800001, "nan_ones": 0xFFFFFFFF, "zero": 0x00000000, "minus_zero": 0x80000000,
+              "subnormal": 0x00000001, "minus_subnormal": 0x807FFFFF}
+SINK_ZERO = ("zero", "minus_zero", "subnormal", "minus_subnormal")
+SINK_INVALID = ("inf", "nan", "nan_low", "nan_high", "nan_ones")
+
+# outcome of each head in the three passes of the sink case
+SINK_PLANS = (
+    ("above", "equal", "inf", "nan", "nan_low", "above", "equal", "inf",
+     "far", "low", "nan_high", "equal", "minus_zero", "subnormal", "above", "inf"),
+    ("none", "above", "none", "equal", "below", "none", "far", "equal",
+     "zero", "above", "none", "low", "equal", "above", "below", "none"),
+    ("above", "equal", "below", "none", "far", "equal", "above", "none",
+     "inf", "below", "equal", "above", "below", "nan_ones", "minus_subnormal", "equal"),
+)
+# pipelined pairs ahead of pass 2: SCALE then the sink, or the sink then SCALE
+SINK_PAIRS = ((SCALE_HALF, 1, True), (SCALE_TWO, 6, False), (SCALE_QUARTER, 11, True), (SCALE_TENTH, 12, False))
+
+
+def sink_values(data, scale, plan):
+    """The sink of each head for its outcome, from the scores of the pass without sinks."""
+    trace = pm.compute_pass(*data, scale, 1, trace=True)
+    sinks = []
+    for h, outcome in enumerate(plan):
+        top = max(nm.fp32_value(s2) for s2 in trace.scaled_scores[h])
+        if outcome in SINK_FIXED:
+            sinks.append(SINK_FIXED[outcome])
+        elif outcome == "above":
+            sinks.append(nm.rne(top + Fraction(7, 4))[0])
+        elif outcome == "far":
+            sinks.append(nm.rne(top + 40)[0])
+        elif outcome == "below":
+            sinks.append(nm.rne(top - Fraction(33, 10))[0])
+        elif outcome == "equal":
+            sinks.append(nm.fp32_exact_integer(trace.tiles[-1].m[h]))
+        else:
+            sinks.append(nm.fp32_exact_integer(trace.tiles[0].m[h] - 127))
+    return sinks
+
+
+def check_sink_outcomes(data, scale, plan, sinks):
+    """Each head of the pass shows the outcome that its sink was chosen for, within float64 attention."""
+    plain = pm.compute_pass(*data, scale, 1)
+    result = pm.compute_pass(*data, scale, 1, trace=True, sinks=sinks)
+    compared = [h for h, outcome in enumerate(plan) if outcome not in SINK_INVALID + ("far",)]
+    floats = [nm.FP32_NEG_INF if outcome in SINK_INVALID else sink for outcome, sink in zip(plan, sinks)]
+    y, magnitude = ref.attention(ref.bf16_queries(data[0]), data[1], data[2], scale, floats)
+    error = np.abs(ref.bf16_results(result.results) - y)
+    assert np.all((error <= TOLERANCE * magnitude)[compared]), plan
+    for h, outcome in enumerate(plan):
+        results = list(result.results[h])
+        assert result.invalid[h] == (outcome in SINK_INVALID), (h, outcome)
+        if outcome in SINK_INVALID:
+            assert results == [nm.BF16_NAN] * len(results), (h, outcome)
+        elif outcome in ("none", "low"):
+            assert results == list(plain.results[h]), (h, outcome)
+        elif outcome not in SINK_ZERO:
+            assert results != list(plain.results[h]), (h, outcome)
+        if outcome in ("above", "far", "equal"):
+            m0 = result.start[h][0]
+            assert all(tile.m[h] == m0 for tile in result.tiles), (h, outcome)
+            assert all(tile.alpha[h] == 0 for tile in result.tiles), (h, outcome)
+        if outcome == "equal":
+            assert result.start[h] == (nm.fp32_ceil(sinks[h]), SCALE_ONE), h
+        if outcome == "far":
+            assert results == [0] * len(results), h
+        if outcome in SINK_ZERO:
+            assert result.start[h] == (0, SCALE_ONE), (h, outcome)
+
+
+def write_sinks(case, sinks, heads=range(pm.HEADS)):
+    for h in heads:
+        case.write(pm.ADDR_SINK + 4 * h, sinks[h])
+
+
+def sink():
+    case = Case("sink", "Sink logits of every head in three passes, OUT_ROWS 1. Pass 0 (N = 20, SCALE "
+                "log2(e)/sqrt(576)) has in each slice sinks above every s2, sinks equal to the running "
+                "maximum, +inf and NaN of both signs, and also a sink 40 above every s2 (results +0), one "
+                "127 below the first tile's maximum (results as without a sink), -0 and a subnormal. The "
+                "sinks of pass 1 (N = 40, three tiles, same SCALE) are written 44 beats into pass 0's T "
+                "segment, so pass 0 keeps its own; they hold -inf again for five heads, no +inf or NaN, "
+                "and sinks between the scores. The sinks of pass 2 (N = 12) are written 44 beats into pass "
+                "1's T segment, except those of heads 1, 6, 11 and 12, which are written 300 beats into "
+                "pass 1's W segment in pipelined pairs with SCALE (SCALE first for heads 1 and 11, the sink "
+                "first for heads 6 and 12), the last SCALE being 0.1. ERROR is cleared at the first T beat "
+                "of passes 1 and 2, and error.hex gives ERROR after each pass.")
+    case.pass_errors = True
+    case.reads = READS[:-2] + tuple(pm.ADDR_SINK + 4 * h for h in range(pm.HEADS))
+    data = [st.random_pass(6000, 20), st.random_pass(6001, 40), st.random_pass(6002, 12)]
+    scales = (SCALE_WORKLOAD, SCALE_WORKLOAD, SCALE_TENTH)
+    sinks = [sink_values(d, scale, plan) for d, scale, plan in zip(data, scales, SINK_PLANS)]
+    for d, scale, plan, values in zip(data, scales, SINK_PLANS, sinks):
+        check_sink_outcomes(d, scale, plan, values)
+    paired = {h for _, h, _ in SINK_PAIRS}
+
+    setup(case)
+    write_sinks(case, sinks[0])
+    q, t, w = pass_beats(data[0])
+    case.segment(pm.KIND_Q, q)
+    case.note("pass 0 T segment")
+    case.segment(pm.KIND_T, t[:44], last_at=[])
+    case.note("sinks of pass 1")
+    write_sinks(case, sinks[1])
+    case.segment(pm.KIND_T, t[44:])
+    case.segment(pm.KIND_W, w)
+
+    q, t, w = pass_beats(data[1])
+    case.segment(pm.KIND_Q, q)
+    case.note("pass 1 T segment, ERROR cleared")
+    case.write(pm.ADDR_ERROR, 0xF)
+    case.segment(pm.KIND_T, t[:44], last_at=[])
+    case.note("sinks of pass 2 but heads 1, 6, 11 and 12")
+    write_sinks(case, sinks[2], [h for h in range(pm.HEADS) if h not in paired])
+    case.segment(pm.KIND_T, t[44:])
+    case.segment(pm.KIND_W, w[:300], last_at=[])
+    case.note("pairs of SCALE and SINK")
+    for scale, h, scale_first in SINK_PAIRS:
+        writes = [(pm.ADDR_SCALE, scale), (pm.ADDR_SINK + 4 * h, sinks[2][h])]
+        if not scale_first:
+            writes.reverse()
+        case.write(*writes[0], paired=True)
+        case.write(*writes[1])
+    case.segment(pm.KIND_W, w[300:])
+
+    q, t, w = pass_beats(data[2])
+    case.segment(pm.KIND_Q, q)
+    case.note("pass 2 T segment, ERROR cleared")
+    case.write(pm.ADDR_ERROR, 0xF)
+    case.segment(pm.KIND_T, t)
+    case.segment(pm.KIND_W, w)
+    return case
+
+
+CASES = (workload, small, passes, overlap, special, sequence, short_pass, short_malformed, sink)
 
 
-def main(out=HERE):
-    """Write every case below out; python3 gen_cases.py [DIR] writes elsewhere for comparison."""
+def main(out=HERE, names=()):
+    """Write every case, or the named ones, below out; python3 gen_cases.py [DIR [CASE...]]."""
     total = 0
     for build in CASES:
+        if names and build.__name__ not in names:
+            continue
         case = build()
         engine, inputs = save(case, Path(out))
         total += len(inputs)
@@ -389,4 +544,4 @@ def main(out=HERE):
 
 
 if __name__ == "__main__":
-    main(sys.argv[1] if len(sys.argv) > 1 else HERE)
+    main(sys.argv[1] if len(sys.argv) > 1 else HERE, sys.argv[2:])
diff --git a/tests/cases/overlap/expect.hex b/tests/cases/overlap/expect.hex
index 1c9af6c..98d68a9 100644
--- a/tests/cases/overlap/expect.hex
+++ b/tests/cases/overlap/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000003
 00000014 00000010
 00000100 3D76384F
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/overlap/info.txt b/tests/cases/overlap/info.txt
index d3c3634..629b172 100644
--- a/tests/cases/overlap/info.txt
+++ b/tests/cases/overlap/info.txt
@@ -29,5 +29,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  00000003
 TOKEN_COUNT  0x014  00000010
 SCALE        0x100  3D76384F
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/passes/expect.hex b/tests/cases/passes/expect.hex
index 513a081..5b5c6a9 100644
--- a/tests/cases/passes/expect.hex
+++ b/tests/cases/passes/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000005
 00000014 00000021
 00000100 3DCCCCCD
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/passes/info.txt b/tests/cases/passes/info.txt
index ca53b25..33a31e2 100644
--- a/tests/cases/passes/info.txt
+++ b/tests/cases/passes/info.txt
@@ -20,5 +20,5 @@ OUT_ROWS     0x00C  00000002
 PASS_COUNT   0x010  00000005
 TOKEN_COUNT  0x014  00000021
 SCALE        0x100  3DCCCCCD
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/sequence/expect.hex b/tests/cases/sequence/expect.hex
index bb7904c..538a039 100644
--- a/tests/cases/sequence/expect.hex
+++ b/tests/cases/sequence/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000003
 00000014 00000002
 00000100 3DCCCCCD
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/sequence/info.txt b/tests/cases/sequence/info.txt
index 817f6b9..80f1f1f 100644
--- a/tests/cases/sequence/info.txt
+++ b/tests/cases/sequence/info.txt
@@ -33,5 +33,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  00000003
 TOKEN_COUNT  0x014  00000002
 SCALE        0x100  3DCCCCCD
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/short_malformed/expect.hex b/tests/cases/short_malformed/expect.hex
index a879ad0..af2350c 100644
--- a/tests/cases/short_malformed/expect.hex
+++ b/tests/cases/short_malformed/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000003
 00000014 00000005
 00000100 3D76384F
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/short_malformed/info.txt b/tests/cases/short_malformed/info.txt
index 50d30d6..0f8ad79 100644
--- a/tests/cases/short_malformed/info.txt
+++ b/tests/cases/short_malformed/info.txt
@@ -27,5 +27,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  00000003
 TOKEN_COUNT  0x014  00000005
 SCALE        0x100  3D76384F
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/short_pass/expect.hex b/tests/cases/short_pass/expect.hex
index 237511e..d9cdd69 100644
--- a/tests/cases/short_pass/expect.hex
+++ b/tests/cases/short_pass/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000003
 00000014 00000005
 00000100 3D76384F
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/short_pass/info.txt b/tests/cases/short_pass/info.txt
index 260462b..44e8f38 100644
--- a/tests/cases/short_pass/info.txt
+++ b/tests/cases/short_pass/info.txt
@@ -27,5 +27,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  00000003
 TOKEN_COUNT  0x014  00000005
 SCALE        0x100  3D76384F
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/small/expect.hex b/tests/cases/small/expect.hex
index b738a28..834bfb1 100644
--- a/tests/cases/small/expect.hex
+++ b/tests/cases/small/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000001
 00000014 00000003
 00000100 3D76384F
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/small/info.txt b/tests/cases/small/info.txt
index 580c927..a31e34d 100644
--- a/tests/cases/small/info.txt
+++ b/tests/cases/small/info.txt
@@ -16,5 +16,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  00000001
 TOKEN_COUNT  0x014  00000003
 SCALE        0x100  3D76384F
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/special/expect.hex b/tests/cases/special/expect.hex
index 08416d0..8a288c4 100644
--- a/tests/cases/special/expect.hex
+++ b/tests/cases/special/expect.hex
@@ -5,6 +5,6 @@
 00000010 0000000F
 00000014 00000010
 00000100 3F800000
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/special/info.txt b/tests/cases/special/info.txt
index 45202db..ebfcec4 100644
--- a/tests/cases/special/info.txt
+++ b/tests/cases/special/info.txt
@@ -30,5 +30,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  0000000F
 TOKEN_COUNT  0x014  00000010
 SCALE        0x100  3F800000
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
diff --git a/tests/cases/workload/expect.hex b/tests/cases/workload/expect.hex
index 3e836f2..0a7b1c3 100644
--- a/tests/cases/workload/expect.hex
+++ b/tests/cases/workload/expect.hex
@@ -5,6 +5,6 @@
 00000010 00000001
 00000014 00000410
 00000100 3D76384F
-00000140 00000000
-0000017C 00000000
+00000140 FF800000
+0000017C FF800000
 FFFFFFFF 00000000
diff --git a/tests/cases/workload/info.txt b/tests/cases/workload/info.txt
index 921fe54..39294f2 100644
--- a/tests/cases/workload/info.txt
+++ b/tests/cases/workload/info.txt
@@ -20,5 +20,5 @@ OUT_ROWS     0x00C  00000001
 PASS_COUNT   0x010  00000001
 TOKEN_COUNT  0x014  00000410
 SCALE        0x100  3D76384F
-SINK[0]      0x140  00000000
-SINK[15]     0x17C  00000000
+SINK[0]      0x140  FF800000
+SINK[15]     0x17C  FF800000
