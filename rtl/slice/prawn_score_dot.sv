module prawn_score_dot (
  input clk,
  input [255:0] query,
  input [31:0] sign,
  input [127:0] mantissa,
  input [127:0] shift,
  output signed [30:0] sum
);

  // products q x k, exact in 26 bits
  logic [32*26-1:0] products;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      logic signed [8:0] q;
      logic signed [13:0] scaled;
      q = 9'($signed(query[8*i +: 8]));
      if (sign[i]) begin
        q = -q;
      end
      scaled = q * $signed({1'b0, mantissa[4*i +: 4]});
      products[26*i +: 26] <= 26'(26'(scaled) <<< shift[4*i +: 4]);
    end
  end

  prawn_score_tree u_tree (
    .clk(clk),
    .products(products),
    .sum(sum)
  );

endmodule
