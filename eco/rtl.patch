diff --git a/rtl/slice/prawn_softmax.sv b/rtl/slice/prawn_softmax.sv
index d68ea91..6f46c12 100644
--- a/rtl/slice/prawn_softmax.sv
+++ b/rtl/slice/prawn_softmax.sv
@@ -31,11 +31,23 @@ module prawn_softmax
 );
 
   // window registers, on the free-running clock
+  localparam logic [31:0] SINK_NONE = 32'hFF800000;
+
   logic [31:0] scale_register;
+  logic [31:0] sink_register [4];
   logic [31:0] read_data;
   logic scale_write;
+  logic [3:0] sink_write;
+  logic sink_read;
 
   assign scale_write = win_valid && win_write && (win_addr == WIN_SCALE);
+  assign sink_read = win_valid && (win_addr[3:2] == WIN_SINK[3:2]);
+
+  always_comb begin
+    for (int h = 0; h < 4; h++) begin
+      sink_write[h] = win_valid && win_write && (win_addr == WIN_SINK + 4'(h));
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -47,12 +59,26 @@ module prawn_softmax
       end
       if (win_valid && (win_addr == WIN_SCALE)) begin
         read_data <= scale_register;
+      end else if (sink_read) begin
+        read_data <= sink_register[win_addr[1:0]];
       end else begin
         read_data <= '0;
       end
     end
   end
 
+  // written with an enable only, so that synthesis gates their clock as it
+  // does for SCALE
+  always_ff @(posedge clk) begin
+    for (int h = 0; h < 4; h++) begin
+      if (!rst_n) begin
+        sink_register[h] <= SINK_NONE;
+      end else if (sink_write[h]) begin
+        sink_register[h] <= win_wdata;
+      end
+    end
+  end
+
   assign win_rdata = read_data;
 
   // pass start: copy SCALE and set the start values of m and l.
@@ -75,6 +101,19 @@ module prawn_softmax
 
   assign scale_bad = scale_check && (pass_scale[30:23] == 8'hFF);
 
+  // the sinks are copied into tile_max at the pass start, so a cycle later
+  // tile_max holds the pass's sink logits until the first tile's maximum
+  logic [31:0] sink_copy [4];
+  logic [3:0] sink_finite;
+  logic [3:0] sink_bad;
+  logic sink_start;
+
+  always_comb begin
+    for (int h = 0; h < 4; h++) begin
+      sink_copy[h] = sink_write[h] ? win_wdata : sink_register[h];
+    end
+  end
+
   // score queue: two tiles of 16 tokens x 4 heads in key order. the p engine
   // pops a token every four cycles, faster than the score array can push
   localparam int QUEUE = 32;
@@ -237,7 +276,8 @@ module prawn_softmax
     RAISE,
     SELECT,
     EXPONENT,
-    EPILOGUE
+    EPILOGUE,
+    PROLOGUE
   } state_t;
 
   state_t state;
@@ -337,7 +377,11 @@ module prawn_softmax
   assign maximum_head = 2'(count - 7'(MUL_LATENCY));
 
   always_ff @(posedge gclk) begin
