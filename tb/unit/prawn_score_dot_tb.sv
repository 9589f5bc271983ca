module prawn_score_dot_tb;

  import prawn_pkg::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [1:0] kind;
  logic [255:0] query;
  logic [255:0] key;
  logic [31:0] sign;
  logic [127:0] mantissa;
  logic [127:0] shift;
  logic nan;
  logic signed [30:0] sum;

  prawn_score_key u_key (
    .kind(kind),
    .data(key),
    .sign(sign),
    .mantissa(mantissa),
    .shift(shift),
    .nan(nan)
  );

  prawn_score_dot u_dut (
    .clk(clk),
    .query(query),
    .sign(sign),
    .mantissa(mantissa),
    .shift(shift),
    .sum(sum)
  );

  // three register stages from the products to the sum
  localparam int DELAY = 3;

  logic [30:0] expected [$];
  int checked;
  int failed;

  initial begin
    string path;
    int file;
    logic [3:0] vk;
    logic [255:0] vq;
    logic [255:0] vd;
    logic [31:0] vs;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    checked = 0;
    failed = 0;
    while ($fscanf(file, "%h %h %h %h", vk, vq, vd, vs) == 4) begin
      @(negedge clk);
      kind = vk[1:0];
      query = vq;
      key = vd;
      expected.push_back(vs[30:0]);
      @(posedge clk);
      #1;
      if (expected.size() == DELAY) begin
        compare();
      end
    end
    $fclose(file);
    while (expected.size() != 0) begin
      @(posedge clk);
      #1;
      compare();
    end

    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_score_dot: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_score_dot mismatches");
    end
    $finish;
  end

  task automatic compare();
    logic [30:0] want;
    want = expected.pop_front();
    checked++;
    if (sum !== want) begin
      failed++;
      if (failed <= 20) begin
        $error("block %0d sum %08h, model %08h", checked, sum, want);
      end
    end
  endtask

endmodule
