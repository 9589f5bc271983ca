module prawn_icg (
  input clk,
  input en,
  input test_en,
  output gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
