module prawn_slice_ingress (
  input clk,
  input gclk,

  input rst_n,
  output logic rst_int_n,
  input wake,
  output logic wake_q,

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
  output logic bk_valid_q,
  output logic [1:0] bk_kind_q,
  output logic [255:0] bk_data_q,
  output logic [7:0] bk_scale_q,
  output logic [4:0] bk_block_q,
  output logic bk_second_q,
  output logic bk_token_valid_q,
  output logic bk_slot_q,
  output logic [1:0] bk_head_q,
  output logic bk_tile_last_q,
  output logic bk_pass_last_q,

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
  output logic bv_valid_q,
  output logic bv_pre_q,
  output logic [127:0] bv_data_q,
  output logic [7:0] bv_scale_q,
  output logic [7:0] bv_next_scale_q,
  output logic [3:0] bv_block_q,
  output logic [3:0] bv_token_q,
  output logic bv_token_valid_q,
  output logic bv_group_q,
  output logic bv_tile_first_q,
  output logic bv_tile_last_q,

  input ql_valid,
  input ql_kind,
  input [255:0] ql_data,
  input [7:0] ql_scale,
  input [1:0] ql_head,
  input [4:0] ql_block,
  input ql_slot,
  output logic ql_valid_q,
  output logic ql_kind_q,
  output logic [255:0] ql_data_q,
  output logic [7:0] ql_scale_q,
  output logic [1:0] ql_head_q,
  output logic [4:0] ql_block_q,
  output logic ql_slot_q,

  input cfg_valid,
  input cfg_write,
  input [3:0] cfg_addr,
  input [31:0] cfg_wdata,
  output logic cfg_valid_q,
  output logic cfg_write_q,
  output logic [3:0] cfg_addr_q,
  output logic [31:0] cfg_wdata_q,

  input ho_ready,
  output logic ho_ready_q
);

  // reset pin register, then the slice's own reset
  logic rst_pin_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_int_n <= rst_pin_q;
  end

  // free-running receivers
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      wake_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      wake_q <= wake;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // stream receivers behind the root gate
  always_ff @(posedge gclk) begin
    if (!rst_int_n) begin
      bk_valid_q <= 1'b0;
      bv_valid_q <= 1'b0;
      ql_valid_q <= 1'b0;
      ho_ready_q <= 1'b0;
    end else begin
      bk_valid_q <= bk_valid;
      bv_valid_q <= bv_valid;
      ql_valid_q <= ql_valid;
      ho_ready_q <= ho_ready;
    end
  end

  always_ff @(posedge gclk) begin
    bk_kind_q <= bk_kind;
    bk_data_q <= bk_data;
    bk_scale_q <= bk_scale;
    bk_block_q <= bk_block;
    bk_second_q <= bk_second;
    bk_token_valid_q <= bk_token_valid;
    bk_slot_q <= bk_slot;
    bk_head_q <= bk_head;
    bk_tile_last_q <= bk_tile_last;
    bk_pass_last_q <= bk_pass_last;
    bv_pre_q <= bv_pre;
    bv_data_q <= bv_data;
    bv_scale_q <= bv_scale;
    bv_next_scale_q <= bv_next_scale;
    bv_block_q <= bv_block;
    bv_token_q <= bv_token;
    bv_token_valid_q <= bv_token_valid;
    bv_group_q <= bv_group;
    bv_tile_first_q <= bv_tile_first;
    bv_tile_last_q <= bv_tile_last;
    ql_kind_q <= ql_kind;
    ql_data_q <= ql_data;
    ql_scale_q <= ql_scale;
    ql_head_q <= ql_head;
    ql_block_q <= ql_block;
    ql_slot_q <= ql_slot;
  end

endmodule
