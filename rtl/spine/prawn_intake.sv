module prawn_intake
  import prawn_pkg::*;
(
  input clk,
  input gclk,
  input rst_n,
  input port_open,

  input in_valid,
  input [255:0] in_data,
  input [1:0] in_kind,
  input in_last,
  output in_ready,

  input [3:0] cfg_out_rows,

  output logic q_valid,
  output logic q_start,
  output logic [255:0] q_data,
  output logic [3:0] q_head,
  output logic [4:0] q_block,
  output logic q_half,
  output logic q_slot,

  output logic wr_valid,
  output logic [10:0] wr_select,
  output logic [5:0] wr_addr,
  output logic [255:0] wr_data,
  input wr_issue,
  output logic close_valid,
  output logic [4:0] close_count,
  output logic close_first,
  output logic close_last,
  output logic close_slot,
  input tile_free,
  output logic tile_alloc,

  output logic w_valid,
  output logic [255:0] w_data,
  output logic [7:0] w_scale,
  output logic [3:0] w_block,
  output logic [3:0] w_head,
  input w_take,
  input norm_ready,
  input key_idle,
  output logic w_done,
  input row_consume,
  output rows_idle,

  output logic pass_start,
  output logic [3:0] pass_rows,
  input pass_room,
  input pass_done,

  output logic busy,
  output logic q_ahead,
  output logic [31:0] token_count,
  output logic seq_err,
  output logic format_err,
  output logic t_phase,
  output logic [3:0] q_phase_slice,
  output logic [3:0] w_phase_slice,
  output logic gate_en
);

  // port register
  logic ready_q;
  logic port_valid;
  logic [255:0] port_data;
  logic [1:0] port_kind;
  logic port_last;
  logic accept;

  assign in_ready = ready_q & port_open;
  assign accept = in_valid & in_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      port_data <= in_data;
      port_kind <= in_kind;
      port_last <= in_last;
    end
  end

  // beat queue
  // OUT_ROWS is sampled one edge after the beat is accepted, so that a register
  // write performed at the acceptance edge is seen by the pass it starts.
  localparam int DEPTH = 3;

  logic [255:0] fifo_data [DEPTH];
  logic [1:0] fifo_kind [DEPTH];
  logic fifo_last [DEPTH];
  logic [3:0] fifo_rows [DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] count;
  logic pop;
  logic [1:0] count_next;

  always_ff @(posedge gclk) begin
    if (port_valid) begin
      fifo_data[write_ptr] <= port_data;
      fifo_kind[write_ptr] <= port_kind;
      fifo_last[write_ptr] <= port_last;
      fifo_rows[write_ptr] <= cfg_out_rows;
    end
  end

  assign count_next = count + {1'b0, port_valid} - {1'b0, pop};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready_q <= 1'b1;
    end else begin
      if (port_valid) begin
        write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
      end
      count <= count_next;
      ready_q <= ({1'b0, count_next} + {2'b0, accept}) <= 3'd2;
    end
  end

  logic head_valid;
  logic [255:0] head_data;
  logic [1:0] head_kind;
  logic head_last;
  logic [3:0] head_rows;

  assign head_valid = count != 2'd0;
  assign head_data = fifo_data[read_ptr];
  assign head_kind = fifo_kind[read_ptr];
  assign head_last = fifo_last[read_ptr];
  assign head_rows = fifo_rows[read_ptr];

  // segment grammar
  logic seg_active;
  logic [1:0] seg_kind;
  logic seg_discard;
  logic [1:0] queries_held;
  logic tokens_done;
  logic load_slot;
  logic pass_slot;

  logic start;
  logic [1:0] kind;
  logic legal_q;
  logic legal_t;
  logic legal_w;
  logic legal;
  logic discard;

  assign start = !seg_active;
  assign kind = start ? head_kind : seg_kind;
  assign legal_q = queries_held != 2'd2;
  assign legal_t = (queries_held != 2'd0) && !tokens_done;
  assign legal_w = (queries_held != 2'd0) && tokens_done;

  always_comb begin
    case (head_kind)
      KIND_Q: legal = legal_q;
      KIND_T: legal = legal_t;
      KIND_W: legal = legal_w;
      default: legal = 1'b0;
    endcase
  end

  assign discard = start ? !legal : seg_discard;

  logic is_q;
  logic is_t;
  logic is_w;

  assign is_q = !discard && (kind == KIND_Q);
  assign is_t = !discard && (kind == KIND_T);
  assign is_w = !discard && (kind == KIND_W);

  // segment counters
  logic [5:0] q_beat;
  logic [3:0] q_head_count;
  logic [3:0] t_beat;
  logic [1:0] t_tile;
  logic [3:0] t_token;
  logic [31:0] t_tokens;
  logic t_first;
  logic [4:0] w_beat;
  logic [6:0] w_row;
  logic [3:0] w_head_count;
  logic [127:0] w_scales;
  logic [3:0] rows;

  logic q_end;
  logic w_row_end;
  logic w_end;
  logic tile_begin;
  logic token_complete;

  assign q_end = (q_beat == 6'd35) && (q_head_count == 4'd15);
  assign w_row_end = {1'b0, w_row} == ({rows, 4'b0} - 8'd1);
  assign w_end = (w_beat == 5'd16) && w_row_end && (w_head_count == 4'd15);
  assign tile_begin = (t_token == 4'd0) && (t_beat == 4'd0);
  assign token_complete = t_beat == 4'd10;

  // dispatch
  logic [2:0] passes_open;
  logic [2:0] rows_out;
  logic wr_room;
  logic w_room;
  logic can_pop;

  assign wr_room = !wr_valid || wr_issue;
  assign w_room = !w_valid || w_take;

  always_comb begin
    if (discard || is_q) begin
      can_pop = 1'b1;
    end else if (is_t) begin
      can_pop = wr_room && (!tile_begin || tile_free) && (!start || pass_room);
    end else begin
      can_pop = norm_ready && key_idle && ((w_beat == 5'd0) ? (rows_out != 3'd4) : w_room);
    end
  end

  assign pop = head_valid && can_pop;

  logic pop_q;
  logic pop_t;
  logic pop_w;
  logic pass_first_beat;
  logic row_begin;

  assign pop_q = pop && is_q;
  assign pop_t = pop && is_t;
  assign pop_w = pop && is_w;
  assign pass_first_beat = pop_t && start;
  assign row_begin = pop_w && (w_beat == 5'd0);

  // quantizer feed, combinational into its first register
  assign q_valid = pop_q || pass_first_beat;
  assign q_start = is_t;
  assign q_data = head_data;
  assign q_head = q_head_count;
  assign q_block = q_beat[5:1];
  assign q_half = q_beat[0];
  assign q_slot = is_t ? pass_slot : load_slot;

  assign pass_start = pass_first_beat;
  assign tile_alloc = pop_t && tile_begin;

  // tile write target, skewed by slot
  logic [10:0] target;
  logic [2:0] latent_sram;

  assign latent_sram = t_beat[2:0] + t_token[2:0];

  always_comb begin
    target = '0;
    if (t_beat < 4'd8) begin
      target[{1'b0, latent_sram}] = 1'b1;
    end else begin
      target[t_beat] = 1'b1;
    end
  end

  // segment state
  logic t_close;
  logic [4:0] t_close_count;

  assign t_close = head_last || (token_complete && (t_token == 4'd15));
  assign t_close_count = {1'b0, t_token} + {4'b0, token_complete};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      seg_active <= 1'b0;
      seg_kind <= KIND_Q;
      seg_discard <= 1'b0;
      queries_held <= '0;
      tokens_done <= 1'b0;
      load_slot <= 1'b0;
      pass_slot <= 1'b0;
      q_beat <= '0;
      q_head_count <= '0;
      t_beat <= '0;
      t_tile <= '0;
      t_token <= '0;
      t_tokens <= '0;
      t_first <= 1'b0;
      w_beat <= '0;
      w_row <= '0;
      w_head_count <= '0;
      rows <= 4'd8;
      token_count <= '0;
    end else if (pop) begin
      seg_kind <= kind;
      seg_discard <= discard;
      if (discard) begin
        seg_active <= !head_last;
      end

      if (pop_q) begin
        seg_active <= !q_end;
        if (q_beat == 6'd35) begin
          q_beat <= '0;
          q_head_count <= q_head_count + 4'd1;
        end else begin
          q_beat <= q_beat + 6'd1;
        end
        if (q_end) begin
          queries_held <= queries_held + 2'd1;
          load_slot <= !load_slot;
        end
      end

      if (pop_t) begin
        seg_active <= !head_last;
        if (start) begin
          rows <= head_rows;
        end
        t_tokens <= (start ? 32'd0 : t_tokens) + {31'b0, token_complete};
        t_first <= start ? !t_close : (t_first && !t_close);
        if (t_close) begin
          t_tile <= t_tile + 2'd1;
          t_token <= '0;
          t_beat <= '0;
        end else if (token_complete) begin
          t_token <= t_token + 4'd1;
          t_beat <= '0;
        end else begin
          t_beat <= t_beat + 4'd1;
        end
        if (head_last) begin
          tokens_done <= 1'b1;
          token_count <= (start ? 32'd0 : t_tokens) + {31'b0, token_complete};
        end
      end

      if (pop_w) begin
        seg_active <= !w_end;
        if (w_beat == 5'd0) begin
          w_scales <= head_data[127:0];
        end
        if (w_beat == 5'd16) begin
          w_beat <= '0;
          if (w_row_end) begin
            w_row <= '0;
            w_head_count <= w_head_count + 4'd1;
          end else begin
            w_row <= w_row + 7'd1;
          end
        end else begin
          w_beat <= w_beat + 5'd1;
        end
        if (w_end) begin
          queries_held <= queries_held - 2'd1;
          tokens_done <= 1'b0;
          pass_slot <= !pass_slot;
        end
      end
    end
  end

  assign pass_rows = head_rows;

  // write register, the one-beat skid in front of the tile buffer
  logic wr_close;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_close <= 1'b0;
    end else if (pop_t) begin
      wr_valid <= 1'b1;
      wr_close <= t_close;
    end else if (wr_issue) begin
      wr_valid <= 1'b0;
      wr_close <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_t) begin
      wr_select <= target;
      wr_addr <= {t_tile, t_token};
      wr_data <= head_data;
      close_count <= t_close_count;
      close_first <= start || t_first;
      close_last <= head_last;
      close_slot <= pass_slot;
    end
  end

  assign close_valid = wr_issue && wr_close;

  // weight register
  logic [3:0] block_index;

  assign block_index = w_beat[3:0] - 4'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (pop_w && (w_beat != 5'd0)) begin
      w_valid <= 1'b1;
    end else if (w_take) begin
      w_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_w && (w_beat != 5'd0)) begin
      w_data <= head_data;
      w_scale <= w_scales[{block_index, 3'b0} +: 8];
      w_block <= block_index;
      w_head <= w_head_count;
    end
  end

  assign w_done = pop_w && w_end;

  // no weight row outstanding: every row begun has been consumed at the
  // output, and the weight register is empty
  assign rows_idle = (rows_out == 3'd0) && !w_valid;

  // pass and row accounting on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_open <= '0;
      rows_out <= '0;
    end else begin
      passes_open <= passes_open + {2'b0, pop_q && start} - {2'b0, pass_done};
      rows_out <= rows_out + {2'b0, row_begin} - {2'b0, row_consume};
    end
  end

  // errors
  logic format_q;
  logic format_w;

  assign format_q = pop_q && (head_last != q_end);
  assign format_w = pop_w && (head_last != w_end);
  assign seq_err = pop && start && discard;
  assign format_err = format_q || format_w || (pop_t && head_last && !token_complete);

  // status and wake requests
  logic q_phase;
  logic w_phase;

  assign busy = (passes_open != 3'd0) || seg_active || head_valid || port_valid;
  assign q_ahead = queries_held == 2'd2;
  assign t_phase = (seg_active && (seg_kind == KIND_T) && !seg_discard) || (head_valid && start && (head_kind == KIND_T) && legal_t);
  assign q_phase = (seg_active && (seg_kind == KIND_Q) && !seg_discard) || (head_valid && start && (head_kind == KIND_Q) && legal_q);
  assign w_phase = (seg_active && (seg_kind == KIND_W) && !seg_discard) || (head_valid && start && (head_kind == KIND_W) && legal_w);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      q_phase_slice[i] = q_phase && (q_head_count[3:2] == i[1:0]);
      w_phase_slice[i] = (w_phase && (w_head_count[3:2] == i[1:0])) || (w_valid && (w_head[3:2] == i[1:0]));
    end
  end

  assign gate_en = !rst_n || in_valid || port_valid || head_valid || wr_valid || w_valid;

endmodule
