module prawn_broadcast
  import prawn_pkg::*;
(
  input gclk,
  input rst_n,

  input kb_valid,
  input [1:0] kb_kind,
  input [255:0] kb_data,
  input [7:0] kb_scale,
  input [4:0] kb_block,
  input kb_second,
  input kb_token_valid,
  input kb_slot,
  input kb_tile_last,
  input kb_pass_last,

  input w_valid,
  input [255:0] w_data,
  input [7:0] w_scale,
  input [3:0] w_block,
  input [3:0] w_head,
  output w_take,

  input vb_valid,
  input vb_pre,
  input [127:0] vb_data,
  input [7:0] vb_scale,
  input [7:0] vb_next_scale,
  input [3:0] vb_block,
  input [3:0] vb_token,
  input vb_token_valid,
  input vb_group,
  input vb_tile_first,
  input vb_tile_last,

  input ql_valid,
  input ql_kind,
  input [255:0] ql_data,
  input [7:0] ql_scale,
  input [3:0] ql_head,
  input [4:0] ql_block,
  input ql_slot,

  output logic [3:0] bk_valid,
  output logic [2*2-1:0] bk_kind,
  output logic [2*256-1:0] bk_data,
  output logic [2*8-1:0] bk_scale,
  output logic [2*5-1:0] bk_block,
  output logic [1:0] bk_second,
  output logic [1:0] bk_token_valid,
  output logic [1:0] bk_slot,
  output logic [2*2-1:0] bk_head,
  output logic [1:0] bk_tile_last,
  output logic [1:0] bk_pass_last,

  output logic [3:0] bv_valid,
  output logic [1:0] bv_pre,
  output logic [2*128-1:0] bv_data,
  output logic [2*8-1:0] bv_scale,
  output logic [2*8-1:0] bv_next_scale,
  output logic [2*4-1:0] bv_block,
  output logic [2*4-1:0] bv_token,
  output logic [1:0] bv_token_valid,
  output logic [1:0] bv_group,
  output logic [1:0] bv_tile_first,
  output logic [1:0] bv_tile_last,

  output logic [3:0] ql_valid_slice,
  output logic [1:0] ql_kind_half,
  output logic [2*256-1:0] ql_data_half,
  output logic [2*8-1:0] ql_scale_half,
  output logic [2*2-1:0] ql_head_half,
  output logic [2*5-1:0] ql_block_half,
  output logic [1:0] ql_slot_half,

  output active
);

  // key blocks win the bk_ channel; weights only follow the last tile
  logic [3:0] bk_target;
  logic [3:0] w_target;
  logic [3:0] ql_target;

  assign w_take = w_valid && !kb_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      w_target[i] = w_head[3:2] == i[1:0];
      ql_target[i] = ql_valid && (ql_kind || (ql_head[3:2] == i[1:0]));
    end
  end

  assign bk_target = kb_valid ? 4'b1111 : (w_valid ? w_target : 4'b0000);

  // centre split, one copy for the south pair and one for the north pair
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bk_valid <= '0;
      bv_valid <= '0;
      ql_valid_slice <= '0;
    end else begin
      bk_valid <= bk_target;
      bv_valid <= {4{vb_valid}};
      ql_valid_slice <= ql_target;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic bk_load;
    logic bv_load;
    logic ql_load;

    assign bk_load = kb_valid || w_valid;
    assign bv_load = vb_valid;
    assign ql_load = ql_valid && (ql_kind || (ql_head[3] == h[0]));

    always_ff @(posedge gclk) begin
      if (bk_load) begin
        bk_kind[2*h +: 2] <= kb_valid ? kb_kind : BK_WEIGHT;
        bk_data[256*h +: 256] <= kb_valid ? kb_data : w_data;
        bk_scale[8*h +: 8] <= kb_valid ? kb_scale : w_scale;
        bk_block[5*h +: 5] <= kb_valid ? kb_block : {1'b0, w_block};
        bk_second[h] <= kb_valid && kb_second;
        bk_token_valid[h] <= kb_valid && kb_token_valid;
        bk_slot[h] <= kb_valid && kb_slot;
        bk_head[2*h +: 2] <= kb_valid ? 2'd0 : w_head[1:0];
        bk_tile_last[h] <= kb_valid && kb_tile_last;
        bk_pass_last[h] <= kb_valid && kb_pass_last;
      end
      if (bv_load) begin
        bv_pre[h] <= vb_pre;
        bv_data[128*h +: 128] <= vb_data;
        bv_scale[8*h +: 8] <= vb_scale;
        bv_next_scale[8*h +: 8] <= vb_next_scale;
        bv_block[4*h +: 4] <= vb_block;
        bv_token[4*h +: 4] <= vb_token;
        bv_token_valid[h] <= vb_token_valid;
        bv_group[h] <= vb_group;
        bv_tile_first[h] <= vb_tile_first;
        bv_tile_last[h] <= vb_tile_last;
      end
      if (ql_load) begin
        ql_kind_half[h] <= ql_kind;
        ql_data_half[256*h +: 256] <= ql_data;
        ql_scale_half[8*h +: 8] <= ql_scale;
        ql_head_half[2*h +: 2] <= ql_head[1:0];
        ql_block_half[5*h +: 5] <= ql_block;
        ql_slot_half[h] <= ql_slot;
      end
    end
  end

  assign active = (bk_valid != 4'd0) || (bv_valid != 4'd0) || (ql_valid_slice != 4'd0);

endmodule
