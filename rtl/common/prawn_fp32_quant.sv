module prawn_fp32_quant (
  input clk,
  input [1023:0] block,
  output [7:0] scale,
  output [255:0] values,
  output invalid
);

  // the block is held for four cycles and the result is read in the fourth,
  // so the elements are not registered again

  // stages 1 and 2: largest exponent by a tree, and specials; zeros and
  // subnormals have exponent 0
  logic [7:0] quarter_max [8];
  logic [7:0] quarter_max_1 [8];
  logic special;
  logic special_0;

  always_comb begin
    special = 1'b0;
    for (int q = 0; q < 8; q++) begin
      logic [7:0] low;
      logic [7:0] high;
      low = (block[128*q+23 +: 8] > block[128*q+55 +: 8]) ? block[128*q+23 +: 8] : block[128*q+55 +: 8];
      high = (block[128*q+87 +: 8] > block[128*q+119 +: 8]) ? block[128*q+87 +: 8] : block[128*q+119 +: 8];
      quarter_max[q] = (low > high) ? low : high;
    end
    for (int i = 0; i < 32; i++) begin
      if (block[32*i+23 +: 8] == 8'hFF) begin
        special = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_max_1 <= quarter_max;
    special_0 <= special;
  end

  logic [7:0] largest;
  logic [7:0] largest_1;
  logic special_1;

  always_comb begin
    logic [7:0] level [4];
    for (int q = 0; q < 4; q++) begin
      level[q] = (quarter_max_1[2*q] > quarter_max_1[2*q+1]) ? quarter_max_1[2*q] : quarter_max_1[2*q+1];
    end
    level[0] = (level[0] > level[1]) ? level[0] : level[1];
    level[2] = (level[2] > level[3]) ? level[2] : level[3];
    largest = (level[0] > level[2]) ? level[0] : level[2];
  end

  always_ff @(posedge clk) begin
    largest_1 <= largest;
    special_1 <= special_0;
  end

  // stage 3: s = max(emax - 6, 0) and the shift 23 + s - e of each element,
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
