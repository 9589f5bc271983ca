`timescale 1ps / 1ps

module prawn_control_tb;

  import prawn_pkg::*;

  localparam int CLK_HIGH = 450;
  localparam int CLK_LOW = 451;
  localparam int HCLK_HALF = 625;

  // both resets are held for 16 clk and 8 hclk cycles, whichever is longer
  localparam int RESET_PS = 16 * (CLK_HIGH + CLK_LOW) > 16 * HCLK_HALF ? 16 * (CLK_HIGH + CLK_LOW) : 16 * HCLK_HALF;

  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int CUT = 3;
  localparam int MAX_XFERS = 8192;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic rst_spine_n;
  logic rst_slice_n;
  logic port_open;
  logic [3:0] cfg_out_rows;
  logic [3:0] win_valid;
  logic win_write;
  logic [3:0] win_addr;
  logic [31:0] win_wdata;
  logic [3:0] win_rvalid;
  logic [127:0] win_rdata;

  logic st_busy = 1'b0;
  logic st_q_ahead = 1'b0;
  logic [15:0] st_pass_nan = 16'd0;
  logic st_pass_done = 1'b0;
  logic [31:0] st_token_count = 32'd0;
  logic seq_err_bench = 1'b0;
  logic seq_err_on_clear = 1'b0;
  logic st_seq_err;
  logic st_format_err = 1'b0;
  logic st_nan_err = 1'b0;

  // The unit bench probes the register strobe so that an event can meet a
  // clear of ERROR in exactly the same cycle.
  assign st_seq_err = seq_err_bench | seq_err_on_clear & u_dut.acc_valid & u_dut.acc_write & u_dut.acc_addr == ADDR_ERROR[11:2];

  // the interconnect holds hready high while the bus is in reset
  assign ahb_hready = !hresetn | ahb_hreadyout;

  prawn_control u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .rst_spine_n(rst_spine_n),
    .rst_slice_n(rst_slice_n),
    .port_open(port_open),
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

  // clocks
  int clk_phase;

  initial begin
    #1;
    #(clk_phase);
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  always #(HCLK_HALF) hclk = ~hclk;

  int errors = 0;
  logic watch_unknown = 1'b0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t ps: %s", $time, text);
  endtask

  // slice windows: the spine's stage out, three slice cycles, the spine's stage back
  logic [3:0] slice_reset_stage [3];
  logic [3:0] stage_valid;
  logic stage_write;
  logic [3:0] stage_addr;
  logic [31:0] stage_wdata;
  logic [3:0] pipe_valid [3];
  logic [31:0] pipe_rdata [3][4];
  logic [3:0] rvalid_q;
  logic [127:0] rdata_q;
  logic [31:0] slice_scale [4];
  int slice_access_in_reset = 0;

  always @(posedge clk) begin
    slice_reset_stage[0] <= {4{rst_slice_n}};
    slice_reset_stage[1] <= slice_reset_stage[0];
    slice_reset_stage[2] <= slice_reset_stage[1];
  end

  function automatic logic [31:0] window_word(input int slice, input logic [3:0] addr);
    if (addr == WIN_SCALE) begin
      return slice_scale[slice];
    end
    if (addr >= 4'd4 && addr <= 4'd7) begin
      return 32'h5100_0000 | (slice << 8) | 32'(addr);
    end
    return 32'd0;
  endfunction

  always @(posedge clk) begin
    stage_valid <= win_valid;
    stage_write <= win_write;
    stage_addr <= win_addr;
    stage_wdata <= win_wdata;
    for (int i = 0; i < 4; i++) begin
      if (!slice_reset_stage[2][i]) begin
        slice_scale[i] <= SCALE_RESET;
        pipe_valid[0][i] <= 1'b0;
        pipe_valid[1][i] <= 1'b0;
        pipe_valid[2][i] <= 1'b0;
        if (watch_unknown && stage_valid[i]) begin
          slice_access_in_reset++;
        end
      end else begin
        pipe_valid[0][i] <= stage_valid[i];
        pipe_rdata[0][i] <= window_word(i, stage_addr);
        if (stage_valid[i] && stage_write && stage_addr == WIN_SCALE) begin
          slice_scale[i] <= stage_wdata;
        end
        pipe_valid[1][i] <= pipe_valid[0][i];
        pipe_rdata[1][i] <= pipe_rdata[0][i];
        pipe_valid[2][i] <= pipe_valid[1][i];
        pipe_rdata[2][i] <= pipe_rdata[1][i];
      end
      rvalid_q[i] <= pipe_valid[2][i];
      rdata_q[32 * i +: 32] <= pipe_rdata[2][i];
    end
  end

  assign win_rvalid = rvalid_q;
  assign win_rdata = rdata_q;

  // window log, each access carries the tag of its transfer in win_wdata
  int window_count = 0;
  int window_time [1024];
  logic [3:0] window_mask [1024];
  logic window_write_log [1024];
  logic [3:0] window_addr_log [1024];
  logic [31:0] window_data_log [1024];

  always @(posedge clk) begin
    if (watch_unknown && win_valid != 4'd0) begin
      if (window_count < 1024) begin
        window_time[window_count] = $time;
        window_mask[window_count] = win_valid;
        window_write_log[window_count] = win_write;
        window_addr_log[window_count] = win_addr;
        window_data_log[window_count] = win_wdata;
        window_count++;
      end else begin
        fail("window log full");
      end
    end
  end

  // AHB master
  typedef struct {
    int id;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
  } xfer_t;

  xfer_t queue [$];
  int next_id = 0;
  int result [MAX_XFERS];
  logic [31:0] result_rdata [MAX_XFERS];
  longint address_time [MAX_XFERS];
  longint done_time [MAX_XFERS];
  xfer_t issued [MAX_XFERS];

  logic address_active = 1'b0;
  xfer_t address_xfer;
  logic data_active = 1'b0;
  xfer_t data_xfer;
  logic [31:0] tag = 32'hC000_0000;

  function automatic int push(input logic [11:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size);
    xfer_t x;
    x.id = next_id;
    x.addr = addr;
    x.write = write;
    x.size = size;
    x.wdata = wdata;
    issued[next_id] = x;
    result[next_id] = 0;
    next_id++;
    queue.push_back(x);
    return x.id;
  endfunction

  function automatic logic [31:0] new_tag();
    tag = tag + 32'd1;
    return tag;
  endfunction

  task automatic drive_address();
    if (queue.size() > 0) begin
      address_xfer = queue.pop_front();
      address_active = 1'b1;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address_xfer.addr;
      ahb_hwrite <= address_xfer.write;
      ahb_hsize <= address_xfer.size;
      ahb_hburst <= 3'($urandom_range(0, 7));
      ahb_hprot <= 4'($urandom_range(0, 15));
    end else begin
      address_active = 1'b0;
      ahb_hsel <= 1'($urandom_range(0, 1));
      ahb_htrans <= 2'($urandom_range(0, 1));
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= 1'($urandom);
    end
  endtask

  // the master resets at once on hresetn and abandons both phases
  always @(negedge hresetn) begin
    if (data_active) begin
      result[data_xfer.id] = CUT;
      done_time[data_xfer.id] = $time;
    end
    if (address_active) begin
      result[address_xfer.id] = CUT;
      done_time[address_xfer.id] = $time;
    end
    data_active = 1'b0;
    address_active = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  always @(posedge hclk) begin
    if (hresetn && ahb_hready) begin
      if (data_active) begin
        result[data_xfer.id] = ahb_hresp ? ERROR : OKAY;
        result_rdata[data_xfer.id] = ahb_hrdata;
        done_time[data_xfer.id] = $time;
      end
      data_active = address_active;
      data_xfer = address_xfer;
      if (address_active) begin
        address_time[address_xfer.id] = $time;
        ahb_hwdata <= address_xfer.wdata;
      end else begin
        ahb_hwdata <= 32'($urandom);
      end
      drive_address();
    end
  end

  // ERROR takes two cycles, the first with hreadyout low
  logic last_hresp = 1'b0;
  logic last_hready = 1'b1;

  always @(posedge hclk) begin
    if (hresetn && u_dut_out_known()) begin
      if (last_hresp && !last_hready && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hready)) begin
        fail("ERROR response without its first cycle");
      end
    end
    last_hresp <= ahb_hresp;
    last_hready <= ahb_hreadyout;
  end

  function automatic logic u_dut_out_known();
    return !$isunknown({ahb_hreadyout, ahb_hresp});
  endfunction

  task automatic wait_xfer(input int id, input int limit_cycles = 400);
    int count = 0;
    while (result[id] == 0 && count < limit_cycles) begin
      @(posedge hclk);
      count++;
    end
    if (result[id] == 0) begin
      fail($sformatf("transfer %0d to %03h has no response", id, issued[id].addr));
    end
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        input int expect_result, output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    int id;
    id = push(addr, write, wdata, size);
    wait_xfer(id);
    rdata = result_rdata[id];
    checks++;
    if (result[id] != expect_result) begin
      fail($sformatf("%s %03h size %0d gave response %0d, expected %0d",
                     write ? "write" : "read", addr, size, result[id], expect_result));
    end
    if (result[id] == ERROR && done_time[id] - address_time[id] != 4 * HCLK_HALF) begin
      fail($sformatf("refused transfer %0d took %0d ps, not two cycles", id, done_time[id] - address_time[id]));
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(addr, 1'b1, wdata, OKAY, unused);
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(addr, 1'b0, new_tag(), OKAY, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  // control outputs are never unknown once the first reset has acted
  always @(posedge clk) begin
    if (watch_unknown && $isunknown({port_open, rst_spine_n, rst_slice_n, cfg_out_rows, win_valid})) begin
      fail("unknown main-domain control output");
    end
  end

  always @(posedge hclk) begin
    if (watch_unknown && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("unknown hreadyout or hresp");
    end
  end

  // ports closed while any reset stage is active, and closed before the logic resets
  logic last_port_open = 1'b0;

  always @(posedge clk) begin
    if (watch_unknown) begin
      if (port_open && !(rst_spine_n && (&slice_reset_stage[0]) && (&slice_reset_stage[1]) && (&slice_reset_stage[2]))) begin
        fail("port_open high while a reset stage is active");
      end
      if (!rst_spine_n && (port_open || last_port_open)) begin
        fail("spine reset while the port was open");
      end
    end
    last_port_open <= port_open;
  end

  // hreadyout high and hresp low while the slave is in reset
  int hreset_low_edges = 0;

  always @(posedge hclk) begin
    hreset_low_edges <= hresetn ? 0 : hreset_low_edges + 1;
    if (watch_unknown && hreset_low_edges >= 3 && !hresetn && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
      fail("hreadyout low or hresp high during hresetn");
    end
  end

  // port_open rise time for the first access after rst_n
  longint port_open_rise = 0;

  always @(posedge clk) begin
    if (port_open && !last_port_open) begin
      port_open_rise = $time;
    end
  end

  // window transfers against the log
  // every logged access belongs to one transfer, once, after its address
  // phase; a cut or refused transfer is never performed after the reset
  // that cut it has ended
  longint reset_end [MAX_XFERS];

  function automatic logic is_window(input logic [11:0] addr);
    return addr == ADDR_SCALE || addr[11:6] == ADDR_SINK[11:6];
  endfunction

  task automatic check_window_log();
    int hits [MAX_XFERS];
    for (int id = 0; id < next_id; id++) begin
      hits[id] = 0;
    end
    for (int entry = 0; entry < window_count; entry++) begin
      int owner = -1;
      for (int id = 0; id < next_id; id++) begin
        if (issued[id].wdata == window_data_log[entry] && is_window(issued[id].addr)) begin
          owner = id;
        end
      end
      checks++;
      if (owner < 0) begin
        fail($sformatf("window access at %0t ps with data %08h belongs to no transfer",
                       window_time[entry], window_data_log[entry]));
        continue;
      end
      hits[owner]++;
      if (window_time[entry] < address_time[owner]) begin
        fail($sformatf("transfer %0d reached the window before its address phase", owner));
      end
      if (result[owner] != OKAY && reset_end[owner] > 0 && window_time[entry] > reset_end[owner]) begin
        fail($sformatf("transfer %0d, cut by a reset, was performed after it", owner));
      end
      if (result[owner] == OKAY && window_time[entry] > done_time[owner]) begin
        fail($sformatf("transfer %0d answered before it was performed", owner));
      end
      if (window_write_log[entry] != issued[owner].write) begin
        fail($sformatf("transfer %0d reached the window with the wrong direction", owner));
      end
    end
    for (int id = 0; id < next_id; id++) begin
      if (hits[id] > 1) begin
        fail($sformatf("transfer %0d performed %0d times", id, hits[id]));
      end
      if (result[id] == OKAY && is_window(issued[id].addr) && issued[id].size == 3'd2 && hits[id] != 1) begin
        fail($sformatf("transfer %0d to %03h answered OKAY but performed %0d times", id, issued[id].addr, hits[id]));
      end
    end
  endtask

  // resets
  task automatic both_resets(input int length_ps);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic wait_ready();
    int count = 0;
    while (!port_open && count < 200) begin
      @(posedge clk);
      count++;
    end
    repeat (6) @(posedge hclk);
  endtask

  // Inputs of gated registers change between edges: Verilator lets a gated
  // flop see a value that an initial process assigns on the same edge.
  task automatic mid_clk();
    @(posedge clk);
    #(CLK_HIGH / 2);
  endtask

  // register function
  task automatic test_registers();
    logic [31:0] rdata;
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_STATUS, 32'd0);
    read_check(ADDR_ERROR, 32'd0);
    read_check(ADDR_OUT_ROWS, 32'd8);
    read_check(ADDR_PASS_COUNT, 32'd0);
    read_check(ADDR_SCALE, SCALE_RESET);
    checks++;
    if (cfg_out_rows !== 4'd8) begin
      fail("cfg_out_rows not 8 after reset");
    end

    // OUT_ROWS, 1 to 8, other values set ERROR.CFG
    for (int value = 0; value < 16; value++) begin
      logic [3:0] prior;
      prior = cfg_out_rows;
      write_ok(ADDR_OUT_ROWS, {$urandom} << 4 | 32'(value));
      if (value >= 1 && value <= 8) begin
        read_check(ADDR_OUT_ROWS, 32'(value));
        read_check(ADDR_ERROR, 32'd0);
        if (cfg_out_rows !== 4'(value)) begin
          fail("cfg_out_rows does not follow OUT_ROWS");
        end
      end else begin
        read_check(ADDR_OUT_ROWS, 32'(prior));
        read_check(ADDR_ERROR, 32'd8);
        write_ok(ADDR_ERROR, 32'd8);
        read_check(ADDR_ERROR, 32'd0);
      end
    end
    write_ok(ADDR_OUT_ROWS, 32'd3);

    // status inputs
    mid_clk();
    st_busy = 1'b1;
    read_check(ADDR_STATUS, 32'd1);
    mid_clk();
    st_q_ahead = 1'b1;
    read_check(ADDR_STATUS, 32'd3);
    mid_clk();
    st_busy = 1'b0;
    read_check(ADDR_STATUS, 32'd2);
    mid_clk();
    st_q_ahead = 1'b0;
    st_token_count = $urandom;
    read_check(ADDR_TOKEN_COUNT, st_token_count);
    for (int pass = 1; pass <= 3; pass++) begin
      logic [15:0] nan;
      nan = 16'($urandom);
      mid_clk();
      st_pass_nan = nan;
      st_pass_done = 1'b1;
      mid_clk();
      st_pass_done = 1'b0;
      st_pass_nan = 16'($urandom);
      read_check(ADDR_PASS_COUNT, 32'(pass));
      read_check(ADDR_STATUS, {nan, 16'd0});
    end

    // ERROR bits set by pulses, cleared by writing ones
    mid_clk();
    seq_err_bench = 1'b1;
    mid_clk();
    seq_err_bench = 1'b0;
    st_format_err = 1'b1;
    mid_clk();
    st_format_err = 1'b0;
    st_nan_err = 1'b1;
    mid_clk();
    st_nan_err = 1'b0;
    read_check(ADDR_ERROR, 32'd7);
    write_ok(ADDR_ERROR, 32'd2);
    read_check(ADDR_ERROR, 32'd5);
    write_ok(ADDR_ERROR, 32'hFFFF_FFF0);
    read_check(ADDR_ERROR, 32'd5);
    write_ok(ADDR_ERROR, 32'd5);
    read_check(ADDR_ERROR, 32'd0);

    // an event in the cycle of a clear leaves the bit set
    mid_clk();
    seq_err_bench = 1'b1;
    write_ok(ADDR_ERROR, 32'd1);
    mid_clk();
    seq_err_bench = 1'b0;
    read_check(ADDR_ERROR, 32'd1);
    mid_clk();
    seq_err_on_clear = 1'b1;
    write_ok(ADDR_ERROR, 32'd1);
    mid_clk();
    seq_err_on_clear = 1'b0;
    read_check(ADDR_ERROR, 32'd1);
    write_ok(ADDR_ERROR, 32'd1);
    read_check(ADDR_ERROR, 32'd0);

    // read-only registers ignore writes
    write_ok(ADDR_ID, 32'd0);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_PASS_COUNT, 32'd0);
    write_ok(ADDR_TOKEN_COUNT, 32'd0);
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_PASS_COUNT, 32'd3);
    read_check(ADDR_OUT_ROWS, 32'd3);

    // SCALE to every slice, read from slice 0
    begin
      logic [31:0] value;
      int prior_scale;
      value = new_tag();
      prior_scale = window_count;
      write_ok(ADDR_SCALE, value);
      read_check(ADDR_SCALE, value);
      checks++;
      if (window_count != prior_scale + 2 || window_mask[prior_scale] != 4'b1111 || window_mask[prior_scale + 1] != 4'b0001) begin
        fail("SCALE write not sent to every slice, or SCALE read not to slice 0 alone");
      end
      for (int i = 0; i < 4; i++) begin
        if (slice_scale[i] !== value) begin
          fail($sformatf("slice %0d SCALE %08h after a write of %08h", i, slice_scale[i], value));
        end
      end
      slice_scale[1] = 32'h1111_1111;
      slice_scale[2] = 32'h2222_2222;
      slice_scale[3] = 32'h3333_3333;
      read_check(ADDR_SCALE, value);
    end

    // SINK[h] to slice h/4, word 4 + h%4
    for (int h = 0; h < 16; h++) begin
      int prior;
      prior = window_count;
      write_ok(ADDR_SINK + 12'(4 * h), new_tag());
      checks++;
      if (window_count != prior + 1 || window_mask[prior] != 4'(1 << (h / 4)) ||
          window_addr_log[prior] != 4'(4 + h % 4) || window_write_log[prior] != 1'b1) begin
        fail($sformatf("SINK[%0d] write did not reach slice %0d word %0d", h, h / 4, 4 + h % 4));
      end
      read_check(ADDR_SINK + 12'(4 * h), 32'h5100_0000 | 32'((h / 4) << 8) | 32'(4 + h % 4));
    end

    // back to back, with no idle cycle between transfers
    begin
      int ids [8];
      for (int i = 0; i < 8; i++) begin
        ids[i] = push(i % 2 == 0 ? ADDR_ID : ADDR_OUT_ROWS, 1'b0, new_tag(), 3'd2);
      end
      for (int i = 0; i < 8; i++) begin
        wait_xfer(ids[i]);
        checks++;
        if (result[ids[i]] != OKAY || result_rdata[ids[i]] !== (i % 2 == 0 ? ID_VALUE : 32'd3)) begin
          fail($sformatf("pipelined read %0d gave %0d, %08h", i, result[ids[i]], result_rdata[ids[i]]));
        end
      end
    end
    rdata = 32'd0;
  endtask

  // transfers that must end with ERROR and change nothing
  task automatic test_errors();
    logic [31:0] rdata;
    logic [11:0] unlisted [8] = '{12'h018, 12'h0FC, 12'h104, 12'h13C, 12'h180, 12'h800, 12'hFFC, 12'h040};
    int prior;
    prior = window_count;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(ADDR_OUT_ROWS, 1'b1, 32'd5, ERROR, rdata, 3'(size));
        access(ADDR_SCALE, 1'b1, new_tag(), ERROR, rdata, 3'(size));
        access(ADDR_ID, 1'b0, new_tag(), ERROR, rdata, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(ADDR_OUT_ROWS + 12'(offset), 1'b1, 32'd5, ERROR, rdata);
      access(ADDR_SINK + 12'(offset), 1'b1, new_tag(), ERROR, rdata);
      access(ADDR_ID + 12'(offset), 1'b0, new_tag(), ERROR, rdata);
    end
    for (int i = 0; i < 8; i++) begin
      access(unlisted[i], 1'b1, new_tag(), ERROR, rdata);
      access(unlisted[i], 1'b0, new_tag(), ERROR, rdata);
    end
    checks++;
    if (window_count != prior) begin
      fail("a refused transfer reached a slice window");
    end
    read_check(ADDR_OUT_ROWS, 32'd3);
    read_check(ADDR_ERROR, 32'd0);
  endtask

  // one reset alone, or both, asserted at each point of a window transfer
  task automatic reset_during_transfer(input int which, input int offset_ps, input int length_ps);
    int id;
    int start_id;
    longint released;
    logic [31:0] rdata;
    logic write;

    write = 1'($urandom);
    start_id = next_id;
    id = push($urandom_range(0, 1) ? ADDR_SCALE : ADDR_SINK + 12'(4 * $urandom_range(0, 15)), write, new_tag(), 3'd2);
    for (int count = 0; count < 100 && address_time[id] == 0; count++) begin
      @(posedge hclk);
    end
    #(offset_ps);
    if (which != 2) begin
      rst_n = 1'b0;
    end
    if (which != 1) begin
      hresetn = 1'b0;
    end

    // mid-traffic: the master keeps issuing reads while only rst_n is low
    if (which == 1) begin
      repeat (4) @(posedge hclk);
      void'(push(ADDR_ID, 1'b0, new_tag(), 3'd2));
      void'(push(ADDR_SCALE, 1'b0, new_tag(), 3'd2));
      #(length_ps - 8 * HCLK_HALF);
    end else begin
      #(length_ps);
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = $time;
    for (int i = start_id; i < next_id; i++) begin
      reset_end[i] = released;
    end
    wait_ready();
    for (int i = start_id; i < next_id; i++) begin
      if (result[i] == 0) begin
        wait_xfer(i);
      end
      checks++;
      if (which == 1 && result[i] == CUT) begin
        fail($sformatf("transfer %0d cut with only rst_n low", i));
      end
      if (which == 1 && i > id && result[i] != ERROR) begin
        fail($sformatf("transfer %0d during rst_n gave %0d, not ERROR", i, result[i]));
      end
      if (which == 1 && i > id && done_time[i] - address_time[i] != 4 * HCLK_HALF) begin
        fail($sformatf("transfer %0d during rst_n was not refused at once", i));
      end
    end
    read_check(ADDR_ID, ID_VALUE);
    if (which != 2) begin
      read_check(ADDR_OUT_ROWS, 32'd8);
      read_check(ADDR_SCALE, SCALE_RESET);
    end else begin
      read_check(ADDR_OUT_ROWS, 32'd3);
    end
    write_ok(ADDR_OUT_ROWS, 32'd3);
    rdata = 32'd0;
  endtask

  // address phase on the bus in the first cycles after hresetn rises
  task automatic first_access_after_hresetn(input int edge_count, input int sub_ps);
    int id;
    logic [31:0] value;
    int prior;
    @(posedge hclk);
    hresetn = 1'b0;
    #(RESET_PS + sub_ps);
    value = new_tag();
    id = push(ADDR_SINK + 12'(4 * $urandom_range(0, 15)), 1'b1, value, 3'd2);
    prior = window_count;
    if (edge_count == 0) begin
      // the master leaves reset at once and drives its address prior the first edge
      hresetn = 1'b1;
      drive_address();
    end else begin
      hresetn = 1'b1;
      repeat (edge_count - 1) @(posedge hclk);
    end
    wait_xfer(id);
    checks++;
    if (result[id] != OKAY || window_count != prior + 1 || window_data_log[prior] != value) begin
      fail($sformatf("write %0d edges after hresetn gave %0d and %0d window accesses", edge_count,
                     result[id], window_count - prior));
    end
    read_check(ADDR_OUT_ROWS, 32'd3);
  endtask

  // accesses right after rst_n end with ERROR until the whole chain has released
  task automatic first_access_after_rst(input int sub_ps);
    int ids [24];
    longint released;
    @(posedge clk);
    rst_n = 1'b0;
    #(RESET_PS + sub_ps);
    rst_n = 1'b1;
    released = $time;
    for (int i = 0; i < 24; i++) begin
      ids[i] = push(i % 3 == 2 ? ADDR_SCALE : ADDR_ID, 1'b0, new_tag(), 3'd2);
      reset_end[ids[i]] = released;
    end
    for (int i = 0; i < 24; i++) begin
      wait_xfer(ids[i]);
      checks++;
      if (result[ids[i]] == OKAY && address_time[ids[i]] < port_open_rise) begin
        fail($sformatf("access %0d after rst_n answered OKAY prior the ports opened", i));
      end
      if (result[ids[i]] == ERROR && port_open_rise > released &&
          address_time[ids[i]] > port_open_rise + 5 * 2 * HCLK_HALF) begin
        fail($sformatf("access %0d after rst_n refused long after the ports opened", i));
      end
    end
    checks++;
    if (result[ids[23]] != OKAY) begin
      fail("no access succeeded after rst_n");
    end
    read_check(ADDR_OUT_ROWS, 32'd8);
    write_ok(ADDR_OUT_ROWS, 32'd3);
  endtask

  // watchdog
  initial begin
    #(40_000_000);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test;
    int seed;
    int step;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk_phase = $urandom_range(0, 1249);
    step = 300;
    for (int i = 0; i < MAX_XFERS; i++) begin
      result[i] = 0;
      address_time[i] = 0;
      reset_end[i] = 0;
    end

    // both resets together, at the minimum length, from any start state
    #(1);
    both_resets(RESET_PS);
    watch_unknown = 1'b1;
    wait_ready();

    if (test == "all" || test == "registers") begin
      test_registers();
    end
    if (test == "all" || test == "errors") begin
      write_ok(ADDR_OUT_ROWS, 32'd3);
      test_errors();
    end
    write_ok(ADDR_OUT_ROWS, 32'd3);
    if (test == "all" || test == "reset_main") begin
      for (int offset = 0; offset < 24000; offset += step) begin
        reset_during_transfer(1, offset + $urandom_range(0, step - 1), RESET_PS);
      end
    end
    if (test == "all" || test == "reset_ahb") begin
      for (int offset = 0; offset < 24000; offset += step) begin
        reset_during_transfer(2, offset + $urandom_range(0, step - 1), RESET_PS);
      end
    end
    if (test == "all" || test == "reset_both") begin
      for (int offset = 0; offset < 24000; offset += step) begin
        reset_during_transfer(3, offset + $urandom_range(0, step - 1), RESET_PS);
      end
    end
    if (test == "all" || test == "first_access") begin
      for (int edge_count = 0; edge_count < 6; edge_count++) begin
        for (int sub = 0; sub < 4; sub++) begin
          first_access_after_hresetn(edge_count, sub * 2 * HCLK_HALF / 4 + $urandom_range(0, 100));
        end
      end
      for (int sub = 0; sub < 8; sub++) begin
        first_access_after_rst(sub * 113 + $urandom_range(0, 100));
      end
    end

    repeat (20) @(posedge clk);
    check_window_log();
    checks++;
    if (slice_access_in_reset != 0) begin
      fail("a window access reached a slice in reset");
    end
    begin
      int count [4] = '{0, 0, 0, 0};
      for (int id = 0; id < next_id; id++) begin
        count[result[id]]++;
      end
      $display("%0d checks, %0d transfers (%0d OKAY, %0d ERROR, %0d cut), %0d window accesses, %0d errors",
               checks, next_id, count[OKAY], count[ERROR], count[CUT], window_count, errors);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
