module prawn_fp32_quant_tb;

  localparam int LATENCY = 2;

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

  logic [1023:0] sent [$];
  logic [264:0] want [$];
  int checked = 0;
  int failed = 0;

  task automatic check();
    logic [1023:0] vb;
    logic [264:0] expected;
    vb = sent.pop_front();
    expected = want.pop_front();
    checked++;
    if ({invalid, scale, values} !== expected) begin
      failed++;
      if (failed <= 10) begin
        $error("block %0256h gave %0b %02h %064h, model %0b %02h %064h", vb, invalid, scale, values,
               expected[264], expected[263:256], expected[255:0]);
      end
    end
  endtask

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
      sent.push_back(vb);
      want.push_back({vi[0], vs, vq});
      @(posedge clk);
      #1;
      if (sent.size() == LATENCY) begin
        check();
      end
    end
    $fclose(file);
    while (sent.size() != 0) begin
      @(posedge clk);
      #1;
      check();
    end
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
