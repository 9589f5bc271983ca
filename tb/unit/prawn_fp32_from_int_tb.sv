module prawn_fp32_from_int_tb;

  parameter int WIDTH = 32;
  parameter int STAGES = 1;

  logic clk = 1'b0;
  logic signed [WIDTH-1:0] value;
  logic signed [9:0] exponent;
  logic [31:0] y;
  logic ovf;

  prawn_fp32_from_int #(.WIDTH(WIDTH), .STAGES(STAGES)) u_dut (
    .clk(clk),
    .value(value),
    .exponent(exponent),
    .y(y),
    .ovf(ovf)
  );

  always #5 clk = ~clk;

  logic [31:0] operand_value [$];
  logic [9:0] operand_exponent [$];
  logic [31:0] expected_y [$];
  logic expected_ovf [$];
  int checked = 0;
  int failed = 0;

  initial begin
    string path;
    int file;
    logic [31:0] vv;
    logic [11:0] ve;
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
    value = '0;
    exponent = '0;
    while ($fscanf(file, "%h %h %h %h", vv, ve, vy, vo) == 4) begin
      @(negedge clk);
      value = vv[WIDTH-1:0];
      exponent = ve[9:0];
      operand_value.push_back(vv);
      operand_exponent.push_back(ve[9:0]);
      expected_y.push_back(vy);
      expected_ovf.push_back(vo[0]);
      @(posedge clk);
      #1;
      if (operand_value.size() == STAGES) begin
        check();
      end
    end
    $fclose(file);
    while (operand_value.size() != 0) begin
      @(posedge clk);
      #1;
      check();
    end

    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_fp32_from_int WIDTH=%0d STAGES=%0d: %0d passed, %0d failed", WIDTH, STAGES, checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_fp32_from_int mismatches");
    end
    $finish;
  end

  task automatic check();
    logic [31:0] vv;
    logic [9:0] ve;
    logic [31:0] want_y;
    logic want_ovf;
    vv = operand_value.pop_front();
    ve = operand_exponent.pop_front();
    want_y = expected_y.pop_front();
    want_ovf = expected_ovf.pop_front();
    checked++;
    if (y !== want_y || ovf !== want_ovf) begin
      failed++;
      if (failed <= 20) begin
        $error("fp32(%08h, %03h) gave %08h ovf %0b, model %08h ovf %0b", vv, ve, y, ovf, want_y, want_ovf);
      end
    end
  endtask

endmodule
