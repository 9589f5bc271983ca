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

  // magnitude, and the biased exponent before normalization
  logic sign;
  logic [WIDTH-1:0] magnitude;
  logic signed [11:0] exponent_base;

  assign sign = value[WIDTH-1];
  assign magnitude = sign ? WIDTH'(-value) : WIDTH'(value);
  assign exponent_base = 12'(exponent) + 12'sd127 + 12'(WIDTH - 1);

  // first stage boundary, from STAGES = 3 on
  logic m_sign;
  logic [WIDTH-1:0] m_magnitude;
  logic signed [11:0] m_exponent_base;

  if (STAGES >= 3) begin : g_early
    always_ff @(posedge clk) begin
      m_sign <= sign;
      m_magnitude <= magnitude;
      m_exponent_base <= exponent_base;
    end
  end else begin : g_no_early
    always_comb begin
      m_sign = sign;
      m_magnitude = magnitude;
      m_exponent_base = exponent_base;
    end
  end

  // leading zeros and normalization. from STAGES = 4 on the count is
  // registered before the shift; below that the count and the shift are
  // formed together, level by level
  logic l_sign;
  logic l_zero;
  logic signed [11:0] l_exponent_base;
  logic [COUNT_WIDTH-1:0] leading;
  logic [NORM_WIDTH-1:0] normalized;

  if (STAGES >= 4) begin : g_count
    logic [COUNT_WIDTH-1:0] count;
    logic [WIDTH-1:0] l_magnitude;

    always_comb begin
      count = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if (m_magnitude[i]) begin
          count = COUNT_WIDTH'(WIDTH - 1 - i);
        end
      end
    end

    always_ff @(posedge clk) begin
      l_sign <= m_sign;
      l_zero <= m_magnitude == '0;
      l_magnitude <= m_magnitude;
      l_exponent_base <= m_exponent_base;
      leading <= count;
    end

    // the bits shifted past the normalized width are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TREE_WIDTH-1:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted = {l_magnitude, {(TREE_WIDTH - WIDTH){1'b0}}} << leading;
    assign normalized = shifted[TREE_WIDTH-1 -: NORM_WIDTH];
  end else begin : g_count_shift
    always_comb begin
      logic [TREE_WIDTH-1:0] window;
      window = {m_magnitude, {(TREE_WIDTH - WIDTH){1'b0}}};
      leading = '0;
      for (int level = COUNT_WIDTH - 1; level >= 0; level--) begin
        if ((window >> (TREE_WIDTH - (1 << level))) == '0) begin
          leading[level] = 1'b1;
          window = window << (1 << level);
        end
      end
      normalized = window[TREE_WIDTH-1 -: NORM_WIDTH];
    end

    always_comb begin
      l_sign = m_sign;
      l_zero = m_magnitude == '0;
      l_exponent_base = m_exponent_base;
    end
  end

  // second stage boundary, from STAGES = 2 on
  logic s_sign;
  logic s_zero;
  logic [23:0] s_kept;
  logic s_guard;
  logic s_sticky;
  logic signed [11:0] s_biased;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      s_sign <= l_sign;
      s_zero <= l_zero;
      s_kept <= normalized[NORM_WIDTH-1 -: 24];
      s_guard <= normalized[NORM_WIDTH-25];
      s_sticky <= normalized[NORM_WIDTH-26:0] != '0;
      s_biased <= l_exponent_base - 12'(leading);
    end
  end else begin : g_no_middle
    always_comb begin
      s_sign = l_sign;
      s_zero = l_zero;
      s_kept = normalized[NORM_WIDTH-1 -: 24];
      s_guard = normalized[NORM_WIDTH-25];
      s_sticky = normalized[NORM_WIDTH-26:0] != '0;
      s_biased = l_exponent_base - 12'(leading);
    end
  end

  // round to 24 bits. the range checks are made on the exponent with and
  // without the rounding carry, so that they need not wait for the carry
  logic [24:0] rounded;
  logic carry;
  logic below;
  logic above;
  logic [7:0] field;

  assign rounded = increment(s_kept, s_guard && (s_sticky || s_kept[0]));
  assign carry = rounded[24];
  assign below = carry ? (s_biased < 12'sd0) : (s_biased < 12'sd1);
  assign above = carry ? (s_biased > 12'sd253) : (s_biased > 12'sd254);
  assign field = s_biased[7:0] + {7'd0, carry};

  logic [31:0] result;
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    if (s_zero) begin
      result = '0;
    end else if (below) begin
      result = {s_sign, 31'b0};
    end else if (above) begin
      result = {s_sign, 8'hFF, 23'b0};
      overflow = 1'b1;
    end else begin
      result = {s_sign, field, carry ? rounded[23:1] : rounded[22:0]};
    end
  end

  // the carries of the increment are a Sklansky prefix of the kept bits,
  // since synthesis built the plain increment as a ripple chain
  function automatic logic [24:0] increment(input logic [23:0] bits, input logic carry_in);
    logic [23:0] ones;
    logic [23:0] ones_next;
    ones = bits;
    for (int span = 1; span < 24; span = 2 * span) begin
      for (int i = 0; i < 24; i++) begin
        if ((i / span) % 2 == 1) begin
          ones_next[i] = ones[i] & ones[(i / span) * span - 1];
        end else begin
          ones_next[i] = ones[i];
        end
      end
      ones = ones_next;
    end
    return {carry_in & ones[23], bits ^ ({ones[22:0], 1'b1} & {24{carry_in}})};
  endfunction

  // output register, then any extra latency
  localparam int OUTPUT_STAGES = (STAGES > 4) ? STAGES - 3 : 1;

  logic [32:0] pipe [OUTPUT_STAGES];

  always_ff @(posedge clk) begin
    pipe[0] <= {overflow, result};
    for (int i = 1; i < OUTPUT_STAGES; i++) begin
      pipe[i] <= pipe[i - 1];
    end
  end

  assign y = pipe[OUTPUT_STAGES - 1][31:0];
  assign ovf = pipe[OUTPUT_STAGES - 1][32];

endmodule
