package prawn_pkg;

  // sizing
  localparam int LANES = 64;
  localparam int HPC = LANES / 32;
  localparam int HEAD_GROUPS = 4 / HPC;

  // scan chains
  localparam int SLICE_CHAINS = 64;
  localparam int SPINE_CHAINS = 28;
  localparam int SCAN_CHAINS = SPINE_CHAINS + 4 * SLICE_CHAINS;

  // reset flops from the spine's slice reset output to the slice logic:
  // the stage beside the slice, then two inside the slice
  localparam int SLICE_RESET_DEPTH = 3;

  // segment kinds
  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_T = 2'd1;
  localparam logic [1:0] KIND_W = 2'd2;

  // key block kinds on bk_
  localparam logic [1:0] BK_LATENT = 2'd0;
  localparam logic [1:0] BK_ROTARY = 2'd1;
  localparam logic [1:0] BK_WEIGHT = 2'd2;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_OUT_ROWS = 12'h00C;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TOKEN_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SCALE = 12'h100;
  localparam logic [11:0] ADDR_SINK = 12'h140;

  localparam logic [31:0] ID_VALUE = 32'h504D4C41;
  localparam logic [31:0] SCALE_RESET = 32'h3F800000;

  // slice window words
  localparam logic [3:0] WIN_SCALE = 4'd0;
  localparam logic [3:0] WIN_SINK = 4'd4;

endpackage
