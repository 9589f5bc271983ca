module prawn_slice #(
  parameter int LANES = prawn_pkg::LANES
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
  output cfg_rvalid,
  output [31:0] cfg_rdata,

  output ho_valid,
  output [15:0] ho_data,
  input ho_ready,

  output logic st_busy,
  output logic st_value_ready,
  output logic st_norm_done,
  output logic [3:0] st_nan,

  input scan_en,
  input [prawn_pkg::SLICE_CHAINS-1:0] scan_in,
  output [prawn_pkg::SLICE_CHAINS-1:0] scan_out
);

  import prawn_pkg::*;

  // root gate
  logic gclk;
  logic rst_int_n;
  logic wake_q;
  logic gate_enable;

  prawn_icg u_root_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // input registers
  logic r_bk_valid;
  logic [1:0] r_bk_kind;
  logic [255:0] r_bk_data;
  logic [7:0] r_bk_scale;
  logic [4:0] r_bk_block;
  logic r_bk_second;
  logic r_bk_token_valid;
  logic r_bk_slot;
  logic [1:0] r_bk_head;
  logic r_bk_tile_last;
  logic r_bk_pass_last;
  logic r_bv_valid;
  logic r_bv_pre;
  logic [127:0] r_bv_data;
  logic [7:0] r_bv_scale;
  logic [7:0] r_bv_next_scale;
  logic [3:0] r_bv_block;
  logic [3:0] r_bv_token;
  logic r_bv_token_valid;
  logic r_bv_group;
  logic r_bv_tile_first;
  logic r_bv_tile_last;
  logic r_ql_valid;
  logic r_ql_kind;
  logic [255:0] r_ql_data;
  logic [7:0] r_ql_scale;
  logic [1:0] r_ql_head;
  logic [4:0] r_ql_block;
  logic r_ql_slot;
  logic r_cfg_valid;
  logic r_cfg_write;
  logic [3:0] r_cfg_addr;
  logic [31:0] r_cfg_wdata;
  logic r_ho_ready;

  prawn_slice_ingress u_ingress (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .rst_int_n(rst_int_n),
    .wake(wake),
    .wake_q(wake_q),
    .bk_valid(bk_valid),
    .bk_kind(bk_kind),
    .bk_data(bk_data),
    .bk_scale(bk_scale),
    .bk_block(bk_block),
    .bk_second(bk_second),
    .bk_token_valid(bk_token_valid),
    .bk_slot(bk_slot),
    .bk_head(bk_head),
    .bk_tile_last(bk_tile_last),
    .bk_pass_last(bk_pass_last),
    .bk_valid_q(r_bk_valid),
    .bk_kind_q(r_bk_kind),
    .bk_data_q(r_bk_data),
    .bk_scale_q(r_bk_scale),
    .bk_block_q(r_bk_block),
    .bk_second_q(r_bk_second),
    .bk_token_valid_q(r_bk_token_valid),
    .bk_slot_q(r_bk_slot),
    .bk_head_q(r_bk_head),
    .bk_tile_last_q(r_bk_tile_last),
    .bk_pass_last_q(r_bk_pass_last),
    .bv_valid(bv_valid),
    .bv_pre(bv_pre),
    .bv_data(bv_data),
    .bv_scale(bv_scale),
    .bv_next_scale(bv_next_scale),
    .bv_block(bv_block),
    .bv_token(bv_token),
    .bv_token_valid(bv_token_valid),
    .bv_group(bv_group),
    .bv_tile_first(bv_tile_first),
    .bv_tile_last(bv_tile_last),
    .bv_valid_q(r_bv_valid),
    .bv_pre_q(r_bv_pre),
    .bv_data_q(r_bv_data),
    .bv_scale_q(r_bv_scale),
    .bv_next_scale_q(r_bv_next_scale),
    .bv_block_q(r_bv_block),
    .bv_token_q(r_bv_token),
    .bv_token_valid_q(r_bv_token_valid),
    .bv_group_q(r_bv_group),
    .bv_tile_first_q(r_bv_tile_first),
    .bv_tile_last_q(r_bv_tile_last),
    .ql_valid(ql_valid),
    .ql_kind(ql_kind),
    .ql_data(ql_data),
    .ql_scale(ql_scale),
    .ql_head(ql_head),
    .ql_block(ql_block),
    .ql_slot(ql_slot),
    .ql_valid_q(r_ql_valid),
    .ql_kind_q(r_ql_kind),
    .ql_data_q(r_ql_data),
    .ql_scale_q(r_ql_scale),
    .ql_head_q(r_ql_head),
    .ql_block_q(r_ql_block),
    .ql_slot_q(r_ql_slot),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_valid_q(r_cfg_valid),
    .cfg_write_q(r_cfg_write),
    .cfg_addr_q(r_cfg_addr),
    .cfg_wdata_q(r_cfg_wdata),
    .ho_ready(ho_ready),
    .ho_ready_q(r_ho_ready)
  );

  // register window
  logic win_valid;
  logic win_write;
  logic [3:0] win_addr;
  logic [31:0] win_wdata;
  logic [31:0] win_rdata;

  prawn_slice_regs u_regs (
    .clk(clk),
    .rst_n(rst_int_n),
    .cfg_valid(r_cfg_valid),
    .cfg_write(r_cfg_write),
    .cfg_addr(r_cfg_addr),
    .cfg_wdata(r_cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata)
  );

  // query loads and pass starts
  logic ps_valid;
  logic query_load;

  assign ps_valid = r_ql_valid && r_ql_kind;
  assign query_load = r_ql_valid && !r_ql_kind;

  // query store
  logic rd_valid;
  logic rd_weight;
  logic [1:0] rd_head;
  logic rd_slot;
  logic [4:0] rd_block;
  logic [1023:0] rd_data;
  logic [31:0] rd_scale;
  logic [3:0] rd_invalid;
  logic nl_valid;
  logic [1:0] nl_head;
  logic [3:0] nl_block;
  logic [255:0] nl_data;
  logic [7:0] nl_scale;
  logic nl_invalid;
  logic nl_ready;
  logic store_busy;

  prawn_query_store u_query_store (
    .clk(gclk),
    .rst_n(rst_int_n),
    .rd_valid(rd_valid),
    .rd_weight(rd_weight),
    .rd_head(rd_head),
    .rd_slot(rd_slot),
    .rd_block(rd_block),
    .rd_data(rd_data),
    .rd_scale(rd_scale),
    .rd_invalid(rd_invalid),
    .ql_valid(query_load),
    .ql_data(r_ql_data),
    .ql_scale(r_ql_scale),
    .ql_head(r_ql_head),
    .ql_block(r_ql_block),
    .ql_slot(r_ql_slot),
    .nl_valid(nl_valid),
    .nl_head(nl_head),
    .nl_block(nl_block),
    .nl_data(nl_data),
    .nl_scale(nl_scale),
    .nl_invalid(nl_invalid),
    .nl_ready(nl_ready),
    .busy(store_busy)
  );

  // score array
  logic sc_valid;
  logic sc_token_valid;
  logic sc_tile_last;
  logic sc_pass_last;
  logic [127:0] sc_score;
  logic [3:0] sc_invalid;
  logic row_valid;
  logic [31:0] row_sum;
  logic row_invalid;
  logic [1:0] row_head;
  logic score_busy;

  prawn_score_array #(
    .LANES(LANES)
  ) u_score (
    .clk(gclk),
    .rst_n(rst_int_n),
    .bk_valid(r_bk_valid),
    .bk_kind(r_bk_kind),
    .bk_data(r_bk_data),
    .bk_scale(r_bk_scale),
    .bk_block(r_bk_block),
    .bk_second(r_bk_second),
    .bk_token_valid(r_bk_token_valid),
    .bk_slot(r_bk_slot),
    .bk_head(r_bk_head),
    .bk_tile_last(r_bk_tile_last),
    .bk_pass_last(r_bk_pass_last),
    .rd_valid(rd_valid),
    .rd_weight(rd_weight),
    .rd_head(rd_head),
    .rd_slot(rd_slot),
    .rd_block(rd_block),
    .rd_data(rd_data),
    .rd_scale(rd_scale),
    .rd_invalid(rd_invalid),
    .sc_valid(sc_valid),
    .sc_token_valid(sc_token_valid),
    .sc_tile_last(sc_tile_last),
    .sc_pass_last(sc_pass_last),
    .sc_score(sc_score),
    .sc_invalid(sc_invalid),
    .row_valid(row_valid),
    .row_sum(row_sum),
    .row_invalid(row_invalid),
    .row_head(row_head),
    .busy(score_busy)
  );

  // softmax, value accumulation and normalization
  logic [3:0] norm_invalid;
  logic value_ready;
  logic norm_done;
  logic [3:0] head_nan;
  logic attend_busy;

  prawn_attend u_attend (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_int_n),
    .ps_valid(ps_valid),
    .ps_slot(r_ql_slot),
    .sc_valid(sc_valid),
    .sc_token_valid(sc_token_valid),
    .sc_tile_last(sc_tile_last),
    .sc_pass_last(sc_pass_last),
    .sc_score(sc_score),
    .sc_invalid(sc_invalid),
    .bv_valid(r_bv_valid),
    .bv_pre(r_bv_pre),
    .bv_data(r_bv_data),
    .bv_scale(r_bv_scale),
    .bv_next_scale(r_bv_next_scale),
    .bv_block(r_bv_block),
    .bv_token(r_bv_token),
    .bv_token_valid(r_bv_token_valid),
    .bv_group(r_bv_group),
    .bv_tile_first(r_bv_tile_first),
    .bv_tile_last(r_bv_tile_last),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata),
    .nl_valid(nl_valid),
    .nl_head(nl_head),
    .nl_block(nl_block),
    .nl_data(nl_data),
    .nl_scale(nl_scale),
    .nl_invalid(nl_invalid),
    .nl_ready(nl_ready),
    .norm_invalid(norm_invalid),
    .value_ready(value_ready),
    .norm_done(norm_done),
    .head_nan(head_nan),
    .busy(attend_busy)
  );

  // head outputs
  logic head_out_busy;

  prawn_head_out u_head_out (
    .clk(gclk),
    .rst_n(rst_int_n),
    .row_valid(row_valid),
    .row_sum(row_sum),
    .row_invalid(row_invalid),
    .row_head(row_head),
    .norm_invalid(norm_invalid),
    .ho_valid(ho_valid),
    .ho_data(ho_data),
    .ho_ready(r_ho_ready),
    .busy(head_out_busy)
  );

  // status
  logic work;

  assign work = r_bk_valid || r_bv_valid || r_ql_valid || store_busy || score_busy || attend_busy || head_out_busy;

  always_ff @(posedge gclk) begin
    if (!rst_int_n) begin
      st_busy <= 1'b0;
      st_value_ready <= 1'b0;
      st_norm_done <= 1'b0;
      st_nan <= '0;
    end else begin
      st_busy <= work;
      st_value_ready <= value_ready;
      st_norm_done <= norm_done;
      st_nan <= head_nan;
    end
  end

  // The status flops sit behind the gate, so it stays open until they have
  // taken their idle values.
  assign gate_enable = !rst_int_n || wake_q || work || st_busy || st_value_ready || st_norm_done;

  // chains are stitched in the layout
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
