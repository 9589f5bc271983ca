module prawn_fp32_quant (
  input clk,
  input [1023:0] block,
  output [7:0] scale,
  output [255:0] values,
  output invalid
);

  // the block is held for three cycles and the result is read in the third,
  // so the elements are not registered twice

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

  logic [7:0] largest_1;
  logic special_1;

  always_ff @(posedge clk) begin
    largest_1 <= largest;
    special_1 <= special;
  end

  // stage 2: s = max(emax - 6, 0) and the shift 23 + s - e of each element,
  // less 17; codes past 8 give 0
  logic [7:0] block_scale;

  assign block_scale = (largest_1 > 8'd6) ? largest_1 - 8'd6 : 8'd0;

  logic [3:0] extra [32];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] exponent;
      logic [9:0] difference;
      exponent = block[32*i+23 +: 8];
      difference = 10'd6 + {2'b00, block_scale} - {2'b00, exponent};
      extra[i] <= ((exponent == 8'd0) || (difference > 10'd8)) ? 4'd15 : difference[3:0];
    end
  end

  logic [7:0] scale_2;
  logic special_2;

  always_ff @(posedge clk) begin
    scale_2 <= special_1 ? 8'hFF : block_scale;
    special_2 <= special_1;
  end

  // output: q = rnd(M x 2^(e - 150 - X)), held at 127 in magnitude
  logic [255:0] quantized;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [31:0] window;
      logic [7:0] magnitude;
      logic round_up;
      window = {1'b1, block[32*i +: 23], 8'd0} >> extra[i][2:0];
      if (extra[i][3]) begin
        window = {8'd0, 1'b1, block[32*i +: 23]};
      end
      round_up = window[24] && ((window[23:0] != 24'd0) || window[25]);
      magnitude = {1'b0, window[31:25]} + {7'd0, round_up};
      if (magnitude[7]) begin
        magnitude = 8'd127;
      end
      if ((extra[i] == 4'd15) || special_2) begin
        magnitude = 8'd0;
      end
      quantized[8*i +: 8] = block[32*i+31] ? 8'd0 - magnitude : magnitude;
    end
  end

  assign scale = scale_2;
  assign values = quantized;
  assign invalid = special_2;

endmodule
