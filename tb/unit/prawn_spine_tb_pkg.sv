package prawn_spine_tb_pkg;

  localparam int MAX_PASSES = 8;

  // per-pass facts that the bench sets and the slice models read
  int pass_tokens [MAX_PASSES];
  int pass_rows [MAX_PASSES];
  int key_tile_gaps;
  int value_sweep_max;
  int value_wait_min;
  int value_wait_max;
  int errors;

  function automatic logic [255:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    logic [255:0] r;
    x = (32'(a) * 32'h9E3779B1) ^ (32'(b) * 32'h85EBCA77) ^ (32'(c) * 32'hC2B2AE3D);
    for (int i = 0; i < 8; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      x = x + 32'h6D2B79F5;
      r[32*i +: 32] = x;
    end
    return r;
  endfunction

  function automatic logic [255:0] query_beat(input int pass, input int head, input int beat);
    return mix(1000 + pass, head, beat);
  endfunction

  function automatic logic [255:0] token_beat(input int pass, input int token, input int beat);
    logic [255:0] r;
    r = mix(2000 + pass, token, beat);
    if (beat == 10) begin
      r[255:144] = '0;
    end
    return r;
  endfunction

  function automatic logic [255:0] weight_beat(input int pass, input int row, input int beat);
    logic [255:0] r;
    r = mix(3000 + pass, row, beat);
    if (beat == 0) begin
      r[255:128] = '0;
    end
    return r;
  endfunction

  // result of W row r of head h, with one NaN row in pass 0
  function automatic logic [15:0] result(input int pass, input int head, input int row);
    logic [255:0] r;
    if (pass == 0 && head == 5 && row == 3) begin
      return 16'h7FC0;
    end
    r = mix(4000 + pass, head, row);
    return r[15:0] & 16'h3FFF;
  endfunction

  function automatic logic [3:0] nan_flags(input int pass, input int slice);
    return 4'((pass * 5 + slice * 3 + 1) & 15);
  endfunction

endpackage
