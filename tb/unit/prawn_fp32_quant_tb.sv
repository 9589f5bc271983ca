module prawn_fp32_quant_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic push = 1'b0;
  logic fill = 1'b0;
  logic [31:0] element = '0;
  logic done;
  logic [7:0] scale;
  logic [255:0] values;
  logic invalid;

  prawn_fp32_quant u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .fill(fill),
    .element(element),
    .done(done),
    .scale(scale),
    .values(values),
    .invalid(invalid)
  );

  always #5 clk = ~clk;

  logic [7:0] expected_scale [$];
  logic [255:0] expected_values [$];
  logic expected_invalid [$];
  int checked = 0;
  int failed = 0;
  int pushed = 0;

  // a block comes out with the last push of the next one
  always @(negedge clk) begin
    if (rst_n && done) begin
      checked++;
      if (expected_scale.size() == 0) begin
        failed++;
        $error("block out with none expected");
      end else begin
        if ({invalid, scale, values} !== {expected_invalid[0], expected_scale[0], expected_values[0]}) begin
          failed++;
          if (failed <= 10) begin
            $error("block %0d gave %0b %02h %064h, model %0b %02h %064h", checked - 1, invalid, scale, values,
                   expected_invalid[0], expected_scale[0], expected_values[0]);
          end
        end
        void'(expected_scale.pop_front());
        void'(expected_values.pop_front());
        void'(expected_invalid.pop_front());
      end
    end
  end

  task automatic push_block(input logic [1023:0] words, input logic fill_block);
    for (int i = 0; i < 32; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #1;
      end
      push = 1'b1;
      fill = fill_block;
      element = fill_block ? $urandom() : words[32*i +: 32];
      @(posedge clk);
      #1;
      push = 1'b0;
      pushed++;
    end
  endtask

  initial begin
    string path;
    int file;
    logic [1023:0] vb;
    logic [7:0] vs;
    logic [255:0] vq;
    logic [3:0] vi;
    int blocks;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // runs of blocks, each closed by a flush, so the fill rule is checked too
    blocks = 0;
    while ($fscanf(file, "%h %h %h %h", vb, vs, vq, vi) == 4) begin
      expected_scale.push_back(vs);
      expected_values.push_back(vq);
      expected_invalid.push_back(vi[0]);
      push_block(vb, 1'b0);
      blocks++;
      if ((blocks % 7) == 0) begin
        push_block('0, 1'b1);
      end
    end
    push_block('0, 1'b1);
    push_block('0, 1'b1);
    $fclose(file);
    repeat (2) @(posedge clk);
    if (blocks == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (checked != blocks) begin
      failed++;
      $error("%0d blocks out, %0d pushed", checked, blocks);
    end
    $display("prawn_fp32_quant: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_fp32_quant mismatches");
    end
    $finish;
  end

endmodule
