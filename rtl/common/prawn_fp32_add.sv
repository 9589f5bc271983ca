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

  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0] distance;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;

  assign larger = swap ? b : a;
  assign smaller = swap ? a[30:0] : b[30:0];
  assign distance = swap ? b_minus_a : a_minus_b;
  assign larger_significand = (larger[30:23] == '0) ? '0 : {1'b1, larger[22:0]};
  assign smaller_significand = (smaller[30:23] == '0) ? '0 : {1'b1, smaller[22:0]};

  // alignment, guard, round and sticky below the larger operand's lsb
  logic [4:0] shift;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign shifted = {smaller_significand, 27'b0} >> shift;
  assign aligned = {shifted[50:25], shifted[24] | (shifted[23:0] != '0)};

  // specials follow the model: nan wins, opposite infinities give nan
  logic special;
  logic [31:0] special_result;

  assign special = a_special || b_special;
  always_comb begin
    if (a_nan || b_nan) begin
      special_result = 32'h7FC00000;
    end else if (a_special && b_special) begin
      special_result = (a == b) ? a : 32'h7FC00000;
    end else if (a_special) begin
      special_result = a;
    end else begin
      special_result = b;
    end
  end

  // first stage boundary, from STAGES = 2 on
  logic s_special;
  logic [31:0] s_special_result;
  logic s_sign;
  logic s_subtract;
  logic [7:0] s_exponent;
  logic [23:0] s_larger;
  logic [26:0] s_aligned;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      s_special <= special;
      s_special_result <= special_result;
      s_sign <= larger[31];
      s_subtract <= a[31] ^ b[31];
      s_exponent <= larger[30:23];
      s_larger <= larger_significand;
      s_aligned <= aligned;
    end
  end else begin : g_no_middle
    always_comb begin
      s_special = special;
      s_special_result = special_result;
      s_sign = larger[31];
      s_subtract = a[31] ^ b[31];
      s_exponent = larger[30:23];
      s_larger = larger_significand;
      s_aligned = aligned;
    end
  end

  // add or subtract, never negative
  logic [27:0] sum;
  logic [4:0] sum_leading;

  assign sum = s_subtract ? {1'b0, s_larger, 3'b0} - {1'b0, s_aligned} : {1'b0, s_larger, 3'b0} + {1'b0, s_aligned};

  // leading zeros below bit 27, needed only after a near cancellation
  always_comb begin
    sum_leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum[i]) begin
        sum_leading = 5'(26 - i);
      end
    end
  end

  // second stage boundary, from STAGES = 3 on
  logic t_special;
  logic [31:0] t_special_result;
  logic t_sign;
  logic [7:0] t_exponent;
  logic [27:0] total;
  logic [4:0] leading;

  if (STAGES >= 3) begin : g_late
    always_ff @(posedge clk) begin
      t_special <= s_special;
      t_special_result <= s_special_result;
      t_sign <= s_sign;
      t_exponent <= s_exponent;
      total <= sum;
      leading <= sum_leading;
    end
  end else begin : g_no_late
    always_comb begin
      t_special = s_special;
      t_special_result = s_special_result;
      t_sign = s_sign;
      t_exponent = s_exponent;
      total = sum;
      leading = sum_leading;
    end
  end

  // near cancellation is exact, so only the 0 and 1 position cases round
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] normalized_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] normalized;

  assign normalized_full = total[26:0] << leading;
  assign normalized = normalized_full[26:3];

  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic signed [9:0] exponent;

  always_comb begin
    if (total[27]) begin
      kept = total[27:4];
      guard = total[3];
      sticky = total[2:0] != '0;
      exponent = $signed({2'b0, t_exponent}) + 10'sd1;
    end else if (total[26]) begin
      kept = total[26:3];
      guard = total[2];
      sticky = total[1:0] != '0;
      exponent = $signed({2'b0, t_exponent});
    end else if (total[25]) begin
      kept = total[25:2];
      guard = total[1];
      sticky = total[0];
      exponent = $signed({2'b0, t_exponent}) - 10'sd1;
    end else begin
      kept = normalized;
      guard = 1'b0;
      sticky = 1'b0;
      exponent = $signed({2'b0, t_exponent}) - $signed({5'b0, leading});
    end
  end

  logic [24:0] rounded;
  logic signed [9:0] final_exponent;

  assign rounded = {1'b0, kept} + {24'b0, guard && (sticky || kept[0])};
  assign final_exponent = rounded[24] ? exponent + 10'sd1 : exponent;

  logic [31:0] result;
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    if (t_special) begin
      result = t_special_result;
      overflow = 1'b1;
    end else if (total == '0) begin
      result = '0;
    end else if (final_exponent < 10'sd1) begin
      result = {t_sign, 31'b0};
    end else if (final_exponent > 10'sd254) begin
      result = {t_sign, 8'hFF, 23'b0};
      overflow = 1'b1;
    end else begin
      result = {t_sign, final_exponent[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  // output register, then any extra latency
  localparam int OUTPUT_STAGES = (STAGES < 3) ? 1 : STAGES - 2;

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
