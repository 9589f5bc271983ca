module prawn_attend #(
  parameter int LANES = prawn_pkg::LANES
) (
  input clk,
  input gclk,
  input rst_n,

  input ps_valid,
  // the slot and the pass's last tile are known from the query store and bv_tile_last
  /* verilator lint_off UNUSEDSIGNAL */
  input ps_slot,
  /* verilator lint_on UNUSEDSIGNAL */

  input sc_valid,
  input sc_token_valid,
  input sc_tile_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input sc_pass_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input [127:0] sc_score,
  input [3:0] sc_invalid,

  input bv_valid,
  input bv_pre,
  input [127:0] bv_data,
  input [7:0] bv_scale,
  input [7:0] bv_next_scale,
  input [3:0] bv_block,
  input [3:0] bv_token,
  input bv_token_valid,
  input bv_group,
  input bv_tile_first,
  input bv_tile_last,

  input win_valid,
  input win_write,
  input [3:0] win_addr,
  input [31:0] win_wdata,
  output [31:0] win_rdata,

  output nl_valid,
  output [1:0] nl_head,
  output [3:0] nl_block,
  output [255:0] nl_data,
  output [7:0] nl_scale,
  output nl_invalid,
  input nl_ready,

  output [3:0] norm_invalid,
  output value_ready,
  output norm_done,
  output [3:0] head_nan,
  output busy
);

  localparam int HPC = LANES / 32;

  // online softmax, with the window registers and the start values of m and l
  logic p_ready;
  logic [4*23-1:0] p_token;
  logic [4*9-1:0] p_alpha;
  logic p_advance;
  logic p_release;
  logic [127:0] l_value;
  logic [3:0] softmax_flags;
  logic softmax_busy;

  prawn_softmax u_softmax (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .ps_valid(ps_valid),
    .sc_valid(sc_valid),
    .sc_token_valid(sc_token_valid),
    .sc_tile_last(sc_tile_last),
    .sc_score(sc_score),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata),
    .p_ready(p_ready),
    .p_token(p_token),
    .p_alpha(p_alpha),
    .p_advance(p_advance),
    .p_release(p_release),
    .l_value(l_value),
    .flag_set(softmax_flags),
    .value_ready(value_ready),
    .busy(softmax_busy)
  );

  // the spine sends a tile's value beats only after its value_ready
  always_ff @(posedge gclk) begin
    if (rst_n && bv_valid) begin
      assert (p_ready);
    end
  end

  // value array
  logic block_done;
  logic [LANES*25-1:0] partial;
  logic [HPC*10-1:0] block_exponent;
  logic [HPC*9-1:0] block_alpha;
  logic block_first;
  logic block_last;
  logic [3:0] block_index;
  logic block_group;
  logic value_busy;

  prawn_value_array #(.LANES(LANES)) u_value (
    .clk(gclk),
    .rst_n(rst_n),
    .bv_valid(bv_valid),
    .bv_pre(bv_pre),
    .bv_data(bv_data),
    .bv_scale(bv_scale),
    .bv_next_scale(bv_next_scale),
    .bv_block(bv_block),
    .bv_token(bv_token),
    .bv_token_valid(bv_token_valid),
    .bv_group(bv_group),
    .bv_tile_first(bv_tile_first),
    .bv_tile_last(bv_tile_last),
    .p_token(p_token),
    .p_alpha(p_alpha),
    .p_advance(p_advance),
    .p_release(p_release),
    .block_done(block_done),
    .partial(partial),
    .block_exponent(block_exponent),
    .block_alpha(block_alpha),
    .block_first(block_first),
    .block_last(block_last),
    .block_index(block_index),
    .block_group(block_group),
    .busy(value_busy)
  );

  // merge into the accumulator banks
  logic [7:0] merge_ren;
  logic [6:0] merge_raddr;
  logic [8*64-1:0] bank_rdata;
  logic [7:0] bank_wen;
  logic [6:0] bank_waddr;
  logic [4*64-1:0] bank_wdata;
  logic [3:0] merge_flags;
  logic merge_drained;
  logic merge_busy;

  prawn_merge #(.LANES(LANES)) u_merge (
    .clk(gclk),
    .rst_n(rst_n),
    .block_done(block_done),
    .partial(partial),
    .block_exponent(block_exponent),
    .block_alpha(block_alpha),
    .block_first(block_first),
    .block_last(block_last),
    .block_index(block_index),
    .block_group(block_group),
    .bank_ren(merge_ren),
    .bank_raddr(merge_raddr),
    .bank_rdata(bank_rdata),
    .bank_wen(bank_wen),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .overflow(merge_flags),
    .drained(merge_drained),
    .busy(merge_busy)
  );

  // the merge and the finalize never read in the same pass phase
  logic [7:0] final_ren;
  logic [6:0] final_raddr;
  logic [7:0] bank_ren;
  logic [6:0] bank_raddr;

  assign bank_ren = merge_ren | final_ren;
  assign bank_raddr = (final_ren != 8'd0) ? final_raddr : merge_raddr;

  prawn_acc_banks u_banks (
    .clk(gclk),
    .ren(bank_ren),
    .raddr(bank_raddr),
    .rdata(bank_rdata),
    .wen(bank_wen),
    .waddr(bank_waddr),
    .wdata(bank_wdata)
  );

  // normalization
  logic [3:0] final_flags;
  logic final_busy;

  prawn_finalize u_finalize (
    .clk(gclk),
    .rst_n(rst_n),
    .start(merge_drained),
    .l_value(l_value),
    .bank_ren(final_ren),
    .bank_raddr(final_raddr),
    .bank_rdata(bank_rdata),
    .nl_valid(nl_valid),
    .nl_head(nl_head),
    .nl_block(nl_block),
    .nl_data(nl_data),
    .nl_scale(nl_scale),
    .nl_invalid(nl_invalid),
    .nl_ready(nl_ready),
    .overflow(final_flags),
    .done(norm_done),
    .busy(final_busy)
  );

  // head flags of the pass, and the flags seen by the normalization
  logic [3:0] head_flags;
  logic [3:0] normalized_flags;

  always_ff @(posedge gclk) begin
    if (!rst_n || ps_valid) begin
      head_flags <= '0;
    end else begin
      head_flags <= head_flags | softmax_flags | merge_flags | final_flags | (sc_valid ? sc_invalid : 4'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      normalized_flags <= '0;
    end else if (norm_done) begin
      normalized_flags <= head_flags | final_flags;
    end
  end

  assign head_nan = head_flags;
  assign norm_invalid = normalized_flags;
  // busy is registered, so it falls one cycle after the last work
  logic busy_register;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy_register <= 1'b0;
    end else begin
      busy_register <= softmax_busy || value_busy || merge_busy || final_busy;
    end
  end

  assign busy = busy_register;

endmodule
