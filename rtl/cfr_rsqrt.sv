// Reciprocal square root of a magnitude squared m2 (u2.30, m2 >= 1), in ten
// register stages from phase A to phase B. We normalize m2 by an even shift
// sh, look up a seed y0 by the top six bits and take one Newton step,
// r = y0 (3 - m y0^2) / 2, so that 1/|x| = r 2^(sh/2 - 17). Both products
// are cut into three-bit slices, which are added in pairs and then in full.
module cfr_rsqrt (
  input  logic        phase_a_clk,
  input  logic        phase_b_clk,
  input  logic [31:0] magnitude,
  output logic [17:0] root,
  output logic [3:0]  half_shift
);

  logic [31:0] shifted;
  logic [18:0] norm_top;
  logic [3:0]  half_next;

  logic [18:0] norm;
  logic [3:0]  half [5];
  logic [5:0]  index;
  logic [15:0] seed;
  logic [17:0] seed_square;
  logic [18:0] norm_rounded;

  logic [15:0] y0 [3];
  logic [17:0] ysq;
  logic [17:0] u;
  logic [20:0] u_ysq_part [6];
  logic [23:0] u_ysq_pair [3];
  logic [29:0] u_ysq_low;
  logic [23:0] u_ysq_high;
  logic [17:0] t;
  logic [17:0] h;
  logic [18:0] y0_h_part [6];
  logic [22:0] y0_h_pair [3];

  // Normalize by the even shift sh = 2 floor(clz / 2), found by halves
  always_comb begin
    shifted = magnitude;
    half_next[3] = shifted[31:16] == '0;
    if (half_next[3]) begin
      shifted = shifted << 16;
    end
    half_next[2] = shifted[31:24] == '0;
    if (half_next[2]) begin
      shifted = shifted << 8;
    end
    half_next[1] = shifted[31:28] == '0;
    if (half_next[1]) begin
      shifted = shifted << 4;
    end
    half_next[0] = shifted[31:30] == '0;
    if (half_next[0]) begin
      shifted = shifted << 2;
    end
    norm_top = shifted[31:13];
  end

  // Only the bits that the seed index and u take are kept
  always_ff @(posedge phase_a_clk) begin
    norm <= norm_top;
    half[0] <= half_next;
  end

  // Seed y0 = SEED[j] = round(2^14 / sqrt((j + 0.5) / 64)), u2.14, ties away
  // from zero. The index is the top six bits of the normalized value, so only
  // 16 to 63 occur.
  assign index = norm[18:13];

  always_comb begin
    case (index)
      6'd16: seed = 16'd32268;
      6'd17: seed = 16'd31332;
      6'd18: seed = 16'd30474;
      6'd19: seed = 16'd29682;
      6'd20: seed = 16'd28949;
      6'd21: seed = 16'd28268;
      6'd22: seed = 16'd27632;
      6'd23: seed = 16'd27038;
      6'd24: seed = 16'd26481;
      6'd25: seed = 16'd25956;
      6'd26: seed = 16'd25462;
      6'd27: seed = 16'd24994;
      6'd28: seed = 16'd24552;
      6'd29: seed = 16'd24132;
      6'd30: seed = 16'd23733;
      6'd31: seed = 16'd23354;
      6'd32: seed = 16'd22992;
      6'd33: seed = 16'd22646;
      6'd34: seed = 16'd22315;
      6'd35: seed = 16'd21999;
      6'd36: seed = 16'd21695;
      6'd37: seed = 16'd21404;
      6'd38: seed = 16'd21124;
      6'd39: seed = 16'd20855;
      6'd40: seed = 16'd20596;
      6'd41: seed = 16'd20346;
      6'd42: seed = 16'd20106;
      6'd43: seed = 16'd19873;
      6'd44: seed = 16'd19649;
      6'd45: seed = 16'd19431;
      6'd46: seed = 16'd19221;
      6'd47: seed = 16'd19018;
      6'd48: seed = 16'd18821;
      6'd49: seed = 16'd18630;
      6'd50: seed = 16'd18444;
      6'd51: seed = 16'd18264;
      6'd52: seed = 16'd18090;
      6'd53: seed = 16'd17920;
      6'd54: seed = 16'd17755;
      6'd55: seed = 16'd17594;
      6'd56: seed = 16'd17438;
      6'd57: seed = 16'd17285;
      6'd58: seed = 16'd17137;
      6'd59: seed = 16'd16992;
      6'd60: seed = 16'd16851;
      6'd61: seed = 16'd16714;
      6'd62: seed = 16'd16579;
      6'd63: seed = 16'd16448;
      default: seed = '0;
    endcase
  end

  // Its square rnd(y0 * y0, 12), u3.16, from the same index
  always_comb begin
    case (index)
      6'd16: seed_square = 18'd254205;
      6'd17: seed_square = 18'd239671;
      6'd18: seed_square = 18'd226725;
      6'd19: seed_square = 18'd215093;
      6'd20: seed_square = 18'd204601;
      6'd21: seed_square = 18'd195088;
      6'd22: seed_square = 18'd186408;
      6'd23: seed_square = 18'd178480;
      6'd24: seed_square = 18'd171202;
      6'd25: seed_square = 18'd164481;
      6'd26: seed_square = 18'd158280;
      6'd27: seed_square = 18'd152515;
      6'd28: seed_square = 18'd147168;
      6'd29: seed_square = 18'd142176;
      6'd30: seed_square = 18'd137513;
      6'd31: seed_square = 18'd133157;
      6'd32: seed_square = 18'd129061;
      6'd33: seed_square = 18'd125205;
      6'd34: seed_square = 18'd121572;
      6'd35: seed_square = 18'd118153;
      6'd36: seed_square = 18'd114910;
      6'd37: seed_square = 18'd111848;
      6'd38: seed_square = 18'd108941;
      6'd39: seed_square = 18'd106184;
      6'd40: seed_square = 18'd103563;
      6'd41: seed_square = 18'd101064;
      6'd42: seed_square = 18'd98694;
      6'd43: seed_square = 18'd96420;
      6'd44: seed_square = 18'd94259;
      6'd45: seed_square = 18'd92179;
      6'd46: seed_square = 18'd90197;
      6'd47: seed_square = 18'd88302;
      6'd48: seed_square = 18'd86482;
      6'd49: seed_square = 18'd84736;
      6'd50: seed_square = 18'd83052;
      6'd51: seed_square = 18'd81439;
      6'd52: seed_square = 18'd79895;
      6'd53: seed_square = 18'd78400;
      6'd54: seed_square = 18'd76963;
      6'd55: seed_square = 18'd75573;
      6'd56: seed_square = 18'd74239;
      6'd57: seed_square = 18'd72942;
      6'd58: seed_square = 18'd71698;
      6'd59: seed_square = 18'd70490;
      6'd60: seed_square = 18'd69325;
      6'd61: seed_square = 18'd68203;
      6'd62: seed_square = 18'd67105;
      6'd63: seed_square = 18'd66049;
      default: seed_square = '0;
    endcase
  end

  // u = sat_u(rnd(m, 14), 18)
  assign norm_rounded = {1'b0, norm[18:1]} + 19'(norm[0]);

  always_ff @(posedge phase_b_clk) begin
    y0[0] <= seed;
    ysq <= seed_square;
    u <= norm_rounded[18] ? '1 : norm_rounded[17:0];
  end

  // t = rnd(u * ysq, 18), with the rounding half in the first pair
  always_ff @(posedge phase_a_clk) begin
    for (int k = 0; k < 6; k++) begin
      u_ysq_part[k] <= u * ysq[3*k +: 3];
    end
    half[1] <= half[0];
  end

  always_ff @(posedge phase_b_clk) begin
    u_ysq_pair[0] <= 24'(u_ysq_part[0]) + (24'(u_ysq_part[1]) << 3) + 24'(1 << 17);
    for (int k = 1; k < 3; k++) begin
      u_ysq_pair[k] <= 24'(u_ysq_part[2*k]) + (24'(u_ysq_part[2*k+1]) << 3);
    end
    y0[1] <= y0[0];
  end

  always_ff @(posedge phase_a_clk) begin
    u_ysq_low <= 30'(u_ysq_pair[0]) + (30'(u_ysq_pair[1]) << 6);
    u_ysq_high <= u_ysq_pair[2];
    half[2] <= half[1];
  end

  always_ff @(posedge phase_b_clk) begin
    t <= 18'((36'(u_ysq_low) + (36'(u_ysq_high) << 12)) >> 18);
    y0[2] <= y0[1];
  end

  // h = 3 - t, u2.16. The seed keeps t between 0.97 and 1.03, so h stays
  // positive.
  always_ff @(posedge phase_a_clk) begin
    h <= 18'(3 << 16) - t;
    half[3] <= half[2];
  end

  // r = rnd(y0 * h, 15), with the rounding half in the first pair. Over the
  // whole seed table r stays at or below 131027, so the clamp to 18 bits is
  // left out. The seed is read at the phase B edge that replaces it.
  always_ff @(posedge phase_b_clk) begin
    for (int k = 0; k < 6; k++) begin
      y0_h_part[k] <= y0[2] * h[3*k +: 3];
    end
  end

  always_ff @(posedge phase_a_clk) begin
    y0_h_pair[0] <= 23'(y0_h_part[0]) + (23'(y0_h_part[1]) << 3) + 23'(1 << 14);
    for (int k = 1; k < 3; k++) begin
      y0_h_pair[k] <= 23'(y0_h_part[2*k]) + (23'(y0_h_part[2*k+1]) << 3);
    end
    half[4] <= half[3];
  end

  always_ff @(posedge phase_b_clk) begin
    root <= 18'((34'(y0_h_pair[0]) + (34'(y0_h_pair[1]) << 6) + (34'(y0_h_pair[2]) << 12)) >> 15);
    half_shift <= half[4];
  end

endmodule
