`timescale 1ps / 1ps

module prawn_memories_tb;

  logic clk = 1'b0;

  always #450 clk = ~clk;

  logic sram_ce = 1'b0;
  logic sram_we = 1'b0;
  logic [5:0] sram_addr = 6'd0;
  logic [255:0] sram_wdata = 256'd0;
  logic [255:0] sram_rdata;

  logic rf_ren = 1'b0;
  logic [6:0] rf_raddr = 7'd0;
  logic [63:0] rf_rdata;
  logic rf_wen = 1'b0;
  logic [6:0] rf_waddr = 7'd0;
  logic [63:0] rf_wdata = 64'd0;

  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  logic [7:0] plain_count = 8'd0;
  logic [7:0] gated_count = 8'd0;
  logic [7:0] gated_copy = 8'd0;

  logic [1:0] sync_d = 2'd0;
  logic [1:0] sync_q;

  prawn_sram_64x256 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  prawn_regfile_128x64 u_regfile (
    .clk(clk),
    .ren(rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .wen(rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata)
  );

  prawn_icg u_icg (
    .clk(clk),
    .en(gate_en),
    .test_en(gate_test),
    .gclk(gclk)
  );

  prawn_sync2 #(.WIDTH(2)) u_sync (
    .clk(clk),
    .d(sync_d),
    .q(sync_q)
  );

  always_ff @(posedge clk) begin
    plain_count <= plain_count + 8'd1;
  end

  // a gated flop fed by an ungated one sees the value from before the edge
  always_ff @(posedge gclk) begin
    gated_count <= gated_count + 8'd1;
    gated_copy <= plain_count;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t ps: %s", $time, text);
  endtask

  // stimulus changes between edges
  task automatic step();
    @(posedge clk);
    #100;
  endtask

  logic [255:0] sram_model [64];
  logic [63:0] rf_model [128];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // SRAM: write every word, read back a cycle later, reads hold through writes
    for (int a = 0; a < 64; a++) begin
      step();
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = 6'(a);
      sram_model[a] = {8{$urandom}};
      sram_wdata = sram_model[a];
    end
    for (int n = 0; n < 400; n++) begin
      int a;
      a = $urandom_range(0, 63);
      step();
      sram_ce = 1'($urandom_range(0, 3) != 0);
      sram_we = 1'b0;
      sram_addr = 6'(a);
      if (sram_ce) begin
        logic [255:0] read_word;
        step();
        read_word = sram_model[a];
        if (sram_rdata !== read_word) begin
          fail($sformatf("SRAM word %0d read %h", a, sram_rdata));
        end
        sram_ce = 1'b1;
        sram_we = 1'b1;
        sram_addr = 6'($urandom_range(0, 63));
        sram_wdata = {8{$urandom}};
        sram_model[sram_addr] = sram_wdata;
        step();
        if (sram_rdata !== read_word) begin
          fail("SRAM read data changed on a write");
        end
        sram_ce = 1'b0;
        sram_we = 1'($urandom);
        sram_addr = 6'($urandom);
        step();
        if (sram_rdata !== read_word) begin
          fail("SRAM read data changed while ce was low");
        end
      end
    end

    // register file: full-word writes, registered reads, old word when both meet
    for (int a = 0; a < 128; a++) begin
      step();
      rf_wen = 1'b1;
      rf_waddr = 7'(a);
      rf_model[a] = {$urandom, $urandom};
      rf_wdata = rf_model[a];
    end
    step();
    rf_wen = 1'b0;
    for (int n = 0; n < 400; n++) begin
      int a;
      a = $urandom_range(0, 127);
      step();
      rf_ren = 1'b1;
      rf_raddr = 7'(a);
      rf_wen = 1'($urandom_range(0, 1));
      rf_waddr = $urandom_range(0, 1) ? 7'(a) : 7'($urandom);
      rf_wdata = {$urandom, $urandom};
      step();
      rf_ren = 1'b0;
      if (rf_rdata !== rf_model[a]) begin
        fail($sformatf("register file word %0d read %h, expected %h", a, rf_rdata, rf_model[a]));
      end
      if (rf_wen) begin
        rf_model[rf_waddr] = rf_wdata;
      end
      rf_wen = 1'b0;
      step();
      if (rf_rdata !== rf_model[a] && !(rf_waddr == 7'(a))) begin
        fail("register file read data changed without a read");
      end
    end

    // clock gate: edges only while enabled or in test, no glitch on enable changes
    step();
    gate_en = 1'b0;
    step();
    begin
      logic [7:0] held;
      held = gated_count;
      repeat (5) step();
      if (gated_count !== held) begin
        fail("gated flop clocked while the gate was closed");
      end
      gate_en = 1'b1;
      repeat (5) step();
      if (gated_count !== held + 8'd5) begin
        fail($sformatf("gated flop took %0d edges in five enabled cycles", gated_count - held));
      end
      if (gated_copy !== plain_count - 8'd1) begin
        fail("gated flop saw the ungated flop's new value");
      end
      gate_en = 1'b0;
      gate_test = 1'b1;
      held = gated_count;
      repeat (3) step();
      if (gated_count !== held + 8'd3) begin
        fail("test enable does not open the gate");
      end
      gate_test = 1'b0;
    end
    // an enable that rises while the clock is high waits for the next edge
    @(posedge clk);
    #300;
    gate_en = 1'b1;
    #1;
    if (gclk !== 1'b0) begin
      fail("gate output rose while the clock was high");
    end
    @(negedge clk);
    #10;
    gate_en = 1'b0;

    // synchronizer: two edges from input to output
    step();
    sync_d = 2'b10;
    step();
    if (sync_q === 2'b10) begin
      fail("synchronizer passed its input in one edge");
    end
    step();
    if (sync_q !== 2'b10) begin
      fail("synchronizer did not pass its input in two edges");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
