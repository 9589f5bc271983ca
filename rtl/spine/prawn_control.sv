module prawn_control (
  input clk,
  input rst_n,
  input hclk,
  input hresetn,
  input scan_en,

  input ahb_hsel,
  input [11:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  // bursts are taken beat by beat and protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input [2:0] ahb_hburst,
  input [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output ahb_hresp,
  output [31:0] ahb_hrdata,

  output rst_spine_n,
  output rst_slice_n,
  output port_open,
  output [3:0] cfg_out_rows,

  output [3:0] win_valid,
  output win_write,
  output [3:0] win_addr,
  output [31:0] win_wdata,
  input [3:0] win_rvalid,
  input [127:0] win_rdata,

  input st_busy,
  input st_q_ahead,
  input [15:0] st_pass_nan,
  input st_pass_done,
  input [31:0] st_token_count,
  input st_seq_err,
  input st_format_err,
  input st_nan_err
);

  // resets
  logic main_bridge_rst_n;
  logic main_bridge_ok;
  logic ahb_slave_rst_n;
  logic ahb_bridge_rst_n;
  logic ahb_main_ok;

  prawn_reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .port_open(port_open),
    .rst_spine_n(rst_spine_n),
    .rst_slice_n(rst_slice_n),
    .main_bridge_rst_n(main_bridge_rst_n),
    .main_bridge_ok(main_bridge_ok),
    .ahb_slave_rst_n(ahb_slave_rst_n),
    .ahb_bridge_rst_n(ahb_bridge_rst_n),
    .ahb_main_ok(ahb_main_ok)
  );

  // AHB slave
  logic req_start;
  logic [9:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic resp_done;
  logic [31:0] resp_rdata;

  prawn_ahb_slave u_ahb (
    .hclk(hclk),
    .slave_rst_n(ahb_slave_rst_n),
    .main_ok(ahb_main_ok),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .req_start(req_start),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .resp_done(resp_done),
    .resp_rdata(resp_rdata)
  );

  // clock-domain bridge
  logic acc_valid;
  logic [9:0] acc_addr;
  logic acc_write;
  logic [31:0] acc_wdata;
  logic acc_ready;
  logic acc_done;
  logic [31:0] acc_rdata;

  prawn_reg_bridge u_bridge (
    .hclk(hclk),
    .ahb_rst_n(ahb_bridge_rst_n),
    .req_start(req_start),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .resp_done(resp_done),
    .resp_rdata(resp_rdata),
    .clk(clk),
    .main_rst_n(main_bridge_rst_n),
    .main_ok(main_bridge_ok),
    .acc_valid(acc_valid),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_ready(acc_ready),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata)
  );

  // register bank
  prawn_regs u_regs (
    .clk(clk),
    .rst_n(rst_spine_n),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_ready(acc_ready),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .cfg_out_rows(cfg_out_rows),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rvalid(win_rvalid),
    .win_rdata(win_rdata),
    .st_busy(st_busy),
    .st_q_ahead(st_q_ahead),
    .st_pass_nan(st_pass_nan),
    .st_pass_done(st_pass_done),
    .st_token_count(st_token_count),
    .st_seq_err(st_seq_err),
    .st_format_err(st_format_err),
    .st_nan_err(st_nan_err)
  );

endmodule
