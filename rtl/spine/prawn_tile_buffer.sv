module prawn_tile_buffer (
  input clk,

  input [10:0] key_select,
  input [5:0] key_addr,
  input [10:0] value_select,
  input value_issue,
  input [5:0] value_addr,

  input wr_valid,
  input [10:0] wr_select,
  input [5:0] wr_addr,
  input [255:0] wr_data,
  output wr_issue,

  output [11*256-1:0] rdata
);

  // port priority: key reads, value reads, then the waiting write
  // A write is held back whenever the value stream wants its SRAM, even in a
  // cycle where the value read itself is blocked, to keep this path short.
  assign wr_issue = wr_valid && ((wr_select & (key_select | value_select)) == 11'd0);

  for (genvar i = 0; i < 11; i++) begin : g_sram
    logic ce;
    logic we;
    logic [5:0] addr;

    assign ce = key_select[i] || (value_select[i] && value_issue) || (wr_select[i] && wr_issue);
    assign we = wr_select[i] && wr_issue;
    assign addr = key_select[i] ? key_addr : (value_select[i] ? value_addr : wr_addr);

    prawn_sram_64x256 u_tb (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wr_data),
      .rdata(rdata[256*i +: 256])
    );
  end

endmodule
