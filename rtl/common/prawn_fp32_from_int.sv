module prawn_fp32_from_int #(
  parameter int WIDTH = 32,
  parameter int STAGES = 1
) (
  input clk,
  input signed [WIDTH-1:0] value,
  input signed [9:0] exponent,
  output [31:0] y,
  output ovf
);

  // at least a significand, guard and sticky bit after normalization
  localparam int NORM_WIDTH = (WIDTH > 26) ? WIDTH : 26;
  localparam int COUNT_WIDTH = $clog2(NORM_WIDTH + 1);
  localparam int TREE_WIDTH = 1 << COUNT_WIDTH;

  // magnitude and leading zeros
  logic sign;
  logic [WIDTH-1:0] magnitude;
  logic normal_sign;
  logic normal_zero;
  logic signed [9:0] normal_exponent;
  logic [COUNT_WIDTH-1:0] leading;
  logic [NORM_WIDTH-1:0] normalized;

  assign sign = value[WIDTH-1];
  assign magnitude = sign ? WIDTH'(-value) : WIDTH'(value);

  // from STAGES = 4 on the leading zeros are counted in a stage of their own
  // and the magnitude is shifted in the next
  if (STAGES >= 4) begin : g_count
    logic c_sign;
    logic c_zero;
    logic [WIDTH-1:0] c_magnitude;
    logic [COUNT_WIDTH-1:0] c_leading;
    logic signed [9:0] c_exponent;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TREE_WIDTH-1:0] window;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      c_sign <= sign;
      c_zero <= magnitude == '0;
      c_magnitude <= magnitude;
      c_leading <= count_leading({magnitude, {(TREE_WIDTH - WIDTH){1'b0}}});
      c_exponent <= exponent;
    end

    assign window = {c_magnitude, {(TREE_WIDTH - WIDTH){1'b0}}} << c_leading;
    assign normal_sign = c_sign;
    assign normal_zero = c_zero;
    assign normal_exponent = c_exponent;
    assign leading = c_leading;
    assign normalized = window[TREE_WIDTH-1 -: NORM_WIDTH];
  end else begin : g_window
    always_comb begin
      logic [TREE_WIDTH-1:0] window;
      window = {magnitude, {(TREE_WIDTH - WIDTH){1'b0}}};
      leading = '0;
      for (int level = COUNT_WIDTH - 1; level >= 0; level--) begin
        if ((window >> (TREE_WIDTH - (1 << level))) == '0) begin
          leading[level] = 1'b1;
          window = window << (1 << level);
        end
      end
      normalized = window[TREE_WIDTH-1 -: NORM_WIDTH];
    end

    assign normal_sign = sign;
    assign normal_zero = magnitude == '0;
    assign normal_exponent = exponent;
  end

  // stage boundary
  logic s_sign;
  logic s_zero;
  logic [COUNT_WIDTH-1:0] s_leading;
  logic [NORM_WIDTH-1:0] s_normalized;
  logic signed [9:0] s_exponent;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      s_sign <= normal_sign;
      s_zero <= normal_zero;
      s_leading <= leading;
      s_normalized <= normalized;
      s_exponent <= normal_exponent;
    end
  end else begin : g_no_middle
    always_comb begin
      s_sign = normal_sign;
      s_zero = normal_zero;
      s_leading = leading;
      s_normalized = normalized;
      s_exponent = normal_exponent;
    end
  end

  // round to 24 bits. the exponent before the carry, its limits and the
  // exponent after a carry are formed beside the increment
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic round_carry;
  logic signed [11:0] biased;
  // the hidden bit of the rounded significand is implied by the exponent, and
  // the exponent after a carry is read in its low byte alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] rounded;
  logic signed [11:0] biased_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic low;
  logic high;
  logic [7:0] exponent_bits;

  assign kept = s_normalized[NORM_WIDTH-1 -: 24];
  assign guard = s_normalized[NORM_WIDTH-25];
  assign sticky = s_normalized[NORM_WIDTH-26:0] != '0;
  assign round_up = guard && (sticky || kept[0]);
  assign round_carry = round_up && (&kept);
  assign rounded = increment_prefix(kept, round_up);
  assign biased = 12'(s_exponent) + 12'sd127 + 12'(WIDTH - 1) - 12'(s_leading);
  assign biased_next = biased + 12'sd1;
  assign low = round_carry ? (biased < 12'sd0) : (biased < 12'sd1);
  assign high = round_carry ? (biased > 12'sd253) : (biased > 12'sd254);
  assign exponent_bits = round_carry ? biased_next[7:0] : biased[7:0];

  // stage boundary before the result, from STAGES = 3 on
  logic r_sign;
  logic r_zero;
  logic r_low;
  logic r_high;
  logic [7:0] r_exponent;
  logic [22:0] r_mantissa;

  if (STAGES >= 3) begin : g_round
    always_ff @(posedge clk) begin
      r_sign <= s_sign;
      r_zero <= s_zero;
      r_low <= low;
      r_high <= high;
      r_exponent <= exponent_bits;
      r_mantissa <= rounded[22:0];
    end
  end else begin : g_no_round
    always_comb begin
      r_sign = s_sign;
      r_zero = s_zero;
      r_low = low;
      r_high = high;
      r_exponent = exponent_bits;
      r_mantissa = rounded[22:0];
    end
  end

  // a carry out of the significand leaves zeros below the hidden bit
  logic [31:0] result;
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    if (r_zero) begin
      result = '0;
    end else if (r_low) begin
      result = {r_sign, 31'b0};
    end else if (r_high) begin
      result = {r_sign, 8'hFF, 23'b0};
      overflow = 1'b1;
    end else begin
      result = {r_sign, r_exponent, r_mantissa};
    end
  end

  // output register, then any extra latency
  localparam int OUTPUT_STAGES = (STAGES < 4) ? 1 : STAGES - 3;

  logic [32:0] pipe [OUTPUT_STAGES];

  always_ff @(posedge clk) begin
    pipe[0] <= {overflow, result};
    for (int i = 1; i < OUTPUT_STAGES; i++) begin
      pipe[i] <= pipe[i - 1];
    end
  end

  assign y = pipe[OUTPUT_STAGES - 1][31:0];
  assign ovf = pipe[OUTPUT_STAGES - 1][32];

  // leading zeros of a word with a one somewhere, by a tree of halves
  function automatic logic [COUNT_WIDTH-1:0] count_leading(input logic [TREE_WIDTH-1:0] x);
    logic [TREE_WIDTH-1:0] zero;
    logic [COUNT_WIDTH-1:0] count [TREE_WIDTH];
    for (int i = 0; i < TREE_WIDTH; i++) begin
      zero[i] = !x[i];
      count[i] = '0;
    end
    for (int level = 0; level < COUNT_WIDTH; level++) begin
      for (int group = 0; group < (TREE_WIDTH >> (level + 1)); group++) begin
        count[group] = zero[2 * group + 1] ? (count[2 * group] | COUNT_WIDTH'(1 << level)) : count[2 * group + 1];
        zero[group] = zero[2 * group + 1] && zero[2 * group];
      end
    end
    return count[0];
  endfunction

  // x + carry_in, with the carries from a prefix of the kept bits
  function automatic logic [23:0] increment_prefix(input logic [23:0] x, input logic carry_in);
    logic [23:0] ones;
    ones = x;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 24; i++) begin
        if (((i >> level) & 1) == 1) begin
          ones[i] = ones[i] & ones[((i >> level) << level) - 1];
        end
      end
    end
    return x ^ ({ones[22:0], 1'b1} & {24{carry_in}});
  endfunction

endmodule
