module prawn_fp32_mul_tb;

  parameter int STAGES = 2;

  logic clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] y;
  logic ovf;

  prawn_fp32_mul #(.STAGES(STAGES)) u_dut (
    .clk(clk),
    .a(a),
    .b(b),
    .y(y),
    .ovf(ovf)
  );

  always #5 clk = ~clk;

  logic [31:0] sent_a [$];
  logic [31:0] sent_b [$];
  logic [31:0] want_y [$];
  logic want_ovf [$];
  int checked = 0;
  int failed = 0;

  task automatic check();
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] vy;
    logic vo;
    va = sent_a.pop_front();
    vb = sent_b.pop_front();
    vy = want_y.pop_front();
    vo = want_ovf.pop_front();
    checked++;
    if (y !== vy || ovf !== vo) begin
      failed++;
      if (failed <= 20) begin
        $error("mul(%08h, %08h) gave %08h ovf %0b, model %08h ovf %0b", va, vb, y, ovf, vy, vo);
      end
    end
  endtask

  initial begin
    string path;
    int file;
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] vy;
    logic [3:0] vo;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h", va, vb, vy, vo) == 4) begin
      @(negedge clk);
      a = va;
      b = vb;
      sent_a.push_back(va);
      sent_b.push_back(vb);
      want_y.push_back(vy);
      want_ovf.push_back(vo[0]);
      @(posedge clk);
      #1;
      if (sent_a.size() == STAGES) begin
        check();
      end
    end
    $fclose(file);
    while (sent_a.size() != 0) begin
      @(posedge clk);
      #1;
      check();
    end
    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_fp32_mul STAGES=%0d: %0d passed, %0d failed", STAGES, checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_fp32_mul mismatches");
    end
    $finish;
  end

endmodule
