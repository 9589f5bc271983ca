module prawn_acc_banks (
  input clk,
  input [7:0] ren,
  input [6:0] raddr,
  output [8*64-1:0] rdata,
  input [7:0] wen,
  input [6:0] waddr,
  input [4*64-1:0] wdata
);

  // element e of row r sits in bank (e / 2) % 8; banks 0-3 and 4-7 take the
  // same four write words, selected by wen
  prawn_regfile_128x64 u_ab_0 (
    .clk(clk),
    .ren(ren[0]),
    .raddr(raddr),
    .rdata(rdata[0*64 +: 64]),
    .wen(wen[0]),
    .waddr(waddr),
    .wdata(wdata[0*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_1 (
    .clk(clk),
    .ren(ren[1]),
    .raddr(raddr),
    .rdata(rdata[1*64 +: 64]),
    .wen(wen[1]),
    .waddr(waddr),
    .wdata(wdata[1*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_2 (
    .clk(clk),
    .ren(ren[2]),
    .raddr(raddr),
    .rdata(rdata[2*64 +: 64]),
    .wen(wen[2]),
    .waddr(waddr),
    .wdata(wdata[2*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_3 (
    .clk(clk),
    .ren(ren[3]),
    .raddr(raddr),
    .rdata(rdata[3*64 +: 64]),
    .wen(wen[3]),
    .waddr(waddr),
    .wdata(wdata[3*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_4 (
    .clk(clk),
    .ren(ren[4]),
    .raddr(raddr),
    .rdata(rdata[4*64 +: 64]),
    .wen(wen[4]),
    .waddr(waddr),
    .wdata(wdata[0*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_5 (
    .clk(clk),
    .ren(ren[5]),
    .raddr(raddr),
    .rdata(rdata[5*64 +: 64]),
    .wen(wen[5]),
    .waddr(waddr),
    .wdata(wdata[1*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_6 (
    .clk(clk),
    .ren(ren[6]),
    .raddr(raddr),
    .rdata(rdata[6*64 +: 64]),
    .wen(wen[6]),
    .waddr(waddr),
    .wdata(wdata[2*64 +: 64])
  );

  prawn_regfile_128x64 u_ab_7 (
    .clk(clk),
    .ren(ren[7]),
    .raddr(raddr),
    .rdata(rdata[7*64 +: 64]),
    .wen(wen[7]),
    .waddr(waddr),
    .wdata(wdata[3*64 +: 64])
  );

endmodule
