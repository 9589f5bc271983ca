module prawn_fp32_mul #(
  parameter int STAGES = 2
) (
  input clk,
  input [31:0] a,
  input [31:0] b,
  output [31:0] y,
  output ovf
);

  // unpack with subnormals read as zero
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && (a[22:0] != 23'd0);
  assign b_nan = b_special && (b[22:0] != 23'd0);
  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};

  // stage 1: partial products. with two stages they are two 24 x 12 halves;
  // with three or more, four 24 x 6 quarters whose sum fills stage 2, so that
  // rounding has a stage of its own
  logic signed [9:0] exponent_sum;
  logic sign_1;
  logic zero_1;
  logic infinite_1;
  logic nan_1;
  logic [47:0] product;

  if (STAGES >= 3) begin : g_three
    logic [29:0] quarter_product [4];
    logic signed [9:0] exponent_early;
    logic sign_early;
    logic zero_early;
    logic infinite_early;
    logic nan_early;

    always_ff @(posedge clk) begin
      for (int q = 0; q < 4; q++) begin
        quarter_product[q] <= a_mant * b_mant[6*q +: 6];
      end
      exponent_early <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
      sign_early <= a[31] ^ b[31];
      zero_early <= a_zero || b_zero;
      infinite_early <= a_special || b_special;
      nan_early <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    end

    logic [47:0] product_2;

    always_ff @(posedge clk) begin
      product_2 <= {18'd0, quarter_product[0]} + {12'd0, quarter_product[1], 6'd0} +
                   {6'd0, quarter_product[2], 12'd0} + {quarter_product[3], 18'd0};
      exponent_sum <= exponent_early;
      sign_1 <= sign_early;
      zero_1 <= zero_early;
      infinite_1 <= infinite_early;
      nan_1 <= nan_early;
    end

    assign product = product_2;
  end else begin : g_two
    logic [35:0] low_product;
    logic [35:0] high_product;

    always_ff @(posedge clk) begin
      low_product <= a_mant * b_mant[11:0];
      high_product <= a_mant * b_mant[23:12];
      exponent_sum <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
      sign_1 <= a[31] ^ b[31];
      zero_1 <= a_zero || b_zero;
      infinite_1 <= a_special || b_special;
      nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    end

    assign product = {12'd0, low_product} + {high_product, 12'd0};
  end

  // last stage: normalize, round to nearest even
  logic [23:0] mant_pre;
  logic guard;
  logic sticky;
  logic round_up;
  // the hidden bit of the rounded significand is implied by the exponent
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] mant_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0] exponent_norm;
  logic signed [9:0] exponent_final;
  logic [31:0] result;
  logic result_ovf;

  always_comb begin
    if (product[47]) begin
      mant_pre = product[47:24];
      guard = product[23];
      sticky = product[22:0] != 23'd0;
      exponent_norm = exponent_sum + 10'sd1;
    end else begin
      mant_pre = product[46:23];
      guard = product[22];
      sticky = product[21:0] != 22'd0;
      exponent_norm = exponent_sum;
    end
    round_up = guard && (sticky || mant_pre[0]);
    mant_rounded = {1'b0, mant_pre} + {24'd0, round_up};
    exponent_final = mant_rounded[24] ? exponent_norm + 10'sd1 : exponent_norm;

    result_ovf = 1'b0;
    if (nan_1) begin
      result = 32'h7FC00000;
      result_ovf = 1'b1;
    end else if (infinite_1) begin
      result = {sign_1, 8'hFF, 23'd0};
      result_ovf = 1'b1;
    end else if (zero_1 || exponent_final < 10'sd1) begin
      result = {sign_1, 31'd0};
    end else if (exponent_final > 10'sd254) begin
      result = {sign_1, 8'hFF, 23'd0};
      result_ovf = 1'b1;
    end else begin
      result = {sign_1, exponent_final[7:0], mant_rounded[24] ? 23'd0 : mant_rounded[22:0]};
    end
  end

  // output register and any extra stages for retiming
  localparam int OUTPUT_STAGES = (STAGES >= 3) ? STAGES - 2 : STAGES - 1;

  logic [32:0] pipe [OUTPUT_STAGES];

  always_ff @(posedge clk) begin
    pipe[0] <= {result_ovf, result};
    for (int i = 1; i < OUTPUT_STAGES; i++) begin
      pipe[i] <= pipe[i-1];
    end
  end

  assign y = pipe[OUTPUT_STAGES-1][31:0];
  assign ovf = pipe[OUTPUT_STAGES-1][32];

endmodule
