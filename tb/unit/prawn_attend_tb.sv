module prawn_attend_tb;

  parameter int LANES = 128;

  localparam int GROUPS = 128 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic ps_valid = 1'b0;
  logic sc_valid = 1'b0;
  logic sc_token_valid = 1'b0;
  logic sc_tile_last = 1'b0;
  logic [3:0] sc_invalid = '0;
  logic [127:0] sc_score = '0;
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
  logic win_valid = 1'b0;
  logic win_write = 1'b0;
  logic [3:0] win_addr = '0;
  logic [31:0] win_wdata = '0;
  logic [31:0] win_rdata;
  logic nl_valid;
  logic [1:0] nl_head;
  logic [3:0] nl_block;
  logic [255:0] nl_data;
  logic [7:0] nl_scale;
  logic nl_invalid;
  logic nl_ready = 1'b0;
  logic [3:0] norm_invalid;
  logic value_ready;
  logic norm_done;
  logic [3:0] head_nan;
  logic busy;

  prawn_attend #(.LANES(LANES)) u_dut (
    .clk(clk),
    .gclk(clk),
    .rst_n(rst_n),
    .ps_valid(ps_valid),
    .ps_slot(1'b0),
    .sc_valid(sc_valid),
    .sc_token_valid(sc_token_valid),
    .sc_tile_last(sc_tile_last),
    .sc_pass_last(1'b0),
    .sc_score(sc_score),
    .sc_invalid(sc_invalid),
    .bv_valid(bv_valid),
    .bv_pre(bv_pre),
    .bv_data(bv_data),
    .bv_scale(bv_scale),
    .bv_next_scale(bv_next_scale),
    .bv_block(bv_block),
    .bv_token(bv_token),
    .bv_token_valid(bv_token_valid),
    .bv_group(bv_group),
    .bv_tile_first(bv_tile_first),
    .bv_tile_last(bv_tile_last),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata),
    .nl_valid(nl_valid),
    .nl_head(nl_head),
    .nl_block(nl_block),
    .nl_data(nl_data),
    .nl_scale(nl_scale),
    .nl_invalid(nl_invalid),
    .nl_ready(nl_ready),
    .norm_invalid(norm_invalid),
    .value_ready(value_ready),
    .norm_done(norm_done),
    .head_nan(head_nan),
    .busy(busy)
  );

  // one pass of vectors
  typedef struct {
    logic token_valid;
    logic tile_last;
    logic [3:0] invalid;
    logic [127:0] score;
  } score_event_t;

  typedef struct {
    logic pre;
    logic token_valid;
    logic first;
    logic last;
    logic [3:0] block;
    logic [3:0] token;
    logic [7:0] scale;
    logic [7:0] next_scale;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [1:0] head;
    logic [3:0] block;
    logic [7:0] scale;
    logic invalid;
    logic flagged;
    logic [255:0] data;
  } latent_t;

  logic [31:0] pass_scale;
  logic [3:0] pass_flags;
  score_event_t score_events [$];
  beat_t beats [$];
  latent_t latents [$];
  logic [22:0] weight [64][4][16];
  logic [8:0] alpha [64][4];
  logic [31:0] l_expected [64][4];
  logic care [64][4];
  int tiles;

  int checked = 0;
  int failed = 0;
  int seen_value_ready = 0;
  int tiles_scored = 0;
  int tiles_swept = 0;

  // inputs change one time unit after the rising edge and the monitors sample
  // on the falling edge, so the bench has no races in either simulator
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(string message);
    failed++;
    if (failed <= 30) begin
      $error("%s", message);
    end
  endtask

  function automatic bit read_pass(int file);
    string line;
    int head;
    int token;
    score_event_t event_item;
    beat_t beat;
    latent_t latent;
    logic [31:0] word;
    logic [8:0] alpha_value;
    logic [5:0] xi;
    logic [15:0] pm;
    int valid;
    int pre;
    int first;
    int last;
    int flagged;
    int invalid;
    int cared;
    score_events.delete();
    beats.delete();
    latents.delete();
    tiles = 0;
    head = 0;
    token = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        break;
      end
      case (line[0])
        "P": begin
          void'($sscanf(line, "P %h %h", pass_scale, pass_flags));
        end
        "C": begin
          void'($sscanf(line, "C %d %d %h %h", valid, last, event_item.invalid, event_item.score));
          event_item.token_valid = valid[0];
          event_item.tile_last = last[0];
          score_events.push_back(event_item);
        end
        "A": begin
          void'($sscanf(line, "A %d %h %h %d", head, alpha_value, word, cared));
          alpha[tiles][head] = alpha_value;
          care[tiles][head] = cared[0];
          l_expected[tiles][head] = word;
          token = 0;
        end
        "W": begin
          void'($sscanf(line, "W %d %h %h", valid, xi, pm));
          weight[tiles][head][token] = {valid[0], xi, pm};
          token++;
          if (head == 3 && token == 16) begin
            tiles++;
          end
        end
        "V": begin
          void'($sscanf(line, "V %d %d %d %d %h %h %h %h %h", pre, valid, first, last,
                        beat.block, beat.token, beat.scale, beat.next_scale, beat.data));
          beat.pre = pre[0];
          beat.token_valid = valid[0];
          beat.first = first[0];
          beat.last = last[0];
          beats.push_back(beat);
        end
        "N": begin
          void'($sscanf(line, "N %d %h %h %d %d %h", head, latent.block, latent.scale, invalid, flagged, latent.data));
          latent.head = head[1:0];
          latent.invalid = invalid[0];
          latent.flagged = flagged[0];
          latents.push_back(latent);
        end
        "D": begin
          return 1'b1;
        end
        default: begin
        end
      endcase
    end
    return 1'b0;
  endfunction

  // drivers
  // the score array takes 18 x 4 / HPC cycles a token, in pairs of tokens
  // whose scores come out together
  task automatic drive_scores();
    int pair_start;
    int cycle;
    cycle = 0;
    pair_start = 0;
    foreach (score_events[i]) begin
      if ((i % 16) == 0) begin
        // the tile buffer holds four tiles, so scores run at most three tiles ahead
        while (tiles_scored - tiles_swept >= 3) begin
          step();
          cycle++;
        end
      end
      if ((i % 2) == 0) begin
        while (cycle - pair_start < 36 * GROUPS) begin
          step();
          cycle++;
        end
        repeat ($urandom_range(0, 8)) begin
          step();
          cycle++;
        end
        pair_start = cycle;
      end else begin
        repeat ($urandom_range(0, 2)) begin
          step();
          cycle++;
        end
      end
      sc_valid <= 1'b1;
      sc_token_valid <= score_events[i].token_valid;
      sc_tile_last <= score_events[i].tile_last;
      sc_score <= score_events[i].score;
      sc_invalid <= score_events[i].invalid;
      step();
      cycle++;
      sc_valid <= 1'b0;
      if (score_events[i].tile_last) begin
        tiles_scored++;
      end
    end
  endtask

  // +value_gaps=N puts a gap before one value beat in N; a small N makes the
  // sweeps lag the scores, so the p buffers fill and the score queue backs up
  int value_gaps = 8;

  // +cut_pass=K +cut_cycle=C resets the back end C cycles into pass K for
  // reset_length cycles (the slice's reset stages hold rst_n for two)
  int cut_pass = -1;
  int cut_cycle = 1000;
  int reset_length = 2;

  task automatic drive_values();
    int index;
    index = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      while (seen_value_ready <= tile) begin
        step();
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int beat = 0; beat < 272; beat++) begin
          if ($urandom_range(0, value_gaps - 1) == 0) begin
            repeat ($urandom_range(1, 3)) step();
          end
          bv_valid <= 1'b1;
          bv_pre <= beats[index + beat].pre;
          bv_token_valid <= beats[index + beat].token_valid;
          bv_tile_first <= beats[index + beat].first;
          bv_tile_last <= beats[index + beat].last;
          bv_block <= beats[index + beat].block;
          bv_token <= beats[index + beat].token;
          bv_scale <= beats[index + beat].scale;
          bv_next_scale <= beats[index + beat].next_scale;
          bv_data <= beats[index + beat].data;
          bv_group <= group[0];
          step();
          bv_valid <= 1'b0;
        end
      end
      index += 272;
      tiles_swept++;
    end
  endtask

  // p, alpha and l of each tile, read where the value array takes them
  int check_tile = 0;
  int l_tile = 0;

  logic l_due = 1'b0;

  always @(negedge clk) begin
    if (rst_n && bv_valid && bv_pre && (bv_group == 1'b0)) begin
      for (int h = 0; h < 4; h++) begin
        if (!care[check_tile][h]) begin
          continue;
        end
        checked++;
        // xi and pm of a slot with p = 0 are left as they come from the exp2 step
        if ((u_dut.p_token[23*h + 22] !== weight[check_tile][h][bv_token][22]) ||
            (weight[check_tile][h][bv_token][22] && (u_dut.p_token[23*h +: 22] !== weight[check_tile][h][bv_token][21:0]))) begin
          fail($sformatf("tile %0d head %0d token %0d: p entry %06h, model %06h", check_tile, h, bv_token,
                         u_dut.p_token[23*h +: 23], weight[check_tile][h][bv_token]));
        end
        if (bv_token == 4'd0) begin
          checked++;
          if (u_dut.p_alpha[9*h +: 9] !== alpha[check_tile][h]) begin
            fail($sformatf("tile %0d head %0d: alpha %03h, model %03h", check_tile, h, u_dut.p_alpha[9*h +: 9], alpha[check_tile][h]));
          end
        end
      end
      if (bv_token == 4'd15) begin
        check_tile++;
      end
    end

    // l is written at the edge that ends the value_ready cycle
    if (l_due) begin
      for (int h = 0; h < 4; h++) begin
        if (!care[l_tile][h]) begin
          continue;
        end
        checked++;
        if (u_dut.l_value[32*h +: 32] !== l_expected[l_tile][h]) begin
          fail($sformatf("tile %0d head %0d: l %08h, model %08h", l_tile, h, u_dut.l_value[32*h +: 32], l_expected[l_tile][h]));
        end
      end
      l_tile++;
    end
    l_due = rst_n && value_ready;
    if (l_due) begin
      seen_value_ready++;
    end
  end

  task automatic collect_latents();
    int received;
    received = 0;
    while (received < 64) begin
      nl_ready = ($urandom_range(0, 3) != 0);
      @(negedge clk);
      if (nl_valid && nl_ready) begin
        latent_t want;
        want = latents[received];
        checked++;
        if (nl_head !== want.head || nl_block !== want.block) begin
          fail($sformatf("latent %0d: head %0d block %0d, expected head %0d block %0d", received, nl_head, nl_block, want.head, want.block));
        end else if (!want.flagged && (nl_data !== want.data || nl_scale !== want.scale || nl_invalid !== want.invalid)) begin
          fail($sformatf("head %0d block %0d: scale %02h data %064h, model %02h %064h", want.head, want.block, nl_scale, nl_data, want.scale, want.data));
        end
        received++;
      end
      step();
    end
    nl_ready = 1'b0;
  endtask

  task automatic window_access(input logic write, input logic [3:0] address, input logic [31:0] data, input logic [31:0] expected);
    step();
    win_valid <= 1'b1;
    win_write <= write;
    win_addr <= address;
    win_wdata <= data;
    step();
    win_valid <= 1'b0;
    win_write <= 1'b0;
    if (!write) begin
      checked++;
      if (win_rdata !== expected) begin
        fail($sformatf("window word %0d read %08h, expected %08h", address, win_rdata, expected));
      end
    end
  endtask

  initial begin
    string path;
    int file;
    int passes;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    void'($value$plusargs("value_gaps=%d", value_gaps));
    void'($value$plusargs("cut_pass=%d", cut_pass));
    void'($value$plusargs("cut_cycle=%d", cut_cycle));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) step();
    rst_n <= 1'b1;
    checked++;
    if (busy !== 1'b0 || nl_valid !== 1'b0 || value_ready !== 1'b0 || norm_done !== 1'b0 || head_nan !== 4'd0 ||
        norm_invalid !== 4'd0 || win_rdata !== 32'd0) begin
      fail($sformatf("after the first reset: busy %b nl_valid %b value_ready %b norm_done %b head_nan %b norm_invalid %b win_rdata %h",
                     busy, nl_valid, value_ready, norm_done, head_nan, norm_invalid, win_rdata));
    end
    window_access(1'b0, 4'd0, 32'd0, 32'h3F800000);
    window_access(1'b0, 4'd4, 32'd0, 32'd0);
    window_access(1'b1, 4'd5, 32'h12345678, 32'd0);
    window_access(1'b0, 4'd5, 32'd0, 32'd0);

    passes = 0;
    while (read_pass(file)) begin
      if (passes == 2) begin
        // a SCALE write in the cycle of the pass start is taken first
        window_access(1'b1, 4'd0, 32'h7FC00000, 32'd0);
        step();
        win_valid <= 1'b1;
        win_write <= 1'b1;
        win_addr <= 4'd0;
        win_wdata <= pass_scale;
        ps_valid <= 1'b1;
        step();
        win_valid <= 1'b0;
        win_write <= 1'b0;
        ps_valid <= 1'b0;
      end else begin
        window_access(1'b1, 4'd0, pass_scale, 32'd0);
        window_access(1'b0, 4'd0, 32'd0, pass_scale);
        step();
        ps_valid <= 1'b1;
        step();
        ps_valid <= 1'b0;
      end
      seen_value_ready = 0;
      tiles_scored = 0;
      tiles_swept = 0;
      check_tile = 0;
      l_tile = 0;
      if (passes == cut_pass) begin
        // reset in the middle of the pass; the pass is lost and the next one
        // must match the model from the reset state
        fork
          begin
            fork
              drive_scores();
              drive_values();
              collect_latents();
            join
          end
          begin
            repeat (cut_cycle) step();
          end
        join_any
        disable fork;
        sc_valid <= 1'b0;
        bv_valid <= 1'b0;
        nl_ready = 1'b0;
        rst_n <= 1'b0;
        repeat (reset_length) step();
        rst_n <= 1'b1;
        checked++;
        if (busy !== 1'b0 || nl_valid !== 1'b0 || value_ready !== 1'b0 || norm_done !== 1'b0 || head_nan !== 4'd0 || norm_invalid !== 4'd0) begin
          fail($sformatf("after the reset: busy %b nl_valid %b value_ready %b norm_done %b head_nan %b norm_invalid %b",
                         busy, nl_valid, value_ready, norm_done, head_nan, norm_invalid));
        end
        passes++;
        continue;
      end
      fork
        drive_scores();
        drive_values();
        collect_latents();
      join
      while (!norm_done) begin
        step();
      end
      step();
      checked++;
      if (norm_invalid !== pass_flags || head_nan !== pass_flags) begin
        fail($sformatf("pass %0d: norm_invalid %h head_nan %h, model %h", passes, norm_invalid, head_nan, pass_flags));
      end
      repeat (4) step();
      checked++;
      if (busy) begin
        fail("busy after the pass");
      end
      passes++;
    end
    $fclose(file);

    if (passes == 0) begin
      $fatal(1, "no passes read from %s", path);
    end
    $display("prawn_attend LANES=%0d, %0d passes: %0d passed, %0d failed", LANES, passes, checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_attend mismatches");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
