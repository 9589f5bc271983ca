module prawn_merge #(
  parameter int LANES = prawn_pkg::LANES
) (
  input clk,
  input rst_n,

  input block_done,
  input [LANES*25-1:0] partial,
  input [(LANES/32)*10-1:0] block_exponent,
  input [(LANES/32)*9-1:0] block_alpha,
  input block_first,
  input block_last,
  input [3:0] block_index,
  input block_group,

  output [7:0] bank_ren,
  output [6:0] bank_raddr,
  input [8*64-1:0] bank_rdata,
  output [7:0] bank_wen,
  output [6:0] bank_waddr,
  output [4*64-1:0] bank_wdata,

  output [3:0] overflow,
  output drained,
  output busy
);

  localparam int HEADS = LANES / 32;
  localparam int GROUPS = 4 / HEADS;
  // one block of LANES partials is merged in the 16 beats of the next block
  localparam int WIDTH = LANES / 16;
  localparam int WORDS = WIDTH / 2;
  localparam int CHUNKS = LANES / WIDTH;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int PARTS = 32 / WIDTH;
  localparam int PART_BITS = $clog2(PARTS);
  localparam int CONVERT_LATENCY = 3;
  localparam int ADD_LATENCY = 3;
  localparam int DEPTH = CONVERT_LATENCY + ADD_LATENCY;

  // snapshot of the block's partials, shifted down by one chunk of WIDTH lanes
  // a cycle, with E - 143 of each head
  logic [LANES*25-1:0] snapshot;
  logic signed [9:0] snapshot_exponent [HEADS];
  logic [8:0] snapshot_alpha [HEADS];
  logic snapshot_first;
  logic snapshot_final;
  logic [3:0] snapshot_block;
  logic [1:0] snapshot_base_head;
  logic active;
  logic [CHUNK_BITS-1:0] chunk;
  logic last_chunk;

  assign last_chunk = chunk == CHUNK_BITS'(CHUNKS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      chunk <= '0;
    end else if (block_done) begin
      active <= 1'b1;
      chunk <= '0;
    end else if (active) begin
      chunk <= chunk + 1'b1;
      if (last_chunk) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      snapshot <= partial;
      for (int j = 0; j < HEADS; j++) begin
        snapshot_exponent[j] <= $signed(block_exponent[10*j +: 10]) - 10'sd143;
        snapshot_alpha[j] <= block_alpha[9*j +: 9];
      end
      snapshot_first <= block_first;
      snapshot_final <= block_last && (block_index == 4'd15) && ((GROUPS == 1) || block_group);
      snapshot_block <= block_index;
      snapshot_base_head <= (GROUPS > 1) ? {block_group, 1'b0} : 2'd0;
    end else if (active) begin
      snapshot <= snapshot >> (25 * WIDTH);
    end
  end

  // issue: bank read, and fp32(P, E - 143) for WIDTH lanes. element e of a
  // head and block is word e / 2 of bank (e / 2) mod 8, in the block's second
  // row from e = 16 on
  logic [1:0] local_head;
  logic [PART_BITS-1:0] part;
  logic [3:0] first_word;
  logic [1:0] head;
  logic [6:0] row;
  logic [7:0] bank_mask;
  logic signed [9:0] term_exponent;

  assign part = chunk[PART_BITS-1:0];
  assign local_head = 2'(chunk >> PART_BITS);
  assign head = snapshot_base_head + local_head;
  assign first_word = 4'(WORDS * int'(part));
  assign row = {head, snapshot_block, first_word[3]};
  assign bank_mask = 8'((1 << WORDS) - 1) << first_word[2:0];

  always_comb begin
    term_exponent = '0;
    for (int j = 0; j < HEADS; j++) begin
      if (local_head == j[1:0]) begin
        term_exponent = snapshot_exponent[j];
      end
    end
  end

  assign bank_ren = (active && !snapshot_first) ? bank_mask : 8'h00;
  assign bank_raddr = row;

  logic [31:0] term [WIDTH];
  logic [WIDTH-1:0] term_ovf;

  for (genvar k = 0; k < WIDTH; k++) begin : g_term
    prawn_fp32_from_int #(.WIDTH(25), .STAGES(CONVERT_LATENCY)) u_term (
      .clk(clk),
      .value(snapshot[25*k +: 25]),
      .exponent(term_exponent),
      .y(term[k]),
      .ovf(term_ovf[k])
    );
  end

  // tags of the chunks in flight
  logic [DEPTH:1] tag_valid;
  logic [DEPTH:1] tag_final;
  logic [1:0] tag_head [1:DEPTH];
  logic [3:0] tag_word [1:DEPTH];
  logic [6:0] tag_row [1:DEPTH];
  logic first_1;
  logic first_2;
  logic [8:0] alpha_1;
  logic [8:0] alpha_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], active};
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= snapshot_first;
    tag_final <= {tag_final[DEPTH-1:1], snapshot_final && last_chunk};
    tag_head[1] <= head;
    tag_word[1] <= first_word;
    tag_row[1] <= row;
    for (int i = 2; i <= DEPTH; i++) begin
      tag_head[i] <= tag_head[i-1];
      tag_word[i] <= tag_word[i-1];
      tag_row[i] <= tag_row[i-1];
    end
    alpha_1 <= '0;
    for (int j = 0; j < HEADS; j++) begin
      if (local_head == j[1:0]) begin
        alpha_1 <= snapshot_alpha[j];
      end
    end
  end

  // scale2(acc, alpha) on the read data; +0 on the pass's first tile
  function automatic logic [31:0] fp32_scale2(input logic [31:0] v, input logic [8:0] k);
    logic signed [9:0] exponent;
    exponent = $signed({2'b00, v[30:23]}) + $signed({k[8], k});
    if (v[30:23] == 8'hFF) begin
      fp32_scale2 = v;
    end else if ((v[30:23] == 8'd0) || (exponent < 10'sd1)) begin
      fp32_scale2 = {v[31], 31'd0};
    end else begin
      fp32_scale2 = {v[31], exponent[7:0], v[22:0]};
    end
  endfunction

  // the read data is registered first, because the banks' output comes late
  // in the cycle
  logic [64*WORDS-1:0] read_words;
  logic [31:0] scaled [WIDTH];

  always_ff @(posedge clk) begin
    read_words <= bank_rdata[64*tag_word[1][2:0] +: 64*WORDS];
    first_2 <= first_1;
    alpha_2 <= alpha_1;
    for (int k = 0; k < WIDTH; k++) begin
      scaled[k] <= first_2 ? 32'd0 : fp32_scale2(read_words[32*k +: 32], alpha_2);
    end
  end

  // acc = add(scale2(acc, alpha), fp32(P, E - 143))
  logic [31:0] sum [WIDTH];
  logic [WIDTH-1:0] sum_ovf;

  for (genvar k = 0; k < WIDTH; k++) begin : g_add
    prawn_fp32_add #(.STAGES(ADD_LATENCY)) u_add (
      .clk(clk),
      .a(scaled[k]),
      .b(term[k]),
      .y(sum[k]),
      .ovf(sum_ovf[k])
    );
  end

  // bank k takes write word k mod 4
  logic [64*WORDS-1:0] write_words;

  for (genvar k = 0; k < WIDTH; k++) begin : g_write
    assign write_words[32*k +: 32] = sum[k];
  end

  assign bank_wen = tag_valid[DEPTH] ? (8'((1 << WORDS) - 1) << tag_word[DEPTH][2:0]) : 8'h00;
  assign bank_waddr = tag_row[DEPTH];
  assign bank_wdata = 256'(write_words) << (64 * tag_word[DEPTH][1:0]);

  // overflow of a term or a sum sets the head's flag
  logic [3:0] overflow_flags;
  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_flags <= '0;
      done <= 1'b0;
    end else begin
      overflow_flags <= '0;
      if (tag_valid[CONVERT_LATENCY] && (term_ovf != '0)) begin
        overflow_flags[tag_head[CONVERT_LATENCY]] <= 1'b1;
      end
      if (tag_valid[DEPTH] && (sum_ovf != '0)) begin
        overflow_flags[tag_head[DEPTH]] <= 1'b1;
      end
      done <= tag_valid[DEPTH] && tag_final[DEPTH];
    end
  end

  assign overflow = overflow_flags;
  assign drained = done;
  assign busy = active || (tag_valid != '0) || done;

endmodule
