module prawn_fp32_add_tb;

  parameter int STAGES = 2;

  logic clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] y;
  logic ovf;

  prawn_fp32_add #(.STAGES(STAGES)) u_dut (
    .clk(clk),
    .a(a),
    .b(b),
    .y(y),
    .ovf(ovf)
  );

  always #5 clk = ~clk;

  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  logic [31:0] expected_y [$];
  logic expected_ovf [$];
  int checked = 0;
  int failed = 0;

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

    // one vector a cycle, each checked STAGES edges later
    a = '0;
    b = '0;
    while ($fscanf(file, "%h %h %h %h", va, vb, vy, vo) == 4) begin
      @(negedge clk);
      a = va;
      b = vb;
      operand_a.push_back(va);
      operand_b.push_back(vb);
      expected_y.push_back(vy);
      expected_ovf.push_back(vo[0]);
      @(posedge clk);
      #1;
      if (operand_a.size() == STAGES) begin
        check();
      end
    end
    $fclose(file);
    while (operand_a.size() != 0) begin
      @(posedge clk);
      #1;
      check();
    end

    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_fp32_add STAGES=%0d: %0d passed, %0d failed", STAGES, checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_fp32_add mismatches");
    end
    $finish;
  end

  task automatic check();
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] want_y;
    logic want_ovf;
    va = operand_a.pop_front();
    vb = operand_b.pop_front();
    want_y = expected_y.pop_front();
    want_ovf = expected_ovf.pop_front();
    checked++;
    if (y !== want_y || ovf !== want_ovf) begin
      failed++;
      if (failed <= 20) begin
        $error("add(%08h, %08h) gave %08h ovf %0b, model %08h ovf %0b", va, vb, y, ovf, want_y, want_ovf);
      end
    end
  endtask

endmodule
