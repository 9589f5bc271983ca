module prawn_score_dot (
  input clk,
  input [255:0] query,
  input [159:0] value,
  input [127:0] shift,
  output signed [30:0] sum
);

  // products q x value, exact in 13 bits; the tree applies the shifts
  logic [32*13-1:0] products;
  logic [127:0] product_shift;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      products[13*i +: 13] <= 13'($signed(query[8*i +: 8])) * 13'($signed(value[5*i +: 5]));
    end
    product_shift <= shift;
  end

  prawn_score_tree u_tree (
    .clk(clk),
    .products(products),
    .shift(product_shift),
    .sum(sum)
  );

endmodule
