module prawn_exp2_tb;

  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic [31:0] x = '0;
  logic [15:0] pm;
  logic signed [5:0] xi;
  logic zero;

  prawn_exp2 u_dut (
    .clk(clk),
    .x(x),
    .pm(pm),
    .xi(xi),
    .zero(zero)
  );

  always #5 clk = ~clk;

  logic [31:0] sent [$];
  logic [22:0] want [$];
  int checked = 0;
  int failed = 0;

  task automatic check();
    logic [31:0] vx;
    logic [22:0] expected;
    vx = sent.pop_front();
    expected = want.pop_front();
    checked++;
    // pm and xi are free when p = 0
    if (zero !== expected[22] || (!expected[22] && ({xi, pm} !== expected[21:0]))) begin
      failed++;
      if (failed <= 20) begin
        $error("exp2(%08h) gave zero %0b pm %04h xi %0d, model zero %0b pm %04h xi %0d", vx, zero, pm, xi,
               expected[22], expected[15:0], $signed(expected[21:16]));
      end
    end
  endtask

  initial begin
    string path;
    int file;
    logic [31:0] vx;
    logic [3:0] vz;
    logic [15:0] vpm;
    logic [7:0] vxi;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h", vx, vz, vpm, vxi) == 4) begin
      @(negedge clk);
      x = vx;
      sent.push_back(vx);
      want.push_back({vz[0], vxi[5:0], vpm});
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
    $display("prawn_exp2: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_exp2 mismatches");
    end
    $finish;
  end

endmodule
