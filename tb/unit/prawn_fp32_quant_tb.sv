module prawn_fp32_quant_tb;

  logic clk = 1'b0;
  logic [1023:0] block = '0;
  logic [7:0] scale;
  logic [255:0] values;
  logic invalid;

  prawn_fp32_quant u_dut (
    .clk(clk),
    .block(block),
    .scale(scale),
    .values(values),
    .invalid(invalid)
  );

  always #5 clk = ~clk;

  int checked = 0;
  int failed = 0;

  // each block is held for four cycles and checked in the fourth
  initial begin
    string path;
    int file;
    logic [1023:0] vb;
    logic [7:0] vs;
    logic [255:0] vq;
    logic [3:0] vi;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h", vb, vs, vq, vi) == 4) begin
      @(negedge clk);
      block = vb;
      repeat (3) @(posedge clk);
      #1;
      checked++;
      if ({invalid, scale, values} !== {vi[0], vs, vq}) begin
        failed++;
        if (failed <= 10) begin
          $error("block %0256h gave %0b %02h %064h, model %0b %02h %064h", vb, invalid, scale, values, vi[0], vs, vq);
        end
      end
      @(posedge clk);
    end
    $fclose(file);
    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_fp32_quant: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_fp32_quant mismatches");
    end
    $finish;
  end

endmodule
