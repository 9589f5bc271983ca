module prawn_reg_bridge (
  input hclk,
  input ahb_rst_n,
  input req_start,
  input [9:0] req_addr,
  input req_write,
  input [31:0] req_wdata,
  output resp_done,
  output [31:0] resp_rdata,

  input clk,
  input main_rst_n,
  input main_ok,
  output acc_valid,
  output [9:0] acc_addr,
  output acc_write,
  output [31:0] acc_wdata,
  input acc_ready,
  input acc_done,
  input [31:0] acc_rdata
);

  logic ack_toggle;

  // AHB half
  logic req_toggle;
  logic ack_seen;
  logic ack_sync;
  logic [9:0] held_addr;
  logic held_write;
  logic [31:0] held_wdata;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (req_start) begin
        req_toggle <= ~req_toggle;
      end
      ack_seen <= ack_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (req_start) begin
      held_addr <= req_addr;
      held_write <= req_write;
      held_wdata <= req_wdata;
    end
  end

  prawn_sync2 u_sync_ack (
    .clk(hclk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // every ack edge is absorbed, and only a waiting slave takes it as its response
  assign resp_done = ack_sync != ack_seen;
  assign resp_rdata = acc_rdata;

  // main half
  logic req_sync;
  logic req_seen;
  logic busy;
  logic acc_valid_q;
  logic [9:0] acc_addr_q;
  logic acc_write_q;
  logic [31:0] acc_wdata_q;
  logic take;

  prawn_sync2 u_sync_req (
    .clk(clk),
    .d(req_toggle),
    .q(req_sync)
  );

  assign take = !busy && main_ok && acc_ready && req_sync != req_seen;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= take;
      if (take) begin
        req_seen <= req_sync;
        busy <= 1'b1;
      end else if (busy && acc_done) begin
        busy <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // held request sampled only when its toggle has arrived
  always_ff @(posedge clk) begin
    if (take) begin
      acc_addr_q <= held_addr;
      acc_write_q <= held_write;
      acc_wdata_q <= held_wdata;
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_addr = acc_addr_q;
  assign acc_write = acc_write_q;
  assign acc_wdata = acc_wdata_q;

endmodule
