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

  typedef enum logic [2:0] {
    IDLE,
    RECIPROCAL,
    READ,
    COLLECT,
    LAUNCH,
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

  // o = mul(acc, r), one word of two elements a cycle
  logic [5:0] block;
  logic [3:0] word;
  logic [4:0] collected;
  logic issue;

  assign issue = state == READ;
  assign bank_ren = issue ? (8'd1 << word[2:0]) : 8'd0;
  assign bank_raddr = {block, word[3]};

  // the word and r are registered in front of the multipliers
  logic issue_1;
  logic issue_2;
  logic [2:0] bank_1;
  logic [63:0] read_word;
  logic [31:0] head_reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_1 <= 1'b0;
      issue_2 <= 1'b0;
    end else begin
      issue_1 <= issue;
      issue_2 <= issue_1;
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= word[2:0];
    read_word <= bank_rdata[64*bank_1 +: 64];
    head_reciprocal <= reciprocal[block[5:4]];
  end

  logic [31:0] product_low;
  logic [31:0] product_high;
  logic ovf_low;
  logic ovf_high;

  prawn_fp32_mul #(.STAGES(3)) u_mul_low (
    .clk(clk),
    .a(read_word[31:0]),
    .b(head_reciprocal),
    .y(product_low),
    .ovf(ovf_low)
  );

  prawn_fp32_mul #(.STAGES(3)) u_mul_high (
    .clk(clk),
    .a(read_word[63:32]),
    .b(head_reciprocal),
    .y(product_high),
    .ovf(ovf_high)
  );

  logic [3:1] product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[2:1], issue_2};
    end
  end

  // block buffer, element 2w and 2w+1 of word w end in bits [64w +: 64]
  logic [1023:0] buffer;

  always_ff @(posedge clk) begin
    if (product_valid[3]) begin
      buffer <= {product_high, product_low, buffer[1023:64]};
    end
  end

  // block quantizer and the output register towards the query store; the
  // buffer holds the block for the quantizer's four cycles, because the next
  // block's first product arrives six cycles after the launch
  logic launch;
  logic [3:1] launch_valid;
  logic [5:0] launch_block [3:1];
  logic [7:0] quant_scale;
  logic [255:0] quant_values;
  logic quant_invalid;
  logic out_valid;
  logic [5:0] out_block;
  logic [255:0] out_data;
  logic [7:0] out_scale;
  logic out_invalid;
  logic out_last;

  assign launch = (state == LAUNCH) && !out_valid && (launch_valid == 3'd0);

  prawn_fp32_quant u_quant (
    .clk(clk),
    .block(buffer),
    .scale(quant_scale),
    .values(quant_values),
    .invalid(quant_invalid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      launch_valid <= {launch_valid[2:1], launch};
      if (launch_valid[3]) begin
        out_valid <= 1'b1;
      end else if (nl_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_block[1] <= block;
    launch_block[2] <= launch_block[1];
    launch_block[3] <= launch_block[2];
    if (launch_valid[3]) begin
      out_block <= launch_block[3];
      out_data <= quant_values;
      out_scale <= quant_scale;
      out_invalid <= quant_invalid;
      out_last <= launch_block[3] == 6'd63;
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
      word <= '0;
      collected <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (product_valid[3]) begin
        collected <= collected + 5'd1;
      end
      case (state)
        IDLE: begin
          block <= '0;
          word <= '0;
          collected <= '0;
          if (start) begin
            state <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          if (recip_done && (recip_head == 2'd3)) begin
            state <= READ;
          end
        end
        READ: begin
          word <= word + 4'd1;
          if (word == 4'd15) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (collected == 5'd16) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (launch) begin
            collected <= '0;
            block <= block + 6'd1;
            state <= (block == 6'd63) ? DRAIN : READ;
          end
        end
        DRAIN: begin
          if (out_valid && nl_ready && out_last) begin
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
      if (product_valid[3] && (ovf_low || ovf_high)) begin
        overflow_flags[block[5:4]] <= 1'b1;
      end
      if (launch_valid[3] && quant_invalid) begin
        overflow_flags[launch_block[3][5:4]] <= 1'b1;
      end
    end
  end

  assign overflow = overflow_flags;
  assign done = finished;
  assign busy = (state != IDLE) || out_valid;

endmodule
