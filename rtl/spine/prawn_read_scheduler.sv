module prawn_read_scheduler
  import prawn_pkg::*;
(
  input clk,
  input gclk,
  input gclk_scale,
  input rst_n,

  input close_valid,
  input [4:0] close_count,
  input close_first,
  input close_last,
  input close_slot,
  input tile_alloc,
  output tile_free,
  input start_sent,
  input rows_idle,
  input [3:0] value_ready,

  output logic [10:0] key_select,
  output [5:0] key_addr,
  output logic [10:0] value_select,
  output value_issue,
  output [5:0] value_addr,
  input [11*256-1:0] rdata,

  output kb_valid,
  output [1:0] kb_kind,
  output [255:0] kb_data,
  output [7:0] kb_scale,
  output [4:0] kb_block,
  output kb_second,
  output kb_token_valid,
  output kb_slot,
  output kb_tile_last,
  output kb_pass_last,

  output logic vb_valid,
  output logic vb_pre,
  output logic [127:0] vb_data,
  output logic [7:0] vb_scale,
  output logic [7:0] vb_next_scale,
  output logic [3:0] vb_block,
  output logic [3:0] vb_token,
  output logic vb_token_valid,
  output logic vb_group,
  output logic vb_tile_first,
  output logic vb_tile_last,

  output key_idle,
  output busy,
  output gate_en,
  output scale_gate_en
);

  // tile descriptors, written when a tile's last beat is in the buffer
  logic [4:0] desc_count [4];
  logic desc_first [4];
  logic desc_last [4];
  logic desc_slot [4];
  logic [1:0] close_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_ptr <= '0;
    end else if (close_valid) begin
      close_ptr <= close_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      desc_count[close_ptr] <= close_count;
      desc_first[close_ptr] <= close_first;
      desc_last[close_ptr] <= close_last;
      desc_slot[close_ptr] <= close_slot;
    end
  end

  // key stream state: 8 pairs of 36 blocks a tile
  // A block is issued every HEAD_GROUPS cycles, because the score array
  // scores each block once for every head group.
  localparam logic PHASE_LAST = 1'(HEAD_GROUPS - 1);

  logic k_active;
  logic [1:0] k_tile;
  logic [2:0] k_pair;
  logic [5:0] k_step;
  logic k_phase;
  logic [4:0] k_count;
  logic k_last;
  logic k_slot;
  logic [2:0] closed_pending;
  logic [1:0] starts_pending;

  logic k_issue;
  logic k_advance;
  logic k_block_last;
  logic k_tile_end;
  logic [1:0] k_start_tile;
  logic k_start;

  assign k_issue = k_active && (k_phase == 1'b0);
  assign k_advance = k_phase == PHASE_LAST;
  assign k_block_last = (k_pair == 3'd7) && (k_step == 6'd35);
  assign k_tile_end = k_active && k_block_last && k_advance;
  assign k_start_tile = k_active ? k_tile + 2'd1 : k_tile;
  // A pass's first tile waits for its pass start and for the score arrays to
  // finish every weight row before it, since a slice's accumulator takes a
  // key block before a row value that arrives in the same cycle.
  assign k_start = (!k_active || k_tile_end) && (closed_pending != 3'd0) && (!desc_first[k_start_tile] || ((starts_pending != 2'd0) && rows_idle));

  logic k_active_next;
  logic [1:0] k_tile_next;
  logic [2:0] k_pair_next;
  logic [5:0] k_step_next;
  logic k_phase_next;
  logic [4:0] k_count_next;

  always_comb begin
    k_active_next = k_active;
    k_tile_next = k_tile;
    k_pair_next = k_pair;
    k_step_next = k_step;
    k_phase_next = k_phase;
    k_count_next = k_count;
    if (k_start) begin
      k_active_next = 1'b1;
      k_tile_next = k_start_tile;
      k_pair_next = '0;
      k_step_next = '0;
      k_phase_next = 1'b0;
      k_count_next = desc_count[k_start_tile];
    end else if (k_tile_end) begin
      k_active_next = 1'b0;
      k_tile_next = k_tile + 2'd1;
    end else if (k_active) begin
      k_phase_next = !k_advance;
      if (k_advance && (k_step == 6'd35)) begin
        k_step_next = '0;
        k_pair_next = k_pair + 3'd1;
      end else begin
        k_step_next = k_step + {5'b0, k_advance};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_active <= 1'b0;
      k_tile <= '0;
      k_pair <= '0;
      k_step <= '0;
      k_phase <= 1'b0;
      k_count <= '0;
      key_select <= '0;
      closed_pending <= '0;
      starts_pending <= '0;
    end else begin
      k_active <= k_active_next;
      k_tile <= k_tile_next;
      k_pair <= k_pair_next;
      k_step <= k_step_next;
      k_phase <= k_phase_next;
      k_count <= k_count_next;
      key_select <= key_decode(k_active_next && (k_phase_next == 1'b0), k_pair_next, k_step_next, k_count_next);
      closed_pending <= closed_pending + {2'b0, close_valid} - {2'b0, k_start};
      starts_pending <= starts_pending + {1'b0, start_sent} - {1'b0, k_start && desc_first[k_start_tile]};
    end
  end

  always_ff @(posedge clk) begin
    if (k_start) begin
      k_last <= desc_last[k_start_tile];
      k_slot <= desc_slot[k_start_tile];
    end
  end

  assign key_addr = {k_tile, k_pair, k_step[0]};

  // value stream state: for each head group, 16 look-ahead beats, then
  // 16 blocks of 16 slots
  localparam logic GROUP_LAST = 1'(HEAD_GROUPS - 1);

  logic v_active;
  logic v_pre;
  logic v_group;
  logic [1:0] v_tile;
  logic [3:0] v_block;
  logic [3:0] v_token;
  logic [4:0] v_count;
  logic v_first;
  logic v_last;
  logic [2:0] ready_pending [4];
  logic [2:0] tiles_used;

  logic v_sweep_end;
  logic v_end;
  logic v_all_ready;
  logic [1:0] v_start_tile;
  logic v_start;

  assign value_issue = v_active && ((value_select & key_select) == 11'd0);
  assign v_sweep_end = value_issue && !v_pre && (v_block == 4'd15) && (v_token == 4'd15);
  assign v_end = v_sweep_end && (v_group == GROUP_LAST);
  assign v_all_ready = (ready_pending[0] != 3'd0) && (ready_pending[1] != 3'd0) && (ready_pending[2] != 3'd0) && (ready_pending[3] != 3'd0);
  assign v_start_tile = v_active ? v_tile + 2'd1 : v_tile;
  assign v_start = (!v_active || v_end) && v_all_ready;

  logic v_active_next;
  logic v_pre_next;
  logic v_group_next;
  logic [1:0] v_tile_next;
  logic [3:0] v_block_next;
  logic [3:0] v_token_next;
  logic [4:0] v_count_next;

  always_comb begin
    v_active_next = v_active;
    v_pre_next = v_pre;
    v_group_next = v_group;
    v_tile_next = v_tile;
    v_block_next = v_block;
    v_token_next = v_token;
    v_count_next = v_count;
    if (v_start) begin
      v_active_next = 1'b1;
      v_pre_next = 1'b1;
      v_group_next = 1'b0;
      v_tile_next = v_start_tile;
      v_block_next = '0;
      v_token_next = '0;
      v_count_next = desc_count[v_start_tile];
    end else if (v_end) begin
      v_active_next = 1'b0;
      v_tile_next = v_tile + 2'd1;
    end else if (value_issue) begin
      v_token_next = v_token + 4'd1;
      if (v_token == 4'd15) begin
        if (v_pre) begin
          v_pre_next = 1'b0;
        end else begin
          v_block_next = v_block + 4'd1;
          v_pre_next = v_block == 4'd15;
          v_group_next = v_group || (v_block == 4'd15);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_active <= 1'b0;
      v_pre <= 1'b0;
      v_group <= 1'b0;
      v_tile <= '0;
      v_block <= '0;
      v_token <= '0;
      v_count <= '0;
      value_select <= '0;
      tiles_used <= '0;
      for (int i = 0; i < 4; i++) begin
        ready_pending[i] <= '0;
      end
    end else begin
      v_active <= v_active_next;
      v_pre <= v_pre_next;
      v_group <= v_group_next;
      v_tile <= v_tile_next;
      v_block <= v_block_next;
      v_token <= v_token_next;
      v_count <= v_count_next;
      value_select <= value_decode(v_active_next, v_pre_next, v_block_next[3:1], v_token_next, v_count_next);
      tiles_used <= tiles_used + {2'b0, tile_alloc} - {2'b0, v_end};
      for (int i = 0; i < 4; i++) begin
        ready_pending[i] <= ready_pending[i] + {2'b0, value_ready[i]} - {2'b0, v_start};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_start) begin
      v_first <= desc_first[v_start_tile];
      v_last <= desc_last[v_start_tile];
    end
  end

  assign value_addr = {v_tile, v_token};
  assign tile_free = tiles_used != 3'd4;

  // key read register
  // A latent beat is read again for its second block, so every key block
  // reaches the slices four edges after its own SRAM read.
  logic k0_valid;
  logic [4:0] k0_block;
  logic k0_second;
  logic k0_token_valid;
  logic k0_scales;
  logic [9:0] k0_source;
  logic k0_slot;
  logic k0_tile_last;
  logic k0_pass_last;

  logic [4:0] k_block;
  logic [3:0] k_token;
  logic k_token_valid;

  assign k_block = k_step[5:1];
  assign k_token = {k_pair, k_step[0]};
  assign k_token_valid = {1'b0, k_token} < k_count;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      k0_valid <= 1'b0;
    end else begin
      k0_valid <= k_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (k_issue) begin
      k0_block <= k_block;
      k0_second <= k_step[0];
      k0_token_valid <= k_token_valid;
      k0_scales <= k_block == 5'd0;
      k0_source <= key_select[9:0];
      k0_slot <= k_slot;
      k0_tile_last <= k_block_last;
      k0_pass_last <= k_last;
    end
  end

  logic [255:0] key_rdata;

  always_comb begin
    key_rdata = '0;
    for (int i = 0; i < 10; i++) begin
      key_rdata = key_rdata | (rdata[256*i +: 256] & {256{k0_source[i]}});
    end
  end

  logic [255:0] read_beat;
  logic [143:0] read_scales [2];
  logic k1_valid;
  logic [4:0] k1_block;
  logic k1_second;
  logic k1_token_valid;
  logic k1_slot;
  logic k1_tile_last;
  logic k1_pass_last;

  always_ff @(posedge gclk) begin
    if (k0_valid) begin
      read_beat <= k0_token_valid ? key_rdata : '0;
    end
    if (k0_valid && k0_scales) begin
      read_scales[k0_second] <= k0_token_valid ? rdata[256*10 +: 144] : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= k0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (k0_valid) begin
      k1_block <= k0_block;
      k1_second <= k0_second;
      k1_token_valid <= k0_token_valid;
      k1_slot <= k0_slot;
      k1_tile_last <= k0_tile_last;
      k1_pass_last <= k0_pass_last;
    end
  end

  // key block, registered by the centre split
  logic [255:0] k1_beat;

  assign k1_beat = read_beat;
  assign kb_valid = k1_valid;
  assign kb_kind = k1_block[4] ? BK_ROTARY : BK_LATENT;
  assign kb_data = k1_block[4] ? k1_beat : {128'b0, (k1_block[0] ? k1_beat[255:128] : k1_beat[127:0])};
  assign kb_scale = read_scales[k1_second][{k1_block, 3'b0} +: 8];
  assign kb_block = k1_block;
  assign kb_second = k1_second;
  assign kb_token_valid = k1_token_valid;
  assign kb_slot = k1_slot;
  assign kb_tile_last = k1_tile_last;
  assign kb_pass_last = k1_pass_last;

  // latent scales of the tile, filled by each look-ahead sweep
  // A sweep shifts the array empty, so TB10 is read again for the next head
  // group rather than holding a second copy of the scales.
  // Columns shift down by one after each block, so that column 0 holds
  // ks(t, b) and column 1 holds ks(t, b + 1).
  logic [127:0] scale_row [16];
  logic scale_shift;
  logic v0_valid;
  logic v0_pre;
  logic v0_group;
  logic [3:0] v0_block;
  logic [3:0] v0_token;
  logic v0_token_valid;
  logic [7:0] v0_source;
  logic v0_first;
  logic v0_last;
  logic [7:0] v0_scale;
  logic [7:0] v0_next_scale;
  logic scale_fill;

  assign scale_shift = value_issue && !v_pre && (v_token == 4'd15);
  assign scale_fill = v0_valid && v0_pre;

  always_ff @(posedge gclk_scale) begin
    for (int t = 0; t < 16; t++) begin
      if (scale_shift) begin
        scale_row[t] <= {8'd0, scale_row[t][127:8]};
      end else if (scale_fill && (v0_token == t[3:0])) begin
        scale_row[t] <= v0_token_valid ? rdata[256*10 +: 128] : '0;
      end
    end
  end

  // value read register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      v0_valid <= 1'b0;
    end else begin
      v0_valid <= value_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (value_issue) begin
      v0_pre <= v_pre;
      v0_group <= v_group;
      v0_block <= v_block;
      v0_token <= v_token;
      v0_token_valid <= {1'b0, v_token} < v_count;
      v0_source <= value_select[7:0];
      v0_first <= v_first;
      v0_last <= v_last;
      v0_scale <= scale_row[v_token][7:0];
      v0_next_scale <= scale_row[v_token][15:8];
    end
  end

  logic [255:0] value_rdata;

  always_comb begin
    value_rdata = '0;
    for (int i = 0; i < 8; i++) begin
      value_rdata = value_rdata | (rdata[256*i +: 256] & {256{v0_source[i]}});
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vb_valid <= 1'b0;
    end else begin
      vb_valid <= v0_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (v0_valid) begin
      vb_pre <= v0_pre;
      vb_data <= (v0_pre || !v0_token_valid) ? 128'd0 : (v0_block[0] ? value_rdata[255:128] : value_rdata[127:0]);
      vb_scale <= v0_pre ? 8'd0 : v0_scale;
      vb_next_scale <= v0_pre ? (v0_token_valid ? rdata[256*10 +: 8] : 8'd0) : v0_next_scale;
      vb_block <= v0_block;
      vb_token <= v0_token;
      vb_token_valid <= v0_token_valid;
      vb_group <= v0_group;
      vb_tile_first <= v0_first;
      vb_tile_last <= v0_last;
    end
  end

  assign key_idle = !k_active && !k0_valid && !k1_valid;
  assign busy = (tiles_used != 3'd0) || k0_valid || k1_valid || v0_valid || vb_valid;
  assign gate_en = !rst_n || k_active || v_active || k0_valid || k1_valid || v0_valid || vb_valid;
  assign scale_gate_en = !rst_n || scale_shift || scale_fill;

  // SRAMs that one beat of each stream reads
  function automatic logic [10:0] key_decode(input logic active, input logic [2:0] pair, input logic [5:0] step, input logic [4:0] count);
    logic [4:0] block;
    logic [3:0] token;
    logic [2:0] latent;
    logic [10:0] select;
    block = step[5:1];
    token = {pair, step[0]};
    latent = block[3:1] + token[2:0];
    select = '0;
    if (active && ({1'b0, token} < count)) begin
      if (block == 5'd16) begin
        select[8] = 1'b1;
      end else if (block == 5'd17) begin
        select[9] = 1'b1;
      end else begin
        select[{1'b0, latent}] = 1'b1;
      end
      if (block == 5'd0) begin
        select[10] = 1'b1;
      end
    end
    return select;
  endfunction

  function automatic logic [10:0] value_decode(input logic active, input logic pre, input logic [2:0] beat, input logic [3:0] token, input logic [4:0] count);
    logic [2:0] latent;
    logic [10:0] select;
    latent = beat + token[2:0];
    select = '0;
    if (active && ({1'b0, token} < count)) begin
      if (pre) begin
        select[10] = 1'b1;
      end else begin
        select[{1'b0, latent}] = 1'b1;
      end
    end
    return select;
  endfunction

endmodule
