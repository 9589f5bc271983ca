module prawn_fp32_add #(
  parameter int STAGES = 2
) (
  input clk,
  input [31:0] a,
  input [31:0] b,
  output [31:0] y,
  output ovf
);

  // operands
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_special = &a_exponent;
  assign b_special = &b_exponent;
  assign a_nan = a_special && (a[22:0] != '0);
  assign b_nan = b_special && (b[22:0] != '0);
  assign a_significand = (a_exponent == '0) ? '0 : {1'b1, a[22:0]};
  assign b_significand = (b_exponent == '0) ? '0 : {1'b1, b[22:0]};

  // order by exponent, so that the shift does not wait for the full magnitude
  // compare. equal exponents need no shift, and their order is applied last
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic exponent_swap;
  logic equal_swap;
  logic [4:0] a_shift;
  logic [4:0] b_shift;

  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign exponent_swap = b_exponent > a_exponent;
  assign equal_swap = (a_exponent == b_exponent) && (b[22:0] > a[22:0]);
  assign a_shift = (a_minus_b > 8'd27) ? 5'd27 : a_minus_b[4:0];
  assign b_shift = (b_minus_a > 8'd27) ? 5'd27 : b_minus_a[4:0];

  // the sticky bit comes from the trailing zeros of the smaller significand
  // rather than from the shifted bits, which are the end of the shift
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic a_sticky;
  logic b_sticky;

  assign a_trailing = count_trailing({8'h80, 1'b1, a[22:0]});
  assign b_trailing = count_trailing({8'h80, 1'b1, b[22:0]});
  assign a_sticky = (b_exponent != '0) && ((6'(b_trailing) + 6'd2) < 6'(a_shift));
  assign b_sticky = (a_exponent != '0) && ((6'(a_trailing) + 6'd2) < 6'(b_shift));

  // specials follow the model: nan wins, opposite infinities give nan, and an
  // infinity keeps its sign
  logic special;
  logic special_nan;
  logic special_sign;

  assign special = a_special || b_special;
  assign special_nan = a_nan || b_nan || (a_special && b_special && (a[31] != b[31]));
  assign special_sign = a_special ? a[31] : b[31];

  // order stage boundary, from STAGES = 4 on
  logic p_special;
  logic p_special_nan;
  logic p_special_sign;
  logic p_sign;
  logic p_subtract;
  logic [7:0] p_exponent;
  logic p_equal_swap;
  logic [23:0] p_larger;
  logic [23:0] p_smaller;
  logic [4:0] p_shift;
  logic p_sticky;

  if (STAGES >= 4) begin : g_order
    always_ff @(posedge clk) begin
      p_special <= special;
      p_special_nan <= special_nan;
      p_special_sign <= special_sign;
      p_sign <= (exponent_swap || equal_swap) ? b[31] : a[31];
      p_subtract <= a[31] ^ b[31];
      p_exponent <= exponent_swap ? b_exponent : a_exponent;
      p_equal_swap <= equal_swap;
      p_larger <= exponent_swap ? b_significand : a_significand;
      p_smaller <= exponent_swap ? a_significand : b_significand;
      p_shift <= exponent_swap ? b_shift : a_shift;
      p_sticky <= exponent_swap ? b_sticky : a_sticky;
    end
  end else begin : g_no_order
    always_comb begin
      p_special = special;
      p_special_nan = special_nan;
      p_special_sign = special_sign;
      p_sign = (exponent_swap || equal_swap) ? b[31] : a[31];
      p_subtract = a[31] ^ b[31];
      p_exponent = exponent_swap ? b_exponent : a_exponent;
      p_equal_swap = equal_swap;
      p_larger = exponent_swap ? b_significand : a_significand;
      p_smaller = exponent_swap ? a_significand : b_significand;
      p_shift = exponent_swap ? b_shift : a_shift;
      p_sticky = exponent_swap ? b_sticky : a_sticky;
    end
  end

  // alignment, guard, round and sticky below the larger operand's lsb. with
  // equal exponents the shift is zero, and a larger b takes the larger's place
  // the bits shifted below the sticky position are covered by p_sticky
  /* verilator lint_off UNUSEDSIGNAL */
  logic [50:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] larger_significand;
  logic [26:0] aligned;

  assign shifted = {p_smaller, 27'b0} >> p_shift;
  assign larger_significand = p_equal_swap ? p_smaller : p_larger;
  assign aligned = p_equal_swap ? {p_larger, 3'b000} : {shifted[50:25], p_sticky};

  // With no stage between the add and the rounding, the difference of a near
  // cancellation (exponents equal or one apart) is formed here beside the
  // alignment, so that its leading zeros are not counted behind the add. It
  // equals the sum below whenever that sum has no bit above 24.
  logic [26:0] near_difference;

  if (STAGES <= 2) begin : g_near
    logic [23:0] a_less_b;
    logic [23:0] b_less_a;
    logic [24:0] a_twice_less_b;
    logic [24:0] b_twice_less_a;

    assign a_less_b = a_significand - b_significand;
    assign b_less_a = b_significand - a_significand;
    assign a_twice_less_b = {a_significand, 1'b0} - {1'b0, b_significand};
    assign b_twice_less_a = {b_significand, 1'b0} - {1'b0, a_significand};
    assign near_difference = (a_exponent == b_exponent) ? {equal_swap ? b_less_a : a_less_b, 3'b000}
                                                        : {exponent_swap ? b_twice_less_a : a_twice_less_b, 2'b00};
  end else begin : g_no_near
    assign near_difference = '0;
  end

  // first stage boundary, from STAGES = 2 on. s_near is left unread from three
  // stages on, where the leading zeros are counted on the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] s_near;
  /* verilator lint_on UNUSEDSIGNAL */

  if (STAGES == 2) begin : g_near_register
    always_ff @(posedge clk) begin
      s_near <= near_difference;
    end
  end else begin : g_near_wire
    assign s_near = near_difference;
  end

  logic s_special;
  logic s_special_nan;
  logic s_special_sign;
  logic s_sign;
  logic s_subtract;
  logic [7:0] s_exponent;
  logic [23:0] s_larger;
  logic [26:0] s_aligned;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      s_special <= p_special;
      s_special_nan <= p_special_nan;
      s_special_sign <= p_special_sign;
      s_sign <= p_sign;
      s_subtract <= p_subtract;
      s_exponent <= p_exponent;
      s_larger <= larger_significand;
      s_aligned <= aligned;
    end
  end else begin : g_no_middle
    always_comb begin
      s_special = p_special;
      s_special_nan = p_special_nan;
      s_special_sign = p_special_sign;
      s_sign = p_sign;
      s_subtract = p_subtract;
      s_exponent = p_exponent;
      s_larger = larger_significand;
      s_aligned = aligned;
    end
  end

  // add or subtract, never negative
  logic [27:0] sum;
  logic [4:0] sum_leading;

  assign sum = s_subtract ? {1'b0, s_larger, 3'b0} - {1'b0, s_aligned} : {1'b0, s_larger, 3'b0} + {1'b0, s_aligned};

  // leading zeros below bit 27, 27 for none; needed only after a near cancellation
  logic [26:0] near_bits;

  if (STAGES <= 2) begin : g_near_ahead
    assign near_bits = s_near;
  end else begin : g_near_sum
    assign near_bits = sum[26:0];
  end

  assign sum_leading = count_leading({near_bits, 5'b10000});

  // second stage boundary, from STAGES = 3 on
  logic t_special;
  logic t_special_nan;
  logic t_special_sign;
  logic t_sign;
  logic [7:0] t_exponent;
  logic [27:0] total;
  logic [4:0] leading;

  if (STAGES >= 3) begin : g_late
    always_ff @(posedge clk) begin
      t_special <= s_special;
      t_special_nan <= s_special_nan;
      t_special_sign <= s_special_sign;
      t_sign <= s_sign;
      t_exponent <= s_exponent;
      total <= sum;
      leading <= sum_leading;
    end
  end else begin : g_no_late
    always_comb begin
      t_special = s_special;
      t_special_nan = s_special_nan;
      t_special_sign = s_special_sign;
      t_sign = s_sign;
      t_exponent = s_exponent;
      total = sum;
      leading = sum_leading;
    end
  end

  // a top bit at 27, 26 or 25 rounds at the lsb. below that the sum follows a
  // near cancellation, which is exact and needs no rounding
  logic far;
  logic [23:0] kept;
  logic round_up;
  logic round_carry;
  // the hidden bit of the rounded significand is implied by the exponent
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign far = total[27] || total[26] || total[25];

  always_comb begin
    if (total[27]) begin
      kept = total[27:4];
    end else if (total[26]) begin
      kept = total[26:3];
    end else begin
      kept = total[25:2];
    end
  end

  // the rounding decision and the carry out of the significand are formed for
  // each of the three positions and then selected
  logic [2:0] position_round;
  logic [2:0] position_carry;

  assign position_round[2] = total[3] && ((total[2:0] != '0) || total[4]);
  assign position_round[1] = total[2] && ((total[1:0] != '0) || total[3]);
  assign position_round[0] = total[1] && (total[0] || total[2]);
  assign position_carry[2] = position_round[2] && (&total[27:4]);
  assign position_carry[1] = position_round[1] && (&total[26:3]);
  assign position_carry[0] = position_round[0] && (&total[25:2]);
  assign round_up = total[27] ? position_round[2] : (total[26] ? position_round[1] : position_round[0]);
  assign round_carry = total[27] ? position_carry[2] : (total[26] ? position_carry[1] : position_carry[0]);

  // a carry out of the significand leaves zeros below the hidden bit
  assign rounded = increment_prefix(kept, round_up);

  // the far exponent is t_exponent + 1, + 0 or - 1 by the top bit, plus the
  // carry. its limits are decided from t_exponent, which is early
  logic [7:0] exponent_down;
  logic [7:0] exponent_up;
  logic [7:0] exponent_up_2;
  logic [1:0] step;
  logic [7:0] far_exponent;
  logic far_low;
  logic far_high;

  assign exponent_down = t_exponent - 8'd1;
  assign exponent_up = t_exponent + 8'd1;
  assign exponent_up_2 = t_exponent + 8'd2;

  always_comb begin
    if (total[27]) begin
      step = round_carry ? 2'd3 : 2'd2;
    end else if (total[26]) begin
      step = round_carry ? 2'd2 : 2'd1;
    end else begin
      step = round_carry ? 2'd1 : 2'd0;
    end
    case (step)
      2'd0: begin
        far_exponent = exponent_down;
        far_low = t_exponent <= 8'd1;
        far_high = 1'b0;
      end
      2'd1: begin
        far_exponent = t_exponent;
        far_low = t_exponent == 8'd0;
        far_high = t_exponent == 8'd255;
      end
      2'd2: begin
        far_exponent = exponent_up;
        far_low = 1'b0;
        far_high = t_exponent >= 8'd254;
      end
      default: begin
        far_exponent = exponent_up_2;
        far_low = 1'b0;
        far_high = t_exponent >= 8'd253;
      end
    endcase
  end

  // near path: shift the leading one up to bit 26
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] near_exponent;
  logic near_low;

  logic [26:0] near_total;

  if (STAGES <= 2) begin : g_near_total
    assign near_total = near_bits;
  end else begin : g_sum_total
    assign near_total = total[26:0];
  end

  // t_exponent - leading, with the borrow into the top three bits selecting
  // between two values formed before the count
  logic [5:0] near_low_bits;
  logic [2:0] near_high_bits;

  assign normalized = near_total << leading;
  assign near_low_bits = {1'b0, t_exponent[4:0]} - {1'b0, leading};
  assign near_high_bits = near_low_bits[5] ? (t_exponent[7:5] - 3'd1) : t_exponent[7:5];
  assign near_exponent = {near_high_bits, near_low_bits[4:0]};

  // the result falls below the normal range when the top t_exponent bits are
  // all zero, which a mask from t_exponent tells without the count
  logic [26:0] top_mask;

  assign top_mask = (t_exponent > 8'd27) ? '0 : ~(27'h7FFFFFF >> t_exponent[4:0]);
  assign near_low = (t_exponent <= 8'd27) && ((near_total & top_mask) == '0);

  logic [31:0] result;
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    if (t_special) begin
      result = t_special_nan ? 32'h7FC00000 : {t_special_sign, 8'hFF, 23'b0};
      overflow = 1'b1;
    end else if (total == '0) begin
      result = '0;
    end else if (far) begin
      if (far_low) begin
        result = {t_sign, 31'b0};
      end else if (far_high) begin
        result = {t_sign, 8'hFF, 23'b0};
        overflow = 1'b1;
      end else begin
        result = {t_sign, far_exponent, rounded[22:0]};
      end
    end else if (near_low) begin
      result = {t_sign, 31'b0};
    end else begin
      result = {t_sign, near_exponent, normalized[25:3]};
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

  // kept + carry_in, with the carries from a prefix of the kept bits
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

  // leading zeros of a word with a one somewhere, by a tree of halves
  function automatic logic [4:0] count_leading(input logic [31:0] x);
    logic [31:0] zero;
    logic [4:0] count [32];
    for (int i = 0; i < 32; i++) begin
      zero[i] = !x[i];
      count[i] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int group = 0; group < (16 >> level); group++) begin
        count[group] = zero[2 * group + 1] ? (count[2 * group] | 5'(1 << level)) : count[2 * group + 1];
        zero[group] = zero[2 * group + 1] && zero[2 * group];
      end
    end
    return count[0];
  endfunction

  // trailing zeros of a word with a one somewhere
  function automatic logic [4:0] count_trailing(input logic [31:0] x);
    logic [31:0] zero;
    logic [4:0] count [32];
    for (int i = 0; i < 32; i++) begin
      zero[i] = !x[i];
      count[i] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int group = 0; group < (16 >> level); group++) begin
        count[group] = zero[2 * group] ? (count[2 * group + 1] | 5'(1 << level)) : count[2 * group];
        zero[group] = zero[2 * group + 1] && zero[2 * group];
      end
    end
    return count[0];
  endfunction

endmodule
