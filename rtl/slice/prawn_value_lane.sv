module prawn_value_lane (
  input clk,
  input term_valid,
  input term_first,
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

  // the negation is finished by the carry into the partial's adder
  logic [24:0] term_inverted;
  logic term_carry;
  logic add_valid;
  logic add_first;

  always_ff @(posedge clk) begin
    term_inverted <= {5'd0, magnitude} ^ {25{code[3]}};
    term_carry <= code[3];
    add_valid <= term_valid;
    add_first <= term_first;
  end

  // one-cycle partial loop
  logic [24:0] sum;

  always_ff @(posedge clk) begin
    if (add_valid) begin
      sum <= (add_first ? 25'd0 : sum) + term_inverted + {24'd0, term_carry};
    end
  end

  assign partial = sum;

endmodule
