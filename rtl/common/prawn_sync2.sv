module prawn_sync2 #(
  parameter int WIDTH = 1
) (
  input clk,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
