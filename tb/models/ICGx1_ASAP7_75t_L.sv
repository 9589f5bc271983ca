module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
