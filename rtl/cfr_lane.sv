// One complex multiply lane. It takes the pulse word of its even slot at the
// end of phase A and that of its odd slot at the end of phase B, and forms
// c P, with P conjugated for taps k < 0, in two stages. The first multiplies
// the coefficient by six-bit slices of the tap and the second adds them up. A
// free slot gives zero, whatever its word and coefficient hold.
module cfr_lane
  import cfr_pkg::*;
(
  input  logic                          frame_clk,
  input  logic                          phase_b_clk,

  // Operands of the slot read in this cycle
  input  logic [WORD_WIDTH-1:0]         rf_word,
  input  logic signed [COEF_WIDTH-1:0]  coef_i,
  input  logic signed [COEF_WIDTH-1:0]  coef_q,
  input  logic                          conj,
  input  logic                          busy,

  // Products of the even and the odd slot, steady together in phase A
  output logic signed [PRODUCT_WIDTH-1:0] even_i,
  output logic signed [PRODUCT_WIDTH-1:0] even_q,
  output logic signed [PRODUCT_WIDTH-1:0] odd_i,
  output logic signed [PRODUCT_WIDTH-1:0] odd_q
);

  logic [WORD_WIDTH-1:0]        word;
  logic signed [COEF_WIDTH-1:0] c_i;
  logic signed [COEF_WIDTH-1:0] c_q;
  logic                         word_conj;
  logic                         word_busy;

  logic signed [5:0] tap_i_high;
  logic signed [6:0] tap_i_low;
  logic signed [5:0] tap_q_high;
  logic signed [6:0] tap_q_low;

  // Slice products: ii = ci Pi, qq = cq Pq, iq = ci Pq, qi = cq Pi
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic               product_conj;
  logic               product_busy;

  logic               negate_qq;
  logic               negate_iq;
  logic signed [23:0] qq_high_signed;
  logic signed [23:0] qq_low_signed;
  logic signed [23:0] iq_high_signed;
  logic signed [23:0] iq_low_signed;
  logic signed [PRODUCT_WIDTH-1:0] sum_i;
  logic signed [PRODUCT_WIDTH-1:0] sum_q;

  // Operand registers
  always_ff @(posedge frame_clk) begin
    word <= rf_word;
    c_i <= coef_i;
    c_q <= coef_q;
    word_conj <= conj;
    word_busy <= busy;
  end

  assign tap_i_high = word[23:18];
  assign tap_i_low = {1'b0, word[17:12]};
  assign tap_q_high = word[11:6];
  assign tap_q_low = {1'b0, word[5:0]};

  // Stage 1
  always_ff @(posedge frame_clk) begin
    ii_high <= c_i * tap_i_high;
    ii_low <= c_i * tap_i_low;
    qq_high <= c_q * tap_q_high;
    qq_low <= c_q * tap_q_low;
    iq_high <= c_i * tap_q_high;
    iq_low <= c_i * tap_q_low;
    qi_high <= c_q * tap_i_high;
    qi_low <= c_q * tap_i_low;
    product_conj <= word_conj;
    product_busy <= word_busy;
  end

  // Stage 2, pi = ci Pi - cq Pq and pq = ci Pq + cq Pi. Conjugation flips the
  // sign of both Pq terms. A term is negated as its inverted slices plus 65,
  // so that each sum stays one carry-save tree.
  assign negate_qq = !product_conj;
  assign negate_iq = product_conj;
  assign qq_high_signed = qq_high ^ {24{negate_qq}};
  assign qq_low_signed = qq_low ^ {24{negate_qq}};
  assign iq_high_signed = iq_high ^ {24{negate_iq}};
  assign iq_low_signed = iq_low ^ {24{negate_iq}};

  assign sum_i = (PRODUCT_WIDTH'(ii_high) <<< 6) + PRODUCT_WIDTH'(ii_low) + (PRODUCT_WIDTH'(qq_high_signed) <<< 6) + PRODUCT_WIDTH'(qq_low_signed) + PRODUCT_WIDTH'({negate_qq, 5'b0, negate_qq});
  assign sum_q = (PRODUCT_WIDTH'(qi_high) <<< 6) + PRODUCT_WIDTH'(qi_low) + (PRODUCT_WIDTH'(iq_high_signed) <<< 6) + PRODUCT_WIDTH'(iq_low_signed) + PRODUCT_WIDTH'({negate_iq, 5'b0, negate_iq});

  // A free slot is zeroed here rather than by its coefficient, so that an
  // unwritten bank word, unknown in simulation, cannot reach the sum.
  always_ff @(posedge frame_clk) begin
    odd_i <= product_busy ? sum_i : '0;
    odd_q <= product_busy ? sum_q : '0;
  end

  // The even slot's product is kept through the odd slot's phase
  always_ff @(posedge phase_b_clk) begin
    even_i <= odd_i;
    even_q <= odd_q;
  end

endmodule
