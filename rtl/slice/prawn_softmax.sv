module prawn_softmax
  import prawn_pkg::*;
(
  input clk,
  input gclk,
  input rst_n,

  input ps_valid,

  input sc_valid,
  input sc_token_valid,
  input sc_tile_last,
  input [127:0] sc_score,

  input win_valid,
  input win_write,
  input [3:0] win_addr,
  input [31:0] win_wdata,
  output [31:0] win_rdata,

  output p_ready,
  output [4*23-1:0] p_token,
  output [4*9-1:0] p_alpha,
  input p_advance,
  input p_release,

  output logic [127:0] l_value,
  output [3:0] flag_set,
  output value_ready,
  output busy
);

  // window registers, on the free-running clock
  logic [31:0] scale_register;
  logic [31:0] read_data;
  logic scale_write;

  assign scale_write = win_valid && win_write && (win_addr == WIN_SCALE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_register <= SCALE_RESET;
      read_data <= '0;
    end else begin
      if (scale_write) begin
        scale_register <= win_wdata;
      end
      if (win_valid && (win_addr == WIN_SCALE)) begin
        read_data <= scale_register;
      end else begin
        read_data <= '0;
      end
    end
  end

  assign win_rdata = read_data;

  // pass start: copy SCALE and set the start values of m and l.
  // a SCALE write in the same cycle is taken first, as for any register.
  logic [31:0] pass_scale;
  logic scale_check;
  logic scale_bad;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pass_scale <= SCALE_RESET;
      scale_check <= 1'b0;
    end else begin
      scale_check <= ps_valid;
      if (ps_valid) begin
        pass_scale <= scale_write ? win_wdata : scale_register;
      end
    end
  end

  assign scale_bad = scale_check && (pass_scale[30:23] == 8'hFF);

  // score queue: two tiles of 16 tokens x 4 heads in key order. the p engine
  // pops a token every four cycles, faster than the score array can push
  localparam int QUEUE = 32;

  logic [127:0] queue_score [QUEUE];
  logic queue_token_valid [QUEUE];
  logic [5:0] queue_count;
  logic queue_pop;
  logic [1:0] tiles_queued;
  logic tile_taken;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_pop) begin
        if (sc_valid && (6'(i + 1) == queue_count)) begin
          queue_score[i] <= sc_score;
          queue_token_valid[i] <= sc_token_valid;
        end else if (i < QUEUE - 1) begin
          queue_score[i] <= queue_score[i+1];
          queue_token_valid[i] <= queue_token_valid[i+1];
        end
      end else if (sc_valid && (6'(i) == queue_count)) begin
        queue_score[i] <= sc_score;
        queue_token_valid[i] <= sc_token_valid;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_count <= '0;
      tiles_queued <= '0;
    end else begin
      queue_count <= queue_count + {5'd0, sc_valid} - {5'd0, queue_pop};
      tiles_queued <= tiles_queued + {1'b0, sc_valid && sc_tile_last} - {1'b0, tile_taken};
    end
  end

  // the tile buffer upstream holds four tiles, two of them in the p buffers
  always_ff @(posedge gclk) begin
    if (rst_n && sc_valid) begin
      assert ((queue_count != 6'(QUEUE)) || queue_pop);
    end
  end

  // largest and smallest score of each head over the tile's valid tokens, kept
  // for two tiles. mul is monotonic, so the tile maximum of s2 is the product
  // of SCALE with one of them
  logic [31:0] score_max [2][4];
  logic [31:0] score_min [2][4];
  logic [3:0] score_any [2];
  logic stats_write_select;
  logic stats_read_select;
  logic tile_open;

  function automatic logic fp32_greater(input logic [31:0] a, input logic [31:0] b);
    logic a_zero;
    logic b_zero;
    a_zero = a[30:0] == 31'd0;
    b_zero = b[30:0] == 31'd0;
    if (a_zero && b_zero) begin
      fp32_greater = 1'b0;
    end else if (a[31] != b[31]) begin
      fp32_greater = !a[31];
    end else if (a[31]) begin
      fp32_greater = a[30:0] < b[30:0];
    end else begin
      fp32_greater = a[30:0] > b[30:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stats_write_select <= 1'b0;
      tile_open <= 1'b0;
    end else if (sc_valid) begin
      tile_open <= !sc_tile_last;
      if (sc_tile_last) begin
        stats_write_select <= !stats_write_select;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (sc_valid) begin
      for (int h = 0; h < 4; h++) begin
        logic [31:0] score;
        logic any;
        score = sc_score[32*h +: 32];
        any = tile_open && score_any[stats_write_select][h];
        if (sc_token_valid && (!any || fp32_greater(score, score_max[stats_write_select][h]))) begin
          score_max[stats_write_select][h] <= score;
        end
        if (sc_token_valid && (!any || fp32_greater(score_min[stats_write_select][h], score))) begin
          score_min[stats_write_select][h] <= score;
        end
        score_any[stats_write_select][h] <= any || sc_token_valid;
      end
    end
  end

  // p buffers: per token and head {p valid, xi, pm}, shifted in by the p engine
  // and rotated by the value sweep
  logic [4*23-1:0] p_entry [2][16];
  logic [4*9-1:0] alpha_entry [2];
  logic [1:0] p_full;
  logic p_write_select;
  logic p_read_select;
  logic p_shift;
  logic [4*23-1:0] p_shift_data;
  logic p_commit;
  logic [4*9-1:0] alpha_commit;

  always_ff @(posedge gclk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (p_shift && (p_write_select == buffer[0])) begin
        for (int t = 0; t < 15; t++) begin
          p_entry[buffer][t] <= p_entry[buffer][t+1];
        end
        p_entry[buffer][15] <= p_shift_data;
      end else if (p_advance && (p_read_select == buffer[0])) begin
        for (int t = 0; t < 15; t++) begin
          p_entry[buffer][t] <= p_entry[buffer][t+1];
        end
        p_entry[buffer][15] <= p_entry[buffer][0];
      end
      if (p_commit && (p_write_select == buffer[0])) begin
        alpha_entry[buffer] <= alpha_commit;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p_full <= '0;
      p_write_select <= 1'b0;
      p_read_select <= 1'b0;
    end else begin
      if (p_commit) begin
        p_full[p_write_select] <= 1'b1;
        p_write_select <= !p_write_select;
      end
      if (p_release) begin
        p_full[p_read_select] <= 1'b0;
        p_read_select <= !p_read_select;
      end
    end
  end

  assign p_ready = p_full[p_read_select];
  assign p_token = p_entry[p_read_select][0];
  assign p_alpha = alpha_entry[p_read_select];

  // p engine: the tile maximum of s2 for each head, then one sweep of mul, add
  // and exp2 over the 64 scores of the tile, then alpha and l for each head
  typedef enum logic [2:0] {
    IDLE,
    MAXIMUM,
    CEILING,
    RAISE,
    SELECT,
    EXPONENT,
    EPILOGUE
  } state_t;

  state_t state;
  logic [6:0] count;

  localparam int MUL_STAGES = 3;
  localparam int MUL_LATENCY = MUL_STAGES + 1;
  localparam int ADD_LATENCY = 3;
  localparam int EXP_LATENCY = 4;
  localparam int CONVERT_LATENCY = ADD_LATENCY;
  localparam int RESULT = ADD_LATENCY + 1;
  localparam int PIPE_DEPTH = MUL_LATENCY + 1 + ADD_LATENCY + EXP_LATENCY;

  logic start;

  assign start = (state == IDLE) && (tiles_queued != 2'd0) && !p_full[p_write_select];
  assign tile_taken = start;

  logic issue;
  logic [1:0] issue_head;
  logic [31:0] issue_score;
  logic issue_token_valid;

  assign issue = (state == EXPONENT) && (count < 7'd64);
  assign issue_head = count[1:0];
  assign queue_pop = issue && (issue_head == 2'd3);

  always_comb begin
    issue_score = '0;
    for (int h = 0; h < 4; h++) begin
      if (issue_head == h[1:0]) begin
        issue_score = queue_score[0][32*h +: 32];
      end
    end
  end

  assign issue_token_valid = queue_token_valid[0];

  // tags of the scores in flight
  logic [PIPE_DEPTH-1:0] tag_valid;
  logic [PIPE_DEPTH-1:0] tag_token_valid;
  logic [1:0] tag_head [PIPE_DEPTH];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[PIPE_DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge gclk) begin
    tag_token_valid <= {tag_token_valid[PIPE_DEPTH-2:0], issue_token_valid};
    tag_head[0] <= issue_head;
    for (int i = 1; i < PIPE_DEPTH; i++) begin
      tag_head[i] <= tag_head[i-1];
    end
  end

  // s2 = mul(s, SCALE); the tile maximum takes the largest score, or the
  // smallest when SCALE is negative
  logic [31:0] mul_a;
  logic [31:0] mul_operand;
  logic [31:0] extreme;
  logic [31:0] scaled;
  logic scaled_ovf;

  assign extreme = pass_scale[31] ? score_min[stats_read_select][count[1:0]] : score_max[stats_read_select][count[1:0]];
  assign mul_a = (state == MAXIMUM) ? extreme : issue_score;

  // the operand is registered, since the first stage of the multiplier has no
  // room for the select in front of it
  always_ff @(posedge gclk) begin
    mul_operand <= mul_a;
  end

  prawn_fp32_mul #(.STAGES(MUL_STAGES)) u_scale_mul (
    .clk(gclk),
    .a(mul_operand),
    .b(pass_scale),
    .y(scaled),
    .ovf(scaled_ovf)
  );

  logic scaled_valid;
  logic scaled_token_valid;
  logic [1:0] scaled_head;

  assign scaled_valid = tag_valid[MUL_LATENCY-1];
  assign scaled_token_valid = tag_token_valid[MUL_LATENCY-1];
  assign scaled_head = tag_head[MUL_LATENCY-1];

  logic [31:0] tile_max [4];
  logic [3:0] tile_any;
  logic [1:0] maximum_head;

  assign maximum_head = 2'(count - 7'(MUL_LATENCY));

  always_ff @(posedge gclk) begin
    if ((state == MAXIMUM) && (count >= 7'(MUL_LATENCY))) begin
      tile_max[maximum_head] <= scaled;
    end
    if (start) begin
      tile_any <= score_any[stats_read_select];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stats_read_select <= 1'b0;
    end else if ((state == MAXIMUM) && (count == 7'(MUL_LATENCY + 3))) begin
      stats_read_select <= !stats_read_select;
    end
  end

  // ceiling to an integer-valued FP32 in two steps; values in (-1, 0] give +0.
  // the first step clears the fraction bits and notes a positive value that
  // had some, the second adds one at the integer position
  logic [31:0] m [4];
  logic [31:0] l [4];
  logic [31:0] m_new [4];
  logic [31:0] truncated [4];
  logic [4:0] fraction_bits [4];
  logic [3:0] raise;
  logic [31:0] ceiling [4];

  always_ff @(posedge gclk) begin
    if (state == CEILING) begin
      for (int h = 0; h < 4; h++) begin
        logic [7:0] exponent;
        logic [4:0] bits;
        logic [22:0] mask;
        exponent = tile_max[h][30:23];
        bits = 5'(8'd150 - exponent);
        mask = ~(23'h7FFFFF << bits);
        fraction_bits[h] <= bits;
        raise[h] <= 1'b0;
        if ((exponent == 8'hFF) || (exponent >= 8'd150)) begin
          truncated[h] <= tile_max[h];
        end else if (exponent < 8'd127) begin
          truncated[h] <= (tile_max[h][31] || (exponent == 8'd0)) ? 32'd0 : 32'h3F800000;
        end else begin
          truncated[h] <= {tile_max[h][31:23], tile_max[h][22:0] & ~mask};
          raise[h] <= !tile_max[h][31] && ((tile_max[h][22:0] & mask) != 23'd0);
        end
      end
    end
    if (state == RAISE) begin
      for (int h = 0; h < 4; h++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [24:0] raised;
        /* verilator lint_on UNUSEDSIGNAL */
        raised = {2'b01, truncated[h][22:0]} + (25'd1 << fraction_bits[h]);
        if (!raise[h]) begin
          ceiling[h] <= truncated[h];
        end else if (raised[24]) begin
          ceiling[h] <= {1'b0, truncated[h][30:23] + 8'd1, 23'd0};
        end else begin
          ceiling[h] <= {1'b0, truncated[h][30:23], raised[22:0]};
        end
      end
    end
    if (state == SELECT) begin
      for (int h = 0; h < 4; h++) begin
        m_new[h] <= (tile_any[h] && fp32_greater(ceiling[h], m[h])) ? ceiling[h] : m[h];
      end
    end
  end

  // x = add(s2, -m_new), shared with the epilogue; the operands are
  // registered because the adder's alignment fills its first stage
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] add_y;
  logic add_ovf;
  logic [31:0] epilogue_a;
  logic [31:0] epilogue_b;

  always_comb begin
    if (state == EPILOGUE) begin
      add_a = epilogue_a;
      add_b = epilogue_b;
    end else begin
      add_a = scaled;
      add_b = {!m_new[scaled_head][31], m_new[scaled_head][30:0]};
    end
  end

  always_ff @(posedge gclk) begin
    operand_a <= add_a;
    operand_b <= add_b;
  end

  prawn_fp32_add #(.STAGES(ADD_LATENCY)) u_add (
    .clk(gclk),
    .a(operand_a),
    .b(operand_b),
    .y(add_y),
    .ovf(add_ovf)
  );

  logic shifted_valid;
  logic shifted_token_valid;
  logic [1:0] shifted_head;

  assign shifted_valid = tag_valid[MUL_LATENCY+ADD_LATENCY];
  assign shifted_token_valid = tag_token_valid[MUL_LATENCY+ADD_LATENCY];
  assign shifted_head = tag_head[MUL_LATENCY+ADD_LATENCY];

  logic [15:0] pm;
  logic signed [5:0] xi;
  logic p_zero;

  prawn_exp2 u_exp2 (
    .clk(gclk),
    .x(add_y),
    .pm(pm),
    .xi(xi),
    .zero(p_zero)
  );

  logic weight_valid;
  logic weight_token_valid;
  logic [1:0] weight_head;
  logic weight_nonzero;

  assign weight_valid = tag_valid[PIPE_DEPTH-1];
  assign weight_token_valid = tag_token_valid[PIPE_DEPTH-1];
  assign weight_head = tag_head[PIPE_DEPTH-1];
  assign weight_nonzero = weight_token_valid && !p_zero;

  // collect the four heads of a token, then shift the token in
  logic [3*23-1:0] token_heads;

  // one fixed field per head: Yosys writes a variable part-select at a stride
  // of 23 back as a select at a negative offset, which Verilator reads as zero
  always_ff @(posedge gclk) begin
    for (int h = 0; h < 3; h++) begin
      if (weight_valid && (weight_head == 2'(h))) begin
        token_heads[23*h +: 23] <= {weight_nonzero, xi, pm};
      end
    end
  end

  assign p_shift = weight_valid && (weight_head == 2'd3);
  assign p_shift_data = {weight_nonzero, xi, pm, token_heads};

  // exact tile sum of p in units of 2^-47, shifted in one cycle and added in the next
  logic [51:0] p_sum [4];
  logic [5:0] sum_shift;
  logic [47:0] sum_term;
  logic sum_valid;
  logic [1:0] sum_head;

  assign sum_shift = $unsigned(xi) + 6'd32;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= weight_valid && weight_nonzero;
    end
  end

  always_ff @(posedge gclk) begin
    sum_term <= {32'd0, pm} << sum_shift;
    sum_head <= weight_head;
    if (start) begin
      for (int h = 0; h < 4; h++) begin
        p_sum[h] <= '0;
      end
    end else if (sum_valid) begin
      p_sum[sum_head] <= p_sum[sum_head] + {4'd0, sum_term};
    end
  end

  // epilogue schedule, one head a cycle through the shared adder, with results
  // RESULT cycles later: counts 0-3 alpha = add(m, -m_new) and rne(sum),
  // counts 8-11 l = add(scale2(l, alpha), rne(sum))
  logic [1:0] epilogue_head;
  logic [31:0] sum_rounded;
  logic sum_ovf;
  logic [8:0] alpha [4];
  logic [31:0] sum_value [4];
  logic [31:0] l_new [4];
  logic [31:0] l_scaled;

  assign epilogue_head = count[1:0];

  logic [51:0] sum_selected;

  always_ff @(posedge gclk) begin
    sum_selected <= p_sum[epilogue_head];
  end

  prawn_fp32_from_int #(.WIDTH(53), .STAGES(CONVERT_LATENCY)) u_sum_convert (
    .clk(gclk),
    .value({1'b0, sum_selected}),
    .exponent(-10'sd47),
    .y(sum_rounded),
    .ovf(sum_ovf)
  );

  // alpha as an integer from the exact difference, held at -256 below the
  // point where any finite l or acc flushes to zero
  function automatic logic [8:0] alpha_integer(input logic [31:0] v);
    logic [23:0] significand;
    logic [23:0] whole;
    significand = {1'b1, v[22:0]};
    whole = significand >> 5'(8'd150 - v[30:23]);
    if (v[30:23] < 8'd127) begin
      alpha_integer = 9'd0;
    end else if ((v[30:23] > 8'd135) || (whole > 24'd256) || !v[31]) begin
      alpha_integer = 9'h100;
    end else begin
      alpha_integer = 9'(24'd0 - whole);
    end
  endfunction

  function automatic logic [31:0] fp32_scale2(input logic [31:0] v, input logic [8:0] k);
    logic signed [9:0] exponent;
    exponent = $signed({2'b00, v[30:23]}) + $signed({k[8], k});
    if ((v[30:23] == 8'hFF) || (v[30:23] == 8'd0)) begin
      fp32_scale2 = (v[30:23] == 8'd0) ? {v[31], 31'd0} : v;
    end else if (exponent < 10'sd1) begin
      fp32_scale2 = {v[31], 31'd0};
    end else begin
      fp32_scale2 = {v[31], exponent[7:0], v[22:0]};
    end
  endfunction

  assign l_scaled = fp32_scale2(l[epilogue_head], alpha[epilogue_head]);

  always_comb begin
    if (count < 7'd4) begin
      epilogue_a = m[epilogue_head];
      epilogue_b = {!m_new[epilogue_head][31], m_new[epilogue_head][30:0]};
    end else begin
      epilogue_a = l_scaled;
      epilogue_b = sum_value[epilogue_head];
    end
  end

  logic [1:0] result_head;
  logic epilogue_alpha_result;
  logic epilogue_l_result;

  assign result_head = 2'(count - 7'(RESULT));
  assign epilogue_alpha_result = (state == EPILOGUE) && (count >= 7'(RESULT)) && (count < 7'(RESULT + 4));
  assign epilogue_l_result = (state == EPILOGUE) && (count >= 7'(RESULT + 8)) && (count < 7'(RESULT + 12));

  always_ff @(posedge gclk) begin
    if (epilogue_alpha_result) begin
      alpha[result_head] <= alpha_integer(add_y);
      sum_value[result_head] <= sum_rounded;
    end
    if (epilogue_l_result) begin
      l_new[result_head] <= add_y;
    end
  end

  // commit of the tile
  assign p_commit = (state == EPILOGUE) && (count == 7'(RESULT + 12));

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      alpha_commit[9*h +: 9] = alpha[h];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || ps_valid) begin
      for (int h = 0; h < 4; h++) begin
        m[h] <= 32'hFF800000;
        l[h] <= 32'd0;
      end
    end else if (p_commit) begin
      for (int h = 0; h < 4; h++) begin
        m[h] <= m_new[h];
        l[h] <= l_new[h];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      l_value[32*h +: 32] = l[h];
    end
  end

  // state sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      count <= count + 7'd1;
      case (state)
        IDLE: begin
          count <= '0;
          if (start) begin
            state <= MAXIMUM;
          end
        end
        MAXIMUM: begin
          if (count == 7'(MUL_LATENCY + 3)) begin
            state <= CEILING;
          end
        end
        CEILING: begin
          state <= RAISE;
        end
        RAISE: begin
          state <= SELECT;
        end
        SELECT: begin
          count <= '0;
          state <= EXPONENT;
        end
        EXPONENT: begin
          if (count == 7'(64 + PIPE_DEPTH)) begin
            count <= '0;
            state <= EPILOGUE;
          end
        end
        EPILOGUE: begin
          if (p_commit) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // overflow flags of valid tokens and of l
  logic [3:0] flags;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= '0;
      if (scale_bad) begin
        flags <= 4'hF;
      end
      if (scaled_valid && scaled_token_valid && scaled_ovf) begin
        flags[scaled_head] <= 1'b1;
      end
      if (shifted_valid && shifted_token_valid && add_ovf) begin
        flags[shifted_head] <= 1'b1;
      end
      if (epilogue_alpha_result && sum_ovf) begin
        flags[result_head] <= 1'b1;
      end
      if (epilogue_l_result && add_ovf) begin
        flags[result_head] <= 1'b1;
      end
    end
  end

  assign flag_set = flags;
  assign value_ready = p_commit;
  assign busy = (state != IDLE) || (queue_count != 6'd0) || (p_full != 2'd0);

endmodule
