module prawn_mla
  import prawn_pkg::*;
(
  input clk,
  input rst_n,
  input hclk,
  input hresetn,

  input in_valid,
  input [255:0] in_data,
  input [1:0] in_kind,
  input in_last,
  output in_ready,

  output out_valid,
  output [255:0] out_data,
  output out_last,
  input out_ready,

  input ahb_hsel,
  input [11:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [2:0] ahb_hburst,
  input [3:0] ahb_hprot,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output ahb_hresp,
  output [31:0] ahb_hrdata,

  input scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the spine's own chains are stitched by the flow, after synthesis
  input [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [SCAN_CHAINS-1:0] scan_out
);

  // control block
  logic rst_spine_n;
  logic rst_slice_n;
  logic port_open;
  logic [3:0] cfg_out_rows;
  logic [3:0] win_valid;
  logic win_write;
  logic [3:0] win_addr;
  logic [31:0] win_wdata;
  logic [3:0] win_rvalid;
  logic [127:0] win_rdata;
  logic st_busy;
  logic st_q_ahead;
  logic [15:0] st_pass_nan;
  logic st_pass_done;
  logic [31:0] st_token_count;
  logic st_seq_err;
  logic st_format_err;
  logic st_nan_err;

  prawn_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .rst_spine_n(rst_spine_n),
    .rst_slice_n(rst_slice_n),
    .port_open(port_open),
    .cfg_out_rows(cfg_out_rows),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rvalid(win_rvalid),
    .win_rdata(win_rdata),
    .st_busy(st_busy),
    .st_q_ahead(st_q_ahead),
    .st_pass_nan(st_pass_nan),
    .st_pass_done(st_pass_done),
    .st_token_count(st_token_count),
    .st_seq_err(st_seq_err),
    .st_format_err(st_format_err),
    .st_nan_err(st_nan_err)
  );

  // clock gates of the spine units
  logic intake_en;
  logic quant_en;
  logic broadcast_en;
  logic scale_en;
  logic output_en;
  logic [3:0] side_en;
  logic intake_clk;
  logic quant_clk;
  logic broadcast_clk;
  logic scale_clk;
  logic output_clk;
  logic [3:0] side_clk;

  prawn_icg u_gate_intake (
    .clk(clk),
    .en(intake_en),
    .test_en(scan_en),
    .gclk(intake_clk)
  );

  prawn_icg u_gate_quant (
    .clk(clk),
    .en(quant_en),
    .test_en(scan_en),
    .gclk(quant_clk)
  );

  prawn_icg u_gate_broadcast (
    .clk(clk),
    .en(broadcast_en),
    .test_en(scan_en),
    .gclk(broadcast_clk)
  );

  prawn_icg u_gate_scale (
    .clk(clk),
    .en(scale_en),
    .test_en(scan_en),
    .gclk(scale_clk)
  );

  prawn_icg u_gate_output (
    .clk(clk),
    .en(output_en),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  // intake
  logic q_valid;
  logic q_start;
  logic [255:0] q_data;
  logic [3:0] q_head;
  logic [4:0] q_block;
  logic q_half;
  logic q_slot;
  logic wr_valid;
  logic [10:0] wr_select;
  logic [5:0] wr_addr;
  logic [255:0] wr_data;
  logic wr_issue;
  logic close_valid;
  logic [4:0] close_count;
  logic close_first;
  logic close_last;
  logic close_slot;
  logic tile_free;
  logic tile_alloc;
  logic w_valid;
  logic [255:0] w_data;
  logic [7:0] w_scale;
  logic [3:0] w_block;
  logic [3:0] w_head;
  logic w_take;
  logic norm_ready;
  logic key_idle;
  logic w_done;
  logic row_consume;
  logic rows_idle;
  logic pass_start;
  logic [3:0] pass_rows;
  logic pass_room;
  logic t_phase;
  logic [3:0] q_phase_slice;
  logic [3:0] w_phase_slice;

  prawn_intake u_intake (
    .clk(clk),
    .gclk(intake_clk),
    .rst_n(rst_spine_n),
    .port_open(port_open),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_ready(in_ready),
    .cfg_out_rows(cfg_out_rows),
    .q_valid(q_valid),
    .q_start(q_start),
    .q_data(q_data),
    .q_head(q_head),
    .q_block(q_block),
    .q_half(q_half),
    .q_slot(q_slot),
    .wr_valid(wr_valid),
    .wr_select(wr_select),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_issue(wr_issue),
    .close_valid(close_valid),
    .close_count(close_count),
    .close_first(close_first),
    .close_last(close_last),
    .close_slot(close_slot),
    .tile_free(tile_free),
    .tile_alloc(tile_alloc),
    .w_valid(w_valid),
    .w_data(w_data),
    .w_scale(w_scale),
    .w_block(w_block),
    .w_head(w_head),
    .w_take(w_take),
    .norm_ready(norm_ready),
    .key_idle(key_idle),
    .w_done(w_done),
    .row_consume(row_consume),
    .rows_idle(rows_idle),
    .pass_start(pass_start),
    .pass_rows(pass_rows),
    .pass_room(pass_room),
    .pass_done(st_pass_done),
    .busy(st_busy),
    .q_ahead(st_q_ahead),
    .token_count(st_token_count),
    .seq_err(st_seq_err),
    .format_err(st_format_err),
    .t_phase(t_phase),
    .q_phase_slice(q_phase_slice),
    .w_phase_slice(w_phase_slice),
    .gate_en(intake_en)
  );

  // quantizer
  logic quant_ql_valid;
  logic quant_ql_kind;
  logic [255:0] quant_ql_data;
  logic [7:0] quant_ql_scale;
  logic [3:0] quant_ql_head;
  logic [4:0] quant_ql_block;
  logic quant_ql_slot;
  logic [3:0] quant_busy_slice;
  logic quant_active;

  prawn_quantizer u_quantizer (
    .gclk(quant_clk),
    .rst_n(rst_spine_n),
    .in_valid(q_valid),
    .in_start(q_start),
    .in_data(q_data),
    .in_head(q_head),
    .in_block(q_block),
    .in_half(q_half),
    .in_slot(q_slot),
    .ql_valid(quant_ql_valid),
    .ql_kind(quant_ql_kind),
    .ql_data(quant_ql_data),
    .ql_scale(quant_ql_scale),
    .ql_head(quant_ql_head),
    .ql_block(quant_ql_block),
    .ql_slot(quant_ql_slot),
    .busy_slice(quant_busy_slice),
    .active(quant_active)
  );

  assign quant_en = !rst_spine_n || q_valid || quant_active;

  // tile buffer and its read scheduler
  logic [10:0] key_select;
  logic [5:0] key_addr;
  logic [10:0] value_select;
  logic value_issue;
  logic [5:0] value_addr;
  logic [11*256-1:0] tb_rdata;
  logic [3:0] value_ready;
  logic kb_valid;
  logic [1:0] kb_kind;
  logic [255:0] kb_data;
  logic [7:0] kb_scale;
  logic [4:0] kb_block;
  logic kb_second;
  logic kb_token_valid;
  logic kb_slot;
  logic kb_tile_last;
  logic kb_pass_last;
  logic vb_valid;
  logic vb_pre;
  logic [127:0] vb_data;
  logic [7:0] vb_scale;
  logic [7:0] vb_next_scale;
  logic [3:0] vb_block;
  logic [3:0] vb_token;
  logic vb_token_valid;
  logic vb_group;
  logic vb_tile_first;
  logic vb_tile_last;
  logic scheduler_busy;
  logic scheduler_en;

  prawn_tile_buffer u_tile_buffer (
    .clk(clk),
    .key_select(key_select),
    .key_addr(key_addr),
    .value_select(value_select),
    .value_issue(value_issue),
    .value_addr(value_addr),
    .wr_valid(wr_valid),
    .wr_select(wr_select),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_issue(wr_issue),
    .rdata(tb_rdata)
  );

  prawn_read_scheduler u_scheduler (
    .clk(clk),
    .gclk(broadcast_clk),
    .gclk_scale(scale_clk),
    .rst_n(rst_spine_n),
    .close_valid(close_valid),
    .close_count(close_count),
    .close_first(close_first),
    .close_last(close_last),
    .close_slot(close_slot),
    .tile_alloc(tile_alloc),
    .tile_free(tile_free),
    .start_sent(quant_ql_valid && quant_ql_kind),
    .rows_idle(rows_idle),
    .value_ready(value_ready),
    .key_select(key_select),
    .key_addr(key_addr),
    .value_select(value_select),
    .value_issue(value_issue),
    .value_addr(value_addr),
    .rdata(tb_rdata),
    .kb_valid(kb_valid),
    .kb_kind(kb_kind),
    .kb_data(kb_data),
    .kb_scale(kb_scale),
    .kb_block(kb_block),
    .kb_second(kb_second),
    .kb_token_valid(kb_token_valid),
    .kb_slot(kb_slot),
    .kb_tile_last(kb_tile_last),
    .kb_pass_last(kb_pass_last),
    .vb_valid(vb_valid),
    .vb_pre(vb_pre),
    .vb_data(vb_data),
    .vb_scale(vb_scale),
    .vb_next_scale(vb_next_scale),
    .vb_block(vb_block),
    .vb_token(vb_token),
    .vb_token_valid(vb_token_valid),
    .vb_group(vb_group),
    .vb_tile_first(vb_tile_first),
    .vb_tile_last(vb_tile_last),
    .key_idle(key_idle),
    .busy(scheduler_busy),
    .gate_en(scheduler_en),
    .scale_gate_en(scale_en)
  );

  // centre split
  logic [3:0] split_bk_valid;
  logic [3:0] split_bk_kind;
  logic [511:0] split_bk_data;
  logic [15:0] split_bk_scale;
  logic [9:0] split_bk_block;
  logic [1:0] split_bk_second;
  logic [1:0] split_bk_token_valid;
  logic [1:0] split_bk_slot;
  logic [3:0] split_bk_head;
  logic [1:0] split_bk_tile_last;
  logic [1:0] split_bk_pass_last;
  logic [3:0] split_bv_valid;
  logic [1:0] split_bv_pre;
  logic [255:0] split_bv_data;
  logic [15:0] split_bv_scale;
  logic [15:0] split_bv_next_scale;
  logic [7:0] split_bv_block;
  logic [7:0] split_bv_token;
  logic [1:0] split_bv_token_valid;
  logic [1:0] split_bv_group;
  logic [1:0] split_bv_tile_first;
  logic [1:0] split_bv_tile_last;
  logic [3:0] split_ql_valid;
  logic [1:0] split_ql_kind;
  logic [511:0] split_ql_data;
  logic [15:0] split_ql_scale;
  logic [3:0] split_ql_head;
  logic [9:0] split_ql_block;
  logic [1:0] split_ql_slot;
  logic split_active;

  prawn_broadcast u_broadcast (
    .gclk(broadcast_clk),
    .rst_n(rst_spine_n),
    .kb_valid(kb_valid),
    .kb_kind(kb_kind),
    .kb_data(kb_data),
    .kb_scale(kb_scale),
    .kb_block(kb_block),
    .kb_second(kb_second),
    .kb_token_valid(kb_token_valid),
    .kb_slot(kb_slot),
    .kb_tile_last(kb_tile_last),
    .kb_pass_last(kb_pass_last),
    .w_valid(w_valid),
    .w_data(w_data),
    .w_scale(w_scale),
    .w_block(w_block),
    .w_head(w_head),
    .w_take(w_take),
    .vb_valid(vb_valid),
    .vb_pre(vb_pre),
    .vb_data(vb_data),
    .vb_scale(vb_scale),
    .vb_next_scale(vb_next_scale),
    .vb_block(vb_block),
    .vb_token(vb_token),
    .vb_token_valid(vb_token_valid),
    .vb_group(vb_group),
    .vb_tile_first(vb_tile_first),
    .vb_tile_last(vb_tile_last),
    .ql_valid(quant_ql_valid),
    .ql_kind(quant_ql_kind),
    .ql_data(quant_ql_data),
    .ql_scale(quant_ql_scale),
    .ql_head(quant_ql_head),
    .ql_block(quant_ql_block),
    .ql_slot(quant_ql_slot),
    .bk_valid(split_bk_valid),
    .bk_kind(split_bk_kind),
    .bk_data(split_bk_data),
    .bk_scale(split_bk_scale),
    .bk_block(split_bk_block),
    .bk_second(split_bk_second),
    .bk_token_valid(split_bk_token_valid),
    .bk_slot(split_bk_slot),
    .bk_head(split_bk_head),
    .bk_tile_last(split_bk_tile_last),
    .bk_pass_last(split_bk_pass_last),
    .bv_valid(split_bv_valid),
    .bv_pre(split_bv_pre),
    .bv_data(split_bv_data),
    .bv_scale(split_bv_scale),
    .bv_next_scale(split_bv_next_scale),
    .bv_block(split_bv_block),
    .bv_token(split_bv_token),
    .bv_token_valid(split_bv_token_valid),
    .bv_group(split_bv_group),
    .bv_tile_first(split_bv_tile_first),
    .bv_tile_last(split_bv_tile_last),
    .ql_valid_slice(split_ql_valid),
    .ql_kind_half(split_ql_kind),
    .ql_data_half(split_ql_data),
    .ql_scale_half(split_ql_scale),
    .ql_head_half(split_ql_head),
    .ql_block_half(split_ql_block),
    .ql_slot_half(split_ql_slot),
    .active(split_active)
  );

  assign broadcast_en = scheduler_en || w_valid || quant_ql_valid || split_active;

  // output packing
  logic [3:0] ho_valid_spine;
  logic [63:0] ho_data_spine;

  prawn_output_packer u_output (
    .clk(clk),
    .gclk(output_clk),
    .rst_n(rst_spine_n),
    .port_open(port_open),
    .ho_valid(ho_valid_spine),
    .ho_data(ho_data_spine),
    .pass_push(pass_start),
    .pass_rows(pass_rows),
    .pass_room(pass_room),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .row_consume(row_consume),
    .pass_done(st_pass_done),
    .nan_sent(st_nan_err),
    .gate_en(output_en)
  );

  // pass status from the slices
  logic [3:0] norm_done;
  logic [15:0] slice_nan;

  prawn_pass_status u_pass_status (
    .clk(clk),
    .rst_n(rst_spine_n),
    .norm_done(norm_done),
    .nan(slice_nan),
    .w_done(w_done),
    .norm_ready(norm_ready),
    .pass_done(st_pass_done),
    .pass_nan(st_pass_nan)
  );

  // slices, each behind its own stage of spine registers
  localparam int SLICE_SCAN_BASE = SPINE_CHAINS;

  assign scan_out[SPINE_CHAINS-1:0] = '0;

  // slice-facing signals, slice i in element i
  logic [3:0] slice_slice_rst_n;
  logic [3:0] slice_wake;
  logic [3:0] slice_bk_valid;
  logic [7:0] slice_bk_kind;
  logic [1023:0] slice_bk_data;
  logic [31:0] slice_bk_scale;
  logic [19:0] slice_bk_block;
  logic [3:0] slice_bk_second;
  logic [3:0] slice_bk_token_valid;
  logic [3:0] slice_bk_slot;
  logic [7:0] slice_bk_head;
  logic [3:0] slice_bk_tile_last;
  logic [3:0] slice_bk_pass_last;
  logic [3:0] slice_bv_valid;
  logic [3:0] slice_bv_pre;
  logic [511:0] slice_bv_data;
  logic [31:0] slice_bv_scale;
  logic [31:0] slice_bv_next_scale;
  logic [15:0] slice_bv_block;
  logic [15:0] slice_bv_token;
  logic [3:0] slice_bv_token_valid;
  logic [3:0] slice_bv_group;
  logic [3:0] slice_bv_tile_first;
  logic [3:0] slice_bv_tile_last;
  logic [3:0] slice_ql_valid;
  logic [3:0] slice_ql_kind;
  logic [1023:0] slice_ql_data;
  logic [31:0] slice_ql_scale;
  logic [7:0] slice_ql_head;
  logic [19:0] slice_ql_block;
  logic [3:0] slice_ql_slot;
  logic [3:0] slice_cfg_valid;
  logic [3:0] slice_cfg_write;
  logic [15:0] slice_cfg_addr;
  logic [127:0] slice_cfg_wdata;
  logic [3:0] slice_cfg_rvalid;
  logic [127:0] slice_cfg_rdata;
  logic [3:0] slice_ho_valid;
  logic [63:0] slice_ho_data;
  logic [3:0] slice_ho_ready;
  // slice busy is left out of STATUS.BUSY, which ends with the pass's last output beat
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_st_busy_slice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] slice_st_value_ready;
  logic [3:0] slice_st_norm_done;
  logic [15:0] slice_st_nan;

  for (genvar i = 0; i < 4; i++) begin : g_side
    localparam int HALF = i / 2;

    logic side_active;
    logic wake_request;

    // wake covers every phase that sends this slice a beat
    assign wake_request = t_phase || scheduler_busy || q_phase_slice[i] || quant_busy_slice[i] || w_phase_slice[i]
                       || split_bk_valid[i] || split_bv_valid[i] || split_ql_valid[i] || side_active;
    assign side_en[i] = !rst_spine_n || split_bk_valid[i] || split_bv_valid[i] || split_ql_valid[i] || side_active;

    prawn_icg u_gate_side (
      .clk(clk),
      .en(side_en[i]),
      .test_en(scan_en),
      .gclk(side_clk[i])
    );

    prawn_slice_port u_port (
      .clk(clk),
      .gclk(side_clk[i]),
      .rst_n(rst_spine_n),
      .rst_slice_n(rst_slice_n),
      .wake_request(wake_request),
      .split_bk_valid(split_bk_valid[i]),
      .split_bk_kind(split_bk_kind[2*HALF +: 2]),
      .split_bk_data(split_bk_data[256*HALF +: 256]),
      .split_bk_scale(split_bk_scale[8*HALF +: 8]),
      .split_bk_block(split_bk_block[5*HALF +: 5]),
      .split_bk_second(split_bk_second[HALF]),
      .split_bk_token_valid(split_bk_token_valid[HALF]),
      .split_bk_slot(split_bk_slot[HALF]),
      .split_bk_head(split_bk_head[2*HALF +: 2]),
      .split_bk_tile_last(split_bk_tile_last[HALF]),
      .split_bk_pass_last(split_bk_pass_last[HALF]),
      .split_bv_valid(split_bv_valid[i]),
      .split_bv_pre(split_bv_pre[HALF]),
      .split_bv_data(split_bv_data[128*HALF +: 128]),
      .split_bv_scale(split_bv_scale[8*HALF +: 8]),
      .split_bv_next_scale(split_bv_next_scale[8*HALF +: 8]),
      .split_bv_block(split_bv_block[4*HALF +: 4]),
      .split_bv_token(split_bv_token[4*HALF +: 4]),
      .split_bv_token_valid(split_bv_token_valid[HALF]),
      .split_bv_group(split_bv_group[HALF]),
      .split_bv_tile_first(split_bv_tile_first[HALF]),
      .split_bv_tile_last(split_bv_tile_last[HALF]),
      .split_ql_valid(split_ql_valid[i]),
      .split_ql_kind(split_ql_kind[HALF]),
      .split_ql_data(split_ql_data[256*HALF +: 256]),
      .split_ql_scale(split_ql_scale[8*HALF +: 8]),
      .split_ql_head(split_ql_head[2*HALF +: 2]),
      .split_ql_block(split_ql_block[5*HALF +: 5]),
      .split_ql_slot(split_ql_slot[HALF]),
      .win_valid(win_valid[i]),
      .win_write(win_write),
      .win_addr(win_addr),
      .win_wdata(win_wdata),
      .win_rvalid(win_rvalid[i]),
      .win_rdata(win_rdata[32*i +: 32]),
      .ho_valid_spine(ho_valid_spine[i]),
      .ho_data_spine(ho_data_spine[16*i +: 16]),
      .value_ready_spine(value_ready[i]),
      .norm_done_spine(norm_done[i]),
      .nan_spine(slice_nan[4*i +: 4]),
      .slice_rst_n(slice_slice_rst_n[i]),
      .wake(slice_wake[i]),
      .bk_valid(slice_bk_valid[i]),
      .bk_kind(slice_bk_kind[2*i +: 2]),
      .bk_data(slice_bk_data[256*i +: 256]),
      .bk_scale(slice_bk_scale[8*i +: 8]),
      .bk_block(slice_bk_block[5*i +: 5]),
      .bk_second(slice_bk_second[i]),
      .bk_token_valid(slice_bk_token_valid[i]),
      .bk_slot(slice_bk_slot[i]),
      .bk_head(slice_bk_head[2*i +: 2]),
      .bk_tile_last(slice_bk_tile_last[i]),
      .bk_pass_last(slice_bk_pass_last[i]),
      .bv_valid(slice_bv_valid[i]),
      .bv_pre(slice_bv_pre[i]),
      .bv_data(slice_bv_data[128*i +: 128]),
      .bv_scale(slice_bv_scale[8*i +: 8]),
      .bv_next_scale(slice_bv_next_scale[8*i +: 8]),
      .bv_block(slice_bv_block[4*i +: 4]),
      .bv_token(slice_bv_token[4*i +: 4]),
      .bv_token_valid(slice_bv_token_valid[i]),
      .bv_group(slice_bv_group[i]),
      .bv_tile_first(slice_bv_tile_first[i]),
      .bv_tile_last(slice_bv_tile_last[i]),
      .ql_valid(slice_ql_valid[i]),
      .ql_kind(slice_ql_kind[i]),
      .ql_data(slice_ql_data[256*i +: 256]),
      .ql_scale(slice_ql_scale[8*i +: 8]),
      .ql_head(slice_ql_head[2*i +: 2]),
      .ql_block(slice_ql_block[5*i +: 5]),
      .ql_slot(slice_ql_slot[i]),
      .cfg_valid(slice_cfg_valid[i]),
      .cfg_write(slice_cfg_write[i]),
      .cfg_addr(slice_cfg_addr[4*i +: 4]),
      .cfg_wdata(slice_cfg_wdata[32*i +: 32]),
      .cfg_rvalid(slice_cfg_rvalid[i]),
      .cfg_rdata(slice_cfg_rdata[32*i +: 32]),
      .ho_valid(slice_ho_valid[i]),
      .ho_data(slice_ho_data[16*i +: 16]),
      .ho_ready(slice_ho_ready[i]),
      .st_value_ready(slice_st_value_ready[i]),
      .st_norm_done(slice_st_norm_done[i]),
      .st_nan(slice_st_nan[4*i +: 4]),
      .active(side_active)
    );

  end

  prawn_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_slice_rst_n[0]),
    .wake(slice_wake[0]),
    .bk_valid(slice_bk_valid[0]),
    .bk_kind(slice_bk_kind[1:0]),
    .bk_data(slice_bk_data[255:0]),
    .bk_scale(slice_bk_scale[7:0]),
    .bk_block(slice_bk_block[4:0]),
    .bk_second(slice_bk_second[0]),
    .bk_token_valid(slice_bk_token_valid[0]),
    .bk_slot(slice_bk_slot[0]),
    .bk_head(slice_bk_head[1:0]),
    .bk_tile_last(slice_bk_tile_last[0]),
    .bk_pass_last(slice_bk_pass_last[0]),
    .bv_valid(slice_bv_valid[0]),
    .bv_pre(slice_bv_pre[0]),
    .bv_data(slice_bv_data[127:0]),
    .bv_scale(slice_bv_scale[7:0]),
    .bv_next_scale(slice_bv_next_scale[7:0]),
    .bv_block(slice_bv_block[3:0]),
    .bv_token(slice_bv_token[3:0]),
    .bv_token_valid(slice_bv_token_valid[0]),
    .bv_group(slice_bv_group[0]),
    .bv_tile_first(slice_bv_tile_first[0]),
    .bv_tile_last(slice_bv_tile_last[0]),
    .ql_valid(slice_ql_valid[0]),
    .ql_kind(slice_ql_kind[0]),
    .ql_data(slice_ql_data[255:0]),
    .ql_scale(slice_ql_scale[7:0]),
    .ql_head(slice_ql_head[1:0]),
    .ql_block(slice_ql_block[4:0]),
    .ql_slot(slice_ql_slot[0]),
    .cfg_valid(slice_cfg_valid[0]),
    .cfg_write(slice_cfg_write[0]),
    .cfg_addr(slice_cfg_addr[3:0]),
    .cfg_wdata(slice_cfg_wdata[31:0]),
    .cfg_rvalid(slice_cfg_rvalid[0]),
    .cfg_rdata(slice_cfg_rdata[31:0]),
    .ho_valid(slice_ho_valid[0]),
    .ho_data(slice_ho_data[15:0]),
    .ho_ready(slice_ho_ready[0]),
    .st_busy(slice_st_busy_slice[0]),
    .st_value_ready(slice_st_value_ready[0]),
    .st_norm_done(slice_st_norm_done[0]),
    .st_nan(slice_st_nan[3:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  prawn_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_slice_rst_n[1]),
    .wake(slice_wake[1]),
    .bk_valid(slice_bk_valid[1]),
    .bk_kind(slice_bk_kind[3:2]),
    .bk_data(slice_bk_data[511:256]),
    .bk_scale(slice_bk_scale[15:8]),
    .bk_block(slice_bk_block[9:5]),
    .bk_second(slice_bk_second[1]),
    .bk_token_valid(slice_bk_token_valid[1]),
    .bk_slot(slice_bk_slot[1]),
    .bk_head(slice_bk_head[3:2]),
    .bk_tile_last(slice_bk_tile_last[1]),
    .bk_pass_last(slice_bk_pass_last[1]),
    .bv_valid(slice_bv_valid[1]),
    .bv_pre(slice_bv_pre[1]),
    .bv_data(slice_bv_data[255:128]),
    .bv_scale(slice_bv_scale[15:8]),
    .bv_next_scale(slice_bv_next_scale[15:8]),
    .bv_block(slice_bv_block[7:4]),
    .bv_token(slice_bv_token[7:4]),
    .bv_token_valid(slice_bv_token_valid[1]),
    .bv_group(slice_bv_group[1]),
    .bv_tile_first(slice_bv_tile_first[1]),
    .bv_tile_last(slice_bv_tile_last[1]),
    .ql_valid(slice_ql_valid[1]),
    .ql_kind(slice_ql_kind[1]),
    .ql_data(slice_ql_data[511:256]),
    .ql_scale(slice_ql_scale[15:8]),
    .ql_head(slice_ql_head[3:2]),
    .ql_block(slice_ql_block[9:5]),
    .ql_slot(slice_ql_slot[1]),
    .cfg_valid(slice_cfg_valid[1]),
    .cfg_write(slice_cfg_write[1]),
    .cfg_addr(slice_cfg_addr[7:4]),
    .cfg_wdata(slice_cfg_wdata[63:32]),
    .cfg_rvalid(slice_cfg_rvalid[1]),
    .cfg_rdata(slice_cfg_rdata[63:32]),
    .ho_valid(slice_ho_valid[1]),
    .ho_data(slice_ho_data[31:16]),
    .ho_ready(slice_ho_ready[1]),
    .st_busy(slice_st_busy_slice[1]),
    .st_value_ready(slice_st_value_ready[1]),
    .st_norm_done(slice_st_norm_done[1]),
    .st_nan(slice_st_nan[7:4]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  prawn_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_slice_rst_n[2]),
    .wake(slice_wake[2]),
    .bk_valid(slice_bk_valid[2]),
    .bk_kind(slice_bk_kind[5:4]),
    .bk_data(slice_bk_data[767:512]),
    .bk_scale(slice_bk_scale[23:16]),
    .bk_block(slice_bk_block[14:10]),
    .bk_second(slice_bk_second[2]),
    .bk_token_valid(slice_bk_token_valid[2]),
    .bk_slot(slice_bk_slot[2]),
    .bk_head(slice_bk_head[5:4]),
    .bk_tile_last(slice_bk_tile_last[2]),
    .bk_pass_last(slice_bk_pass_last[2]),
    .bv_valid(slice_bv_valid[2]),
    .bv_pre(slice_bv_pre[2]),
    .bv_data(slice_bv_data[383:256]),
    .bv_scale(slice_bv_scale[23:16]),
    .bv_next_scale(slice_bv_next_scale[23:16]),
    .bv_block(slice_bv_block[11:8]),
    .bv_token(slice_bv_token[11:8]),
    .bv_token_valid(slice_bv_token_valid[2]),
    .bv_group(slice_bv_group[2]),
    .bv_tile_first(slice_bv_tile_first[2]),
    .bv_tile_last(slice_bv_tile_last[2]),
    .ql_valid(slice_ql_valid[2]),
    .ql_kind(slice_ql_kind[2]),
    .ql_data(slice_ql_data[767:512]),
    .ql_scale(slice_ql_scale[23:16]),
    .ql_head(slice_ql_head[5:4]),
    .ql_block(slice_ql_block[14:10]),
    .ql_slot(slice_ql_slot[2]),
    .cfg_valid(slice_cfg_valid[2]),
    .cfg_write(slice_cfg_write[2]),
    .cfg_addr(slice_cfg_addr[11:8]),
    .cfg_wdata(slice_cfg_wdata[95:64]),
    .cfg_rvalid(slice_cfg_rvalid[2]),
    .cfg_rdata(slice_cfg_rdata[95:64]),
    .ho_valid(slice_ho_valid[2]),
    .ho_data(slice_ho_data[47:32]),
    .ho_ready(slice_ho_ready[2]),
    .st_busy(slice_st_busy_slice[2]),
    .st_value_ready(slice_st_value_ready[2]),
    .st_norm_done(slice_st_norm_done[2]),
    .st_nan(slice_st_nan[11:8]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  prawn_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_slice_rst_n[3]),
    .wake(slice_wake[3]),
    .bk_valid(slice_bk_valid[3]),
    .bk_kind(slice_bk_kind[7:6]),
    .bk_data(slice_bk_data[1023:768]),
    .bk_scale(slice_bk_scale[31:24]),
    .bk_block(slice_bk_block[19:15]),
    .bk_second(slice_bk_second[3]),
    .bk_token_valid(slice_bk_token_valid[3]),
    .bk_slot(slice_bk_slot[3]),
    .bk_head(slice_bk_head[7:6]),
    .bk_tile_last(slice_bk_tile_last[3]),
    .bk_pass_last(slice_bk_pass_last[3]),
    .bv_valid(slice_bv_valid[3]),
    .bv_pre(slice_bv_pre[3]),
    .bv_data(slice_bv_data[511:384]),
    .bv_scale(slice_bv_scale[31:24]),
    .bv_next_scale(slice_bv_next_scale[31:24]),
    .bv_block(slice_bv_block[15:12]),
    .bv_token(slice_bv_token[15:12]),
    .bv_token_valid(slice_bv_token_valid[3]),
    .bv_group(slice_bv_group[3]),
    .bv_tile_first(slice_bv_tile_first[3]),
    .bv_tile_last(slice_bv_tile_last[3]),
    .ql_valid(slice_ql_valid[3]),
    .ql_kind(slice_ql_kind[3]),
    .ql_data(slice_ql_data[1023:768]),
    .ql_scale(slice_ql_scale[31:24]),
    .ql_head(slice_ql_head[7:6]),
    .ql_block(slice_ql_block[19:15]),
    .ql_slot(slice_ql_slot[3]),
    .cfg_valid(slice_cfg_valid[3]),
    .cfg_write(slice_cfg_write[3]),
    .cfg_addr(slice_cfg_addr[15:12]),
    .cfg_wdata(slice_cfg_wdata[127:96]),
    .cfg_rvalid(slice_cfg_rvalid[3]),
    .cfg_rdata(slice_cfg_rdata[127:96]),
    .ho_valid(slice_ho_valid[3]),
    .ho_data(slice_ho_data[63:48]),
    .ho_ready(slice_ho_ready[3]),
    .st_busy(slice_st_busy_slice[3]),
    .st_value_ready(slice_st_value_ready[3]),
    .st_norm_done(slice_st_norm_done[3]),
    .st_nan(slice_st_nan[15:12]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 3*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
