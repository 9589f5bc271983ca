module prawn_bf16_round_tb;

  logic [31:0] a;
  logic [15:0] y;

  prawn_bf16_round u_dut (
    .a(a),
    .y(y)
  );

  initial begin
    string path;
    int file;
    int checked;
    int failed;
    logic [31:0] va;
    logic [15:0] vy;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    checked = 0;
    failed = 0;
    while ($fscanf(file, "%h %h", va, vy) == 2) begin
      a = va;
      #1;
      checked++;
      if (y !== vy) begin
        failed++;
        if (failed <= 20) begin
          $error("bf16(%08h) gave %04h, model %04h", va, y, vy);
        end
      end
    end
    $fclose(file);

    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    $display("prawn_bf16_round: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "prawn_bf16_round mismatches");
    end
    $finish;
  end

endmodule
