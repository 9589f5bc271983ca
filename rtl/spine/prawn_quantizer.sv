module prawn_quantizer (
  input gclk,
  input rst_n,

  input in_valid,
  input in_start,
  input [255:0] in_data,
  input [3:0] in_head,
  input [4:0] in_block,
  input in_half,
  input in_slot,

  output logic ql_valid,
  output logic ql_kind,
  output logic [255:0] ql_data,
  output logic [7:0] ql_scale,
  output logic [3:0] ql_head,
  output logic [4:0] ql_block,
  output logic ql_slot,

  output logic [3:0] busy_slice,
  output logic active
);

  // input register
  logic a_valid;
  logic a_start;
  logic [255:0] a_data;
  logic [3:0] a_head;
  logic [4:0] a_block;
  logic a_half;
  logic a_slot;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      a_start <= in_start;
      a_data <= in_data;
      a_head <= in_head;
      a_block <= in_block;
      a_half <= in_half;
      a_slot <= in_slot;
    end
  end

  // exponent maximum in groups of four
  logic [7:0] a_group_max [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      a_group_max[g] = max4(a_data[64*g+14 -: 8], a_data[64*g+30 -: 8], a_data[64*g+46 -: 8], a_data[64*g+62 -: 8]);
    end
  end

  logic b_valid;
  logic b_start;
  logic [255:0] b_data;
  logic [3:0] b_head;
  logic [4:0] b_block;
  logic b_half;
  logic b_slot;
  logic [7:0] b_group_max [4];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (a_valid) begin
      b_start <= a_start;
      b_data <= a_data;
      b_head <= a_head;
      b_block <= a_block;
      b_half <= a_half;
      b_slot <= a_slot;
      b_group_max <= a_group_max;
    end
  end

  // block maximum, with the first half held until the second arrives
  logic [7:0] b_beat_max;
  logic [7:0] b_block_max;
  logic [255:0] first_data;
  logic [7:0] first_max;
  logic [7:0] first_base;
  logic [7:0] b_block_base;

  assign b_beat_max = max4(b_group_max[0], b_group_max[1], b_group_max[2], b_group_max[3]);
  assign b_block_max = (first_max > b_beat_max) ? first_max : b_beat_max;

  // max(emax, 6) is formed beside emax, from the first half's own max(e, 6),
  // to keep the compare with 6 off the shift path
  assign b_block_base = (first_base > b_beat_max) ? first_base : b_beat_max;

  always_ff @(posedge gclk) begin
    if (b_valid && !b_start && !b_half) begin
      first_data <= b_data;
      first_max <= b_beat_max;
      first_base <= (b_beat_max > 8'd6) ? b_beat_max : 8'd6;
    end
  end

  logic c_valid;
  logic c_start;
  logic [511:0] c_data;
  logic [7:0] c_emax;
  logic [7:0] c_base;
  logic [3:0] c_head;
  logic [4:0] c_block;
  logic c_slot;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid && (b_start || b_half);
    end
  end

  always_ff @(posedge gclk) begin
    if (b_valid && (b_start || b_half)) begin
      c_start <= b_start;
      c_data <= {b_data, first_data};
      c_emax <= b_block_max;
      c_base <= b_block_base;
      c_head <= b_head;
      c_block <= b_block;
      c_slot <= b_slot;
    end
  end

  // scale and shift of each element
  // The shift is s + 7 - e, written as max(emax, 6) + 1 - e, and at least 9
  // clears the element, so it is clamped to 9.
  logic [7:0] c_scale;
  logic c_special;
  logic [3:0] c_shift [32];
  logic [7:0] c_significand [32];
  logic [31:0] c_zero;
  logic [31:0] c_sign;

  assign c_special = c_emax == 8'hFF;
  assign c_scale = c_special ? 8'hFF : c_base - 8'd6;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] exponent;
      logic [8:0] distance;
      exponent = c_data[16*i+14 -: 8];
      distance = {1'b0, c_base} + 9'd1 - {1'b0, exponent};
      c_shift[i] = (distance > 9'd9) ? 4'd9 : distance[3:0];
      c_significand[i] = {1'b1, c_data[16*i+6 -: 7]};
      c_zero[i] = (exponent == 8'd0) || c_special;
      c_sign[i] = c_data[16*i+15];
    end
  end

  logic d_valid;
  logic d_start;
  logic [7:0] d_scale;
  logic [3:0] d_head;
  logic [4:0] d_block;
  logic d_slot;
  logic [3:0] d_shift [32];
  logic [7:0] d_significand [32];
  logic [31:0] d_zero;
  logic [31:0] d_sign;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (c_valid) begin
      d_start <= c_start;
      d_scale <= c_start ? 8'd0 : c_scale;
      d_head <= c_head;
      d_block <= c_block;
      d_slot <= c_slot;
      d_shift <= c_shift;
      d_significand <= c_significand;
      d_zero <= c_zero;
      d_sign <= c_sign;
    end
  end

  // shift and round
  // The shift is at least 1, so the truncated magnitude is at most 127 and
  // only 127 rounded up saturates.
  logic [6:0] d_truncated [32];
  logic [31:0] d_round_up;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [14:0] shifted;
      shifted = 15'({d_significand[i], 8'b0} >> d_shift[i]);
      d_truncated[i] = shifted[14:8];
      d_round_up[i] = shifted[7] && ((shifted[6:0] != 7'd0) || shifted[8]);
    end
  end

  logic e_valid;
  logic e_start;
  logic [7:0] e_scale;
  logic [3:0] e_head;
  logic [4:0] e_block;
  logic e_slot;
  logic [6:0] e_truncated [32];
  logic [31:0] e_round_up;
  logic [31:0] e_zero;
  logic [31:0] e_sign;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (d_valid) begin
      e_start <= d_start;
      e_scale <= d_scale;
      e_head <= d_head;
      e_block <= d_block;
      e_slot <= d_slot;
      e_truncated <= d_truncated;
      e_round_up <= d_round_up;
      for (int i = 0; i < 32; i++) begin
        e_zero[i] <= d_zero[i] || d_start;
      end
      e_sign <= d_sign;
    end
  end

  // saturate and apply the sign
  // The sign and the rounding share one incrementer, since -(m + r) = ~m + (1 - r).
  logic [255:0] e_values;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] signed_value;
      signed_value = ({1'b0, e_truncated[i]} ^ {8{e_sign[i]}}) + {7'b0, e_round_up[i] ^ e_sign[i]};
      if (e_zero[i]) begin
        e_values[8*i +: 8] = 8'd0;
      end else if (e_round_up[i] && e_truncated[i] == 7'd127) begin
        e_values[8*i +: 8] = e_sign[i] ? 8'h81 : 8'h7F;
      end else begin
        e_values[8*i +: 8] = signed_value;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ql_valid <= 1'b0;
    end else begin
      ql_valid <= e_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (e_valid) begin
      ql_kind <= e_start;
      ql_data <= e_values;
      ql_scale <= e_scale;
      ql_head <= e_head;
      ql_block <= e_block;
      ql_slot <= e_slot;
    end
  end

  // occupancy for wake and the clock gate
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      busy_slice[i] = (a_valid && (a_head[3:2] == i[1:0]))
                   || (b_valid && (b_head[3:2] == i[1:0]))
                   || (c_valid && (c_head[3:2] == i[1:0]))
                   || (d_valid && (d_head[3:2] == i[1:0]))
                   || (e_valid && (e_head[3:2] == i[1:0]))
                   || (ql_valid && (ql_head[3:2] == i[1:0]));
    end
  end

  assign active = a_valid || b_valid || c_valid || d_valid || e_valid || ql_valid;

  function automatic logic [7:0] max4(input logic [7:0] w, input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
    logic [7:0] wx;
    logic [7:0] yz;
    wx = (w > x) ? w : x;
    yz = (y > z) ? y : z;
    return (wx > yz) ? wx : yz;
  endfunction

endmodule
