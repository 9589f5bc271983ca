module prawn_recip (
  input clk,
  input rst_n,
  input start,
  input [31:0] l,
  output done,
  output [31:0] r,
  output ovf
);

  // restoring division of 2^48 by the significand, one quotient bit a cycle
  logic running;
  logic [4:0] steps;
  logic [23:0] divisor;
  logic [24:0] remainder;
  logic [24:0] quotient;
  logic [7:0] exponent;
  logic sign;
  logic finished;
  logic [31:0] result;
  logic result_ovf;
  logic immediate;
  logic [31:0] immediate_result;
  logic immediate_ovf;
  logic [24:0] doubled;

  // specials, zero and powers of two need no division
  always_comb begin
    immediate = 1'b1;
    immediate_ovf = 1'b0;
    immediate_result = '0;
    if (l[30:23] == 8'hFF) begin
      immediate_ovf = 1'b1;
      immediate_result = (l[22:0] != 23'd0) ? 32'h7FC00000 : {l[31], 31'd0};
    end else if (l[30:23] == 8'd0) begin
      immediate_ovf = 1'b1;
      immediate_result = {l[31], 8'hFF, 23'd0};
    end else if (l[22:0] == 23'd0) begin
      immediate_result = (l[30:23] == 8'd254) ? {l[31], 31'd0} : {l[31], 8'd254 - l[30:23], 23'd0};
    end else begin
      immediate = 1'b0;
    end
  end

  assign doubled = {remainder[23:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start && immediate) begin
        finished <= 1'b1;
      end else if (start) begin
        running <= 1'b1;
      end else if (running && (steps == 5'd24)) begin
        running <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {1'b1, l[22:0]};
      remainder <= 25'h1000000 - {1'b0, 1'b1, l[22:0]};
      quotient <= 25'd1;
      steps <= '0;
      exponent <= l[30:23];
      sign <= l[31];
    end else if (running && (steps != 5'd24)) begin
      steps <= steps + 5'd1;
      if (doubled >= {1'b0, divisor}) begin
        remainder <= doubled - {1'b0, divisor};
        quotient <= {quotient[23:0], 1'b1};
      end else begin
        remainder <= doubled;
        quotient <= {quotient[23:0], 1'b0};
      end
    end
  end

  // quotient has 25 bits: 24 significant and a guard bit, the remainder is the sticky
  logic round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0] biased;

  assign round_up = quotient[0] && ((remainder != 25'd0) || quotient[1]);
  assign rounded = {1'b0, quotient[24:1]} + {24'd0, round_up};
  assign biased = 10'sd253 - $signed({2'b00, exponent}) + (rounded[24] ? 10'sd1 : 10'sd0);

  always_ff @(posedge clk) begin
    if (start && immediate) begin
      result <= immediate_result;
      result_ovf <= immediate_ovf;
    end else if (running && (steps == 5'd24)) begin
      result_ovf <= 1'b0;
      if (biased < 10'sd1) begin
        result <= {sign, 31'd0};
      end else begin
        result <= {sign, biased[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
      end
    end
  end

  assign done = finished;
  assign r = result;
  assign ovf = result_ovf;

endmodule
