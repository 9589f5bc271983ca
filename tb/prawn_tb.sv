module prawn_tb;

  import prawn_pkg::*;

  localparam int IN_DEPTH = 1 << 17;
  localparam int OUT_DEPTH = 1 << 14;
  localparam int REG_DEPTH = 1 << 10;
  localparam int EXPECT_DEPTH = 1 << 10;
  localparam int PASS_DEPTH = 64;
  localparam int SEQ_DEPTH = 16;

  // The ports may still be open at the first three clk edges after rst_n falls,
  // for the two synchronizer flops and the registered port.
  localparam int CLOSE_EDGES = 3;
  // the synchronizer and the slice reset stages hold the ports closed after rst_n rises
  localparam int REOPEN_EDGES = 2 + SLICE_RESET_DEPTH;
  localparam int REOPEN_LIMIT = 512;
  localparam int HCLOSE_EDGES = 3;
  localparam int AHB_LIMIT = 2048;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_ERRORS = 8;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_CUT = 2;

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [7:0] OUT_ROWS_RESET = 8'd8;
  localparam logic [31:0] ERROR_NAN = 32'h4;

  // clocks
  real clk_period = 0.901;
  real hclk_period = 1.25;
  real min_reset = 16.0 * 0.901;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  longint clk_edges = 0;
  longint hclk_edges = 0;

  // edges are placed from time zero, so the mean period is exact at 1 ps resolution
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.901;
    forever begin
      clk_edges++;
      #(clk_edges * clk_period * 0.5ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      hclk_edges++;
      #(0.17ns + hclk_edges * hclk_period * 0.5ns - $realtime);
      hclk = ~hclk;
    end
  end

  // design
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [1:0] in_kind = '0;
  logic in_last = 1'b0;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_last;
  logic out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // a second slave on the bus, used to hold hready low
  logic foreign_active = 1'b0;
  logic foreign_ready = 1'b1;
  // the interconnect's default slave holds hready high while hresetn is low
  assign ahb_hready = (hresetn !== 1'b1) ? 1'b1 : foreign_active ? foreign_ready : ahb_hreadyout;

  prawn_mla dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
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
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // results
  int errors = 0;
  bit finishing = 1'b0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finishing)
      return;
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", now_ns(), message);
  endfunction

  always @(posedge clk)
    if (errors >= MAX_ERRORS && !finishing)
      finish_run();

  // case files
  string cases_root = "tests/cases";
  string case_name = "";
  logic [259:0] in_mem [IN_DEPTH];
  logic [259:0] out_mem [OUT_DEPTH];
  logic [31:0] reg_mem [3 * REG_DEPTH];
  logic [31:0] expect_mem [2 * EXPECT_DEPTH];
  logic [31:0] nan_mem [PASS_DEPTH];
  int in_count = 0;
  int out_count = 0;
  int reg_count = 0;
  int expect_count = 0;
  int nan_count = 0;
  int first_t = -1;
  int first_t_tokens = 0;
  int first_w = -1;
  int first_out_last = -1;
  int pass_total = 0;
  // output beats whose data the bench cannot predict, checked for NaN lanes only
  bit loose_beat [int];
  // output beats of passes with N = 0, whose data is unspecified
  bit open_beat [int];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string dir;
    int segment_start;
    int pass_index;
    case_name = name;
    dir = {cases_root, "/", name};
    foreach (in_mem[i])
      in_mem[i] = '0;
    foreach (out_mem[i])
      out_mem[i] = '0;
    foreach (reg_mem[i])
      reg_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    foreach (nan_mem[i])
      nan_mem[i] = '0;
    loose_beat.delete();
    open_beat.delete();
    in_count = -1;
    out_count = -1;
    reg_count = -1;
    expect_count = -1;
    nan_count = -1;
    if (!file_exists({dir, "/in.hex"}) || !file_exists({dir, "/out.hex"}) || !file_exists({dir, "/regs.hex"}) ||
        !file_exists({dir, "/expect.hex"}) || !file_exists({dir, "/status.hex"})) begin
      fail($sformatf("case %s: a file of in.hex, out.hex, regs.hex, expect.hex, status.hex is missing in %s", name, dir));
      finish_run();
    end
    $readmemh({dir, "/in.hex"}, in_mem);
    $readmemh({dir, "/out.hex"}, out_mem);
    $readmemh({dir, "/regs.hex"}, reg_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    $readmemh({dir, "/status.hex"}, nan_mem);

    // lengths up to the end markers
    for (int i = 0; i < IN_DEPTH; i++)
      if (in_mem[i][259] === 1'b1) begin
        in_count = i;
        break;
      end
    for (int i = 0; i < OUT_DEPTH; i++)
      if (out_mem[i][259] === 1'b1) begin
        out_count = i;
        break;
      end
    for (int i = 0; i < REG_DEPTH; i++)
      if (reg_mem[3 * i] === 32'hFFFFFFFF) begin
        reg_count = i;
        break;
      end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      if (expect_mem[2 * i] === 32'hFFFFFFFF) begin
        expect_count = i;
        break;
      end
    for (int i = 0; i < PASS_DEPTH; i++)
      if (nan_mem[i] === 32'hFFFFFFFF) begin
        nan_count = i;
        break;
      end
    if (in_count < 0 || out_count < 0 || reg_count < 0 || expect_count < 0 || nan_count < 0) begin
      fail($sformatf("case %s: no end marker in a file, or a file longer than the bench holds", name));
      finish_run();
    end
    for (int i = 0; i < in_count; i++)
      if ($isunknown(in_mem[i]))
        fail($sformatf("case %s: in.hex line %0d unreadable", name, i + 1));
    for (int i = 0; i < out_count; i++)
      if ($isunknown(out_mem[i]))
        fail($sformatf("case %s: out.hex line %0d unreadable", name, i + 1));

    // first segments of the first pass
    first_t = -1;
    first_w = -1;
    first_t_tokens = 0;
    segment_start = 0;
    for (int i = 0; i < in_count; i++) begin
      if (in_mem[i][258]) begin
        if (in_mem[segment_start][257:256] == KIND_T && first_t < 0) begin
          first_t = segment_start;
          first_t_tokens = (i + 1 - segment_start) / 11;
        end
        if (in_mem[segment_start][257:256] == KIND_W && first_w < 0 && first_t >= 0)
          first_w = segment_start;
        segment_start = i + 1;
      end
    end
    well_formed = 1'b1;
    segment_start = 0;
    for (int i = 0; i < in_count; i++)
      if (in_mem[i][258]) begin
        if (in_mem[segment_start][257:256] == KIND_Q && i + 1 - segment_start != 576)
          well_formed = 1'b0;
        if (in_mem[segment_start][257:256] == KIND_T && (i + 1 - segment_start) % 11 != 0)
          well_formed = 1'b0;
        if (in_mem[segment_start][257:256] == 2'd3)
          well_formed = 1'b0;
        segment_start = i + 1;
      end
    first_out_last = -1;
    pass_total = 0;
    for (int i = 0; i < out_count; i++)
      if (out_mem[i][256]) begin
        if (first_out_last < 0)
          first_out_last = i;
        pass_total++;
      end
    if (nan_count != pass_total)
      fail($sformatf("case %s: status.hex gives %0d passes, out.hex %0d", name, nan_count, pass_total));
    for (int i = 0; i < nan_count; i++)
      if ($isunknown(nan_mem[i]) || nan_mem[i][31:17] != '0)
        fail($sformatf("case %s: status.hex line %0d unreadable", name, i + 1));
    pass_index = 0;
    for (int i = 0; i < out_count && pass_index < nan_count; i++) begin
      if (nan_mem[pass_index][16])
        open_beat[i] = 1'b1;
      if (out_mem[i][256])
        pass_index++;
    end
    $display("case %s: %0d input beats, %0d output beats, %0d passes, %0d writes, %0d reads",
             name, in_count, out_count, pass_total, reg_count, expect_count);
  endtask

  // register shadows for the checks
  logic [31:0] shadow_out_rows = 32'd8;
  logic [31:0] shadow_scale = SCALE_RESET;

  task automatic shadow_reset();
    shadow_out_rows = 32'd8;
    shadow_scale = SCALE_RESET;
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_OUT_ROWS && data[3:0] >= 1 && data[3:0] <= 8)
      shadow_out_rows = {28'd0, data[3:0]};
    if (address == ADDR_SCALE)
      shadow_scale = data;
  endfunction

  // run control
  bit source_on = 1'b0;
  bit sink_on = 1'b0;
  bit sched_on = 1'b0;
  bit ports_open = 1'b0;
  bit [2:0] open_history = '0;
  wire regs_open = ports_open && (&open_history);

  // the AHB side learns of the open ports three hclk cycles later
  always @(posedge hclk)
    open_history <= {open_history[1:0], ports_open};
  int reset_epoch = 0;
  int in_index = 0;
  int out_index = 0;
  int reg_next = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  int progress = 0;

  // throughput marks
  int token256_index = -1;
  int token1024_index = -1;
  longint token256_cycle = 0;
  longint token1024_cycle = 0;
  real token256_ns = 0.0;
  real token1024_ns = 0.0;
  real first_accept_ns = 0.0;
  real last_output_ns = 0.0;

  // expected status, from the beats sent and taken
  bit well_formed = 1'b0;
  int track_q_started = 0;
  int track_q_done = 0;
  int track_t_started = 0;
  int track_t_done = 0;
  int track_w_done = 0;
  int track_tokens = 0;
  int track_passes_out = 0;
  bit track_inside = 1'b0;
  logic [1:0] track_kind = '0;
  int track_length = 0;
  int expected_status [5] = '{-1, -1, 0, 0, 0};
  longint status_changed [5] = '{0, 0, 0, 0, 0};

  task automatic track_reset();
    track_q_started = 0;
    track_q_done = 0;
    track_t_started = 0;
    track_t_done = 0;
    track_w_done = 0;
    track_tokens = 0;
    track_passes_out = 0;
    track_inside = 1'b0;
    track_length = 0;
  endtask

  function automatic void track_beat(logic [259:0] beat);
    if (!track_inside) begin
      track_kind = beat[257:256];
      track_length = 0;
      if (track_kind == KIND_Q)
        track_q_started++;
      if (track_kind == KIND_T)
        track_t_started++;
    end
    track_length++;
    track_inside = !beat[258];
    if (beat[258]) begin
      if (track_kind == KIND_Q)
        track_q_done++;
      if (track_kind == KIND_T) begin
        track_t_done++;
        track_tokens = track_length / 11;
      end
      if (track_kind == KIND_W)
        track_w_done++;
    end
  endfunction

  // BUSY, Q_AHEAD, TOKEN_COUNT, PASS_COUNT and STATUS.NAN, or -1 where the interface leaves the value open
  // A pass's queries count as held from the last beat of its Q segment until the
  // last beat of its W segment, so Q_AHEAD can fall while that pass still sends.
  always @(negedge clk) begin : status_model
    int value [5];
    value[0] = track_q_started > track_passes_out ? 1 : track_inside ? 1 : 0;
    value[1] = track_q_done - track_w_done >= 2 ? 1 : 0;
    value[2] = track_inside && track_kind == KIND_T ? -1 : track_tokens;
    value[3] = track_passes_out;
    value[4] = 0;
    if (track_passes_out > 0)
      value[4] = track_passes_out > nan_count || nan_mem[track_passes_out - 1][16] ? -1 :
                 int'(nan_mem[track_passes_out - 1][15:0]);
    if (!well_formed) begin
      value[0] = -1;
      value[1] = -1;
      value[2] = -1;
    end
    for (int i = 0; i < 5; i++)
      if (value[i] != expected_status[i]) begin
        expected_status[i] = value[i];
        status_changed[i] = cycle;
      end
  end

  function automatic bit writes_allow(int index);
    if (reg_next >= reg_count)
      return 1'b1;
    return int'(reg_mem[3 * reg_next]) > index;
  endfunction

  // input stream source
  int gap_run = 0;
  // Beat pause_index is presented so that it is accepted exactly pause_cycles
  // clk cycles after the beat before it, and a different spacing is a failure.
  int pause_index = -1;
  int pause_cycles = 1;
  longint pause_mark = 0;
  int pause_seen = -1;
  always @(posedge clk) begin : source
    bit held;
    bit gap;
    cycle++;
    held = in_valid && !in_ready;
    if (source_on && in_valid && in_ready === 1'b1) begin
      if (in_index == pause_index - 1)
        pause_mark = cycle;
      if (in_index == pause_index) begin
        pause_seen = int'(cycle - pause_mark);
        if (pause_seen != pause_cycles)
          fail($sformatf("case %s: input beat %0d accepted %0d clk cycles after beat %0d, %0d intended",
                         case_name, pause_index, pause_seen, pause_index - 1, pause_cycles));
      end
      track_beat(in_mem[in_index]);
      if (in_index == 0)
        first_accept_ns = now_ns();
      if (in_index == token256_index) begin
        token256_cycle = cycle;
        token256_ns = now_ns();
      end
      if (in_index == token1024_index) begin
        token1024_cycle = cycle;
        token1024_ns = now_ns();
      end
      in_index++;
      progress++;
    end
    gap = 1'b0;
    if (gap_run > 0) begin
      gap_run--;
      gap = 1'b1;
    end else if (gap_percent > 0) begin
      gap = $urandom_range(99) < gap_percent;
      if ($urandom_range(199) == 0)
        gap_run = $urandom_range(120, 20);
    end
    if (in_index == pause_index && cycle < pause_mark + longint'(pause_cycles) - 1)
      gap = 1'b1;
    if (!source_on) begin
      in_valid <= 1'b0;
    end else if (!held) begin
      if (in_index < in_count && writes_allow(in_index) && !gap) begin
        in_valid <= 1'b1;
        in_last <= in_mem[in_index][258];
        in_kind <= in_mem[in_index][257:256];
        in_data <= in_mem[in_index][255:0];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // output stream sink
  int stall_run = 0;
  logic held_out = 1'b0;
  logic [256:0] held_beat = '0;
  always @(posedge clk) begin : sink
    if (rst_n !== 1'b1) begin
      held_out = 1'b0;
    end else begin
      if (held_out && (out_valid !== 1'b1 || {out_last, out_data} !== held_beat))
        fail("out_valid fell, or the beat changed, before the beat was taken");
      held_out = out_valid === 1'b1 && !out_ready;
      held_beat = {out_last, out_data};
    end
    if (sink_on && out_valid === 1'b1 && out_ready) begin
      if (out_index >= out_count) begin
        fail($sformatf("case %s: extra output beat %0d, out_data %h out_last %b",
                       case_name, out_index, out_data, out_last));
      end else if (open_beat.exists(out_index)) begin
        if (out_last !== out_mem[out_index][256])
          fail($sformatf("case %s: output beat %0d of a pass with N = 0 has out_last %b, expected %b",
                         case_name, out_index, out_last, out_mem[out_index][256]));
      end else if (loose_beat.exists(out_index)) begin
        int nan_lanes;
        nan_lanes = 0;
        for (int lane = 0; lane < 16; lane++)
          if ($isunknown(out_data[16*lane +: 16]) || (out_data[16*lane+14 -: 8] == 8'hFF && out_data[16*lane +: 7] != 7'd0))
            nan_lanes++;
        if (nan_lanes > 0 || out_last !== out_mem[out_index][256])
          fail($sformatf("case %s: output beat %0d has %0d lanes NaN or unknown, numbers were expected\n  expected last %b\n  received last %b data %h",
                         case_name, out_index, nan_lanes, out_mem[out_index][256], out_last, out_data));
      end else if (out_data !== out_mem[out_index][255:0] || out_last !== out_mem[out_index][256]) begin
        fail($sformatf("case %s: output beat %0d mismatch\n  expected last %b data %h\n  received last %b data %h",
                       case_name, out_index, out_mem[out_index][256], out_mem[out_index][255:0],
                       out_last, out_data));
      end
      out_index++;
      if (out_last === 1'b1)
        track_passes_out++;
      progress++;
      last_output_ns = now_ns();
    end
    if (stall_run > 0) begin
      stall_run--;
      out_ready <= 1'b0;
    end else if (stall_percent >= 100) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) >= stall_percent;
      if (stall_percent > 0 && $urandom_range(199) == 0)
        stall_run = $urandom_range(150, 20);
      // Now and then the sink stops long enough to fill the output packing, so
      // that the spine must hold the W segment back at its limit of outstanding rows.
      if (stall_percent > 0 && $urandom_range(3999) == 0)
        stall_run = $urandom_range(1500, 600);
    end
  end

  // ports closed under rst_n
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit awaiting_open = 1'b1;
  bit clk_armed = 1'b0;
  bit early_probe = 1'b0;
  int open_count = 0;
  event ports_opened;

  always @(posedge clk) begin : port_monitor
    if (rst_n !== 1'b1) begin
      rst_low_edges++;
      rst_high_edges = 0;
      awaiting_open = 1'b1;
      ports_open = 1'b0;
      if (rst_low_edges > CLOSE_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b out_valid %b at clk edge %0d of rst_n low", in_ready, out_valid, rst_low_edges));
    end else begin
      rst_low_edges = 0;
      clk_armed = 1'b1;
      if (awaiting_open) begin
        rst_high_edges++;
        if (rst_high_edges <= REOPEN_EDGES) begin
          if (in_ready !== 1'b0 || out_valid !== 1'b0)
            fail($sformatf("in_ready %b out_valid %b at clk edge %0d after rst_n rose, inside the reset chain",
                           in_ready, out_valid, rst_high_edges));
        end else if (in_ready === 1'b1) begin
          awaiting_open = 1'b0;
          ports_open = 1'b1;
          open_count++;
          -> ports_opened;
        end else begin
          if (out_valid !== 1'b0)
            fail("out_valid before in_ready reopened after rst_n");
          if (rst_high_edges == REOPEN_LIMIT)
            fail($sformatf("in_ready still low %0d clk cycles after rst_n rose", REOPEN_LIMIT));
        end
      end
    end
    if ((clk_armed || early_probe) && $isunknown({in_ready, out_valid, out_last}))
      fail($sformatf("unknown stream control output: in_ready %b out_valid %b out_last %b", in_ready, out_valid, out_last));
  end

  // ahb protocol
  int hreset_count = 0;
  int hrst_low_edges = 0;
  bit hclk_armed = 1'b0;
  bit mon_dphase = 1'b0;
  bit mon_error_first = 1'b0;

  always @(negedge hresetn)
    hreset_count++;

  always @(posedge hclk) begin : ahb_monitor
    if (hresetn !== 1'b1) begin
      hrst_low_edges++;
      mon_dphase = 1'b0;
      mon_error_first = 1'b0;
      if (hrst_low_edges > HCLOSE_EDGES) begin
        hclk_armed = 1'b1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b during hresetn", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      hrst_low_edges = 0;
      if (hclk_armed) begin
        if (mon_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          fail($sformatf("ERROR response not completed in its second cycle: hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
        if (!mon_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          fail("ERROR response with hreadyout high in its first cycle");
        if (!mon_dphase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        mon_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        if (ahb_hready === 1'b1)
          mon_dphase = ahb_hsel && ahb_htrans[1];
      end
    end
    if ((hclk_armed || early_probe) && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("unknown AHB control output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // ahb master
  bit ahb_lock = 1'b0;
  logic seq_write [SEQ_DEPTH];
  logic [11:0] seq_addr [SEQ_DEPTH];
  logic [2:0] seq_size [SEQ_DEPTH];
  logic [31:0] seq_wdata [SEQ_DEPTH];
  int seq_status [SEQ_DEPTH];
  logic [31:0] seq_rdata [SEQ_DEPTH];
  int seq_length = 0;
  bit seq_burst = 1'b0;
  event ahb_address_taken;
  real ahb_response_ns = 0.0;
  int ahb_data_edges = 0;

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
  endtask

  // bus signals change 50 ps after the edge that sampled them
  task automatic drive_address(int index);
    ahb_hsel = 1'b1;
    ahb_htrans = (seq_burst && index > 0) ? TRANS_SEQ : TRANS_NONSEQ;
    ahb_hburst = seq_burst ? 3'b011 : 3'b000;
    ahb_haddr = seq_addr[index];
    ahb_hwrite = seq_write[index];
    ahb_hsize = seq_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hburst = '0;
  endtask

  // pipelined transfers from seq_*
  // With immediate set the first address is driven at once, so that the next hclk
  // edge samples it.
  task automatic ahb_run(bit immediate);
    int on_bus;
    int data;
    int next;
    int done;
    int edges;
    int mark;
    for (int i = 0; i < seq_length; i++)
      seq_status[i] = RESP_CUT;
    if (!immediate) begin
      @(posedge hclk);
      if (hresetn !== 1'b1)
        return;
      #(50ps);
    end
    mark = hreset_count;
    drive_address(0);
    on_bus = 0;
    next = 1;
    data = -1;
    done = 0;
    edges = 0;
    ahb_data_edges = 0;
    while (done < seq_length) begin
      @(posedge hclk);
      edges++;
      if (hreset_count != mark)
        break;
      if (data >= 0)
        ahb_data_edges++;
      if (edges == AHB_LIMIT) begin
        fail($sformatf("AHB access to 0x%03h not answered in %0d hclk cycles", seq_addr[0], AHB_LIMIT));
        break;
      end
      if (ahb_hready === 1'b1) begin
        logic response;
        logic [31:0] read_data;
        response = ahb_hresp;
        read_data = ahb_hrdata;
        if (data >= 0) begin
          seq_status[data] = response === 1'b0 ? RESP_OKAY : RESP_ERROR;
          seq_rdata[data] = read_data;
          ahb_response_ns = now_ns();
          done++;
          progress++;
        end
        data = on_bus;
        if (data == 0)
          -> ahb_address_taken;
        #(50ps);
        if (data >= 0)
          ahb_hwdata = seq_wdata[data];
        if (next < seq_length) begin
          drive_address(next);
          on_bus = next;
          next++;
        end else begin
          drive_idle();
          on_bus = -1;
        end
      end
    end
    drive_idle();
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, input bit immediate,
                            output int status, output logic [31:0] rdata);
    ahb_acquire();
    seq_length = 1;
    seq_burst = 1'b0;
    seq_write[0] = write;
    seq_addr[0] = address;
    seq_size[0] = size;
    seq_wdata[0] = wdata;
    ahb_run(immediate);
    status = seq_status[0];
    rdata = seq_rdata[0];
    ahb_lock = 1'b0;
  endtask

  function automatic string resp_name(int status);
    case (status)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "cut by hresetn";
    endcase
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_access(1'b0, address, SIZE_WORD, '0, 1'b0, status, data);
    if (status != RESP_OKAY)
      fail($sformatf("read of 0x%03h ended with %s", address, resp_name(status)));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int status;
    logic [31:0] unused;
    ahb_access(1'b1, address, SIZE_WORD, data, 1'b0, status, unused);
    if (status != RESP_OKAY)
      fail($sformatf("write of %h to 0x%03h ended with %s", data, address, resp_name(status)));
    else
      shadow_write(address, data);
  endtask

  task automatic bad_access(bit write, logic [11:0] address, logic [2:0] size, string what);
    int status;
    logic [31:0] unused;
    ahb_access(write, address, size, 32'h0000_0002, 1'b0, status, unused);
    if (status != RESP_ERROR)
      fail($sformatf("%s %s of 0x%03h size %0d ended with %s, expected ERROR",
                     what, write ? "write" : "read", address, size, resp_name(status)));
  endtask

  // scheduled writes of the case
  initial begin : scheduler
    forever begin
      @(posedge hclk);
      if (sched_on && regs_open && hresetn === 1'b1 && !ahb_lock && reg_next < reg_count &&
          in_index >= int'(reg_mem[3 * reg_next])) begin
        int epoch;
        int slot;
        int status;
        logic [31:0] unused;
        epoch = reset_epoch;
        slot = reg_next;
        ahb_access(1'b1, reg_mem[3 * slot + 1][11:0], SIZE_WORD, reg_mem[3 * slot + 2], 1'b0, status, unused);
        if (epoch == reset_epoch && slot == reg_next) begin
          if (status == RESP_OKAY) begin
            shadow_write(reg_mem[3 * slot + 1][11:0], reg_mem[3 * slot + 2]);
            reg_next++;
          end else if (status == RESP_ERROR) begin
            fail($sformatf("case %s: scheduled write %0d (%h to 0x%03h) ended with ERROR",
                           case_name, slot, reg_mem[3 * slot + 2], reg_mem[3 * slot + 1][11:0]));
            reg_next++;
          end
        end
      end
    end
  end

  // watchdog
  real time_limit_ns = 2000000.0;
  initial begin : watchdog
    int last;
    int still;
    last = -1;
    still = 0;
    forever begin
      @(posedge clk);
      if (progress != last) begin
        last = progress;
        still = 0;
      end else begin
        still++;
        if (still == STALL_LIMIT) begin
          fail($sformatf("watchdog: no stream or register progress in %0d clk cycles (in %0d/%0d, out %0d/%0d, writes %0d/%0d)",
                         STALL_LIMIT, in_index, in_count, out_index, out_count, reg_next, reg_count));
          finish_run();
        end
      end
      if (now_ns() > time_limit_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns", time_limit_ns));
        finish_run();
      end
    end
  end

  // stream helpers
  task automatic wait_clk(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count)
      @(posedge hclk);
  endtask

  task automatic random_delay(real period);
    #(($urandom_range(900) + 50) * 0.001 * period * 1ns);
  endtask

  task automatic stream_start();
    @(negedge clk);
    track_reset();
    in_index = 0;
    out_index = 0;
    reg_next = 0;
    source_on = 1'b1;
    sink_on = 1'b1;
    sched_on = 1'b1;
  endtask

  function automatic bit stream_done();
    return in_index >= in_count && out_index >= out_count && reg_next >= reg_count;
  endfunction

  task automatic wait_done();
    while (!stream_done())
      @(posedge clk);
    wait_clk(64);
  endtask

  // A pass with N = 0 may send NaN results, so ERROR.NAN is left open in a case that holds one.
  task automatic check_expect();
    logic [31:0] data;
    logic [31:0] mask;
    for (int i = 0; i < expect_count; i++) begin
      mask = expect_mem[2 * i][11:0] == ADDR_ERROR && open_beat.size() > 0 ? ~ERROR_NAN : '1;
      reg_read(expect_mem[2 * i][11:0], data);
      if ((data & mask) !== (expect_mem[2 * i + 1] & mask))
        fail($sformatf("case %s: expect.hex read %0d: 0x%03h reads %h, expected %h under mask %h", case_name, i,
                       expect_mem[2 * i][11:0], data, expect_mem[2 * i + 1], mask));
    end
  endtask

  task automatic run_case(string name);
    load_case(name);
    stream_start();
    wait_done();
    check_expect();
  endtask

  task automatic wait_open();
    while (!regs_open)
      @(posedge hclk);
  endtask

  // rst_n, and hresetn with it if both is set
  // The case restarts from its first beat, which is presented while the ports are closed.
  task automatic reset_main(real length, bit both, bit restart);
    real start;
    random_delay(clk_period);
    rst_n = 1'b0;
    if (both)
      hresetn = 1'b0;
    start = now_ns();
    reset_epoch++;
    source_on = 1'b0;
    sink_on = 1'b0;
    sched_on = 1'b0;
    wait_clk(CLOSE_EDGES);
    @(negedge clk);
    track_reset();
    in_index = 0;
    out_index = 0;
    reg_next = 0;
    shadow_reset();
    if (restart) begin
      source_on = 1'b1;
      sink_on = 1'b1;
    end
    #(start * 1ns + length * 1ns - $realtime);
    rst_n = 1'b1;
    if (both)
      hresetn = 1'b1;
  endtask

  // the first access after the ports reopen must succeed
  task automatic first_access_after_rst(string what);
    int status;
    logic [31:0] data;
    wait_open();
    // wait_open returns on an hclk edge, and an address driven there races the slave's flops
    #(50ps);
    ahb_access(1'b0, ADDR_OUT_ROWS, SIZE_WORD, '0, 1'b1, status, data);
    if (status != RESP_OKAY || data !== {24'd0, OUT_ROWS_RESET})
      fail($sformatf("%s: first read after the ports reopened ended %s with %h", what, resp_name(status), data));
    sched_on = 1'b1;
  endtask

  task automatic reset_ahb(real length);
    random_delay(hclk_period);
    hresetn = 1'b0;
    #(length * 1ns);
    hresetn = 1'b1;
  endtask

  // hresetn rises inside an hclk cycle and an access is on the bus at the next edge
  task automatic reset_ahb_probe(real length, bit write, logic [11:0] address, logic [31:0] wdata,
                                 logic [31:0] expected, string what);
    int status;
    logic [31:0] data;
    random_delay(hclk_period);
    hresetn = 1'b0;
    #(length * 1ns);
    ahb_acquire();
    @(posedge hclk);
    random_delay(hclk_period);
    hresetn = 1'b1;
    seq_length = 1;
    seq_burst = 1'b0;
    seq_write[0] = write;
    seq_addr[0] = address;
    seq_size[0] = SIZE_WORD;
    seq_wdata[0] = wdata;
    ahb_run(1'b1);
    status = seq_status[0];
    data = seq_rdata[0];
    ahb_lock = 1'b0;
    if (status != RESP_OKAY)
      fail($sformatf("%s: access in the first hclk cycle after hresetn ended with %s", what, resp_name(status)));
    else if (ahb_data_edges < 2)
      fail($sformatf("%s: access in the first hclk cycle after hresetn was not held with hreadyout low", what));
    else if (write)
      shadow_write(address, wdata);
    else if (data !== expected)
      fail($sformatf("%s: read in the first hclk cycle after hresetn gave %h, expected %h", what, data, expected));
  endtask

  // register polls during traffic
  // A field is compared only where its expected value held from 16 clk cycles before
  // the address phase until the response, because the interface gives no update latency.
  bit polling = 1'b0;
  int status_checks = 0;

  task automatic poll_status(int gap);
    int status;
    int epoch;
    int pick;
    longint issued;
    int expected [5];
    logic [31:0] data;
    logic [11:0] address;
    pick = 0;
    while (polling) begin
      wait_hclk(1 + $urandom_range(gap));
      if (!polling || hresetn !== 1'b1 || !regs_open || !sched_on)
        continue;
      if (reg_next < reg_count && in_index >= int'(reg_mem[3 * reg_next]))
        continue;
      pick = (pick + 1) % 3;
      address = pick == 0 ? ADDR_STATUS : pick == 1 ? ADDR_TOKEN_COUNT : ADDR_PASS_COUNT;
      issued = cycle;
      epoch = reset_epoch;
      expected = expected_status;
      ahb_access(1'b0, address, SIZE_WORD, '0, 1'b0, status, data);
      if (status == RESP_CUT || epoch != reset_epoch)
        continue;
      if (status != RESP_OKAY) begin
        fail($sformatf("poll of 0x%03h ended with ERROR", address));
        continue;
      end
      for (int i = 0; i < 5; i++)
        if (status_changed[i] + 16 > issued || expected_status[i] != expected[i])
          expected[i] = -1;
      if (pick == 0) begin
        if (expected[0] >= 0 && data[0] !== expected[0][0])
          fail($sformatf("STATUS %h during traffic, BUSY expected %0d (passes started %0d, passes out %0d)",
                         data, expected[0], track_q_started, track_passes_out));
        if (expected[1] >= 0 && data[1] !== expected[1][0])
          fail($sformatf("STATUS %h during traffic, Q_AHEAD expected %0d (Q segments %0d, W segments %0d)",
                         data, expected[1], track_q_done, track_w_done));
        if (data[15:2] !== '0)
          fail($sformatf("STATUS %h, bits 15:2 must read 0", data));
        if (expected[4] >= 0 && data[31:16] !== expected[4][15:0])
          fail($sformatf("STATUS %h during traffic, NAN of pass %0d expected %04h", data, track_passes_out - 1,
                         expected[4][15:0]));
        status_checks += (expected[0] >= 0) + (expected[1] >= 0) + (expected[4] >= 0);
      end else if (pick == 1) begin
        if (expected[2] >= 0 && data !== expected[2])
          fail($sformatf("TOKEN_COUNT %0d during traffic, expected %0d", data, expected[2]));
        status_checks += expected[2] >= 0;
      end else begin
        if (expected[3] >= 0 && data !== expected[3])
          fail($sformatf("PASS_COUNT %0d during traffic, expected %0d", data, expected[3]));
        status_checks += expected[3] >= 0;
      end
    end
  endtask

  task automatic wait_done_polled(int gap);
    polling = 1'b1;
    fork
      poll_status(gap);
      begin
        wait_done();
        polling = 1'b0;
      end
    join
  endtask

  // tests

  // The reset stages have no reset of their own, so from a random start the
  // slices' assertions would judge state that no reset has cleared. They are
  // held off until the power-up reset has passed the chain.
  initial $assertoff;

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #((min_reset + 5.0 * clk_period) * 1ns);
    random_delay(clk_period);
    hresetn = 1'b1;
    random_delay(clk_period);
    $asserton;
    rst_n = 1'b1;
    first_access_after_rst("power-up");
    wait_hclk(4);
  endtask

  task automatic test_workload();
    int tokens;
    int status;
    logic [31:0] data;
    real idle_start;
    load_case("workload");
    if (first_t < 0 || first_t_tokens < 1025) begin
      fail($sformatf("case workload: the first T segment holds %0d tokens, at least 1025 are needed", first_t_tokens));
      finish_run();
    end
    token256_index = first_t + 11 * 256;
    token1024_index = first_t + 11 * 1024;
    gap_percent = 0;
    stall_percent = 0;
    stream_start();
    wait_done_polled(200);
    if (token1024_cycle <= token256_cycle)
      fail("token 256 and 1024 acceptance not seen");
    $display("FIGURE token_cycles %0.2f", real'(token1024_cycle - token256_cycle) / 768.0);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE load_start_ns %0.3f", token256_ns);
    $display("FIGURE load_end_ns %0.3f", token1024_ns);
    check_expect();

    // idle window with STATUS polled
    wait_clk(32);
    idle_start = now_ns();
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    while (now_ns() < idle_start + 2100.0) begin
      reg_read(ADDR_STATUS, data);
      if (data[1:0] !== 2'b00)
        fail($sformatf("STATUS %h in the idle window, BUSY and Q_AHEAD must be 0", data));
      wait_hclk(32);
    end
    $display("FIGURE idle_end_ns %0.3f", now_ns());
  endtask

  task automatic test_stream(string name);
    load_case(name);
    stream_start();
    wait_done_polled(8);
    $display("%0d register values compared during traffic", status_checks);
    check_expect();
    reg_check(ADDR_PASS_COUNT, pass_total, $sformatf("case %s: PASS_COUNT", name));
  endtask

  // stream errors raised by one beat of kind 3
  task automatic send_bad_segment();
    in_mem[0] = {1'b0, 1'b1, 2'b11, {8{32'hDEADBEEF}}};
    in_mem[1] = {1'b1, 259'd0};
    in_count = 1;
    out_count = 0;
    reg_count = 0;
    stream_start();
    while (in_index < 1)
      @(posedge clk);
    wait_clk(32);
    source_on = 1'b0;
  endtask

  // Eight heads of the small case get one query element whose exponent is 255
  // with one bit cleared, each in a block and lane where the model keeps every
  // score finite. Those heads must give numbers, and the others are unchanged.
  // The case sends one output beat a head, so beat h holds head h. The model's
  // tests run the same table and must be changed with it.
  task automatic test_query_edges();
    int head [8] = '{0, 2, 4, 6, 8, 10, 12, 14};
    int block [8] = '{3, 0, 13, 0, 5, 10, 15, 2};
    int half [8] = '{0, 0, 0, 1, 0, 1, 0, 1};
    int lane [8] = '{3, 7, 14, 5, 12, 3, 10, 1};
    logic [15:0] value [8] = '{16'h7F00, 16'hFE80, 16'h7D80, 16'hFB80, 16'h7780, 16'hEF80, 16'h5F80, 16'hBF80};
    load_case("small");
    for (int k = 0; k < 8; k++) begin
      in_mem[36 * head[k] + 2 * block[k] + half[k]][16 * lane[k] +: 16] = value[k];
      loose_beat[head[k]] = 1'b1;
    end
    stream_start();
    wait_done();
    check_expect();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int status;
    logic [11:0] bad_address [15];
    logic [11:0] unaligned [8];
    logic [11:0] readable [7];
    logic [31:0] reset_value [7];

    readable = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_OUT_ROWS, ADDR_PASS_COUNT, ADDR_TOKEN_COUNT, ADDR_SCALE};
    reset_value = '{ID_VALUE, 32'd0, 32'd0, 32'd8, 32'd0, 32'd0, SCALE_RESET};

    // reset values
    for (int i = 0; i < 7; i++)
      reg_check(readable[i], reset_value[i], "reset value");
    for (int h = 0; h < 16; h++)
      reg_check(ADDR_SINK + 12'(4 * h), 32'd0, "SINK reset value");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_write(ADDR_PASS_COUNT, 32'hFFFFFFFF);
    reg_write(ADDR_TOKEN_COUNT, 32'hFFFFFFFF);
    for (int h = 0; h < 16; h++)
      reg_write(ADDR_SINK + 12'(4 * h), 32'h4000_0000 + h);
    for (int i = 0; i < 7; i++)
      reg_check(readable[i], reset_value[i], "after writes to read-only registers");
    for (int h = 0; h < 16; h++)
      reg_check(ADDR_SINK + 12'(4 * h), 32'd0, "SINK after a write");

    // OUT_ROWS
    for (int value = 1; value <= 8; value++) begin
      reg_write(ADDR_OUT_ROWS, value);
      reg_check(ADDR_OUT_ROWS, value, "OUT_ROWS write");
    end
    reg_write(ADDR_OUT_ROWS, 32'hFFFF_FFF3);
    reg_check(ADDR_OUT_ROWS, 32'd3, "OUT_ROWS upper bits");
    reg_check(ADDR_ERROR, 32'd0, "ERROR after a legal OUT_ROWS write");
    reg_write(ADDR_OUT_ROWS, 32'd0);
    reg_check(ADDR_OUT_ROWS, 32'd3, "OUT_ROWS after a write of 0");
    reg_check(ADDR_ERROR, 32'h8, "ERROR.CFG after a write of 0 to OUT_ROWS");
    reg_write(ADDR_ERROR, 32'h7);
    reg_check(ADDR_ERROR, 32'h8, "ERROR after writing 1 to clear bits");
    reg_write(ADDR_ERROR, 32'h8);
    reg_check(ADDR_ERROR, 32'h0, "ERROR.CFG cleared");
    for (int value = 9; value <= 16; value++) begin
      reg_write(ADDR_OUT_ROWS, value);
      reg_check(ADDR_OUT_ROWS, 32'd3, $sformatf("OUT_ROWS after a write of %0d", value));
      reg_check(ADDR_ERROR, 32'h8, $sformatf("ERROR.CFG after a write of %0d to OUT_ROWS", value));
      reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
      reg_check(ADDR_ERROR, 32'h0, "ERROR cleared by all ones");
    end

    // ERROR.SEQ from the stream, and clearing one bit of two
    send_bad_segment();
    reg_check(ADDR_ERROR, 32'h1, "ERROR.SEQ after a segment of kind 3");
    reg_write(ADDR_OUT_ROWS, 32'd0);
    reg_check(ADDR_ERROR, 32'h9, "ERROR.SEQ and ERROR.CFG");
    reg_write(ADDR_ERROR, 32'h8);
    reg_check(ADDR_ERROR, 32'h1, "ERROR.SEQ kept when CFG is cleared");
    reg_write(ADDR_ERROR, 32'hFFFF_FFF0);
    reg_check(ADDR_ERROR, 32'h1, "ERROR after writing upper bits");
    reg_write(ADDR_ERROR, 32'h1);
    reg_check(ADDR_ERROR, 32'h0, "ERROR.SEQ cleared");

    // SCALE holds every bit
    reg_write(ADDR_SCALE, 32'hC049_0FDB);
    reg_check(ADDR_SCALE, 32'hC049_0FDB, "SCALE");
    reg_write(ADDR_SCALE, 32'h0000_0000);
    reg_check(ADDR_SCALE, 32'h0000_0000, "SCALE");
    reg_write(ADDR_SCALE, 32'hFFFF_FFFF);
    reg_check(ADDR_SCALE, 32'hFFFF_FFFF, "SCALE");
    reg_write(ADDR_SCALE, 32'h5A5A_A5A5);
    reg_check(ADDR_SCALE, 32'h5A5A_A5A5, "SCALE");

    // SINK of every head, pipelined right behind reads that return data
    for (int h = 0; h < 16; h++) begin
      logic [11:0] sink;
      logic [31:0] value;
      sink = ADDR_SINK + 12'(4 * h);
      value = 32'hFFFF_0000 | 32'(h << 4) | 32'(h);
      ahb_acquire();
      seq_length = 6;
      seq_burst = 1'b0;
      for (int i = 0; i < 6; i++) begin
        seq_write[i] = i == 0 || i == 3;
        seq_size[i] = SIZE_WORD;
        seq_wdata[i] = i == 0 ? value : ~value;
      end
      seq_addr[0] = ADDR_SCALE;
      seq_addr[1] = ADDR_SCALE;
      seq_addr[2] = sink;
      seq_addr[3] = sink;
      seq_addr[4] = ADDR_ID;
      seq_addr[5] = sink;
      ahb_run(1'b0);
      ahb_lock = 1'b0;
      for (int i = 0; i < 6; i++)
        if (seq_status[i] != RESP_OKAY)
          fail($sformatf("SINK[%0d] sequence: transfer %0d to 0x%03h ended with %s", h, i, seq_addr[i],
                         resp_name(seq_status[i])));
      if (seq_rdata[1] !== value || seq_rdata[2] !== 32'd0 || seq_rdata[4] !== ID_VALUE || seq_rdata[5] !== 32'd0)
        fail($sformatf("SINK[%0d] sequence: SCALE %h, SINK %h, ID %h, SINK after a write %h; expected %h, 0, %h, 0",
                       h, seq_rdata[1], seq_rdata[2], seq_rdata[4], seq_rdata[5], value, ID_VALUE));
    end
    reg_write(ADDR_SCALE, 32'h5A5A_A5A5);

    // unlisted addresses, unaligned addresses and other sizes
    bad_address = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC, 12'h104, 12'h108,
                    12'h13C, 12'h180, 12'h184, 12'h200, 12'h40C, 12'h80C, 12'hFFC};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h00D, 12'h00E, 12'h00F, 12'h101, 12'h142};
    foreach (bad_address[i]) begin
      bad_access(1'b0, bad_address[i], SIZE_WORD, "unlisted");
      bad_access(1'b1, bad_address[i], SIZE_WORD, "unlisted");
    end
    foreach (unaligned[i]) begin
      bad_access(1'b0, unaligned[i], SIZE_WORD, "unaligned");
      bad_access(1'b1, unaligned[i], SIZE_WORD, "unaligned");
    end
    for (int size = 0; size < 8; size++)
      if (size != SIZE_WORD) begin
        bad_access(1'b0, ADDR_ID, 3'(size), "size");
        bad_access(1'b1, ADDR_OUT_ROWS, 3'(size), "size");
        bad_access(1'b1, ADDR_SCALE, 3'(size), "size");
        bad_access(1'b1, ADDR_ERROR, 3'(size), "size");
      end
    reg_check(ADDR_OUT_ROWS, 32'd3, "OUT_ROWS after refused accesses");
    reg_check(ADDR_SCALE, 32'h5A5A_A5A5, "SCALE after refused accesses");
    reg_check(ADDR_ERROR, 32'h0, "ERROR after refused accesses");

    // an incrementing burst, each beat decoded alone, and an error inside one
    ahb_acquire();
    seq_length = 6;
    seq_burst = 1'b1;
    for (int i = 0; i < 6; i++) begin
      seq_write[i] = 1'b0;
      seq_addr[i] = 12'(4 * i);
      seq_size[i] = SIZE_WORD;
      seq_wdata[i] = '0;
    end
    ahb_run(1'b0);
    ahb_lock = 1'b0;
    if (seq_status[0] != RESP_OKAY || seq_rdata[0] !== ID_VALUE || seq_status[3] != RESP_OKAY ||
        seq_rdata[3] !== 32'd3 || seq_status[5] != RESP_OKAY || seq_rdata[5] !== 32'd0)
      fail($sformatf("burst read: ID %s %h, OUT_ROWS %s %h, TOKEN_COUNT %s %h",
                     resp_name(seq_status[0]), seq_rdata[0], resp_name(seq_status[3]), seq_rdata[3],
                     resp_name(seq_status[5]), seq_rdata[5]));
    ahb_acquire();
    seq_length = 4;
    seq_burst = 1'b1;
    seq_write = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    seq_addr[0] = ADDR_OUT_ROWS;
    seq_addr[1] = 12'h110;
    seq_addr[2] = ADDR_SCALE;
    seq_addr[3] = ADDR_OUT_ROWS;
    seq_wdata[0] = 32'd5;
    seq_wdata[1] = 32'd7;
    seq_wdata[2] = 32'h3F00_0000;
    seq_wdata[3] = '0;
    for (int i = 0; i < 4; i++)
      seq_size[i] = SIZE_WORD;
    ahb_run(1'b0);
    ahb_lock = 1'b0;
    if (seq_status[0] != RESP_OKAY || seq_status[1] != RESP_ERROR || seq_status[2] != RESP_OKAY ||
        seq_status[3] != RESP_OKAY || seq_rdata[3] !== 32'd5)
      fail($sformatf("pipelined writes: %s %s %s, read %s %h",
                     resp_name(seq_status[0]), resp_name(seq_status[1]), resp_name(seq_status[2]),
                     resp_name(seq_status[3]), seq_rdata[3]));
    reg_check(ADDR_SCALE, 32'h3F00_0000, "SCALE after a pipelined write");

    // an address phase held by another slave's wait states is taken exactly once
    ahb_acquire();
    @(posedge hclk);
    #(50ps);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_OUT_ROWS;
    @(posedge hclk);
    #(50ps);
    foreign_active = 1'b1;
    foreign_ready = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_OUT_ROWS;
    ahb_hwdata = 32'd9;
    wait_hclk(4);
    #(50ps);
    foreign_ready = 1'b1;
    @(posedge hclk);
    #(50ps);
    foreign_active = 1'b0;
    drive_idle();
    ahb_hwdata = 32'd6;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    status = ahb_hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
    ahb_lock = 1'b0;
    if (status != RESP_OKAY)
      fail("write behind another slave's wait states ended with ERROR");
    reg_check(ADDR_OUT_ROWS, 32'd6, "OUT_ROWS written behind another slave's wait states");
    reg_check(ADDR_ERROR, 32'd0, "ERROR after a write behind another slave's wait states");

    // accesses during traffic, after a reset that restores the registers
    reset_main(min_reset * 1.5, 1'b0, 1'b0);
    first_access_after_rst("registers");
    for (int i = 0; i < 7; i++)
      reg_check(readable[i], reset_value[i], "reset value after rst_n");
    load_case("small");
    stream_start();
    while (!stream_done()) begin
      int in_at_issue;
      int epoch;
      int pick;
      in_at_issue = in_index;
      pick = $urandom_range(7);
      case (pick)
        0: reg_check(ADDR_ID, ID_VALUE, "ID during traffic");
        1: begin
          reg_read(ADDR_STATUS, data);
          if (in_at_issue > 0 && out_index <= first_out_last && data[0] !== 1'b1)
            fail($sformatf("STATUS %h during the first pass, BUSY must be 1", data));
        end
        2: if (reg_next >= reg_count) reg_check(ADDR_OUT_ROWS, shadow_out_rows, "OUT_ROWS during traffic");
        3: if (reg_next >= reg_count) reg_check(ADDR_SCALE, shadow_scale, "SCALE during traffic");
        4: bad_access($urandom_range(1), 12'h0F0, SIZE_WORD, "unlisted during traffic");
        5: reg_write(ADDR_ERROR, 32'd0);
        6: reg_write(ADDR_SINK + 12'(4 * $urandom_range(15)), 32'h3F80_0000);
        default: if (reg_next >= reg_count) reg_write(ADDR_SCALE, shadow_scale);
      endcase
      wait_hclk($urandom_range(6));
    end
    wait_clk(64);
    check_expect();
    reg_check(ADDR_PASS_COUNT, pass_total, "case small: PASS_COUNT");

    reset_main(min_reset * 1.5, 1'b0, 1'b0);
    first_access_after_rst("query edges");
    test_query_edges();
  endtask

  // rst_n in T, in W and while results are out, then a whole run
  task automatic test_reset_stream();
    load_case("small");
    if (first_t < 0 || first_w < 0) begin
      fail("case small: no T and W segment in its first pass");
      finish_run();
    end

    stream_start();
    while (in_index < first_t + (first_t_tokens * 11) / 2)
      @(posedge clk);
    reset_main(min_reset + clk_period * $urandom_range(40), 1'b0, 1'b1);
    first_access_after_rst("rst_n in T");

    while (in_index < first_w + 20)
      @(posedge clk);
    reset_main(min_reset + clk_period * $urandom_range(40), 1'b0, 1'b1);
    first_access_after_rst("rst_n in W");

    while (out_index < 1)
      @(posedge clk);
    stall_percent = 100;
    wait_clk(8 + $urandom_range(8));
    reset_main(min_reset + clk_period * $urandom_range(40), 1'b0, 1'b1);
    stall_percent = 0;
    first_access_after_rst("rst_n during output");

    wait_done_polled(8);
    check_expect();
    reg_check(ADDR_PASS_COUNT, pass_total, "case small: PASS_COUNT after the resets");
  endtask

  // a cut access is never performed later, checked by reading back
  task automatic check_cut(int status, logic [11:0] address, logic [31:0] prior, logic [31:0] value,
                           bit main_reset, real assert_ns, string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] reset_data;
    reset_data = address == ADDR_SCALE ? SCALE_RESET : {24'd0, OUT_ROWS_RESET};
    if (main_reset && status == RESP_OKAY && ahb_response_ns > assert_ns + HCLOSE_EDGES * hclk_period)
      fail($sformatf("%s: write answered OKAY %0.3f ns after rst_n fell", what, ahb_response_ns - assert_ns));
    reg_read(address, first);
    wait_clk(64);
    reg_read(address, second);
    if (main_reset) begin
      if (first !== reset_data || second !== reset_data)
        fail($sformatf("%s: 0x%03h reads %h then %h after rst_n, expected the reset value %h",
                       what, address, first, second, reset_data));
    end else begin
      if (status == RESP_OKAY && first !== value)
        fail($sformatf("%s: write answered OKAY but 0x%03h reads %h, expected %h", what, address, first, value));
      if (first !== prior && first !== value)
        fail($sformatf("%s: 0x%03h reads %h, neither %h nor %h", what, address, first, prior, value));
      if (second !== first)
        fail($sformatf("%s: 0x%03h read %h, then %h: the cut write was performed later", what, address, first, second));
    end
    reg_write(address, prior ^ 32'h0100_0000);
    wait_clk(32);
    reg_check(address, prior ^ 32'h0100_0000, $sformatf("%s: write after the reset", what));
    reg_write(address, prior);
  endtask

  // each reset asserted in each hclk cycle of one write through the bridge
  task automatic test_reset_sweep();
    int span;
    int status;
    logic [31:0] unused;
    logic [31:0] prior;
    logic [31:0] value;
    real assert_ns;
    string what;

    ahb_access(1'b1, ADDR_SCALE, SIZE_WORD, 32'h4000_0000, 1'b0, status, unused);
    span = ahb_data_edges;
    $display("write to SCALE: %0d hclk cycles in its data phase", span);
    reg_write(ADDR_SCALE, SCALE_RESET);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k <= span + 1; k++) begin
        what = $sformatf("%s asserted in hclk cycle %0d of a write",
                         kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "rst_n and hresetn", k);
        reg_read(ADDR_SCALE, prior);
        value = 32'h4100_0000 + (kind << 12) + k;
        assert_ns = 0.0;
        fork
          ahb_access(1'b1, ADDR_SCALE, SIZE_WORD, value, 1'b0, status, unused);
          begin
            @(ahb_address_taken);
            wait_hclk(k);
            random_delay(hclk_period);
            assert_ns = now_ns();
            if (kind != 1)
              rst_n = 1'b0;
            if (kind != 0)
              hresetn = 1'b0;
            #(min_reset * 1ns);
            rst_n = 1'b1;
            hresetn = 1'b1;
          end
        join
        if (kind == 1 && status == RESP_ERROR)
          fail($sformatf("%s: ERROR with only hresetn asserted", what));
        if (kind == 0 && status == RESP_CUT)
          fail($sformatf("%s: access lost", what));
        wait_open();
        wait_hclk(4);
        check_cut(status, ADDR_SCALE, kind == 1 ? prior : SCALE_RESET, value, kind != 1, assert_ns, what);
      end
  endtask

  // hresetn during accesses and during traffic, which goes on unaffected
  task automatic test_reset_ahb();
    int status;
    logic [31:0] unused;
    logic [31:0] prior;
    logic [31:0] data;
    bit poll_on;

    // during accesses
    for (int i = 0; i < 6; i++) begin
      prior = 32'h3E00_0000 + i;
      reg_write(ADDR_SCALE, prior);
      fork
        ahb_access(1'b1, ADDR_SCALE, SIZE_WORD, 32'h4200_0000 + i, 1'b0, status, unused);
        begin
          @(ahb_address_taken);
          wait_hclk($urandom_range(8));
          reset_ahb(min_reset + hclk_period * $urandom_range(20));
        end
      join
      wait_hclk(4);
      check_cut(status, ADDR_SCALE, prior, 32'h4200_0000 + i, 1'b0, 0.0, $sformatf("hresetn during write %0d", i));
    end
    reset_ahb_probe(min_reset, 1'b1, ADDR_OUT_ROWS, 32'd5, '0, "hresetn");
    reg_check(ADDR_OUT_ROWS, 32'd5, "OUT_ROWS written in the first cycle after hresetn");
    reg_check(ADDR_SCALE, 32'h3E00_0005, "SCALE kept through hresetn");

    // during traffic
    reset_main(min_reset * 2.0, 1'b0, 1'b0);
    first_access_after_rst("hresetn traffic");
    load_case("small");
    stream_start();
    poll_on = 1'b1;
    fork
      begin
        while (poll_on) begin
          if (hresetn === 1'b1) begin
            ahb_access(1'b0, ADDR_ID, SIZE_WORD, '0, 1'b0, status, data);
            if (status == RESP_ERROR || (status == RESP_OKAY && data !== ID_VALUE))
              fail($sformatf("ID read during traffic ended %s with %h", resp_name(status), data));
          end
          wait_hclk($urandom_range(5));
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          wait_clk($urandom_range(first_t_tokens * 11 + 300, 50));
          if (i == 3)
            reset_ahb_probe(min_reset + hclk_period * $urandom_range(10), 1'b0, ADDR_ID, '0, ID_VALUE, "hresetn in traffic");
          else
            reset_ahb(min_reset + hclk_period * $urandom_range(10));
        end
        wait_done();
        poll_on = 1'b0;
      end
    join
    check_expect();
    reg_check(ADDR_PASS_COUNT, pass_total, "case small: PASS_COUNT after hresetn");
  endtask

  // resets at the minimum length, alone and together, from a random point of traffic
  task automatic test_reset_min();
    int kind;
    int mark;
    int order [$];
    order = '{0, 1, 2};
    order.shuffle();
    load_case("small");
    foreach (order[n]) begin
      kind = order[n];
      reset_main(min_reset * 2.0, 1'b0, 1'b0);
      first_access_after_rst("reset_min restart");
      stream_start();
      if ($urandom_range(3) == 0) begin
        while (out_index < 1)
          @(posedge clk);
        wait_clk($urandom_range(40));
      end else begin
        mark = $urandom_range(in_count - 1);
        while (in_index < mark)
          @(posedge clk);
      end
      $display("minimum %s at input beat %0d, output beat %0d",
               kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "rst_n and hresetn", in_index, out_index);
      if (kind == 1) begin
        reset_ahb_probe(min_reset, 1'b0, ADDR_ID, '0, ID_VALUE, "minimum hresetn");
      end else begin
        reset_main(min_reset, kind == 2, 1'b1);
        first_access_after_rst("minimum rst_n");
      end
      wait_done_polled(8);
      check_expect();
      reg_check(ADDR_PASS_COUNT, pass_total, "case small: PASS_COUNT after a minimum reset");
    end
  endtask

  // T1 accepted a set number of cycles after W0's last beat, at OUT_ROWS 1
  localparam int SHORT_STALL_LIMIT = 4000;

  // the start of the first T segment behind the first W segment
  function automatic int second_t_start();
    for (int i = first_w + 1; i < in_count; i++)
      if (in_mem[i - 1][258] && in_mem[i - 1][257:256] != KIND_T && in_mem[i][257:256] == KIND_T)
        return i;
    return -1;
  endfunction

  // A stream that stops is reported here and cut by the next reset, ahead of the
  // watchdog, which the register polls would keep from firing.
  task automatic wait_stream(output bit done);
    int last;
    int still;
    last = -1;
    still = 0;
    while (!stream_done() && still < SHORT_STALL_LIMIT) begin
      @(posedge clk);
      if (in_index + out_index != last) begin
        last = in_index + out_index;
        still = 0;
      end else begin
        still++;
      end
    end
    done = stream_done();
    if (done)
      wait_clk(64);
  endtask

  task automatic test_short_pass();
    string names [2] = '{"short_pass", "short_malformed"};
    int longest [2] = '{3, 7};
    string only;
    int only_delay;
    int runs;
    int errors_before;
    int t_start;
    bit done;
    string what;

    if (!$value$plusargs("case=%s", only))
      only = "";
    if (!$value$plusargs("delay=%d", only_delay))
      only_delay = 0;
    runs = 0;
    gap_percent = 0;
    stall_percent = 0;
    foreach (names[c]) begin
      if (only != "" && only != names[c])
        continue;
      load_case(names[c]);
      t_start = second_t_start();
      if (first_w < 0 || t_start < 0) begin
        fail($sformatf("case %s: no T segment right behind the first W segment", names[c]));
        finish_run();
      end
      for (int delay = 1; delay <= longest[c]; delay++) begin
        if (only_delay > 0 && delay != only_delay)
          continue;
        what = $sformatf("case %s, T1 %0d clk cycles after W0", names[c], delay);
        if (runs > 0) begin
          reset_main(min_reset * 1.5, 1'b0, 1'b0);
          first_access_after_rst(what);
        end
        errors_before = errors;
        pause_index = t_start;
        pause_cycles = delay;
        pause_seen = -1;
        stream_start();
        polling = 1'b1;
        fork
          poll_status(8);
          begin
            wait_stream(done);
            polling = 1'b0;
          end
        join
        if (!done) begin
          fail($sformatf("%s: the stream stopped, in %0d/%0d, out %0d/%0d, no beat in %0d clk cycles", what,
                         in_index, in_count, out_index, out_count, SHORT_STALL_LIMIT));
        end else begin
          if (pause_seen != delay)
            fail($sformatf("%s: T1 accepted %0d clk cycles after W0", what, pause_seen));
          check_expect();
          reg_check(ADDR_PASS_COUNT, pass_total, $sformatf("%s: PASS_COUNT", what));
        end
        $display("%s: %s, %0d output beats", what, errors == errors_before ? "pass" : "FAIL", out_index);
        runs++;
      end
    end
    pause_index = -1;
    if (runs == 0)
      fail($sformatf("no run of short_pass matches +case=%s +delay=%0d", only, only_delay));
  endtask

  initial begin : main
    string test;
    string tests [$];
    string name;
    int seed;
    int start;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    early_probe = $test$plusargs("xcheck_early");
    #(1ps);
    min_reset = 16.0 * clk_period > 8.0 * hclk_period ? 16.0 * clk_period : 8.0 * hclk_period;
    min_reset = min_reset + 0.002;
    $display("test %s, clk %0.3f ns, hclk %0.3f ns, minimum reset %0.3f ns", test, clk_period, hclk_period, min_reset);
    power_up();

    // Tests joined by commas run in order in one run, each after both resets but the
    // first, because sign-off allows twelve runs.
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[k]) begin
      if (k > 0) begin
        reset_main(min_reset * 1.5, 1'b1, 1'b0);
        first_access_after_rst(tests[k]);
      end
      case (tests[k])
        "workload": test_workload();
        "stream": begin
          if (!$value$plusargs("case=%s", name))
            name = "passes";
          test_stream(name);
        end
        "backpressure": begin
          if (!$value$plusargs("case=%s", name))
            name = "passes";
          if (!$test$plusargs("gaps="))
            gap_percent = 30;
          if (!$test$plusargs("stall="))
            stall_percent = 40;
          test_stream(name);
        end
        "registers": test_registers();
        "reset_stream": test_reset_stream();
        "reset_ahb": test_reset_ahb();
        "reset_sweep": test_reset_sweep();
        "reset_min": test_reset_min();
        "short_pass": test_short_pass();
        default: fail($sformatf("unknown test %s", tests[k]));
      endcase
    end
    finish_run();
  end

endmodule
