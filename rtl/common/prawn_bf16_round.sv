module prawn_bf16_round (
  input [31:0] a,
  output logic [15:0] y
);

  logic round_up;

  assign round_up = a[15] && ((a[14:0] != '0) || a[16]);

  // a carry out of the largest finite value lands on infinity
  always_comb begin
    if (&a[30:23]) begin
      y = (a[22:0] != '0) ? 16'h7FC0 : a[31:16];
    end else if (a[30:23] == '0) begin
      y = {a[31], 15'b0};
    end else begin
      y = a[31:16] + {15'b0, round_up};
    end
  end

endmodule
