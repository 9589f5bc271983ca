module prawn_query_store_tb;

  parameter int GAP_PERCENT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic rd_valid = 1'b0;
  logic rd_weight = 1'b0;
  logic [1:0] rd_head = '0;
  logic rd_slot = 1'b0;
  logic [4:0] rd_block = '0;
  logic [1023:0] rd_data;
  logic [31:0] rd_scale;
  logic [3:0] rd_invalid;
  logic ql_valid = 1'b0;
  logic [255:0] ql_data;
  logic [7:0] ql_scale;
  logic [1:0] ql_head;
  logic [4:0] ql_block;
  logic ql_slot;
  logic nl_valid = 1'b0;
  logic [1:0] nl_head;
  logic [3:0] nl_block;
  logic [255:0] nl_data;
  logic [7:0] nl_scale;
  logic nl_invalid;
  logic nl_ready;
  logic busy;

  prawn_query_store u_dut (.*);

  // expected contents: words 0 to 35 queries, 36 to 51 normalized latents
  logic [255:0] model_data [4][52];
  logic [7:0] model_scale [4][52];
  logic model_invalid [4][52];

  int reads_checked = 0;
  int failed = 0;
  int query_waits = 0;
  int latent_waits = 0;

  // the schedule must be seen to make writes wait
  always @(posedge clk) begin
    if (u_dut.pending_valid && !u_dut.pending_done) begin
      query_waits++;
    end
    if (nl_valid && !nl_ready) begin
      latent_waits++;
    end
  end

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom();
    end
    return word;
  endfunction

  // read checks, one cycle after each read
  logic check_valid = 1'b0;
  logic check_weight;
  logic [1:0] check_head;
  int check_word;

  always @(posedge clk) begin
    if (check_valid) begin
      for (int h = 0; h < 4; h++) begin
        if (!check_weight || check_head == 2'(h)) begin
          reads_checked++;
          if (rd_data[256*h +: 256] !== model_data[h][check_word] || rd_scale[8*h +: 8] !== model_scale[h][check_word]
              || rd_invalid[h] !== (check_weight ? model_invalid[h][check_word] : model_scale[h][check_word] == 8'hFF)) begin
            $error("head %0d word %0d read %h scale %h, expected %h scale %h", h, check_word,
                   rd_data[256*h +: 256], rd_scale[8*h +: 8], model_data[h][check_word], model_scale[h][check_word]);
            failed++;
          end
        end
      end
    end
    check_valid <= rd_valid;
    check_weight <= rd_weight;
    check_head <= rd_head;
    check_word <= rd_weight ? 36 + int'(rd_block) : 18 * int'(rd_slot) + int'(rd_block);
  end

  // query blocks, one every two cycles at most, head-major
  int query_count = 0;
  logic query_run = 1'b0;
  logic query_slot = 1'b0;
  int query_skip_head = -1;
  logic query_spacing = 1'b0;

  always @(negedge clk) begin
    ql_valid <= 1'b0;
    if (query_run && !query_spacing && $urandom_range(99) >= GAP_PERCENT) begin
      int head;
      int block;
      head = (query_count / 18) % 4;
      block = query_count % 18;
      if (head != query_skip_head) begin
        ql_valid <= 1'b1;
        ql_head <= 2'(head);
        ql_block <= 5'(block);
        ql_slot <= query_slot;
        ql_data <= random_word();
        ql_scale <= ($urandom_range(19) == 0) ? 8'hFF : 8'($urandom());
        query_spacing <= 1'b1;
      end
      query_count++;
    end else begin
      query_spacing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ql_valid) begin
      model_data[ql_head][18 * int'(ql_slot) + int'(ql_block)] <= ql_data;
      model_scale[ql_head][18 * int'(ql_slot) + int'(ql_block)] <= ql_scale;
    end
  end

  // normalized latents, held until taken
  logic latent_run = 1'b0;
  int latent_taken = 0;

  always @(posedge clk) begin
    if (nl_valid && nl_ready) begin
      model_data[nl_head][36 + int'(nl_block)] <= nl_data;
      model_scale[nl_head][36 + int'(nl_block)] <= nl_scale;
      model_invalid[nl_head][36 + int'(nl_block)] <= nl_invalid;
      latent_taken++;
    end
  end

  always @(negedge clk) begin
    if (nl_valid && !nl_ready) begin
      // hold
    end else if (latent_run && latent_taken + int'(nl_valid && nl_ready) < 64 && $urandom_range(99) >= GAP_PERCENT) begin
      int index;
      index = latent_taken + int'(nl_valid && nl_ready);
      nl_valid <= 1'b1;
      nl_head <= 2'(index / 16);
      nl_block <= 4'(index % 16);
      nl_data <= random_word();
      nl_scale <= 8'($urandom());
      nl_invalid <= $urandom_range(9) == 0;
    end else begin
      nl_valid <= 1'b0;
    end
  end

  task automatic key_reads(input logic slot, input int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      for (int block = 0; block < 18; block++) begin
        for (int second = 0; second < 2; second++) begin
          while ($urandom_range(99) < GAP_PERCENT) begin
            @(negedge clk);
          end
          rd_valid = second == 0;
          rd_weight = 1'b0;
          rd_slot = slot;
          rd_block = 5'(block);
          @(negedge clk);
          rd_valid = 1'b0;
        end
      end
    end
  endtask

  task automatic weight_reads(input int head, input int rows);
    for (int row = 0; row < rows; row++) begin
      @(negedge clk);
      for (int block = 0; block < 16; block++) begin
        rd_valid = 1'b1;
        rd_weight = 1'b1;
        rd_head = 2'(head);
        rd_block = 5'(block);
        @(negedge clk);
        rd_valid = 1'b0;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // slot a, with no reads
    query_slot = 1'b0;
    query_count = 0;
    query_run = 1'b1;
    wait (query_count >= 72);
    query_run = 1'b0;
    repeat (4) @(negedge clk);

    // score slot a while slot b and the normalized latents are written
    query_slot = 1'b1;
    query_count = 0;
    query_run = 1'b1;
    latent_run = 1'b1;
    fork
      key_reads(1'b0, 8);
      begin
        wait (query_count >= 72);
        query_run = 1'b0;
      end
    join
    wait (latent_taken == 64);
    latent_run = 1'b0;
    repeat (4) @(negedge clk);

    // weight rows of one head while the next pass's queries fill the other heads
    query_slot = 1'b0;
    for (int head = 0; head < 4; head++) begin
      query_count = 18 * ((head + 1) % 4);
      query_skip_head = head;
      query_run = 1'b1;
      weight_reads(head, 2);
      query_run = 1'b0;
      repeat (4) @(negedge clk);
    end
    query_skip_head = -1;

    // a head's query blocks during its own weight rows break the schedule
    if ($test$plusargs("overflow")) begin
      query_count = 0;
      query_run = 1'b1;
      weight_reads(0, 2);
      query_run = 1'b0;
    end

    // read everything back
    key_reads(1'b0, 1);
    key_reads(1'b1, 1);
    for (int head = 0; head < 4; head++) begin
      weight_reads(head, 1);
    end
    repeat (4) @(negedge clk);
    if (busy) begin
      $error("busy with nothing to write");
      failed++;
    end
    if (reads_checked == 0 || query_waits == 0 || latent_waits == 0) begin
      $fatal(1, "nothing read, or no write ever waited");
    end
    $display("prawn_query_store GAP_PERCENT=%0d: %0d query waits, %0d latent waits", GAP_PERCENT, query_waits,
             latent_waits);
    $display("prawn_query_store GAP_PERCENT=%0d: %0d reads, %0d passed, %0d failed", GAP_PERCENT, reads_checked,
             reads_checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_query_store mismatches");
    end
    $finish;
  end

endmodule
