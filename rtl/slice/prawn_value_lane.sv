module prawn_value_lane (
  input clk,
  input add_valid,
  input add_first,
  input [15:0] weight,
  input [17:0] weight_triple,
  input [3:0] code,
  output [24:0] partial
);

  // term = weight x k4, selected from weight and 3 x weight
  logic [19:0] magnitude;

  always_comb begin
    case (code[2:0])
      3'd1: magnitude = {4'd0, weight};
      3'd2: magnitude = {3'd0, weight, 1'b0};
      3'd3: magnitude = {2'd0, weight_triple};
      3'd4: magnitude = {2'd0, weight, 2'b00};
      3'd5: magnitude = {1'd0, weight_triple, 1'b0};
      3'd6: magnitude = {1'd0, weight, 3'b000};
      3'd7: magnitude = {weight_triple, 2'b00};
      default: magnitude = 20'd0;
    endcase
  end

  // the sign is applied in the add stage: the term is inverted there and the
  // negation is finished by the carry into the partial's adder
  logic [19:0] term_magnitude;
  logic term_negative;

  always_ff @(posedge clk) begin
    term_magnitude <= magnitude;
    term_negative <= code[3];
  end

  // one-cycle partial loop
  logic [24:0] term_inverted;
  logic [24:0] sum;

  assign term_inverted = {5'd0, term_magnitude} ^ {25{term_negative}};

  always_ff @(posedge clk) begin
    if (add_valid) begin
      sum <= (add_first ? 25'd0 : sum) + term_inverted + {24'd0, term_negative};
    end
  end

  assign partial = sum;

endmodule
