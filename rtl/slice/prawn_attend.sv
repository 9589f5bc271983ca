module prawn_attend
  import prawn_pkg::*;
(
  input clk,
  input gclk,
  input rst_n,

  input ps_valid,
  input ps_slot,

  input sc_valid,
  input sc_token_valid,
  input sc_tile_last,
  input sc_pass_last,
  input [127:0] sc_score,
  input [3:0] sc_invalid,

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

  input win_valid,
  input win_write,
  input [3:0] win_addr,
  input [31:0] win_wdata,
  output [31:0] win_rdata,

  output nl_valid,
  output [1:0] nl_head,
  output [3:0] nl_block,
  output [255:0] nl_data,
  output [7:0] nl_scale,
  output nl_invalid,
  input nl_ready,

  output [3:0] norm_invalid,
  output value_ready,
  output norm_done,
  output [3:0] head_nan,
  output busy
);

  assign win_rdata = '0;
  assign nl_valid = 1'b0;
  assign nl_head = '0;
  assign nl_block = '0;
  assign nl_data = '0;
  assign nl_scale = '0;
  assign nl_invalid = 1'b0;
  assign norm_invalid = '0;
  assign value_ready = 1'b0;
  assign norm_done = 1'b0;
  assign head_nan = '0;
  assign busy = 1'b0;

endmodule
