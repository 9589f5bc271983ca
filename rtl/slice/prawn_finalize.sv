module prawn_finalize (
  input clk,
  input rst_n,

  input start,
  input [127:0] l_value,

  output [7:0] bank_ren,
  output [6:0] bank_raddr,
  input [8*64-1:0] bank_rdata,

  output nl_valid,
  output [1:0] nl_head,
  output [3:0] nl_block,
  output [255:0] nl_data,
  output [7:0] nl_scale,
  output nl_invalid,
  input nl_ready,

  output [3:0] overflow,
  output done,
  output busy
);

  typedef enum logic [1:0] {
    IDLE,
    RECIPROCAL,
    STREAM,
    DRAIN
  } state_t;

  state_t state;

  // r = rne(1 / l), one head after another
  logic [1:0] recip_head;
  logic recip_start;
  logic recip_done;
  logic [31:0] recip_value;
  logic recip_ovf;
  logic [31:0] reciprocal [4];

  assign recip_start = ((state == IDLE) && start) || ((state == RECIPROCAL) && recip_done && (recip_head != 2'd3));

  logic [1:0] recip_next;

  assign recip_next = (state == IDLE) ? 2'd0 : recip_head + 2'd1;

  prawn_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(recip_start),
    .l(l_value[32*recip_next +: 32]),
    .done(recip_done),
    .r(recip_value),
    .ovf(recip_ovf)
  );

  always_ff @(posedge clk) begin
    if (recip_start) begin
      recip_head <= recip_next;
    end
    if ((state == RECIPROCAL) && recip_done) begin
      reciprocal[recip_head] <= recip_value;
    end
  end

  // o = mul(acc, r), one element a cycle: each word is read once, with its even
  // element, and the odd one follows. block 64 is a flush of fill elements
  // that pushes block 63 out of the quantizer
  logic [6:0] block;
  logic [4:0] element;
  logic issue;
  logic issue_fill;
  logic hold_last;
  logic out_valid;

  // the element that completes the quantizer's held block waits until the
  // output register is free, because that push delivers the held block
  assign hold_last = (element == 5'd31) && out_valid;
  assign issue = (state == STREAM) && !hold_last;
  assign issue_fill = block[6];
  assign bank_ren = (issue && !issue_fill && !element[0]) ? (8'd1 << element[3:1]) : 8'd0;
  assign bank_raddr = {block[5:0], element[4]};

  // element tags: read, operand, then the multiplier's three stages
  localparam int DEPTH = 5;

  logic [DEPTH:1] tag_valid;
  logic [DEPTH:1] tag_fill;
  logic [2:1] tag_odd;
  logic [1:0] tag_head [1:DEPTH];
  logic [2:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_fill <= {tag_fill[DEPTH-1:1], issue_fill};
    tag_odd <= {tag_odd[1], element[0]};
    tag_head[1] <= block[5:4];
    for (int i = 2; i <= DEPTH; i++) begin
      tag_head[i] <= tag_head[i-1];
    end
    read_bank <= element[3:1];
  end

  // the read word and the operand are registered in front of the multiplier
  logic [63:0] read_word;
  logic [31:0] operand;
  logic [31:0] head_reciprocal;

  always_ff @(posedge clk) begin
    if (tag_valid[1] && !tag_fill[1] && !tag_odd[1]) begin
      read_word <= bank_rdata[64*read_bank +: 64];
    end
    if (tag_valid[2]) begin
      operand <= tag_fill[2] ? 32'd0 : tag_odd[2] ? read_word[63:32] : read_word[31:0];
      head_reciprocal <= reciprocal[tag_head[2]];
    end
  end

  logic [31:0] product;
  logic product_ovf;

  prawn_fp32_mul #(.STAGES(3)) u_mul (
    .clk(clk),
    .a(operand),
    .b(head_reciprocal),
    .y(product),
    .ovf(product_ovf)
  );

  logic product_valid;
  logic product_fill;
  logic [1:0] product_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tag_valid[DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    product_fill <= tag_fill[DEPTH];
    product_head <= tag_head[DEPTH];
  end

  // block quantizer and the output register towards the query store
  logic quant_done;
  logic [7:0] quant_scale;
  logic [255:0] quant_values;
  logic quant_invalid;
  logic [5:0] out_block;
  logic [5:0] next_out_block;
  logic [255:0] out_data;
  logic [7:0] out_scale;
  logic out_invalid;

  prawn_fp32_quant u_quant (
    .clk(clk),
    .rst_n(rst_n),
    .push(product_valid),
    .fill(product_fill),
    .element(product),
    .done(quant_done),
    .scale(quant_scale),
    .values(quant_values),
    .invalid(quant_invalid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (quant_done) begin
      out_valid <= 1'b1;
    end else if (nl_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (quant_done) begin
      out_block <= next_out_block;
      out_data <= quant_values;
      out_scale <= quant_scale;
      out_invalid <= quant_invalid;
    end
  end

  assign nl_valid = out_valid;
  assign nl_head = out_block[5:4];
  assign nl_block = out_block[3:0];
  assign nl_data = out_data;
  assign nl_scale = out_scale;
  assign nl_invalid = out_invalid;

  // sequence
  logic finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      block <= '0;
      element <= '0;
      next_out_block <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (quant_done) begin
        next_out_block <= next_out_block + 6'd1;
      end
      if (issue) begin
        element <= element + 5'd1;
        if (element == 5'd31) begin
          block <= block + 7'd1;
        end
      end
      case (state)
        IDLE: begin
          block <= '0;
          element <= '0;
          next_out_block <= '0;
          if (start) begin
            state <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          if (recip_done && (recip_head == 2'd3)) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (issue && issue_fill && (element == 5'd31)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (out_valid && nl_ready && (out_block == 6'd63) && (tag_valid == '0) && !product_valid) begin
            finished <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // overflow of r or of o, and blocks that quantize as invalid
  logic [3:0] overflow_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_flags <= '0;
    end else begin
      overflow_flags <= '0;
      if ((state == RECIPROCAL) && recip_done && recip_ovf) begin
        overflow_flags[recip_head] <= 1'b1;
      end
      if (product_valid && !product_fill && product_ovf) begin
        overflow_flags[product_head] <= 1'b1;
      end
      if (quant_done && quant_invalid) begin
        overflow_flags[next_out_block[5:4]] <= 1'b1;
      end
    end
  end

  assign overflow = overflow_flags;
  assign done = finished;
  assign busy = (state != IDLE) || out_valid;

endmodule
