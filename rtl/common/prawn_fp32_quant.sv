module prawn_fp32_quant (
  input clk,
  input rst_n,
  input push,
  input fill,
  input [31:0] element,
  output done,
  output [7:0] scale,
  output [255:0] values,
  output invalid
);

  // blocks of 32 elements are pushed in order. a block is quantized while the
  // next 32 pushes shift it out, and comes out with the last of them; a block
  // pushed with fill set gives no output, so it can flush the one before it
  logic [31:0] buffer [32];
  logic [4:0] position;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int i = 0; i < 31; i++) begin
        buffer[i] <= buffer[i+1];
      end
      buffer[31] <= element;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (push) begin
      position <= position + 5'd1;
    end
  end

  // largest exponent and specials of the incoming block; zeros and subnormals
  // have exponent 0
  logic [7:0] running_max;
  logic running_special;
  logic [7:0] incoming_max;
  logic incoming_special;

  assign incoming_max = ((position == 5'd0) || (element[30:23] > running_max)) ? element[30:23] : running_max;
  assign incoming_special = ((position != 5'd0) && running_special) || (element[30:23] == 8'hFF);

  always_ff @(posedge clk) begin
    if (push) begin
      running_max <= incoming_max;
      running_special <= incoming_special;
    end
  end

  // the held block: s = max(emax - 6, 0)
  logic [7:0] held_scale;
  logic held_special;
  logic held_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_real <= 1'b0;
    end else if (push && (position == 5'd31)) begin
      held_real <= !fill;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (position == 5'd31)) begin
      held_scale <= (incoming_max > 8'd6) ? incoming_max - 8'd6 : 8'd0;
      held_special <= incoming_special;
    end
  end

  // q = rnd(M x 2^(e - 150 - X)) of the leaving element, held at 127 in magnitude
  logic [31:0] leaving;
  logic [7:0] quantized;

  assign leaving = buffer[0];

  always_comb begin
    logic [7:0] exponent;
    logic [9:0] difference;
    logic [3:0] extra;
    logic [31:0] window;
    logic [7:0] magnitude;
    logic round_up;
    exponent = leaving[30:23];
    difference = 10'd6 + {2'b00, held_scale} - {2'b00, exponent};
    extra = ((exponent == 8'd0) || (difference > 10'd8)) ? 4'd15 : difference[3:0];
    window = {1'b1, leaving[22:0], 8'd0} >> extra[2:0];
    if (extra[3]) begin
      window = {8'd0, 1'b1, leaving[22:0]};
    end
    round_up = window[24] && ((window[23:0] != 24'd0) || window[25]);
    magnitude = {1'b0, window[31:25]} + {7'd0, round_up};
    if (magnitude[7]) begin
      magnitude = 8'd127;
    end
    if ((extra == 4'd15) || held_special) begin
      magnitude = 8'd0;
    end
    quantized = leaving[31] ? 8'd0 - magnitude : magnitude;
  end

  // element i of the block ends in bits [8i+7:8i]
  logic [247:0] collect;

  always_ff @(posedge clk) begin
    if (push) begin
      collect <= {quantized, collect[247:8]};
    end
  end

  assign done = push && (position == 5'd31) && held_real;
  assign values = {quantized, collect};
  assign scale = held_special ? 8'hFF : held_scale;
  assign invalid = held_special;

endmodule
