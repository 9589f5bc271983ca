module prawn_score_lane
  import prawn_pkg::*;
(
  input clk,
  input [255:0] query,
  input [7:0] query_scale,
  input query_invalid,
  input [31:0] key_sign,
  input [127:0] key_mantissa,
  input [127:0] key_shift,
  input [7:0] key_scale,
  input key_invalid,
  input latent,
  output [31:0] value,
  output value_invalid
);

  // block sum, three stages
  logic signed [30:0] sum;

  prawn_score_dot u_dot (
    .clk(clk),
    .query(query),
    .sign(key_sign),
    .mantissa(key_mantissa),
    .shift(key_shift),
    .sum(sum)
  );

  // exponent qs + ks - 254 - c, timed to meet the sum
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_pipe [3];
  logic invalid_pipe [5];

  assign exponent = $signed({2'b0, query_scale}) + $signed({2'b0, key_scale}) - (latent ? 10'sd255 : 10'sd263);

  always_ff @(posedge clk) begin
    exponent_pipe[0] <= exponent;
    exponent_pipe[1] <= exponent_pipe[0];
    exponent_pipe[2] <= exponent_pipe[1];
    invalid_pipe[0] <= query_invalid || key_invalid || (query_scale == 8'hFF) || (key_scale == 8'hFF);
    for (int i = 1; i < 5; i++) begin
      invalid_pipe[i] <= invalid_pipe[i - 1];
    end
  end

  logic overflow;

  prawn_fp32_from_int #(
    .WIDTH(31),
    .STAGES(2)
  ) u_convert (
    .clk(clk),
    .value(sum),
    .exponent(exponent_pipe[2]),
    .y(value),
    .ovf(overflow)
  );

  assign value_invalid = invalid_pipe[4] || overflow;

endmodule
