// stands in for the slice in the spine bench: checks every beat that the
// spine sends and answers with the status pulses and W results
module prawn_slice
  import prawn_pkg::*;
  import prawn_spine_tb_pkg::*;
#(
  parameter int VALUE_DELAY = 40,
  parameter int NORM_DELAY = 30
) (
  input clk,
  input rst_n,
  input wake,
  input bk_valid,
  input [1:0] bk_kind,
  input [255:0] bk_data,
  input [7:0] bk_scale,
  input [4:0] bk_block,
  input bk_second,
  input bk_token_valid,
  input bk_slot,
  input [1:0] bk_head,
  input bk_tile_last,
  input bk_pass_last,
  input bv_valid,
  input bv_pre,
  input [127:0] bv_data,
  input [7:0] bv_scale,
  input [7:0] bv_next_scale,
  input [3:0] bv_block,
  input [3:0] bv_token,
  input bv_token_valid,
  input bv_group,
  input bv_tile_first,
  input bv_tile_last,
  input ql_valid,
  input ql_kind,
  input [255:0] ql_data,
  input [7:0] ql_scale,
  input [1:0] ql_head,
  input [4:0] ql_block,
  input ql_slot,
  input cfg_valid,
  input cfg_write,
  input [3:0] cfg_addr,
  input [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic ho_valid,
  output logic [15:0] ho_data,
  input ho_ready,
  output logic st_busy,
  output logic st_value_ready,
  output logic st_norm_done,
  output logic [3:0] st_nan,
  input scan_en,
  input [SLICE_CHAINS-1:0] scan_in,
  output [SLICE_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // the top passes no parameter, so the slice number comes from the instance path
  int INDEX;

  initial begin
    string path;
    path = $sformatf("%m");
    INDEX = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_slice_") begin
        INDEX = path.getc(i + 8) - "0";
      end
    end
    if (INDEX < 0) begin
      $fatal(1, "slice model outside u_slice_N: %s", path);
    end
  end
  assign st_busy = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL slice %0d at %0t: %s", INDEX, $time, message);
    end
  endtask

  // register window: answer three cycles after each access
  logic [2:0] cfg_pipe;

  always @(posedge clk) begin
    cfg_pipe <= {cfg_pipe[1:0], rst_n && cfg_valid};
    cfg_rvalid <= cfg_pipe[1];
    cfg_rdata <= '0;
  end

  // wake must lead every beat by two cycles
  logic wake_1;
  logic wake_2;

  always @(posedge clk) begin
    wake_1 <= wake;
    wake_2 <= wake_1;
    if (rst_n && (bk_valid || bv_valid || ql_valid) && !(wake && wake_1 && wake_2)) begin
      fail("beat without two cycles of wake");
    end
  end

  // query loads
  int query_pass = 0;
  int query_count = 0;
  int start_pass = 0;
  int key_pass = 0;
  int key_tile = 0;
  int key_beat = 0;
  longint key_last_cycle = 0;
  longint cycle = 0;
  bit started [MAX_PASSES];
  bit ql_slot_expected;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && ql_valid) begin
      if (ql_kind) begin
        if (ql_slot != 1'(start_pass)) begin
          fail("pass start names the wrong slot");
        end
        started[start_pass] = 1'b1;
        start_pass++;
      end else begin
        int head;
        int block;
        head = query_count / 18;
        block = query_count % 18;
        if (ql_head != 2'(head) || ql_block != 5'(block) || ql_slot != 1'(query_pass)) begin
          fail($sformatf("query block head %0d block %0d slot %0d, expected %0d %0d %0d", ql_head, ql_block, ql_slot, head, block, query_pass & 1));
        end
        query_count++;
        if (query_count == 72) begin
          query_count = 0;
          query_pass++;
        end
      end
    end
  end

  // key blocks: whole tiles, pairs of tokens block-interleaved, one block
  // every HEAD_GROUPS cycles inside a tile
  int value_ready_due [$];
  int value_ready_cycle [$];
  int norm_due [$];
  int weight_count = 0;
  int weight_pass = 0;
  int rows_received = 0;
  int results_sent = 0;
  int result_due [$];
  logic [15:0] result_data [$];
  int norm_pass = 0;

  always @(posedge clk) begin
    if (rst_n && bk_valid && bk_kind != BK_WEIGHT) begin
      int pair;
      int block;
      int second;
      int token;
      logic [255:0] beat;
      logic [255:0] scales;
      logic [255:0] data;
      logic valid;
      pair = key_beat / 36;
      block = (key_beat % 36) / 2;
      second = key_beat % 2;
      token = key_tile * 16 + pair * 2 + second;
      valid = token < pass_tokens[key_pass];
      if (!started[key_pass]) begin
        fail("key block before its pass start");
      end
      if (key_beat != 0 && cycle != key_last_cycle + HEAD_GROUPS) begin
        fail($sformatf("key block %0d of the tile %0d cycles after the one before, expected %0d",
                       key_beat, cycle - key_last_cycle, HEAD_GROUPS));
      end
      if (key_beat == 0 && key_tile > 1 && (key_tile + 2) * 16 < pass_tokens[key_pass]) begin
        key_tile_gaps += int'(cycle - key_last_cycle) - HEAD_GROUPS;
      end
      key_last_cycle = cycle;
      if (bk_block != 5'(block) || bk_second != 1'(second) || bk_token_valid != valid || bk_slot != 1'(key_pass)) begin
        fail($sformatf("key tags block %0d second %0d valid %0d slot %0d, expected %0d %0d %0d", bk_block, bk_second, bk_token_valid, bk_slot, block, second, valid));
      end
      if (bk_tile_last != (key_beat == 287)) begin
        fail("bk_tile_last");
      end
      if (bk_pass_last != ((key_tile + 1) * 16 >= pass_tokens[key_pass])) begin
        fail("bk_pass_last");
      end
      if (bk_kind != ((block < 16) ? BK_LATENT : BK_ROTARY)) begin
        fail("bk_kind");
      end
      if (valid) begin
        scales = token_beat(key_pass, token, 10);
        if (block < 16) begin
          beat = token_beat(key_pass, token, block / 2);
          data = {128'b0, (block % 2 == 1) ? beat[255:128] : beat[127:0]};
        end else begin
          data = token_beat(key_pass, token, block - 8);
        end
        if (bk_data != data || bk_scale != scales[8*block +: 8]) begin
          fail($sformatf("key data of token %0d block %0d", token, block));
        end
      end
      key_beat++;
      if (key_beat == 288) begin
        key_beat = 0;
        value_ready_due.push_back(int'(cycle) + VALUE_DELAY);
        if (bk_pass_last) begin
          key_tile = 0;
          key_pass++;
        end else begin
          key_tile++;
        end
      end
    end
  end

  // value beats: for each head group, 16 look-ahead beats, then 16 blocks of 16 slots
  localparam int SWEEP_BEATS = 16 + 16 * 16;

  int value_pass = 0;
  int value_tile = 0;
  int value_beat = 0;
  longint value_start = 0;

  always @(posedge clk) begin
    if (rst_n && bv_valid) begin
      int block;
      int slot;
      int token;
      logic pre;
      logic valid;
      logic [255:0] scales;
      logic [255:0] beat;
      logic [7:0] scale;
      logic [7:0] next_scale;
      int group;
      int sweep_beat;
      group = value_beat / SWEEP_BEATS;
      sweep_beat = value_beat % SWEEP_BEATS;
      pre = sweep_beat < 16;
      block = pre ? 0 : (sweep_beat - 16) / 16;
      slot = pre ? sweep_beat : (sweep_beat - 16) % 16;
      token = value_tile * 16 + slot;
      valid = token < pass_tokens[value_pass];
      scales = valid ? token_beat(value_pass, token, 10) : '0;
      scale = pre ? 8'd0 : scales[8*block +: 8];
      next_scale = pre ? scales[7:0] : ((block == 15) ? 8'd0 : scales[8*(block+1) +: 8]);
      if (value_beat == 0) begin
        int wait_cycles;
        value_start = cycle;
        if (value_ready_cycle.size() == 0) begin
          fail("value sweep before st_value_ready");
        end else begin
          wait_cycles = int'(cycle) - value_ready_cycle.pop_front();
          value_wait_min = wait_cycles < value_wait_min ? wait_cycles : value_wait_min;
          value_wait_max = wait_cycles > value_wait_max ? wait_cycles : value_wait_max;
        end
      end
      if (bv_pre != pre || (!pre && bv_block != 4'(block)) || bv_token != 4'(slot) || bv_token_valid != valid || bv_group != 1'(group)) begin
        fail($sformatf("value tags pre %0d block %0d token %0d valid %0d group %0d, expected %0d %0d %0d %0d %0d",
                       bv_pre, bv_block, bv_token, bv_token_valid, bv_group, pre, block, slot, valid, group));
      end
      if (bv_tile_first != (value_tile == 0) || bv_tile_last != ((value_tile + 1) * 16 >= pass_tokens[value_pass])) begin
        fail("value tile flags");
      end
      if (valid && (bv_next_scale != next_scale || (!pre && bv_scale != scale))) begin
        fail($sformatf("value scales of token %0d block %0d: %02x %02x, expected %02x %02x", token, block, bv_scale, bv_next_scale, scale, next_scale));
      end
      if (valid && !pre) begin
        beat = token_beat(value_pass, token, block / 2);
        if (bv_data != ((block % 2 == 1) ? beat[255:128] : beat[127:0])) begin
          fail($sformatf("value data of token %0d block %0d", token, block));
        end
      end
      value_beat++;
      if (value_beat == HEAD_GROUPS * SWEEP_BEATS) begin
        value_beat = 0;
        if (int'(cycle - value_start) + 1 > value_sweep_max) begin
          value_sweep_max = int'(cycle - value_start) + 1;
        end
        if (bv_tile_last) begin
          norm_due.push_back(int'(cycle) + NORM_DELAY);
          value_tile = 0;
          value_pass++;
        end else begin
          value_tile++;
        end
      end
    end
  end

  // status pulses
  always @(posedge clk) begin
    st_value_ready <= 1'b0;
    st_norm_done <= 1'b0;
    if (!rst_n) begin
      st_nan <= '0;
    end
    if (value_ready_due.size() != 0 && value_ready_due[0] <= int'(cycle)) begin
      void'(value_ready_due.pop_front());
      value_ready_cycle.push_back(int'(cycle) + 1);
      st_value_ready <= 1'b1;
    end
    if (norm_due.size() != 0 && norm_due[0] <= int'(cycle)) begin
      void'(norm_due.pop_front());
      st_norm_done <= 1'b1;
      st_nan <= nan_flags(norm_pass, INDEX);
      norm_pass++;
    end
  end

  // weight rows and their results
  always @(posedge clk) begin
    if (rst_n && bk_valid && bk_kind == BK_WEIGHT) begin
      int rows;
      int local_row;
      int head;
      int row;
      int block;
      logic [255:0] scales;
      rows = 16 * pass_rows[weight_pass];
      local_row = weight_count / 16;
      block = weight_count % 16;
      head = 4 * INDEX + local_row / rows;
      row = local_row % rows;
      scales = weight_beat(weight_pass, head * rows + row, 0);
      if (norm_pass <= weight_pass) begin
        fail("weight block before norm_done");
      end
      if (bk_head != 2'(local_row / rows) || bk_block != 5'(block)) begin
        fail($sformatf("weight tags head %0d block %0d, expected %0d %0d", bk_head, bk_block, local_row / rows, block));
      end
      if (bk_data != weight_beat(weight_pass, head * rows + row, block + 1) || bk_scale != scales[8*block +: 8]) begin
        fail($sformatf("weight data of head %0d row %0d block %0d: %h %02x, expected %h %02x", head, row, block, bk_data[31:0], bk_scale, weight_beat(weight_pass, head * rows + row, block + 1), scales[8*block +: 8]));
      end
      weight_count++;
      if (block == 15) begin
        rows_received++;
        if (rows_received - results_sent > 4) begin
          fail("more than four rows outstanding");
        end
        result_due.push_back(int'(cycle) + 8 + int'($urandom_range(0, 20)));
        result_data.push_back(result(weight_pass, head, row));
      end
      if (weight_count == 64 * rows) begin
        weight_count = 0;
        weight_pass++;
      end
    end
  end

  always @(posedge clk) begin
    ho_valid <= 1'b0;
    if (result_due.size() != 0 && result_due[0] <= int'(cycle)) begin
      void'(result_due.pop_front());
      ho_valid <= 1'b1;
      ho_data <= result_data.pop_front();
      results_sent++;
      if (!ho_ready) begin
        fail("ho_ready low");
      end
    end
  end

endmodule
