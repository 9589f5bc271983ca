module prawn_regs
  import prawn_pkg::*;
(
  input clk,
  input rst_n,
  input scan_en,

  input acc_valid,
  input [9:0] acc_addr,
  input acc_write,
  input [31:0] acc_wdata,
  output acc_ready,
  output acc_done,
  output [31:0] acc_rdata,

  output [3:0] cfg_out_rows,
  output [3:0] win_valid,
  output win_write,
  output [3:0] win_addr,
  output [31:0] win_wdata,
  input [3:0] win_rvalid,
  input [127:0] win_rdata,

  input st_busy,
  input st_q_ahead,
  input [15:0] st_pass_nan,
  input st_pass_done,
  input [31:0] st_token_count,
  input st_seq_err,
  input st_format_err,
  input st_nan_err
);

  // decode
  logic hit_id;
  logic hit_status;
  logic hit_error;
  logic hit_out_rows;
  logic hit_pass_count;
  logic hit_token_count;
  logic hit_scale;
  logic hit_sink;
  logic hit_window;

  assign hit_id = acc_addr == ADDR_ID[11:2];
  assign hit_status = acc_addr == ADDR_STATUS[11:2];
  assign hit_error = acc_addr == ADDR_ERROR[11:2];
  assign hit_out_rows = acc_addr == ADDR_OUT_ROWS[11:2];
  assign hit_pass_count = acc_addr == ADDR_PASS_COUNT[11:2];
  assign hit_token_count = acc_addr == ADDR_TOKEN_COUNT[11:2];
  assign hit_scale = acc_addr == ADDR_SCALE[11:2];
  assign hit_sink = acc_addr[9:4] == ADDR_SINK[11:6];
  assign hit_window = hit_scale | hit_sink;

  // clock gate, open while anything below can change
  logic window_busy;
  logic done_q;
  logic [3:0] win_valid_q;
  logic events;
  logic gate_en;
  logic gclk;

  assign events = st_pass_done | st_seq_err | st_format_err | st_nan_err;
  assign gate_en = !rst_n | acc_valid | window_busy | done_q | (|win_valid_q) | events;

  prawn_icg u_icg (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // configuration and status
  logic [3:0] out_rows_q;
  logic [3:0] error_q;
  logic [31:0] pass_count_q;
  logic [31:0] pass_count_next_q;
  logic [15:0] pass_nan_q;
  logic write_local;
  logic rows_legal;
  logic [3:0] error_clear;
  logic [3:0] error_set;

  assign write_local = acc_valid & acc_write & ~hit_window;
  assign rows_legal = acc_wdata[3:0] != 4'd0 && acc_wdata[3:0] <= 4'd8;
  assign error_clear = write_local && hit_error ? acc_wdata[3:0] : 4'd0;

  // a clear and an event in the same cycle leave the bit set, as the access is ordered first
  assign error_set[0] = st_seq_err;
  assign error_set[1] = st_format_err;
  assign error_set[2] = st_nan_err;
  assign error_set[3] = write_local & hit_out_rows & ~rows_legal;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_rows_q <= 4'd8;
      error_q <= 4'd0;
      pass_count_q <= 32'd0;
      pass_count_next_q <= 32'd1;
      pass_nan_q <= 16'd0;
    end else begin
      if (write_local && hit_out_rows && rows_legal) begin
        out_rows_q <= acc_wdata[3:0];
      end
      error_q <= (error_q & ~error_clear) | error_set;
      // the increment is kept ready, so that st_pass_done only selects it
      if (st_pass_done) begin
        pass_count_q <= pass_count_next_q;
        pass_count_next_q <= pass_count_next_q + 32'd1;
        pass_nan_q <= st_pass_nan;
      end
    end
  end

  assign cfg_out_rows = out_rows_q;

  // local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_status) begin
      local_rdata = {pass_nan_q, 14'd0, st_q_ahead, st_busy};
    end
    if (hit_error) begin
      local_rdata = {28'd0, error_q};
    end
    if (hit_out_rows) begin
      local_rdata = {28'd0, out_rows_q};
    end
    if (hit_pass_count) begin
      local_rdata = pass_count_q;
    end
    if (hit_token_count) begin
      local_rdata = st_token_count;
    end
  end

  // slice window
  // SCALE writes go to every slice and wait for all four answers, reads go
  // to slice 0; SINK[h] goes to slice h/4, word 4 + h%4
  logic [3:0] window_mask;
  logic [1:0] window_slice;
  logic [3:0] pending_q;
  logic [1:0] slice_q;
  logic win_write_q;
  logic [2:0] win_addr_q;
  logic [31:0] win_wdata_q;
  logic [31:0] rdata_q;
  logic [3:0] pending_next;
  logic [31:0] slice_rdata;

  assign window_slice = hit_sink ? acc_addr[3:2] : 2'd0;
  assign window_mask = hit_scale && acc_write ? 4'b1111 : 4'b0001 << window_slice;
  assign pending_next = pending_q & ~win_rvalid;
  assign window_busy = |pending_q;
  assign slice_rdata = win_rdata[32 * slice_q +: 32];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      win_valid_q <= 4'd0;
      pending_q <= 4'd0;
      done_q <= 1'b0;
    end else begin
      win_valid_q <= 4'd0;
      done_q <= 1'b0;
      if (acc_valid && hit_window) begin
        win_valid_q <= window_mask;
        pending_q <= window_mask;
      end else if (acc_valid) begin
        done_q <= 1'b1;
      end else if (window_busy) begin
        pending_q <= pending_next;
        done_q <= pending_next == 4'd0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (acc_valid && hit_window) begin
      slice_q <= window_slice;
      win_write_q <= acc_write;
      win_addr_q <= hit_sink ? WIN_SINK[2:0] | {1'b0, acc_addr[1:0]} : WIN_SCALE[2:0];
      win_wdata_q <= acc_wdata;
    end
    if (acc_valid && !hit_window) begin
      rdata_q <= local_rdata;
    end else if (window_busy && win_rvalid[slice_q]) begin
      rdata_q <= slice_rdata;
    end
  end

  assign acc_ready = ~window_busy & ~done_q;
  assign acc_done = done_q;
  assign acc_rdata = rdata_q;
  assign win_valid = win_valid_q;
  assign win_write = win_write_q;
  assign win_addr = {1'b0, win_addr_q};
  assign win_wdata = win_wdata_q;

endmodule
