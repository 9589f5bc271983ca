module prawn_slice_port
  import prawn_pkg::*;
(
  input clk,
  input gclk,
  input rst_n,
  input rst_slice_n,
  input wake_request,

  input split_bk_valid,
  input [1:0] split_bk_kind,
  input [255:0] split_bk_data,
  input [7:0] split_bk_scale,
  input [4:0] split_bk_block,
  input split_bk_second,
  input split_bk_token_valid,
  input split_bk_slot,
  input [1:0] split_bk_head,
  input split_bk_tile_last,
  input split_bk_pass_last,

  input split_bv_valid,
  input split_bv_pre,
  input [127:0] split_bv_data,
  input [7:0] split_bv_scale,
  input [7:0] split_bv_next_scale,
  input [3:0] split_bv_block,
  input [3:0] split_bv_token,
  input split_bv_token_valid,
  input split_bv_group,
  input split_bv_tile_first,
  input split_bv_tile_last,

  input split_ql_valid,
  input split_ql_kind,
  input [255:0] split_ql_data,
  input [7:0] split_ql_scale,
  input [1:0] split_ql_head,
  input [4:0] split_ql_block,
  input split_ql_slot,

  input win_valid,
  input win_write,
  input [3:0] win_addr,
  input [31:0] win_wdata,
  output logic win_rvalid,
  output logic [31:0] win_rdata,

  output logic ho_valid_spine,
  output logic [15:0] ho_data_spine,
  output logic value_ready_spine,
  output logic norm_done_spine,
  output logic [3:0] nan_spine,

  output logic slice_rst_n,
  output logic wake,

  output logic bk_valid,
  output logic [1:0] bk_kind,
  output logic [255:0] bk_data,
  output logic [7:0] bk_scale,
  output logic [4:0] bk_block,
  output logic bk_second,
  output logic bk_token_valid,
  output logic bk_slot,
  output logic [1:0] bk_head,
  output logic bk_tile_last,
  output logic bk_pass_last,

  output logic bv_valid,
  output logic bv_pre,
  output logic [127:0] bv_data,
  output logic [7:0] bv_scale,
  output logic [7:0] bv_next_scale,
  output logic [3:0] bv_block,
  output logic [3:0] bv_token,
  output logic bv_token_valid,
  output logic bv_group,
  output logic bv_tile_first,
  output logic bv_tile_last,

  output logic ql_valid,
  output logic ql_kind,
  output logic [255:0] ql_data,
  output logic [7:0] ql_scale,
  output logic [1:0] ql_head,
  output logic [4:0] ql_block,
  output logic ql_slot,

  output logic cfg_valid,
  output logic cfg_write,
  output logic [3:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input cfg_rvalid,
  input [31:0] cfg_rdata,

  input ho_valid,
  input [15:0] ho_data,
  output logic ho_ready,

  input st_value_ready,
  input st_norm_done,
  input [3:0] st_nan,

  output active
);

  // reset stage, on the free-running clock and without a reset of its own
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_slice_n;
  end

  // wake, register window and output ready on the free-running clock
  // The spine counts the rows that it sends and buffers every result, so the
  // slice is never held back and ho_ready stays high out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
      cfg_valid <= 1'b0;
      ho_ready <= 1'b0;
      win_rvalid <= 1'b0;
      ho_valid_spine <= 1'b0;
      value_ready_spine <= 1'b0;
      norm_done_spine <= 1'b0;
    end else begin
      wake <= wake_request;
      cfg_valid <= win_valid;
      ho_ready <= 1'b1;
      win_rvalid <= cfg_rvalid;
      ho_valid_spine <= ho_valid;
      value_ready_spine <= st_value_ready;
      norm_done_spine <= st_norm_done;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      cfg_write <= win_write;
      cfg_addr <= win_addr;
      cfg_wdata <= win_wdata;
    end
    if (cfg_rvalid) begin
      win_rdata <= cfg_rdata;
    end
    if (ho_valid) begin
      ho_data_spine <= ho_data;
    end
    nan_spine <= st_nan;
  end

  // broadcast stage beside the slice
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bk_valid <= 1'b0;
      bv_valid <= 1'b0;
      ql_valid <= 1'b0;
    end else begin
      bk_valid <= split_bk_valid;
      bv_valid <= split_bv_valid;
      ql_valid <= split_ql_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (split_bk_valid) begin
      bk_kind <= split_bk_kind;
      bk_data <= split_bk_data;
      bk_scale <= split_bk_scale;
      bk_block <= split_bk_block;
      bk_second <= split_bk_second;
      bk_token_valid <= split_bk_token_valid;
      bk_slot <= split_bk_slot;
      bk_head <= split_bk_head;
      bk_tile_last <= split_bk_tile_last;
      bk_pass_last <= split_bk_pass_last;
    end
    if (split_bv_valid) begin
      bv_pre <= split_bv_pre;
      bv_data <= split_bv_data;
      bv_scale <= split_bv_scale;
      bv_next_scale <= split_bv_next_scale;
      bv_block <= split_bv_block;
      bv_token <= split_bv_token;
      bv_token_valid <= split_bv_token_valid;
      bv_group <= split_bv_group;
      bv_tile_first <= split_bv_tile_first;
      bv_tile_last <= split_bv_tile_last;
    end
    if (split_ql_valid) begin
      ql_kind <= split_ql_kind;
      ql_data <= split_ql_data;
      ql_scale <= split_ql_scale;
      ql_head <= split_ql_head;
      ql_block <= split_ql_block;
      ql_slot <= split_ql_slot;
    end
  end

  assign active = bk_valid || bv_valid || ql_valid;

endmodule
