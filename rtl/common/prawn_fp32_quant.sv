module prawn_fp32_quant (
  input clk,
  input [1023:0] block,
  output [7:0] scale,
  output [255:0] values,
  output invalid
);

  // stage 1: largest exponent and specials; zeros and subnormals have exponent 0
  logic [7:0] largest;
  logic special;

  always_comb begin
    largest = '0;
    special = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (block[32*i+23 +: 8] > largest) begin
        largest = block[32*i+23 +: 8];
      end
      if (block[32*i+23 +: 8] == 8'hFF) begin
        special = 1'b1;
      end
    end
  end

  logic [1023:0] block_1;
  logic [7:0] largest_1;
  logic special_1;

  always_ff @(posedge clk) begin
    block_1 <= block;
    largest_1 <= largest;
    special_1 <= special;
  end

  // stage 2: q = rnd(M x 2^(e - 150 - X)), X = s - 127, held at 127 in magnitude.
  // the shift 23 + s - e is at least 17, so 7 bits remain before rounding
  logic [7:0] block_scale;

  assign block_scale = (largest_1 > 8'd6) ? largest_1 - 8'd6 : 8'd0;

  logic [255:0] quantized;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] exponent;
      logic [9:0] extra;
      logic [31:0] window;
      logic [7:0] magnitude;
      logic round_up;
      exponent = block_1[32*i+23 +: 8];
      extra = 10'd6 + {2'b00, block_scale} - {2'b00, exponent};
      window = {1'b1, block_1[32*i +: 23], 8'd0} >> extra[3:0];
      round_up = window[24] && ((window[23:0] != 24'd0) || window[25]);
      magnitude = {1'b0, window[31:25]} + {7'd0, round_up};
      if (magnitude[7]) begin
        magnitude = 8'd127;
      end
      if ((exponent == 8'd0) || (extra > 10'd8)) begin
        magnitude = 8'd0;
      end
      quantized[8*i +: 8] = block_1[32*i+31] ? 8'd0 - magnitude : magnitude;
    end
  end

  logic [7:0] scale_2;
  logic [255:0] values_2;
  logic invalid_2;

  always_ff @(posedge clk) begin
    scale_2 <= special_1 ? 8'hFF : block_scale;
    values_2 <= special_1 ? 256'd0 : quantized;
    invalid_2 <= special_1;
  end

  assign scale = scale_2;
  assign values = values_2;
  assign invalid = invalid_2;

endmodule
