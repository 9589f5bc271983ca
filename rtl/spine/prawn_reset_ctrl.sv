module prawn_reset_ctrl
  import prawn_pkg::*;
(
  input clk,
  input rst_n,
  input hclk,
  input hresetn,
  output port_open,
  output rst_spine_n,
  output rst_slice_n,
  output main_bridge_rst_n,
  output main_bridge_ok,
  output ahb_slave_rst_n,
  output ahb_bridge_rst_n,
  output ahb_main_ok
);

  localparam int MAIN_DEPTH = 2 + SLICE_RESET_DEPTH;

  // synchronizers, each reset in both domains
  logic main_reset_sync;
  logic main_ahb_reset_sync;
  logic ahb_reset_sync;
  logic ahb_main_reset_sync;
  logic ahb_port_open;

  prawn_sync2 u_sync_main_rst (
    .clk(clk),
    .d(rst_n),
    .q(main_reset_sync)
  );

  prawn_sync2 u_sync_main_hrst (
    .clk(clk),
    .d(hresetn),
    .q(main_ahb_reset_sync)
  );

  prawn_sync2 u_sync_ahb_hrst (
    .clk(hclk),
    .d(hresetn),
    .q(ahb_reset_sync)
  );

  prawn_sync2 u_sync_ahb_rst (
    .clk(hclk),
    .d(rst_n),
    .q(ahb_main_reset_sync)
  );

  // main reset stages
  // stage 2 resets the spine and feeds the slices; stages 3 to MAIN_DEPTH
  // track the slice's own reset flops, so the ports open only after the
  // last of them has released
  logic [MAIN_DEPTH:1] main_stage;
  logic port_open_q;

  always_ff @(posedge clk) begin
    main_stage <= {main_stage[MAIN_DEPTH-1:1], main_reset_sync};
    port_open_q <= main_reset_sync & main_stage[MAIN_DEPTH];
  end

  assign port_open = port_open_q;
  assign rst_spine_n = main_stage[2];
  assign rst_slice_n = main_stage[2];

  // main copy of the AHB reset
  logic [2:1] main_ahb_stage;

  always_ff @(posedge clk) begin
    main_ahb_stage <= {main_ahb_stage[1], main_ahb_reset_sync};
  end

  // the bridge toggles reset two stages late, so the other side has
  // already stopped listening when the reset edge of a toggle reaches it
  assign main_bridge_rst_n = main_stage[2] & main_ahb_stage[2];
  assign main_bridge_ok = main_reset_sync & port_open_q & main_ahb_reset_sync & main_ahb_stage[2];

  // AHB reset stages
  logic ahb_stage;
  logic ahb_main_stage;

  always_ff @(posedge hclk) begin
    ahb_stage <= ahb_reset_sync;
    ahb_main_stage <= ahb_main_reset_sync;
  end

  assign ahb_slave_rst_n = ahb_reset_sync & ahb_stage;
  assign ahb_bridge_rst_n = ahb_stage & ahb_main_stage;

  // port_open brought over so that register accesses end with ERROR until
  // the whole main chain, slices included, has released
  prawn_sync2 u_sync_port_open (
    .clk(hclk),
    .d(port_open_q),
    .q(ahb_port_open)
  );

  assign ahb_main_ok = ahb_main_reset_sync & ahb_main_stage & ahb_port_open;

endmodule
