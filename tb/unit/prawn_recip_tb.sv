module prawn_recip_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [31:0] l = '0;
  logic done;
  logic [31:0] r;
  logic ovf;

  prawn_recip u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .l(l),
    .done(done),
    .r(r),
    .ovf(ovf)
  );

  always #5 clk = ~clk;

  int checked = 0;
  int failed = 0;

  initial begin
    string path;
    int file;
    int wait_cycles;
    logic [31:0] vl;
    logic [31:0] vr;
    logic [3:0] vo;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while ($fscanf(file, "%h %h %h", vl, vr, vo) == 3) begin
      @(posedge clk);
      start <= 1'b1;
      l <= vl;
      @(posedge clk);
      start <= 1'b0;
      l <= 'x;
      wait_cycles = 0;
      while (!done) begin
        @(posedge clk);
        wait_cycles++;
        if (wait_cycles > 40) begin
          $fatal(1, "no result for l = %08h", vl);
        end
      end
      #1;
      checked++;
      if (r !== vr || ovf !== vo[0]) begin
        failed++;
        if (failed <= 20) begin
          $error("recip(%08h) gave %08h ovf %0b, model %08h ovf %0b", vl, r, ovf, vr, vo[0]);
        end
      end
    end
    $fclose(file);
    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_recip: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_recip mismatches");
    end
    $finish;
  end

endmodule
