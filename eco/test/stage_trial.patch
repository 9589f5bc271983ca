--- a/rtl/slice/prawn_softmax.sv
+++ b/rtl/slice/prawn_softmax.sv
@@ -37,6 +37,19 @@
 
   assign scale_write = win_valid && win_write && (win_addr == WIN_SCALE);
 
+  // trial words 4 to 7, read back through read_data
+  logic [31:0] trial_word [4];
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 4; i++) begin
+      if (!rst_n) begin
+        trial_word[i] <= '0;
+      end else if (win_valid && win_write && (win_addr == WIN_SINK + 4'(i))) begin
+        trial_word[i] <= win_wdata;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scale_register <= SCALE_RESET;
@@ -47,6 +60,8 @@
       end
       if (win_valid && (win_addr == WIN_SCALE)) begin
         read_data <= scale_register;
+      end else if (win_valid && (win_addr[3:2] == WIN_SINK[3:2])) begin
+        read_data <= trial_word[win_addr[1:0]];
       end else begin
         read_data <= '0;
       end
