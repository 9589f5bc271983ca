module prawn_score_tree (
  input clk,
  input [32*26-1:0] products,
  output logic signed [30:0] sum
);

  // carry-save rows left after each level of full adders
  localparam int ROWS [9] = '{32, 22, 15, 10, 7, 5, 4, 3, 2};

  // five levels fill the first stage, the last three and the final add the second
  localparam int CUT = 5;

  logic [30:0] cut_rows [ROWS[CUT]];

  for (genvar level = 0; level < 8; level++) begin : g_level
    localparam int ADDERS = ROWS[level] / 3;

    logic [30:0] in [ROWS[level]];
    logic [30:0] out [ROWS[level+1]];

    if (level == 0) begin : g_first
      for (genvar i = 0; i < 32; i++) begin : g_extend
        assign in[i] = 31'($signed(products[26*i +: 26]));
      end
    end else if (level == CUT) begin : g_cut
      assign in = cut_rows;
    end else begin : g_next
      assign in = g_level[level-1].out;
    end

    for (genvar g = 0; g < ADDERS; g++) begin : g_adder
      logic [30:0] x;
      logic [30:0] y;
      logic [30:0] z;
      assign x = in[3*g];
      assign y = in[3*g+1];
      assign z = in[3*g+2];
      assign out[2*g] = x ^ y ^ z;
      assign out[2*g+1] = {(x[29:0] & y[29:0]) | (x[29:0] & z[29:0]) | (y[29:0] & z[29:0]), 1'b0};
    end

    for (genvar r = 3 * ADDERS; r < ROWS[level]; r++) begin : g_pass
      assign out[r - ADDERS] = in[r];
    end
  end

  always_ff @(posedge clk) begin
    cut_rows <= g_level[CUT-1].out;
  end

  // the sum fits 31 bits, so carries past the top bit are dropped. written as
  // a prefix adder, since synthesis left the plain sum as a ripple chain
  always_ff @(posedge clk) begin
    sum <= $signed(prefix_add(g_level[7].out[0], g_level[7].out[1]));
  end

  function automatic logic [30:0] prefix_add(input logic [30:0] a, input logic [30:0] b);
    logic [30:0] generate_bits;
    logic [30:0] propagate_bits;
    logic [30:0] generate_next;
    logic [30:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 31; distance = 2 * distance) begin
      for (int i = 0; i < 31; i++) begin
        if (i >= distance) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[29:0], 1'b0};
  endfunction

endmodule
