module prawn_score_array #(
  parameter int LANES = prawn_pkg::LANES
) (
  input clk,
  input rst_n,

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

  output rd_valid,
  output rd_weight,
  output [1:0] rd_head,
  output rd_slot,
  output [4:0] rd_block,
  input [1023:0] rd_data,
  input [31:0] rd_scale,
  input [3:0] rd_invalid,

  output logic sc_valid,
  output logic sc_token_valid,
  output logic sc_tile_last,
  output logic sc_pass_last,
  output logic [127:0] sc_score,
  output logic [3:0] sc_invalid,

  output logic row_valid,
  output logic [31:0] row_sum,
  output logic row_invalid,
  output logic [1:0] row_head,

  output busy
);

  import prawn_pkg::*;

  localparam int LANE_HEADS = LANES / 32;
  localparam int GROUPS = 4 / LANE_HEADS;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int SLOTS = 2 * GROUPS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_DELAY = 5;

  typedef struct packed {
    logic weight;
    logic latent;
    logic [GROUP_BITS-1:0] group;
    logic second;
    logic [4:0] block;
    logic token_valid;
    logic tile_last;
    logic pass_last;
    logic [1:0] head;
  } tag_t;

  // issue: a key block takes one cycle for each head group
  logic hold_valid;
  tag_t hold_tag;
  logic [255:0] hold_data;
  logic [7:0] hold_scale;

  tag_t beat_tag;
  logic issue_valid;
  tag_t issue_tag;
  logic [255:0] issue_data;
  logic [7:0] issue_scale;
  logic issue_read;

  always_comb begin
    beat_tag.weight = bk_kind == BK_WEIGHT;
    beat_tag.latent = bk_kind == BK_LATENT;
    beat_tag.group = '0;
    beat_tag.second = bk_second;
    beat_tag.block = bk_block;
    beat_tag.token_valid = bk_token_valid;
    beat_tag.tile_last = bk_tile_last;
    beat_tag.pass_last = bk_pass_last;
    beat_tag.head = bk_head;
  end

  assign issue_valid = bk_valid || hold_valid;
  assign issue_tag = bk_valid ? beat_tag : hold_tag;
  assign issue_data = bk_valid ? bk_data : hold_data;
  assign issue_scale = bk_valid ? bk_scale : hold_scale;

  // one query read serves both tokens of a pair and every head group
  assign issue_read = bk_valid && (beat_tag.weight || !bk_second);
  assign rd_valid = issue_read;
  assign rd_weight = beat_tag.weight;
  assign rd_head = bk_head;
  assign rd_slot = bk_slot;
  assign rd_block = bk_block;

  if (GROUPS > 1) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
      end else begin
        hold_valid <= bk_valid && !beat_tag.weight;
      end
    end

    always_ff @(posedge clk) begin
      if (bk_valid) begin
        hold_tag <= beat_tag;
        hold_tag.group <= GROUP_BITS'(GROUPS - 1);
        hold_data <= bk_data;
        hold_scale <= bk_scale;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        key_beat_spacing: assert (!(bk_valid && hold_valid));
      end
    end
  end else begin : g_no_hold
    assign hold_valid = 1'b0;
    assign hold_tag = '0;
    assign hold_data = '0;
    assign hold_scale = '0;
  end

  // read cycle: the query words arrive, the key is decoded
  logic read_valid;
  tag_t read_tag;
  logic [255:0] read_data;
  logic [7:0] read_scale;
  logic read_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_query <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_query <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= issue_tag;
    read_data <= issue_data;
    read_scale <= issue_scale;
  end

  // weight mode scores the normalized latent of one head in lane 0
  logic [255:0] query_hold [4];
  logic [7:0] query_scale_hold [4];
  logic query_invalid_hold [4];

  always_ff @(posedge clk) begin
    if (read_query) begin
      for (int h = 0; h < 4; h++) begin
        if (!read_tag.weight) begin
          query_hold[h] <= rd_data[256*h +: 256];
          query_scale_hold[h] <= rd_scale[8*h +: 8];
          query_invalid_hold[h] <= rd_invalid[h];
        end
      end
      if (read_tag.weight) begin
        query_hold[0] <= rd_data[256*read_tag.head +: 256];
        query_scale_hold[0] <= rd_scale[8*read_tag.head +: 8];
        query_invalid_hold[0] <= rd_invalid[read_tag.head];
      end
    end
  end

  logic [31:0] decoded_sign;
  logic [127:0] decoded_mantissa;
  logic [127:0] decoded_shift;
  logic decoded_nan;

  prawn_score_key u_key (
    .kind(read_tag.weight ? BK_WEIGHT : (read_tag.latent ? BK_LATENT : BK_ROTARY)),
    .data(read_data),
    .sign(decoded_sign),
    .mantissa(decoded_mantissa),
    .shift(decoded_shift),
    .nan(decoded_nan)
  );

  logic product_valid;
  tag_t product_tag;
  logic [31:0] key_sign;
  logic [127:0] key_mantissa;
  logic [127:0] key_shift;
  logic [7:0] key_scale;
  logic key_nan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= read_tag;
    key_sign <= decoded_sign;
    key_mantissa <= decoded_mantissa;
    key_shift <= decoded_shift;
    key_scale <= read_scale;
    key_nan <= decoded_nan;
  end

  // lanes
  logic [31:0] lane_value [LANE_HEADS];
  logic lane_invalid [LANE_HEADS];

  for (genvar l = 0; l < LANE_HEADS; l++) begin : g_lane
    logic [1:0] head;
    assign head = 2'(LANE_HEADS * int'(product_tag.group) + l);

    prawn_score_lane u_lane (
      .clk(clk),
      .query(query_hold[head]),
      .query_scale(query_scale_hold[head]),
      .query_invalid(query_invalid_hold[head]),
      .key_sign(key_sign),
      .key_mantissa(key_mantissa),
      .key_shift(key_shift),
      .key_scale(key_scale),
      .key_invalid(key_nan),
      .latent(product_tag.latent),
      .value(lane_value[l]),
      .value_invalid(lane_invalid[l])
    );
  end

  logic [LANE_DELAY-1:0] value_valid_pipe;
  tag_t value_tag_pipe [LANE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid_pipe <= '0;
    end else begin
      value_valid_pipe <= {value_valid_pipe[LANE_DELAY-2:0], product_valid};
    end
  end

  always_ff @(posedge clk) begin
    value_tag_pipe[0] <= product_tag;
    for (int i = 1; i < LANE_DELAY; i++) begin
      value_tag_pipe[i] <= value_tag_pipe[i - 1];
    end
  end

  logic value_valid;
  tag_t value_tag;

  assign value_valid = value_valid_pipe[LANE_DELAY-1];
  assign value_tag = value_tag_pipe[LANE_DELAY-1];

  // the fp4 flag has served the lanes by now
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_latent;
  assign unused_latent = value_tag.latent;
  /* verilator lint_on UNUSEDSIGNAL */

  // weight rows alternate between lanes 0 and 1
  // The next pass start can reach the slice while the last rows are still in
  // the lanes, so the lane is not set back on a pass start. A pass has an even
  // number of rows, so each pass begins on lane 0.
  logic row_lane;
  logic key_add;
  logic row_add;

  assign key_add = value_valid && !value_tag.weight;
  assign row_add = value_valid && value_tag.weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_lane <= 1'b0;
    end else if (row_add && value_tag.block == 5'd15) begin
      row_lane <= !row_lane;
    end
  end

  // running sums
  logic [SLOT_BITS-1:0] key_slot;
  logic done_valid [LANE_HEADS];
  logic [SLOT_BITS-1:0] done_slot [LANE_HEADS];
  logic [31:0] done_sum [LANE_HEADS];
  logic done_invalid [LANE_HEADS];
  logic [SLOTS*32-1:0] sums [LANE_HEADS];
  logic [SLOTS-1:0] sums_invalid [LANE_HEADS];
  logic lane_row_done [LANE_HEADS];
  logic [31:0] lane_row_sum [LANE_HEADS];
  logic lane_row_invalid [LANE_HEADS];
  logic [1:0] lane_row_head [LANE_HEADS];
  logic [LANE_HEADS-1:0] lane_busy;

  assign key_slot = SLOT_BITS'({value_tag.group, value_tag.second});

  for (genvar l = 0; l < LANE_HEADS; l++) begin : g_sum
    prawn_score_accumulate #(
      .SLOTS(SLOTS),
      .ROWS(l < 2)
    ) u_accumulate (
      .clk(clk),
      .rst_n(rst_n),
      .key_valid(key_add),
      .key_slot(key_slot),
      .key_first(value_tag.block == 5'd0),
      .key_last(value_tag.block == 5'd17),
      .key_value(lane_value[l]),
      .key_invalid(lane_invalid[l]),
      .row_push(row_add && (row_lane == 1'(l))),
      .row_value(lane_value[0]),
      .row_invalid(lane_invalid[0]),
      .row_first(value_tag.block == 5'd0),
      .row_last(value_tag.block == 5'd15),
      .row_head(value_tag.head),
      .done_valid(done_valid[l]),
      .done_slot(done_slot[l]),
      .done_sum(done_sum[l]),
      .done_invalid(done_invalid[l]),
      .sums(sums[l]),
      .sums_invalid(sums_invalid[l]),
      .row_done(lane_row_done[l]),
      .row_sum(lane_row_sum[l]),
      .row_sum_invalid(lane_row_invalid[l]),
      .row_sum_head(lane_row_head[l]),
      .busy(lane_busy[l])
    );
  end

  // token tags follow the adder
  logic [2:0] add_tag_pipe [2];

  always_ff @(posedge clk) begin
    add_tag_pipe[0] <= {value_tag.token_valid, value_tag.tile_last, value_tag.pass_last};
    add_tag_pipe[1] <= add_tag_pipe[0];
  end

  // one event a token, once its last head group is summed
  logic score_done;
  logic done_second;

  if (GROUPS > 1) begin : g_last_group
    assign score_done = done_valid[0] && (done_slot[0][SLOT_BITS-1:1] == (SLOT_BITS - 1)'(GROUPS - 1));
  end else begin : g_one_group
    assign score_done = done_valid[0];
  end
  assign done_second = done_slot[0][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= score_done;
    end
  end

  always_ff @(posedge clk) begin
    if (score_done) begin
      sc_token_valid <= add_tag_pipe[1][2];
      sc_tile_last <= add_tag_pipe[1][1];
      sc_pass_last <= add_tag_pipe[1][0];
      for (int h = 0; h < 4; h++) begin
        if (h / LANE_HEADS == GROUPS - 1) begin
          sc_score[32*h +: 32] <= done_sum[h % LANE_HEADS];
          sc_invalid[h] <= add_tag_pipe[1][2] && done_invalid[h % LANE_HEADS];
        end else begin
          sc_score[32*h +: 32] <= sums[h % LANE_HEADS][32*(2*(h / LANE_HEADS) + int'(done_second)) +: 32];
          sc_invalid[h] <= add_tag_pipe[1][2] && sums_invalid[h % LANE_HEADS][2*(h / LANE_HEADS) + int'(done_second)];
        end
      end
    end
  end

  // row results, in row order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= lane_row_done[0] || lane_row_done[1];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_row_done[1]) begin
      row_sum <= lane_row_sum[1];
      row_invalid <= lane_row_invalid[1];
      row_head <= lane_row_head[1];
    end else begin
      row_sum <= lane_row_sum[0];
      row_invalid <= lane_row_invalid[0];
      row_head <= lane_row_head[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      rows_in_turn: assert (!(lane_row_done[0] && lane_row_done[1]));
    end
  end

  assign busy = hold_valid || read_valid || product_valid || (value_valid_pipe != '0) || (lane_busy != '0) || sc_valid || row_valid;

endmodule