-    if ((state == MAXIMUM) && (count >= 7'(MUL_LATENCY))) begin
+    if (ps_valid) begin
+      for (int h = 0; h < 4; h++) begin
+        tile_max[h] <= sink_copy[h];
+      end
+    end else if ((state == MAXIMUM) && (count >= 7'(MUL_LATENCY))) begin
       tile_max[maximum_head] <= scaled;
     end
     if (start) begin
@@ -345,6 +389,23 @@ module prawn_softmax
     end
   end
 
+  // -inf needs no start values and +inf or NaN flags the head
+  always_comb begin
+    for (int h = 0; h < 4; h++) begin
+      sink_finite[h] = tile_max[h][30:23] != 8'hFF;
+      sink_bad[h] = !sink_finite[h] && (tile_max[h] != SINK_NONE);
+    end
+  end
+
+  assign sink_start = scale_check && (sink_finite != 4'd0);
+
+  // the p engine is idle at a pass start, and no tile of the new pass is complete
+  always_ff @(posedge gclk) begin
+    if (rst_n && sink_start) begin
+      assert ((state == IDLE) && (tiles_queued == 2'd0));
+    end
+  end
+
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
       stats_read_select <= 1'b0;
@@ -407,6 +468,25 @@ module prawn_softmax
     end
   end
 
+  // prologue: the ceiling stages give m0 of every head, then the adder takes
+  // add(sink, -m0) of one head a cycle, each select from a flop of its own
+  logic prologue;
+  logic [3:0] sink_operand;
+  logic [3:0] start_load;
+  logic [31:0] sink_a;
+  logic [31:0] sink_b;
+
+  always_comb begin
+    sink_a = '0;
+    sink_b = '0;
+    for (int h = 0; h < 4; h++) begin
+      if (sink_operand[h]) begin
+        sink_a = tile_max[h];
+        sink_b = {!ceiling[h][31], ceiling[h][30:0]};
+      end
+    end
+  end
+
   // x = add(s2, -m_new), shared with the epilogue; the operands are
   // registered because the adder's alignment fills its first stage
   logic [31:0] add_a;
@@ -418,8 +498,10 @@ module prawn_softmax
   logic [31:0] epilogue_a;
   logic [31:0] epilogue_b;
 
+  // the prologue's operands enter on the epilogue's early leg, away from
+  // l_scaled, which is the latest input of the operand registers
   always_comb begin
-    if (state == EPILOGUE) begin
+    if ((state == EPILOGUE) || (state == PROLOGUE)) begin
       add_a = epilogue_a;
       add_b = epilogue_b;
     end else begin
@@ -433,6 +515,28 @@ module prawn_softmax
     operand_b <= add_b;
   end
 
+  // x0 of head h is in the adder at prologue count h, pm and xi of its l0
+  // leave the exp2 unit at count 8 + h
+  localparam int START_COUNT = RESULT + EXP_LATENCY;
+
+  always_ff @(posedge gclk) begin
+    if (!rst_n) begin
+      prologue <= 1'b0;
+      sink_operand <= '0;
+      start_load <= '0;
+    end else begin
+      if (sink_start) begin
+        prologue <= 1'b1;
+      end else if (state == RAISE) begin
+        prologue <= 1'b0;
+      end
+      sink_operand <= {sink_operand[2:0], prologue && (state == RAISE)};
+      for (int h = 0; h < 4; h++) begin
+        start_load[h] <= (state == PROLOGUE) && (count == 7'(START_COUNT - 1 + h)) && sink_finite[h];
+      end
+    end
+  end
+
   prawn_fp32_add #(.STAGES(ADD_LATENCY)) u_add (
     .clk(gclk),
     .a(operand_a),
@@ -575,14 +679,24 @@ module prawn_softmax
 
   always_comb begin
     if (count < 7'd4) begin
-      epilogue_a = m[epilogue_head];
-      epilogue_b = {!m_new[epilogue_head][31], m_new[epilogue_head][30:0]};
+      if (sink_operand != 4'd0) begin
+        epilogue_a = sink_a;
+        epilogue_b = sink_b;
+      end else begin
+        epilogue_a = m[epilogue_head];
+        epilogue_b = {!m_new[epilogue_head][31], m_new[epilogue_head][30:0]};
+      end
     end else begin
       epilogue_a = l_scaled;
       epilogue_b = sum_value[epilogue_head];
     end
   end
 
+  // l0 = pm x 2^(xi - 15) with xi at -1 or 0 and pm at 2^15 or more
+  logic [31:0] start_weight;
+
+  assign start_weight = {1'b0, 7'b0111111, !xi[5], pm[14:0], 8'd0};
+
   logic [1:0] result_head;
   logic epilogue_alpha_result;
   logic epilogue_l_result;
@@ -621,6 +735,13 @@ module prawn_softmax
         m[h] <= m_new[h];
         l[h] <= l_new[h];
       end
+    end else begin
+      for (int h = 0; h < 4; h++) begin
+        if (start_load[h]) begin
+          m[h] <= ceiling[h];
+          l[h] <= start_weight;
+        end
+      end
     end
   end
 
@@ -640,7 +761,9 @@ module prawn_softmax
       case (state)
         IDLE: begin
           count <= '0;
-          if (start) begin
+          if (sink_start) begin
+            state <= CEILING;
+          end else if (start) begin
             state <= MAXIMUM;
           end
         end
@@ -653,7 +776,12 @@ module prawn_softmax
           state <= RAISE;
         end
         RAISE: begin
-          state <= SELECT;
+          if (prologue) begin
+            count <= '0;
+            state <= PROLOGUE;
+          end else begin
+            state <= SELECT;
+          end
         end
         SELECT: begin
           count <= '0;
@@ -670,8 +798,10 @@ module prawn_softmax
             state <= IDLE;
           end
         end
-        default: begin
-          state <= IDLE;
+        PROLOGUE: begin
+          if (count == 7'(START_COUNT + 3)) begin
+            state <= IDLE;
+          end
         end
       endcase
     end
@@ -687,6 +817,8 @@ module prawn_softmax
       flags <= '0;
       if (scale_bad) begin
         flags <= 4'hF;
+      end else if (scale_check) begin
+        flags <= sink_bad;
       end
       if (scaled_valid && scaled_token_valid && scaled_ovf) begin
         flags[scaled_head] <= 1'b1;
@@ -705,6 +837,6 @@ module prawn_softmax
 
   assign flag_set = flags;
   assign value_ready = p_commit;
-  assign busy = (state != IDLE) || (queue_count != 6'd0) || (p_full != 2'd0);
+  assign busy = (state != IDLE) || (queue_count != 6'd0) || (p_full != 2'd0) || sink_start;
 
 endmodule
