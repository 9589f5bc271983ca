module prawn_score_tree (
  input clk,
  input [32*26-1:0] products,
  output logic signed [30:0] sum
);

  // 32 to 4, then 4 to 1
  logic signed [28:0] partial [4];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      logic signed [28:0] total;
      total = '0;
      for (int i = 0; i < 8; i++) begin
        total = total + 29'($signed(products[26*(8*group+i) +: 26]));
      end
      partial[group] <= total;
    end
  end

  always_ff @(posedge clk) begin
    sum <= 31'(partial[0]) + 31'(partial[1]) + 31'(partial[2]) + 31'(partial[3]);
  end

endmodule
