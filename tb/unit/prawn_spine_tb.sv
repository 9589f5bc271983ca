module prawn_spine_tb;
  import prawn_pkg::*;
  import prawn_spine_tb_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [1:0] in_kind = '0;
  logic in_last = 1'b0;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_last;
  logic out_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  prawn_mla u_dut (.*);

  always #5 clk = ~clk;
  always #7 hclk = ~hclk;

  // register writes through the AHB-Lite slave
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    if (ahb_hresp) begin
      errors++;
      $display("FAIL write to %03x answered ERROR", address);
    end
  endtask

  // input beats
  typedef struct {
    logic [255:0] data;
    logic [1:0] kind;
    logic last;
    int token;
  } beat_t;

  beat_t beats [$];
  int gap_percent = 0;
  int stall_percent = 0;
  int passes = 0;
  int expected_seq = 0;
  int expected_format = 0;
  longint cycle = 0;
  longint token_cycle [2048];
  int measure_pass = -1;

  // a token is 18 blocks, scored once for every head group
  localparam int TOKEN_CYCLES = 18 * HEAD_GROUPS;

  task automatic add_q(input int pass, input bit bad_last = 1'b0);
    for (int h = 0; h < 16; h++) begin
      for (int j = 0; j < 36; j++) begin
        beats.push_back('{query_beat(pass, h, j), KIND_Q, bad_last ? (h == 2 && j == 7) : ((h == 15) && (j == 35)), -1});
      end
    end
  endtask

  task automatic add_t(input int pass, input int tokens, input int extra);
    int total;
    total = 11 * tokens + extra;
    for (int i = 0; i < total; i++) begin
      beats.push_back('{token_beat(pass, i / 11, i % 11), KIND_T, i == total - 1, (i % 11 == 0) ? i / 11 : -1});
    end
  endtask

  task automatic add_w(input int pass, input bit no_last = 1'b0);
    int rows;
    rows = 16 * pass_rows[pass];
    for (int r = 0; r < 16 * rows; r++) begin
      for (int b = 0; b < 17; b++) begin
        beats.push_back('{weight_beat(pass, r, b), KIND_W, !no_last && (r == 16 * rows - 1) && (b == 16), -1});
      end
    end
  endtask

  task automatic add_junk(input logic [1:0] kind, input int length);
    for (int i = 0; i < length; i++) begin
      beats.push_back('{mix(5000, i, kind), kind, i == length - 1, -1});
    end
  endtask

  // the source, always valid unless gaps are asked for
  int beat_pass = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      if (beats[0].token >= 0 && beats[0].kind == KIND_T && beat_pass == measure_pass) begin
        token_cycle[beats[0].token] = cycle;
      end
      void'(beats.pop_front());
    end
  end

  always @(negedge clk) begin
    if (!(in_valid && beats.size() != 0)) begin
      if (beats.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        in_valid = 1'b1;
      end else begin
        in_valid = 1'b0;
      end
    end
    if (beats.size() == 0) begin
      in_valid = 1'b0;
    end else begin
      in_data = beats[0].data;
      in_kind = beats[0].kind;
      in_last = beats[0].last;
    end
    out_ready = $urandom_range(0, 99) >= stall_percent;
  end

  // the third Q must pass at full rate
  int discard_stalls = 0;

  always @(posedge clk) begin
    if (u_dut.u_intake.port_valid == 1'b0 && in_valid && !in_ready && beats.size() != 0 && beats[0].kind == 2'd3) begin
      discard_stalls++;
    end
  end

  // broadcast latency: every key and value block that the slice's input
  // register takes must come from an SRAM read four edges earlier
  localparam int BROADCAST_EDGES = 4;
  logic [10:0] key_read [BROADCAST_EDGES + 1];
  logic [10:0] value_read [BROADCAST_EDGES + 1];
  logic [11*256-1:0] read_data [BROADCAST_EDGES + 1];
  int key_blocks_checked = 0;
  int value_blocks_checked = 0;

  always @(posedge clk) begin
    for (int e = BROADCAST_EDGES; e > 0; e--) begin
      key_read[e] <= key_read[e - 1];
      value_read[e] <= value_read[e - 1];
      read_data[e] <= read_data[e - 1];
    end
    key_read[0] <= u_dut.key_select;
    value_read[0] <= u_dut.value_issue ? u_dut.value_select : 11'd0;
    read_data[0] <= u_dut.tb_rdata;
  end

  for (genvar i = 0; i < 4; i++) begin : g_latency
    always @(posedge clk) begin
      logic [255:0] beat;
      logic [4:0] key_block;
      logic [3:0] value_block;
      int sram;
      key_block = u_dut.slice_bk_block[5*i +: 5];
      value_block = u_dut.slice_bv_block[4*i +: 4];
      if (rst_n && u_dut.slice_bk_valid[i] && u_dut.slice_bk_token_valid[i] && u_dut.slice_bk_kind[2*i +: 2] != BK_WEIGHT) begin
        // read_data[e] holds the data of the read in key_read[e + 1]
        sram = -1;
        for (int k = 0; k < 10; k++) begin
          if (key_read[BROADCAST_EDGES - 1][k] && (key_block >= 5'd16 ? k == 8 + int'(key_block) - 16 : k < 8)) begin
            sram = k;
          end
        end
        if (sram < 0) begin
          errors++;
          $display("FAIL slice %0d key block %0d at %0t: no SRAM read %0d edges earlier", i, key_block, $time, BROADCAST_EDGES);
        end else begin
          beat = read_data[BROADCAST_EDGES - 2][256*sram +: 256];
          if (u_dut.slice_bk_kind[2*i +: 2] == BK_LATENT) begin
            beat = {128'd0, key_block[0] ? beat[255:128] : beat[127:0]};
          end
          if (u_dut.slice_bk_data[256*i +: 256] != beat) begin
            errors++;
            $display("FAIL slice %0d key block %0d at %0t: data differs from the read %0d edges earlier", i, key_block, $time, BROADCAST_EDGES);
          end
          key_blocks_checked++;
        end
      end
      if (rst_n && u_dut.slice_bv_valid[i] && !u_dut.slice_bv_pre[i] && u_dut.slice_bv_token_valid[i]) begin
        sram = (int'(value_block) / 2 + int'(u_dut.slice_bv_token[4*i +: 4])) % 8;
        beat = read_data[BROADCAST_EDGES - 2][256*sram +: 256];
        if (!value_read[BROADCAST_EDGES - 1][sram]) begin
          errors++;
          $display("FAIL slice %0d value block %0d at %0t: no SRAM read %0d edges earlier", i, value_block, $time, BROADCAST_EDGES);
        end else if (u_dut.slice_bv_data[128*i +: 128] != (value_block[0] ? beat[255:128] : beat[127:0])) begin
          errors++;
          $display("FAIL slice %0d value block %0d at %0t: data differs from the read %0d edges earlier", i, value_block, $time, BROADCAST_EDGES);
        end
        value_blocks_checked++;
      end
    end
  end

  // output beats against the model's results
  int out_pass = 0;
  int out_beat = 0;
  int out_beats = 0;
  int nan_beats = 0;
  int seq_pulses = 0;
  int format_pulses = 0;
  int nan_pulses = 0;

  always @(posedge clk) begin
    if (u_dut.st_seq_err) seq_pulses++;
    if (u_dut.st_format_err) format_pulses++;
    if (u_dut.st_nan_err) nan_pulses++;
    if (out_valid && out_ready) begin
      int rows;
      int head;
      int first;
      logic [255:0] expected;
      logic nan;
      rows = 16 * pass_rows[out_pass];
      head = out_beat / pass_rows[out_pass];
      first = 16 * (out_beat % pass_rows[out_pass]);
      nan = 1'b0;
      for (int i = 0; i < 16; i++) begin
        expected[16*i +: 16] = result(out_pass, head, first + i);
        nan = nan || (expected[16*i +: 16] == 16'h7FC0);
      end
      nan_beats += int'(nan);
      if (out_data != expected) begin
        errors++;
        $display("FAIL output beat %0d of pass %0d", out_beat, out_pass);
      end
      if (out_last != (out_beat == 16 * pass_rows[out_pass] - 1)) begin
        errors++;
        $display("FAIL out_last on beat %0d of pass %0d", out_beat, out_pass);
      end
      out_beat++;
      out_beats++;
      if (out_beat == 16 * pass_rows[out_pass]) begin
        out_beat = 0;
        out_pass++;
      end
    end
  end

  // STATUS.NAN of each pass, as the register bank holds it
  int status_pass = 0;

  always @(posedge clk) begin
    if (u_dut.st_pass_done) begin
      fork
        begin
          logic [15:0] flags;
          int pass;
          pass = status_pass;
          status_pass++;
          @(posedge clk);
          #1;
          for (int s = 0; s < 4; s++) begin
            flags[4*s +: 4] = nan_flags(pass, s);
          end
          if (u_dut.u_control.u_regs.pass_nan_q != flags) begin
            errors++;
            $display("FAIL pass %0d STATUS.NAN %04x, expected %04x", pass, u_dut.u_control.u_regs.pass_nan_q, flags);
          end
        end
      join_none
    end
  end

  initial begin
    string test;
    int seed;
    int timeout;
    if (!$value$plusargs("test=%s", test)) test = "throughput";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    key_tile_gaps = 0;
    value_sweep_max = 0;
    value_wait_min = 1 << 30;
    value_wait_max = 0;
    errors = 0;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    while (!in_ready) @(negedge clk);
    // the AHB side holds its own copy of the main reset a few cycles longer
    repeat (20) @(posedge hclk);

    if (test == "throughput") begin
      // one pass of 1,040 tokens with the source always valid
      ahb_write(ADDR_OUT_ROWS, 32'd1);
      pass_rows[0] = 1;
      pass_tokens[0] = 1040;
      measure_pass = 0;
      add_q(0);
      add_t(0, 1040, 0);
      add_w(0);
      passes = 1;
    end else if (test == "sequence") begin
      // a T before any Q, overlap of the next Q, a third Q, a stray kind 3
      // and an early W; in_last misplaced in a Q, missing at the end of a W,
      // an incomplete last token, and OUT_ROWS changed inside a pass
      ahb_write(ADDR_OUT_ROWS, 32'd1);
      pass_rows[0] = 1;
      pass_rows[1] = 2;
      pass_rows[2] = 2;
      pass_tokens[0] = 40;
      pass_tokens[1] = 17;
      pass_tokens[2] = 1;
      add_junk(KIND_T, 30);
      add_q(0, 1'b1);
      add_q(1);
      add_junk(KIND_Q, 576);
      add_junk(2'd3, 5);
      add_junk(KIND_W, 3);
      expected_seq = 4;
      add_t(0, 40, 0);
      add_w(0);
      add_q(2);
      add_t(1, 17, 4);
      add_w(1, 1'b1);
      expected_format = 4;
      add_t(2, 1, 0);
      add_w(2);
      passes = 3;
      fork
        begin
          // inside pass 0, after its start, so only pass 1 sees it
          @(posedge u_dut.pass_start);
          repeat (50) @(posedge clk);
          ahb_write(ADDR_OUT_ROWS, 32'd2);
        end
      join_none
    end else if (test == "gaps") begin
      gap_percent = 30;
      stall_percent = 40;
      ahb_write(ADDR_OUT_ROWS, 32'd1);
      for (int p = 0; p < 3; p++) begin
        pass_rows[p] = 1;
      end
      pass_tokens[0] = 63;
      pass_tokens[1] = 16;
      pass_tokens[2] = 33;
      add_q(0);
      add_t(0, 63, 0);
      add_q(1);
      add_w(0);
      add_t(1, 16, 0);
      add_w(1);
      add_q(2);
      add_t(2, 33, 0);
      add_w(2);
      passes = 3;
    end else begin
      $fatal(1, "unknown test %s", test);
    end

    timeout = 0;
    while (out_pass < passes && timeout < 400000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (20) @(negedge clk);
    if (out_pass < passes) begin
      errors++;
      $display("FAIL time-out with %0d of %0d passes returned", out_pass, passes);
    end
    if (seq_pulses != expected_seq || format_pulses != expected_format) begin
      errors++;
      $display("FAIL %0d SEQ and %0d FORMAT pulses, expected %0d and %0d", seq_pulses, format_pulses, expected_seq, expected_format);
    end
    if (nan_pulses != nan_beats) begin
      errors++;
      $display("FAIL %0d NAN pulses for %0d beats with NaN", nan_pulses, nan_beats);
    end
    if (discard_stalls != 0) begin
      errors++;
      $display("FAIL a discarded segment was held back for %0d cycles", discard_stalls);
    end
    if (measure_pass >= 0) begin
      real token_cycles;
      token_cycles = real'(token_cycle[1024] - token_cycle[256]) / 768.0;
      $display("FIGURE token_cycles %0.3f", token_cycles);
      $display("FIGURE key_tile_gaps %0d", key_tile_gaps);
      $display("FIGURE value_sweep_cycles %0d", value_sweep_max);
      $display("FIGURE value_wait_cycles %0d to %0d", value_wait_min, value_wait_max);
      if (token_cycles > real'(TOKEN_CYCLES)) begin
        errors++;
        $display("FAIL intake slower than one token per %0d cycles", TOKEN_CYCLES);
      end
      if (key_tile_gaps != 0) begin
        errors++;
        $display("FAIL the score array waited %0d cycles between tiles", key_tile_gaps);
      end
    end
    if (key_blocks_checked == 0 || value_blocks_checked == 0) begin
      errors++;
      $display("FAIL no broadcast latency checked");
    end
    $display("broadcast latency: %0d key and %0d value blocks checked", key_blocks_checked, value_blocks_checked);
    $display("spine %s: %0d passes, %0d output beats checked", test, out_pass, out_beats);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
