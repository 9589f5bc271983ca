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

  // the exponent's range after rounding is flagged ahead of the last stage,
  // for exponent_sum and exponent_sum + 1: below 1 in bits 1:0, above 254 in
  // bits 3:2. the product is below 2^48 - 2^25, so normalizing and a rounding
  // carry never both add one
  function automatic logic [3:0] exponent_range(input logic signed [9:0] e);
    exponent_range = {e > 10'sd253, e > 10'sd254, e < 10'sd0, e < 10'sd1};
  endfunction

  // stage 1: partial products. with two stages they are two 24 x 12 halves;
  // with three, four 24 x 6 quarters whose sum fills stage 2, so that rounding
  // has a stage of its own; with four, eight 24 x 3 eighths, summed into two
  // halves in stage 2 and into the product in stage 3; with five or more,
  // b's multiples take stage 1, and the eighths selected from them are
  // summed into quarters in stage 2, halves in stage 3 and the product in 4.
  // only the field of the exponent sum is used after the range flags
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [9:0] exponent_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] range_1;
  logic sign_1;
  logic zero_1;
  logic infinite_1;
  logic nan_1;
  logic [47:0] product;

  logic signed [9:0] exponent_in;
  logic sign_in;
  logic zero_in;
  logic infinite_in;
  logic nan_in;

  assign exponent_in = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
  assign sign_in = a[31] ^ b[31];
  assign zero_in = a_zero || b_zero;
  assign infinite_in = a_special || b_special;
  assign nan_in = a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);

  if (STAGES >= 4) begin : g_four
    logic [35:0] half_product [2];
    logic signed [9:0] exponent_half;
    logic [3:0] range_half;
    logic sign_half;
    logic zero_half;
    logic infinite_half;
    logic nan_half;

    if (STAGES >= 5) begin : g_multiples
      // the odd multiples of b are formed in a stage of their own. each
      // quarter is then the sum of two eighths selected by three bits of a,
      // and the halves are sums of two quarters
      logic [23:0] a_first;
      logic [23:0] b_first;
      logic [26:0] b_three;
      logic [26:0] b_five;
      logic [26:0] b_seven;
      logic signed [9:0] exponent_first;
      logic sign_first;
      logic zero_first;
      logic infinite_first;
      logic nan_first;

      always_ff @(posedge clk) begin
        a_first <= a_mant;
        b_first <= b_mant;
        b_three <= {3'd0, b_mant} + {2'd0, b_mant, 1'b0};
        b_five <= {3'd0, b_mant} + {1'd0, b_mant, 2'b0};
        b_seven <= {b_mant, 3'b0} - {3'd0, b_mant};
        exponent_first <= exponent_in;
        sign_first <= sign_in;
        zero_first <= zero_in;
        infinite_first <= infinite_in;
        nan_first <= nan_in;
      end

      logic [26:0] eighth [8];

      always_comb begin
        for (int e = 0; e < 8; e++) begin
          case (a_first[3*e +: 3])
            3'd1: eighth[e] = {3'd0, b_first};
            3'd2: eighth[e] = {2'd0, b_first, 1'b0};
            3'd3: eighth[e] = b_three;
            3'd4: eighth[e] = {1'd0, b_first, 2'b0};
            3'd5: eighth[e] = b_five;
            3'd6: eighth[e] = {b_three[25:0], 1'b0};
            3'd7: eighth[e] = b_seven;
            default: eighth[e] = 27'd0;
          endcase
        end
      end

      // the quarters fit 30 bits
      /* verilator lint_off UNUSEDSIGNAL */
      logic [35:0] quarter_sum [4];
      /* verilator lint_on UNUSEDSIGNAL */
      logic [29:0] quarter_product [4];
      logic signed [9:0] exponent_early;
      logic sign_early;
      logic zero_early;
      logic infinite_early;
      logic nan_early;

      always_comb begin
        for (int q = 0; q < 4; q++) begin
          quarter_sum[q] = prefix_add({9'd0, eighth[2*q]}, {6'd0, eighth[2*q+1], 3'd0});
        end
      end

      always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
          quarter_product[q] <= quarter_sum[q][29:0];
        end
        exponent_early <= exponent_first;
        sign_early <= sign_first;
        zero_early <= zero_first;
        infinite_early <= infinite_first;
        nan_early <= nan_first;
      end

      always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
          half_product[h] <= prefix_add({6'd0, quarter_product[2*h]}, {quarter_product[2*h+1], 6'd0});
        end
        exponent_half <= exponent_early;
        range_half <= exponent_range(exponent_early);
        sign_half <= sign_early;
        zero_half <= zero_early;
        infinite_half <= infinite_early;
        nan_half <= nan_early;
      end
    end else begin : g_products
      logic [26:0] eighth_product [8];
      logic signed [9:0] exponent_early;
      logic sign_early;
      logic zero_early;
      logic infinite_early;
      logic nan_early;

      always_ff @(posedge clk) begin
        for (int e = 0; e < 8; e++) begin
          eighth_product[e] <= a_mant * b_mant[3*e +: 3];
        end
        exponent_early <= exponent_in;
        sign_early <= sign_in;
        zero_early <= zero_in;
        infinite_early <= infinite_in;
        nan_early <= nan_in;
      end

      // two levels of full adders, then a Sklansky prefix adder, since
      // synthesis built the plain sums as ripple chains
      always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
          logic [35:0] row_0;
          logic [35:0] row_1;
          logic [35:0] row_2;
          logic [35:0] row_3;
          logic [35:0] partial_sum;
          logic [35:0] partial_carry;
          row_0 = {9'd0, eighth_product[4*h]};
          row_1 = {6'd0, eighth_product[4*h+1], 3'd0};
          row_2 = {3'd0, eighth_product[4*h+2], 6'd0};
          row_3 = {eighth_product[4*h+3], 9'd0};
          partial_sum = row_0 ^ row_1 ^ row_2;
          partial_carry = {(row_0[34:0] & row_1[34:0]) | (row_0[34:0] & row_2[34:0]) | (row_1[34:0] & row_2[34:0]), 1'b0};
          half_product[h] <= prefix_add(partial_sum ^ partial_carry ^ row_3,
                                        {(partial_sum[34:0] & partial_carry[34:0]) | (partial_sum[34:0] & row_3[34:0]) |
                                         (partial_carry[34:0] & row_3[34:0]), 1'b0});
        end
        exponent_half <= exponent_early;
        range_half <= exponent_range(exponent_early);
        sign_half <= sign_early;
        zero_half <= zero_early;
        infinite_half <= infinite_early;
        nan_half <= nan_early;
      end
    end

    logic [47:0] product_3;

    always_ff @(posedge clk) begin
      product_3 <= {prefix_add({12'd0, half_product[0][35:12]}, half_product[1]), half_product[0][11:0]};
      exponent_sum <= exponent_half;
      range_1 <= range_half;
      sign_1 <= sign_half;
      zero_1 <= zero_half;
      infinite_1 <= infinite_half;
      nan_1 <= nan_half;
    end

    assign product = product_3;
  end else if (STAGES == 3) begin : g_three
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
      exponent_early <= exponent_in;
      sign_early <= sign_in;
      zero_early <= zero_in;
      infinite_early <= infinite_in;
      nan_early <= nan_in;
    end

    logic [47:0] product_2;

    always_ff @(posedge clk) begin
      product_2 <= {18'd0, quarter_product[0]} + {12'd0, quarter_product[1], 6'd0} +
                   {6'd0, quarter_product[2], 12'd0} + {quarter_product[3], 18'd0};
      exponent_sum <= exponent_early;
      range_1 <= exponent_range(exponent_early);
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
      exponent_sum <= exponent_in;
      range_1 <= exponent_range(exponent_in);
      sign_1 <= sign_in;
      zero_1 <= zero_in;
      infinite_1 <= infinite_in;
      nan_1 <= nan_in;
    end

    assign product = {12'd0, low_product} + {high_product, 12'd0};
  end

  // the sums fit 36 bits, so carries past the top bit are dropped
  function automatic logic [35:0] prefix_add(input logic [35:0] x, input logic [35:0] z);
    logic [35:0] generate_bits;
    logic [35:0] propagate_bits;
    logic [35:0] generate_next;
    logic [35:0] propagate_next;
    generate_bits = x & z;
    propagate_bits = x ^ z;
    for (int distance = 1; distance < 36; distance = 2 * distance) begin
      for (int i = 0; i < 36; i++) begin
        if ((i / distance) % 2 == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / distance) * distance - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[(i / distance) * distance - 1];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (x ^ z) ^ {generate_bits[34:0], 1'b0};
  endfunction

  // last stage: normalize, round to nearest even
  logic [23:0] mant_pre;
  logic guard;
  logic sticky;
  logic round_up;
  // the hidden bit of the rounded significand is implied by the exponent
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] mant_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic exponent_step;
  logic [7:0] exponent_field;
  logic below;
  logic above;
  logic [31:0] result;
  logic result_ovf;

  always_comb begin
    if (product[47]) begin
      mant_pre = product[47:24];
      guard = product[23];
      sticky = product[22:0] != 23'd0;
    end else begin
      mant_pre = product[46:23];
      guard = product[22];
      sticky = product[21:0] != 22'd0;
    end
    round_up = guard && (sticky || mant_pre[0]);
    mant_rounded = {1'b0, mant_pre} + {24'd0, round_up};
    exponent_step = product[47] || mant_rounded[24];
    exponent_field = exponent_sum[7:0] + {7'd0, exponent_step};
    below = exponent_step ? range_1[1] : range_1[0];
    above = exponent_step ? range_1[3] : range_1[2];

    result_ovf = 1'b0;
    if (nan_1) begin
      result = 32'h7FC00000;
      result_ovf = 1'b1;
    end else if (infinite_1) begin
      result = {sign_1, 8'hFF, 23'd0};
      result_ovf = 1'b1;
    end else if (zero_1 || below) begin
      result = {sign_1, 31'd0};
    end else if (above) begin
      result = {sign_1, 8'hFF, 23'd0};
      result_ovf = 1'b1;
    end else begin
      result = {sign_1, exponent_field, mant_rounded[24] ? 23'd0 : mant_rounded[22:0]};
    end
  end

  // output register and any extra stages for retiming
  localparam int OUTPUT_STAGES = (STAGES >= 5) ? STAGES - 4 : (STAGES >= 3) ? 1 : STAGES - 1;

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
