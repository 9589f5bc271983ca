module prawn_exp2 (
  input clk,
  input [31:0] x,
  output [15:0] pm,
  output signed [5:0] xi,
  output zero
);

  // stage 1: |F| = ceil(|x| x 4096) for x at most zero
  logic x_is_zero;
  logic x_special;
  logic [23:0] significand;
  logic [8:0] right_shift;
  logic [23:0] truncated;
  logic [23:0] dropped_mask;
  logic inexact;
  logic [18:0] magnitude;
  logic out_of_range;

  assign x_is_zero = x[30:23] == 8'd0;
  assign x_special = x[30:23] == 8'hFF;
  assign significand = {1'b1, x[22:0]};
  assign right_shift = 9'd138 - {1'b0, x[30:23]};
  assign truncated = (right_shift > 9'd23) ? 24'd0 : significand >> right_shift[4:0];
  assign dropped_mask = (right_shift > 9'd23) ? 24'hFFFFFF : ~(24'hFFFFFF << right_shift[4:0]);
  assign inexact = (significand & dropped_mask) != 24'd0;
  assign magnitude = {1'b0, truncated[17:0]} + {18'd0, inexact};

  // exponents of 138 and up, or any magnitude past 2^17, fall below the range.
  // a positive x never occurs on a head that is still valid, and gives p = 0
  assign out_of_range = !x[31] || x_special || (x[30:23] >= 8'd138) || (truncated[23:18] != 6'd0) || (magnitude > 19'd131072);

  logic zero_1;
  logic [17:0] magnitude_1;

  always_ff @(posedge clk) begin
    zero_1 <= !x_is_zero && out_of_range;
    magnitude_1 <= x_is_zero ? 18'd0 : magnitude[17:0];
  end

  // stage 2: xi, fraction and table lookup
  logic [17:0] floor_f;
  logic [5:0] index;
  logic [15:0] table_low;
  logic [9:0] table_step;

  assign floor_f = 18'd0 - magnitude_1;
  assign index = floor_f[11:6];

  // T[i] = floor(32768 x 2^(i/64) + 0.5) and the step T[i+1] - T[i], with T[64] = 65536
  always_comb begin
    case (index)
      6'd0: begin
        table_low = 16'd32768;
        table_step = 10'd357;
      end
      6'd1: begin
        table_low = 16'd33125;
        table_step = 10'd361;
      end
      6'd2: begin
        table_low = 16'd33486;
        table_step = 10'd364;
      end
      6'd3: begin
        table_low = 16'd33850;
        table_step = 10'd369;
      end
      6'd4: begin
        table_low = 16'd34219;
        table_step = 10'd372;
      end
      6'd5: begin
        table_low = 16'd34591;
        table_step = 10'd377;
      end
      6'd6: begin
        table_low = 16'd34968;
        table_step = 10'd381;
      end
      6'd7: begin
        table_low = 16'd35349;
        table_step = 10'd385;
      end
      6'd8: begin
        table_low = 16'd35734;
        table_step = 10'd389;
      end
      6'd9: begin
        table_low = 16'd36123;
        table_step = 10'd393;
      end
      6'd10: begin
        table_low = 16'd36516;
        table_step = 10'd398;
      end
      6'd11: begin
        table_low = 16'd36914;
        table_step = 10'd402;
      end
      6'd12: begin
        table_low = 16'd37316;
        table_step = 10'd406;
      end
      6'd13: begin
        table_low = 16'd37722;
        table_step = 10'd411;
      end
      6'd14: begin
        table_low = 16'd38133;
        table_step = 10'd415;
      end
      6'd15: begin
        table_low = 16'd38548;
        table_step = 10'd420;
      end
      6'd16: begin
        table_low = 16'd38968;
        table_step = 10'd424;
      end
      6'd17: begin
        table_low = 16'd39392;
        table_step = 10'd429;
      end
      6'd18: begin
        table_low = 16'd39821;
        table_step = 10'd434;
      end
      6'd19: begin
        table_low = 16'd40255;
        table_step = 10'd438;
      end
      6'd20: begin
        table_low = 16'd40693;
        table_step = 10'd443;
      end
      6'd21: begin
        table_low = 16'd41136;
        table_step = 10'd448;
      end
      6'd22: begin
        table_low = 16'd41584;
        table_step = 10'd453;
      end
      6'd23: begin
        table_low = 16'd42037;
        table_step = 10'd458;
      end
      6'd24: begin
        table_low = 16'd42495;
        table_step = 10'd463;
      end
      6'd25: begin
        table_low = 16'd42958;
        table_step = 10'd467;
      end
      6'd26: begin
        table_low = 16'd43425;
        table_step = 10'd473;
      end
      6'd27: begin
        table_low = 16'd43898;
        table_step = 10'd478;
      end
      6'd28: begin
        table_low = 16'd44376;
        table_step = 10'd483;
      end
      6'd29: begin
        table_low = 16'd44859;
        table_step = 10'd489;
      end
      6'd30: begin
        table_low = 16'd45348;
        table_step = 10'd494;
      end
      6'd31: begin
        table_low = 16'd45842;
        table_step = 10'd499;
      end
      6'd32: begin
        table_low = 16'd46341;
        table_step = 10'd505;
      end
      6'd33: begin
        table_low = 16'd46846;
        table_step = 10'd510;
      end
      6'd34: begin
        table_low = 16'd47356;
        table_step = 10'd515;
      end
      6'd35: begin
        table_low = 16'd47871;
        table_step = 10'd522;
      end
      6'd36: begin
        table_low = 16'd48393;
        table_step = 10'd527;
      end
      6'd37: begin
        table_low = 16'd48920;
        table_step = 10'd532;
      end
      6'd38: begin
        table_low = 16'd49452;
        table_step = 10'd539;
      end
      6'd39: begin
        table_low = 16'd49991;
        table_step = 10'd544;
      end
      6'd40: begin
        table_low = 16'd50535;
        table_step = 10'd550;
      end
      6'd41: begin
        table_low = 16'd51085;
        table_step = 10'd557;
      end
      6'd42: begin
        table_low = 16'd51642;
        table_step = 10'd562;
      end
      6'd43: begin
        table_low = 16'd52204;
        table_step = 10'd569;
      end
      6'd44: begin
        table_low = 16'd52773;
        table_step = 10'd574;
      end
      6'd45: begin
        table_low = 16'd53347;
        table_step = 10'd581;
      end
      6'd46: begin
        table_low = 16'd53928;
        table_step = 10'd587;
      end
      6'd47: begin
        table_low = 16'd54515;
        table_step = 10'd594;
      end
      6'd48: begin
        table_low = 16'd55109;
        table_step = 10'd600;
      end
      6'd49: begin
        table_low = 16'd55709;
        table_step = 10'd607;
      end
      6'd50: begin
        table_low = 16'd56316;
        table_step = 10'd613;
      end
      6'd51: begin
        table_low = 16'd56929;
        table_step = 10'd620;
      end
      6'd52: begin
        table_low = 16'd57549;
        table_step = 10'd627;
      end
      6'd53: begin
        table_low = 16'd58176;
        table_step = 10'd633;
      end
      6'd54: begin
        table_low = 16'd58809;
        table_step = 10'd640;
      end
      6'd55: begin
        table_low = 16'd59449;
        table_step = 10'd648;
      end
      6'd56: begin
        table_low = 16'd60097;
        table_step = 10'd654;
      end
      6'd57: begin
        table_low = 16'd60751;
        table_step = 10'd662;
      end
      6'd58: begin
        table_low = 16'd61413;
        table_step = 10'd668;
      end
      6'd59: begin
        table_low = 16'd62081;
        table_step = 10'd676;
      end
      6'd60: begin
        table_low = 16'd62757;
        table_step = 10'd684;
      end
      6'd61: begin
        table_low = 16'd63441;
        table_step = 10'd691;
      end
      6'd62: begin
        table_low = 16'd64132;
        table_step = 10'd698;
      end
      6'd63: begin
        table_low = 16'd64830;
        table_step = 10'd706;
      end
      default: begin
        table_low = 16'd0;
        table_step = 10'd0;
      end
    endcase
  end

  logic zero_2;
  logic signed [5:0] xi_2;
  logic [5:0] fine_2;
  logic [15:0] low_2;
  logic [9:0] step_2;

  always_ff @(posedge clk) begin
    zero_2 <= zero_1;
    xi_2 <= floor_f[17:12];
    fine_2 <= floor_f[5:0];
    low_2 <= table_low;
    step_2 <= table_step;
  end

  // stages 3 and 4: linear interpolation, product then sum
  logic [9:0] product_3;
  logic [15:0] low_3;
  logic signed [5:0] xi_3;
  logic zero_3;

  always_ff @(posedge clk) begin
    product_3 <= 10'(({6'd0, step_2} * {10'd0, fine_2}) >> 6);
    low_3 <= low_2;
    xi_3 <= xi_2;
    zero_3 <= zero_2;
  end

  logic [15:0] pm_4;
  logic signed [5:0] xi_4;
  logic zero_4;

  always_ff @(posedge clk) begin
    pm_4 <= low_3 + {6'd0, product_3};
    xi_4 <= xi_3;
    zero_4 <= zero_3;
  end

  assign pm = pm_4;
  assign xi = xi_4;
  assign zero = zero_4;

endmodule
