module prawn_quantizer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [255:0] in_data = '0;
  logic [3:0] in_head = '0;
  logic [4:0] in_block = '0;
  logic in_half = 1'b0;
  logic in_slot = 1'b0;
  logic ql_valid;
  logic ql_kind;
  logic [255:0] ql_data;
  logic [7:0] ql_scale;
  logic [3:0] ql_head;
  logic [4:0] ql_block;
  logic ql_slot;
  logic [3:0] busy_slice;
  logic active;

  prawn_quantizer u_dut (
    .gclk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .in_head(in_head),
    .in_block(in_block),
    .in_half(in_half),
    .in_slot(in_slot),
    .ql_valid(ql_valid),
    .ql_kind(ql_kind),
    .ql_data(ql_data),
    .ql_scale(ql_scale),
    .ql_head(ql_head),
    .ql_block(ql_block),
    .ql_slot(ql_slot),
    .busy_slice(busy_slice),
    .active(active)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic start;
    logic [7:0] scale;
    logic [255:0] values;
    logic [3:0] head;
    logic [4:0] block;
    logic slot;
  } expect_t;

  expect_t expected [$];
  int checked = 0;
  int failed = 0;
  int markers = 0;
  int seed = 1;

  // compare every output with the queue, in order
  always @(posedge clk) begin
    if (rst_n && ql_valid) begin
      expect_t e;
      if (expected.size() == 0) begin
        failed++;
        $display("FAIL unexpected output");
      end else begin
        e = expected.pop_front();
        checked++;
        if (ql_kind != e.start || ql_slot != e.slot || (!e.start && (ql_scale != e.scale || ql_data != e.values || ql_head != e.head || ql_block != e.block))) begin
          failed++;
          if (failed < 10) begin
            $display("FAIL output %0d: kind %0d scale %02x head %0d block %0d, expected kind %0d scale %02x head %0d block %0d", checked, ql_kind, ql_scale, ql_head, ql_block, e.start, e.scale, e.head, e.block);
            $display("  got    %h", ql_data);
            $display("  wanted %h", e.values);
          end
        end
        if (e.start && ql_data != '0) begin
          failed++;
          $display("FAIL pass start carries data");
        end
      end
    end
  end

  task automatic beat(input logic [255:0] data, input logic [3:0] head, input logic [4:0] block_index, input logic half, input logic slot, input logic start);
    @(negedge clk);
    in_valid = 1'b1;
    in_start = start;
    in_data = data;
    in_head = head;
    in_block = block_index;
    in_half = half;
    in_slot = slot;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = {8{$urandom()}};
    repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0) @(negedge clk);
  endtask

  initial begin
    string path;
    int file;
    int index;
    logic [15:0] element [32];
    logic [7:0] scale;
    logic [7:0] value [32];
    int invalid;
    int got;

    index = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (1) begin
      expect_t e;
      logic [255:0] first;
      logic [255:0] second;
      got = 0;
      for (int i = 0; i < 32; i++) begin
        got += $fscanf(file, "%h", element[i]);
      end
      got += $fscanf(file, "%h", scale);
      for (int i = 0; i < 32; i++) begin
        got += $fscanf(file, "%h", value[i]);
      end
      got += $fscanf(file, "%d", invalid);
      if (got != 66) begin
        break;
      end
      for (int i = 0; i < 16; i++) begin
        first[16*i +: 16] = element[i];
        second[16*i +: 16] = element[16 + i];
      end
      e.start = 1'b0;
      e.scale = scale;
      for (int i = 0; i < 32; i++) begin
        e.values[8*i +: 8] = value[i];
      end
      e.head = index[3:0];
      e.block = 5'(index % 18);
      e.slot = index[4];
      expected.push_back(e);
      beat(first, e.head, e.block, 1'b0, e.slot, 1'b0);
      beat(second, e.head, e.block, 1'b1, e.slot, 1'b0);

      // a pass start now and then between blocks
      if ($urandom_range(0, 15) == 0) begin
        expect_t marker;
        marker.start = 1'b1;
        marker.scale = '0;
        marker.values = '0;
        marker.head = '0;
        marker.block = '0;
        marker.slot = 1'($urandom());
        expected.push_back(marker);
        markers++;
        beat({8{$urandom()}}, 4'd0, 5'd0, 1'b0, marker.slot, 1'b1);
      end
      index++;
    end

    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      failed += expected.size();
      $display("FAIL %0d outputs missing", expected.size());
    end
    if (checked == 0) begin
      failed++;
      $display("FAIL no vectors read");
    end
    $display("quantizer: %0d blocks and %0d pass starts", index, markers);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "quantizer mismatches");
    end
    $finish;
  end

endmodule
