module prawn_value_lane (
  input clk,
  input rst_n,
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

  // the term is inverted for a negative code before its register, and the
  // negation is finished by the carry into the partial's adder
  logic [19:0] term_bits;
  logic term_negative;
  logic term_valid;
  logic term_first;

  always_ff @(posedge clk) begin
    term_bits <= magnitude ^ {20{code[3]}};
    term_negative <= code[3];
  end

  // each lane keeps its own copy of the add flags, since one register would
  // drive every bit of every lane's loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= add_first;
  end

  // one-cycle partial loop, written as a Sklansky prefix adder with the
  // carry in folded into bit 0, since synthesis built the plain sum as a
  // ripple chain
  logic [24:0] sum;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum <= prefix_sum(term_first ? 25'd0 : sum, {{5{term_negative}}, term_bits}, term_negative);
    end
  end

  function automatic logic [24:0] prefix_sum(input logic [24:0] a, input logic [24:0] b, input logic carry_in);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    logic [24:0] generate_next;
    logic [24:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 25; distance = 2 * distance) begin
      for (int i = 0; i < 25; i++) begin
        if ((i / distance) % 2 == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / distance) * distance - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[(i / distance) * distance - 1];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[23:0], carry_in};
  endfunction

  assign partial = sum;

endmodule
