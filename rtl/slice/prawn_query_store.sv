module prawn_query_store (
  input clk,
  input rst_n,

  input rd_valid,
  input rd_weight,
  input [1:0] rd_head,
  input rd_slot,
  input [4:0] rd_block,
  output [1023:0] rd_data,
  output logic [31:0] rd_scale,
  output logic [3:0] rd_invalid,

  input ql_valid,
  input [255:0] ql_data,
  input [7:0] ql_scale,
  input [1:0] ql_head,
  input [4:0] ql_block,
  input ql_slot,

  input nl_valid,
  input [1:0] nl_head,
  input [3:0] nl_block,
  input [255:0] nl_data,
  input [7:0] nl_scale,
  input nl_invalid,
  output nl_ready,

  output busy
);

  // words: slot a blocks 0 to 17, slot b at 18, normalized latents at 48
  logic [5:0] read_word;
  logic [5:0] nl_word;

  assign read_word = rd_weight ? {2'b11, rd_block[3:0]} : (rd_slot ? 6'd18 + 6'(rd_block) : 6'(rd_block));
  assign nl_word = {2'b11, nl_block};

  // one pending query block
  logic pending_valid;
  logic [1:0] pending_head;
  logic pending_slot;
  logic [4:0] pending_block;
  logic [255:0] pending_data;
  logic [7:0] pending_scale;

  logic [3:0] read_head;
  logic [3:0] write_query;
  logic [3:0] write_latent;
  logic pending_done;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      read_head[h] = rd_valid && (!rd_weight || rd_head == 2'(h));
      write_query[h] = pending_valid && pending_head == 2'(h) && !read_head[h];
      write_latent[h] = nl_valid && nl_head == 2'(h) && !read_head[h] && !(pending_valid && pending_head == 2'(h));
    end
  end

  assign pending_done = write_query != '0;
  assign nl_ready = !read_head[nl_head] && !(pending_valid && pending_head == nl_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (ql_valid || pending_done) begin
      pending_valid <= ql_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ql_valid) begin
      pending_head <= ql_head;
      pending_slot <= ql_slot;
      pending_block <= ql_block;
      pending_data <= ql_data;
      pending_scale <= ql_scale;
    end
  end

  // A head's SRAM is read at most every second cycle while keys are scored, and
  // query blocks come at most every second cycle, so the pending block always
  // drains before the next arrives. Weight reads can run for 16 cycles on one
  // head, but the input stream never carries a head's query blocks then.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      query_block_kept: assert (!ql_valid || !pending_valid || pending_done);
    end
  end

  logic [5:0] pending_word;

  assign pending_word = pending_slot ? 6'd18 + 6'(pending_block) : 6'(pending_block);

  // block scales and invalid marks
  logic [7:0] query_scale [4][36];
  logic [7:0] latent_scale [4][16];
  logic latent_invalid [4][16];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (write_query[h]) begin
        query_scale[h][pending_word] <= pending_scale;
      end
      if (write_latent[h]) begin
        latent_scale[h][nl_block] <= nl_scale;
        latent_invalid[h][nl_block] <= nl_invalid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (read_head[h]) begin
        if (rd_weight) begin
          rd_scale[8*h +: 8] <= latent_scale[h][rd_block[3:0]];
          rd_invalid[h] <= latent_invalid[h][rd_block[3:0]];
        end else begin
          rd_scale[8*h +: 8] <= query_scale[h][read_word];
          rd_invalid[h] <= query_scale[h][read_word] == 8'hFF;
        end
      end
    end
  end

  // QS0 to QS3
  for (genvar h = 0; h < 4; h++) begin : g_qs
    logic [5:0] address;
    logic [255:0] write_data;

    assign address = read_head[h] ? read_word : (write_query[h] ? pending_word : nl_word);
    assign write_data = write_query[h] ? pending_data : nl_data;

    prawn_sram_64x256 u_qs (
      .clk(clk),
      .ce(read_head[h] || write_query[h] || write_latent[h]),
      .we(!read_head[h]),
      .addr(address),
      .wdata(write_data),
      .rdata(rd_data[256*h +: 256])
    );
  end

  assign busy = pending_valid;

endmodule
