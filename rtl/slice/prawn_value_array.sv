module prawn_value_array #(
  parameter int LANES = prawn_pkg::LANES
) (
  input clk,
  input rst_n,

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

  input [4*23-1:0] p_token,
  input [4*9-1:0] p_alpha,
  output p_advance,
  output p_release,

  output block_done,
  output [LANES*25-1:0] partial,
  output [(LANES/32)*10-1:0] block_exponent,
  output [(LANES/32)*9-1:0] block_alpha,
  output block_first,
  output block_last,
  output [3:0] block_index,
  output block_group,
  output busy
);

  localparam int HEADS = LANES / 32;
  localparam int GROUPS = 4 / HEADS;

  logic group;

  assign group = (GROUPS > 1) ? bv_group : 1'b0;

  // weights of the beat's token for the heads of the group
  logic [15:0] beat_pm [HEADS];
  logic signed [5:0] beat_xi [HEADS];
  logic beat_usable [HEADS];
  logic [8:0] beat_alpha [HEADS];

  always_comb begin
    for (int j = 0; j < HEADS; j++) begin
      logic [22:0] entry;
      entry = p_token[23*(int'(group)*HEADS + j) +: 23];
      beat_pm[j] = entry[15:0];
      beat_xi[j] = entry[21:16];
      beat_usable[j] = entry[22] && bv_token_valid;
      beat_alpha[j] = p_alpha[9*(int'(group)*HEADS + j) +: 9];
    end
  end

  // alignment exponents: E(h, b) for the block in progress, and E(h, b+1)
  // (or E(h, 0) on the look-ahead sweep) formed from bv_next_scale
  logic signed [9:0] exponent_current [HEADS];
  logic signed [9:0] exponent_next [HEADS];
  logic exponent_any [HEADS];
  logic signed [9:0] shift [HEADS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < HEADS; j++) begin
        exponent_current[j] <= '0;
        exponent_any[j] <= 1'b0;
      end
    end else if (bv_valid) begin
      for (int j = 0; j < HEADS; j++) begin
        logic signed [9:0] candidate;
        logic base_any;
        logic signed [9:0] best;
        candidate = $signed({2'b00, bv_next_scale}) + 10'(beat_xi[j]);
        base_any = (bv_token != 4'd0) && exponent_any[j];
        best = (beat_usable[j] && (!base_any || (candidate > exponent_next[j]))) ? candidate : exponent_next[j];
        exponent_next[j] <= best;
        exponent_any[j] <= base_any || beat_usable[j];
        if (bv_token == 4'd15) begin
          exponent_current[j] <= (base_any || beat_usable[j]) ? best : 10'sd0;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < HEADS; j++) begin
      shift[j] = exponent_current[j] - $signed({2'b00, bv_scale}) - 10'(beat_xi[j]);
    end
  end

  // block parameters for the merge, held from the block's last beat
  logic beat_last;
  logic signed [9:0] hold_exponent [HEADS];
  logic [8:0] hold_alpha [HEADS];
  logic hold_first;
  logic hold_last;
  logic [3:0] hold_block;
  logic hold_group;

  assign beat_last = bv_valid && !bv_pre && (bv_token == 4'd15);

  always_ff @(posedge clk) begin
    if (beat_last) begin
      for (int j = 0; j < HEADS; j++) begin
        hold_exponent[j] <= exponent_current[j];
        hold_alpha[j] <= beat_alpha[j];
      end
      hold_first <= bv_tile_first;
      hold_last <= bv_tile_last;
      hold_block <= bv_block;
      hold_group <= group;
    end
  end

  assign p_advance = bv_valid;
  assign p_release = beat_last && (bv_block == 4'd15) && (int'(group) == GROUPS - 1);

  // stage 1: shift amounts
  logic valid_1;
  logic first_1;
  logic last_1;
  logic [127:0] data_1;
  logic [15:0] pm_1 [HEADS];
  logic signed [9:0] shift_1 [HEADS];
  logic usable_1 [HEADS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= bv_valid && !bv_pre;
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= bv_token == 4'd0;
    last_1 <= bv_token == 4'd15;
    data_1 <= bv_data;
    for (int j = 0; j < HEADS; j++) begin
      pm_1[j] <= beat_pm[j];
      shift_1[j] <= shift[j];
      usable_1[j] <= beat_usable[j];
    end
  end

  // stage 2: aligned weight pm >> (E - ks - xi), forced to zero for unusable slots
  logic valid_2;
  logic first_2;
  logic last_2;
  logic [127:0] data_2;
  logic [15:0] weight_2 [HEADS];
  logic [17:0] triple_2 [HEADS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    data_2 <= data_1;
    for (int j = 0; j < HEADS; j++) begin
      logic [15:0] aligned;
      aligned = (usable_1[j] && (shift_1[j] >= 10'sd0) && (shift_1[j] < 10'sd16)) ? pm_1[j] >> shift_1[j][3:0] : 16'd0;
      weight_2[j] <= aligned;
      triple_2[j] <= {2'b00, aligned} + {1'b0, aligned, 1'b0};
    end
  end

  // stage 3: the lanes' adds, with flags shared by all lanes
  logic valid_3;
  logic first_3;
  logic last_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    first_3 <= first_2;
    last_3 <= last_2;
  end

  // lanes, head-major: lane 32j + e takes element e for local head j
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prawn_value_lane u_lane (
      .clk(clk),
      .add_valid(valid_3),
      .add_first(first_3),
      .weight(weight_2[lane / 32]),
      .weight_triple(triple_2[lane / 32]),
      .code(data_2[4*(lane % 32) +: 4]),
      .partial(partial[25*lane +: 25])
    );
  end

  // the partials are final in the cycle after the block's last add
  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid_3 && last_3;
    end
  end

  assign block_done = done;
  assign block_first = hold_first;
  assign block_last = hold_last;
  assign block_index = hold_block;
  assign block_group = hold_group;

  for (genvar j = 0; j < HEADS; j++) begin : g_hold
    assign block_exponent[10*j +: 10] = hold_exponent[j];
    assign block_alpha[9*j +: 9] = hold_alpha[j];
  end

  assign busy = valid_1 || valid_2 || valid_3 || done;

endmodule
