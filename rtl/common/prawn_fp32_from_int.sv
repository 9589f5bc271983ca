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
  logic [COUNT_WIDTH-1:0] leading;
  logic [NORM_WIDTH-1:0] normalized;

  assign sign = value[WIDTH-1];
  assign magnitude = sign ? WIDTH'(-value) : WIDTH'(value);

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

  // stage boundary
  logic s_sign;
  logic s_zero;
  logic [COUNT_WIDTH-1:0] s_leading;
  logic [NORM_WIDTH-1:0] s_normalized;
  logic signed [9:0] s_exponent;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      s_sign <= sign;
      s_zero <= magnitude == '0;
      s_leading <= leading;
      s_normalized <= normalized;
      s_exponent <= exponent;
    end
  end else begin : g_no_middle
    always_comb begin
      s_sign = sign;
      s_zero = magnitude == '0;
      s_leading = leading;
      s_normalized = normalized;
      s_exponent = exponent;
    end
  end

  // round to 24 bits
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic [24:0] rounded;
  logic signed [11:0] biased;

  assign kept = s_normalized[NORM_WIDTH-1 -: 24];
  assign guard = s_normalized[NORM_WIDTH-25];
  assign sticky = s_normalized[NORM_WIDTH-26:0] != '0;
  assign rounded = {1'b0, kept} + {24'b0, guard && (sticky || kept[0])};
  assign biased = 12'(s_exponent) + 12'sd127 + 12'(WIDTH - 1) - 12'(s_leading) + (rounded[24] ? 12'sd1 : 12'sd0);

  logic [31:0] result;
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    if (s_zero) begin
      result = '0;
    end else if (biased < 12'sd1) begin
      result = {s_sign, 31'b0};
    end else if (biased > 12'sd254) begin
      result = {s_sign, 8'hFF, 23'b0};
      overflow = 1'b1;
    end else begin
      result = {s_sign, biased[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  // output register, then any extra latency
  localparam int OUTPUT_STAGES = (STAGES < 2) ? 1 : STAGES - 1;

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
