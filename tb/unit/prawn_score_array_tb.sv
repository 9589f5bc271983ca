module prawn_score_array_tb;

  parameter int LANES = 128;
  parameter int GAP_PERCENT = 0;

  localparam int BEAT_CYCLES = (LANES == 128) ? 1 : 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic bk_valid;
  logic [1:0] bk_kind;
  logic [255:0] bk_data;
  logic [7:0] bk_scale;
  logic [4:0] bk_block;
  logic bk_second;
  logic bk_token_valid;
  logic bk_slot;
  logic [1:0] bk_head;
  logic bk_tile_last;
  logic bk_pass_last;

  logic rd_valid;
  logic rd_weight;
  logic [1:0] rd_head;
  logic rd_slot;
  logic [4:0] rd_block;
  logic [1023:0] rd_data;
  logic [31:0] rd_scale;
  logic [3:0] rd_invalid;

  logic sc_valid;
  logic sc_token_valid;
  logic sc_tile_last;
  logic sc_pass_last;
  logic [127:0] sc_score;
  logic [3:0] sc_invalid;
  logic row_valid;
  logic [31:0] row_sum;
  logic row_invalid;
  logic [1:0] row_head;
  logic busy;

  prawn_score_array #(.LANES(LANES)) u_dut (.*);

  // query store stand-in: data only in the cycle after a read
  logic [255:0] store_data [4][52];
  logic [7:0] store_scale [4][52];
  logic store_invalid [4][52];

  always_ff @(posedge clk) begin
    rd_data <= 'x;
    rd_scale <= 'x;
    rd_invalid <= 'x;
    if (rd_valid) begin
      for (int h = 0; h < 4; h++) begin
        int word;
        word = rd_weight ? 36 + int'(rd_block) : 18 * int'(rd_slot) + int'(rd_block);
        if (!rd_weight || rd_head == 2'(h)) begin
          rd_data[256*h +: 256] <= store_data[h][word];
          rd_scale[8*h +: 8] <= store_scale[h][word];
          rd_invalid[h] <= store_invalid[h][word];
        end
      end
    end
  end

  int compared_scores = 0;
  int compared_rows = 0;
  int failed = 0;
  int score_file;
  int row_file;

  // scores in key order
  always @(posedge clk) begin
    if (rst_n && sc_valid) begin
      logic [3:0] want_valid;
      logic [3:0] want_tile;
      logic [3:0] want_pass;
      logic [3:0] want_invalid;
      logic [31:0] want [4];
      if ($fscanf(score_file, "%h %h %h %h %h %h %h %h", want_valid, want_tile, want_pass, want_invalid,
                  want[0], want[1], want[2], want[3]) != 8) begin
        $error("score event with none expected");
        failed++;
      end else begin
        compared_scores++;
        if (sc_token_valid !== want_valid[0] || sc_tile_last !== want_tile[0] || sc_pass_last !== want_pass[0]
            || sc_invalid !== want_invalid) begin
          $error("token %0d tags %b %b %b invalid %b, model %b %b %b %b", compared_scores, sc_token_valid,
                 sc_tile_last, sc_pass_last, sc_invalid, want_valid[0], want_tile[0], want_pass[0], want_invalid);
          failed++;
        end
        for (int h = 0; h < 4; h++) begin
          if (want_valid[0] && !want_invalid[h] && sc_score[32*h +: 32] !== want[h]) begin
            $error("token %0d head %0d score %08h, model %08h", compared_scores, h, sc_score[32*h +: 32], want[h]);
            failed++;
          end
        end
      end
    end
  end

  // weight rows in row order
  always @(posedge clk) begin
    if (rst_n && row_valid) begin
      logic [3:0] want_head;
      logic [3:0] want_invalid;
      logic [31:0] want_sum;
      if ($fscanf(row_file, "%h %h %h", want_head, want_invalid, want_sum) != 3) begin
        $error("row result with none expected");
        failed++;
      end else begin
        compared_rows++;
        if (row_head !== want_head[1:0] || row_invalid !== want_invalid[0]
            || (!want_invalid[0] && row_sum !== want_sum)) begin
          $error("row %0d head %0d invalid %b sum %08h, model %0d %b %08h", compared_rows, row_head, row_invalid,
                 row_sum, want_head, want_invalid[0], want_sum);
          failed++;
        end
      end
    end
  end

  initial begin
    string folder;
    int file;
    int seed;
    logic [7:0] scale;
    logic [3:0] invalid;
    logic [255:0] data;
    logic [3:0] kind;
    logic [7:0] block;
    logic [3:0] second;
    logic [3:0] token_valid;
    logic [3:0] slot;
    logic [3:0] head;
    logic [3:0] tile_last;
    logic [3:0] pass_last;
    logic weight_phase;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    file = $fopen({folder, "/store.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/store.hex", folder);
    end
    for (int h = 0; h < 4; h++) begin
      for (int w = 0; w < 52; w++) begin
        if ($fscanf(file, "%h %h %h", scale, invalid, data) != 3) begin
          $fatal(1, "store.hex is short");
        end
        store_data[h][w] = data;
        store_scale[h][w] = scale;
        store_invalid[h][w] = invalid[0];
      end
    end
    $fclose(file);
    score_file = $fopen({folder, "/scores.hex"}, "r");
    row_file = $fopen({folder, "/rows.hex"}, "r");
    file = $fopen({folder, "/beats.hex"}, "r");
    if (score_file == 0 || row_file == 0 || file == 0) begin
      $fatal(1, "cannot open the vectors in %s", folder);
    end

    bk_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // key beats keep their spacing, weight rows leave one cycle for the scale beat
    weight_phase = 1'b0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", kind, block, second, token_valid, slot, head,
                   tile_last, pass_last, scale, data) == 10) begin
      if (kind == 4'd2 && !weight_phase) begin
        weight_phase = 1'b1;
        repeat (20) @(negedge clk);
      end
      while ($urandom_range(99) < GAP_PERCENT) begin
        @(negedge clk);
      end
      if (kind == 4'd2 && block == 8'd0) begin
        @(negedge clk);
      end
      bk_valid = 1'b1;
      bk_kind = kind[1:0];
      bk_block = block[4:0];
      bk_second = second[0];
      bk_token_valid = token_valid[0];
      bk_slot = slot[0];
      bk_head = head[1:0];
      bk_tile_last = tile_last[0];
      bk_pass_last = pass_last[0];
      bk_scale = scale;
      bk_data = data;
      @(negedge clk);
      bk_valid = 1'b0;
      bk_data = 'x;
      bk_scale = 'x;
      if (kind != 4'd2) begin
        repeat (BEAT_CYCLES - 1) @(negedge clk);
      end
    end
    $fclose(file);

    repeat (100) @(negedge clk);
    if (busy) begin
      $error("busy after the last result");
      failed++;
    end
    if (!$feof(score_file) && $fscanf(score_file, "%h", kind) == 1) begin
      $error("fewer score events than expected");
      failed++;
    end
    if (!$feof(row_file) && $fscanf(row_file, "%h", kind) == 1) begin
      $error("fewer row results than expected");
      failed++;
    end
    if (compared_scores == 0 || compared_rows == 0) begin
      $fatal(1, "nothing compared");
    end
    $display("prawn_score_array LANES=%0d GAP_PERCENT=%0d: %0d tokens, %0d rows, %0d passed, %0d failed",
             LANES, GAP_PERCENT, compared_scores, compared_rows, compared_scores + compared_rows - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_score_array mismatches");
    end
    $finish;
  end

endmodule
