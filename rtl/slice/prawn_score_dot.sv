module prawn_score_dot (
  input clk,
  input [255:0] query,
  input [31:0] sign,
  input [127:0] mantissa,
  input [127:0] shift,
  output signed [30:0] sum
);

  // products q x k, exact in 12 bits, with their shifts
  logic [32*12-1:0] products;
  logic [32*4-1:0] shifts;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      logic signed [11:0] q;
      logic signed [11:0] k;
      q = 12'($signed(query[8*i +: 8]));
      k = 12'($signed({sign[i], mantissa[4*i +: 4]}));
      products[12*i +: 12] <= q * k;
      shifts[4*i +: 4] <= shift[4*i +: 4];
    end
  end

  prawn_score_tree u_tree (
    .clk(clk),
    .products(products),
    .shifts(shifts),
    .sum(sum)
  );

endmodule
