module prawn_fp32_add #(
  parameter int STAGES = 2
) (
  input clk,
  input [31:0] a,
  input [31:0] b,
  output [31:0] y,
  output ovf
);

  // the add runs in five steps: order, align, add, round or count, normalize.
  // a register follows the order step from STAGES = 5 on, the align step from
  // 2 on, the add from 3 on and the round step from 4 on

  // order the operands
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic swap;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_special = &a[30:23];
  assign b_special = &b[30:23];
  assign a_nan = a_special && (a[22:0] != '0);
  assign b_nan = b_special && (b[22:0] != '0);
  assign swap = b[30:0] > a[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  // the significands and both shift amounts are formed beside the compare,
  // which then only selects them
  logic [8:0] larger;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [4:0] a_shift;
  logic [4:0] b_shift;

  assign larger = swap ? b[31:23] : a[31:23];
  assign a_significand = (a[30:23] == '0) ? '0 : {1'b1, a[22:0]};
  assign b_significand = (b[30:23] == '0) ? '0 : {1'b1, b[22:0]};
  assign a_shift = (b_minus_a > 8'd27) ? 5'd27 : b_minus_a[4:0];
  assign b_shift = (a_minus_b > 8'd27) ? 5'd27 : a_minus_b[4:0];

  // specials follow the model: nan wins, opposite infinities give nan, and
  // otherwise the infinite operand is the result
  logic order_special;
  logic order_nan;
  logic order_special_sign;
  logic order_sign;
  logic order_subtract;
  logic [7:0] order_exponent;
  logic [23:0] order_larger;
  logic [23:0] order_smaller;
  logic [4:0] order_shift;

  assign order_special = a_special || b_special;
  assign order_nan = a_nan || b_nan || (a_special && b_special && (a[31] != b[31]));
  assign order_special_sign = a_special ? a[31] : b[31];
  assign order_sign = larger[8];
  assign order_subtract = a[31] ^ b[31];
  assign order_exponent = larger[7:0];
  assign order_larger = swap ? b_significand : a_significand;
  assign order_smaller = swap ? a_significand : b_significand;
  assign order_shift = swap ? a_shift : b_shift;

  logic [65:0] order_bus;
  logic [65:0] order_reg;

  assign order_bus = {order_special, order_nan, order_special_sign, order_sign, order_subtract, order_exponent,
                      order_larger, order_smaller, order_shift};

  if (STAGES >= 5) begin : g_order_register
    always_ff @(posedge clk) begin
      order_reg <= order_bus;
    end
  end else begin : g_order_wire
    assign order_reg = order_bus;
  end

  // align the smaller operand, with guard, round and sticky below the larger
  // operand's lsb
  logic align_special;
  logic align_nan;
  logic align_special_sign;
  logic align_sign;
  logic align_subtract;
  logic [7:0] align_exponent;
  logic [23:0] align_larger;
  logic [23:0] align_smaller;
  logic [4:0] align_shift;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign {align_special, align_nan, align_special_sign, align_sign, align_subtract, align_exponent,
          align_larger, align_smaller, align_shift} = order_reg;
  assign shifted = {align_smaller, 27'b0} >> align_shift;
  assign aligned = {shifted[50:25], shifted[24] | (shifted[23:0] != '0)};

  logic [63:0] align_bus;
  logic [63:0] align_reg;

  assign align_bus = {align_special, align_nan, align_special_sign, align_sign, align_subtract, align_exponent,
                      align_larger, aligned};

  if (STAGES >= 2) begin : g_align_register
    always_ff @(posedge clk) begin
      align_reg <= align_bus;
    end
  end else begin : g_align_wire
    assign align_reg = align_bus;
  end

  // add or subtract, never negative
  logic sum_special;
  logic sum_nan;
  logic sum_special_sign;
  logic sum_sign;
  logic sum_subtract;
  logic [7:0] sum_exponent;
  logic [23:0] sum_larger;
  logic [26:0] sum_aligned;
  logic [27:0] sum;

  assign {sum_special, sum_nan, sum_special_sign, sum_sign, sum_subtract, sum_exponent,
          sum_larger, sum_aligned} = align_reg;
  assign sum = prefix_sum({1'b0, sum_larger, 3'b0}, {1'b0, sum_aligned} ^ {28{sum_subtract}}, sum_subtract);

  // written as a Sklansky prefix adder, with the carry in folded into bit 0,
  // since synthesis built the plain sum as a ripple chain
  function automatic logic [27:0] prefix_sum(input logic [27:0] x, input logic [27:0] z, input logic carry_in);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    logic [27:0] generate_next;
    logic [27:0] propagate_next;
    generate_bits = x & z;
    propagate_bits = x ^ z;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 28; span = 2 * span) begin
      for (int i = 0; i < 28; i++) begin
        if ((i / span) % 2 == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / span) * span - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[(i / span) * span - 1];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (x ^ z) ^ {generate_bits[26:0], carry_in};
  endfunction

  logic [39:0] sum_bus;
  logic [39:0] sum_reg;

  assign sum_bus = {sum_special, sum_nan, sum_special_sign, sum_sign, sum_exponent, sum};

  if (STAGES >= 3) begin : g_sum_register
    always_ff @(posedge clk) begin
      sum_reg <= sum_bus;
    end
  end else begin : g_sum_wire
    assign sum_reg = sum_bus;
  end

  // a carry into bit 27, or a sum in bit 26 or 25, is rounded; below that
  // the cancellation is exact and only needs its leading zeros counted
  logic round_special;
  logic round_nan;
  logic round_special_sign;
  logic round_sign;
  logic [7:0] round_exponent;
  logic [27:0] total;

  assign {round_special, round_nan, round_special_sign, round_sign, round_exponent, total} = sum_reg;

  // the range of the rounded exponent is flagged from the exponent alone,
  // with and without a rounding carry, so that the carry only selects a flag.
  // a sum in bit 27 is at most 2^28 - 16 and never carries when rounded, a
  // nonzero sum has an exponent of 1 or more, and a sum in bit 25 rounds only
  // after a shift of two or more, from an exponent of 2 or more
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic [7:0] kept_exponent;
  logic below;
  logic above_carry;
  logic above_none;
  logic [24:0] rounded;
  logic rounding;
  logic [4:0] leading;

  always_comb begin
    if (total[27]) begin
      kept = total[27:4];
      guard = total[3];
      sticky = total[2:0] != '0;
      kept_exponent = round_exponent + 8'd1;
      below = 1'b0;
      above_carry = 1'b0;
      above_none = round_exponent >= 8'd254;
    end else if (total[26]) begin
      kept = total[26:3];
      guard = total[2];
      sticky = total[1:0] != '0;
      kept_exponent = round_exponent;
      below = 1'b0;
      above_carry = round_exponent >= 8'd254;
      above_none = 1'b0;
    end else begin
      kept = total[25:2];
      guard = total[1];
      sticky = total[0];
      kept_exponent = round_exponent - 8'd1;
      below = round_exponent <= 8'd1;
      above_carry = 1'b0;
      above_none = 1'b0;
    end
  end

  assign rounded = {1'b0, kept} + {24'b0, guard && (sticky || kept[0])};
  assign rounding = total[27:25] != '0;

  // leading zeros of the exact sum, counted from bit 26
  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 25; i++) begin
      if (total[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  logic [79:0] round_bus;
  logic [79:0] round_reg;

  assign round_bus = {round_special, round_nan, round_special_sign, round_sign, total == '0, rounding, kept_exponent,
                      below, above_carry, above_none, rounded, round_exponent, leading, total[24:0]};

  if (STAGES >= 4) begin : g_round_register
    always_ff @(posedge clk) begin
      round_reg <= round_bus;
    end
  end else begin : g_round_wire
    assign round_reg = round_bus;
  end

  // normalize the exact sum, take the exponent's range and pack
  logic last_special;
  logic last_nan;
  logic last_special_sign;
  logic last_sign;
  logic last_zero;
  logic last_rounding;
  logic [7:0] last_kept_exponent;
  logic last_below;
  logic last_above_carry;
  logic last_above_none;
  logic [24:0] last_rounded;
  logic [7:0] last_exponent;
  logic [4:0] last_leading;
  logic [24:0] last_exact;

  assign {last_special, last_nan, last_special_sign, last_sign, last_zero, last_rounding, last_kept_exponent,
          last_below, last_above_carry, last_above_none, last_rounded, last_exponent,
          last_leading, last_exact} = round_reg;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] normalized_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic carry;
  logic [7:0] rounded_exponent;
  logic signed [9:0] exact_exponent;

  assign normalized_full = {2'b0, last_exact} << last_leading;
  assign carry = last_rounded[24];
  assign rounded_exponent = last_kept_exponent + {7'd0, carry};
  assign exact_exponent = $signed({2'b0, last_exponent}) - $signed({5'b0, last_leading});

  logic [31:0] result;
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    if (last_special) begin
      result = last_nan ? 32'h7FC00000 : {last_special_sign, 8'hFF, 23'b0};
      overflow = 1'b1;
    end else if (last_zero) begin
      result = '0;
    end else if (last_rounding) begin
      if (last_below) begin
        result = {last_sign, 31'b0};
      end else if (carry ? last_above_carry : last_above_none) begin
        result = {last_sign, 8'hFF, 23'b0};
        overflow = 1'b1;
      end else begin
        result = {last_sign, rounded_exponent, carry ? last_rounded[23:1] : last_rounded[22:0]};
      end
    end else if (exact_exponent < 10'sd1) begin
      result = {last_sign, 31'b0};
    end else begin
      result = {last_sign, exact_exponent[7:0], normalized_full[25:3]};
    end
  end

  // output register, then any extra latency
  localparam int OUTPUT_STAGES = (STAGES > 5) ? STAGES - 4 : 1;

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
