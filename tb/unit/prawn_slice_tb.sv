module prawn_slice_tb;

  import prawn_pkg::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  logic wake = 1'b0;
  logic bk_valid = 1'b0;
  logic [1:0] bk_kind = '0;
  logic [255:0] bk_data = '0;
  logic [7:0] bk_scale = '0;
  logic [4:0] bk_block = '0;
  logic bk_second = 1'b0;
  logic bk_token_valid = 1'b0;
  logic bk_slot = 1'b0;
  logic [1:0] bk_head = '0;
  logic bk_tile_last = 1'b0;
  logic bk_pass_last = 1'b0;
  logic bv_valid = 1'b0;
  logic bv_pre = 1'b0;
  logic [127:0] bv_data = '0;
  logic [7:0] bv_scale = '0;
  logic [7:0] bv_next_scale = '0;
  logic [3:0] bv_block = '0;
  logic [3:0] bv_token = '0;
  logic bv_token_valid = 1'b0;
  logic bv_group = 1'b0;
  logic bv_tile_first = 1'b0;
  logic bv_tile_last = 1'b0;
  logic ql_valid = 1'b0;
  logic ql_kind = 1'b0;
  logic [255:0] ql_data = '0;
  logic [7:0] ql_scale = '0;
  logic [1:0] ql_head = '0;
  logic [4:0] ql_block = '0;
  logic ql_slot = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic ho_valid;
  logic [15:0] ho_data;
  logic ho_ready = 1'b1;
  logic st_busy;
  logic st_value_ready;
  logic st_norm_done;
  logic [3:0] st_nan;
  logic scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  prawn_slice u_dut (.*);

  int failed = 0;
  int checks = 0;

  task automatic expect_true(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      $error("%s", what);
      failed++;
    end
  endtask

  // one window access, answered exactly three cycles after cfg_valid
  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data,
                        output logic [31:0] answer);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    expect_true(cfg_rvalid === 1'b0, "cfg_rvalid one cycle after the access");
    @(negedge clk);
    expect_true(cfg_rvalid === 1'b0, "cfg_rvalid two cycles after the access");
    @(negedge clk);
    expect_true(cfg_rvalid === 1'b1, $sformatf("no cfg_rvalid three cycles after an access to word %0d", address));
    answer = cfg_rdata;
    @(negedge clk);
    expect_true(cfg_rvalid === 1'b0, "cfg_rvalid longer than one cycle");
  endtask

  int gclk_edges;

  always @(posedge u_dut.gclk) begin
    gclk_edges++;
  end

  initial begin
    logic [31:0] answer;

    // the interface's minimum reset length
    repeat (16) @(negedge clk);
    expect_true(u_dut.gate_enable === 1'b1, "root gate closed during reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // control outputs known after reset
    expect_true(!$isunknown({cfg_rvalid, ho_valid, st_busy, st_value_ready, st_norm_done, st_nan, scan_out}),
                "unknown control output after reset");
    expect_true({cfg_rvalid, ho_valid, st_busy, st_value_ready, st_norm_done, st_nan} == '0,
                "control output active after reset");

    // idle slice stops its clock
    repeat (8) @(negedge clk);
    gclk_edges = 0;
    repeat (20) @(negedge clk);
    expect_true(gclk_edges == 0, $sformatf("gated clock ran %0d edges while idle", gclk_edges));

    // window: words 0 and 4 to 7 belong to the softmax, others read 0 while accesses run on a stopped gate
    access(1'b0, WIN_SCALE, '0, answer);
    expect_true(answer === SCALE_RESET, $sformatf("SCALE read %08h after reset", answer));
    access(1'b1, WIN_SCALE, 32'h40490FDB, answer);
    access(1'b0, WIN_SCALE, '0, answer);
    expect_true(answer === 32'h40490FDB, $sformatf("SCALE read back %08h", answer));
    for (int word = 1; word < 16; word++) begin
      if (word != 0) begin
        access(1'b1, 4'(word), 32'hFFFFFFFF, answer);
        access(1'b0, 4'(word), '0, answer);
        expect_true(answer === '0, $sformatf("window word %0d read %08h", word, answer));
      end
    end
    expect_true(gclk_edges == 0, "window accesses ran the gated clock");

    // wake opens the gate two edges on
    @(negedge clk);
    wake = 1'b1;
    @(negedge clk);
    expect_true(u_dut.gate_enable === 1'b1, "registered wake did not open the gate");
    @(negedge clk);
    wake = 1'b0;
    repeat (8) @(negedge clk);
    expect_true(u_dut.gate_enable === 1'b0, "gate still open after wake fell");

    $display("prawn_slice: %0d passed, %0d failed", checks - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_slice checks failed");
    end
    $finish;
  end

endmodule
