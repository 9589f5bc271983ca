module prawn_score_key
  import prawn_pkg::*;
(
  input [1:0] kind,
  input [255:0] data,
  output logic [31:0] sign,
  output logic [127:0] mantissa,
  output logic [127:0] shift,
  output logic nan
);

  // k = sign x mantissa x 2^shift, with k4 for fp4 and k8 for fp8
  always_comb begin
    nan = 1'b0;
    for (int i = 0; i < 32; i++) begin
      logic [3:0] fp4;
      logic [7:0] fp8;
      fp4 = data[4*i +: 4];
      fp8 = data[8*i +: 8];
      if (kind == BK_LATENT) begin
        sign[i] = fp4[3];
        mantissa[4*i +: 4] = (fp4[2:1] == 2'd0) ? {3'b0, fp4[0]} : {2'b0, 1'b1, fp4[0]};
        shift[4*i +: 4] = (fp4[2:1] == 2'd0) ? 4'd0 : {2'b0, fp4[2:1] - 2'd1};
      end else begin
        sign[i] = fp8[7];
        mantissa[4*i +: 4] = (fp8[6:3] == 4'd0) ? {1'b0, fp8[2:0]} : {1'b1, fp8[2:0]};
        shift[4*i +: 4] = (fp8[6:3] == 4'd0) ? 4'd0 : fp8[6:3] - 4'd1;
        if (fp8[6:0] == 7'h7F) begin
          nan = 1'b1;
        end
      end
    end
  end

endmodule
