module prawn_slice_regs
  import prawn_pkg::*;
(
  input clk,
  input rst_n,

  input cfg_valid,
  input cfg_write,
  input [3:0] cfg_addr,
  input [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output win_valid,
  output win_write,
  output [3:0] win_addr,
  output [31:0] win_wdata,
  input [31:0] win_rdata
);

  // the softmax unit decodes its own words and answers a cycle later
  assign win_valid = cfg_valid;
  assign win_write = cfg_write;
  assign win_addr = cfg_addr;
  assign win_wdata = cfg_wdata;

  logic answer_valid;
  logic answer_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_read <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      answer_valid <= cfg_valid;
      answer_read <= cfg_valid && !cfg_write && (cfg_addr == WIN_SCALE || cfg_addr[3:2] == WIN_SINK[3:2]);
      cfg_rvalid <= answer_valid;
      cfg_rdata <= answer_read ? win_rdata : '0;
    end
  end

endmodule
