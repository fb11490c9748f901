// One complex multiply lane. It takes the pulse word of its even slot at the
// end of phase A and that of its odd slot at the end of phase B, and forms
// c P, with P conjugated for taps k < 0, in three stages: coefficient times
// four-bit slices of the tap, the four real products, then pi and pq. The
// product register holds the even slot's result in phase A and the odd
// slot's in phase B. A free slot gives zero, whatever its word holds.
module cfr_lane
  import cfr_pkg::*;
(
  input  logic                          frame_clk,

  // Operands of the slot read in this cycle
  input  logic [WORD_WIDTH-1:0]         rf_word,
  input  logic signed [COEF_WIDTH-1:0]  coef_i,
  input  logic signed [COEF_WIDTH-1:0]  coef_q,
  input  logic                          conj,
  input  logic                          busy,

  // Product of the slot read two frames earlier
  output logic signed [PRODUCT_WIDTH-1:0] product_i,
  output logic signed [PRODUCT_WIDTH-1:0] product_q
);

  localparam int SLICES = 3;
  localparam int SLICE_WIDTH = TAP_WIDTH / SLICES;
  localparam int SLICE_PRODUCT_WIDTH = COEF_WIDTH + SLICE_WIDTH;
  localparam int FULL_WIDTH = COEF_WIDTH + TAP_WIDTH;

  logic [WORD_WIDTH-1:0]        word;
  logic signed [COEF_WIDTH-1:0] c_i [2];
  logic signed [COEF_WIDTH-1:0] c_q [2];
  logic                         word_conj;
  logic                         word_busy;

  logic signed [SLICE_WIDTH:0] tap_i_slice [SLICES];
  logic signed [SLICE_WIDTH:0] tap_q_slice [SLICES];

  // Slice products: ii = ci Pi, qq = cq Pq, iq = ci Pq, qi = cq Pi
  logic signed [SLICE_PRODUCT_WIDTH-1:0] ii_slice [SLICES];
  logic signed [SLICE_PRODUCT_WIDTH-1:0] qq_slice [SLICES];
  logic signed [SLICE_PRODUCT_WIDTH-1:0] iq_slice [SLICES];
  logic signed [SLICE_PRODUCT_WIDTH-1:0] qi_slice [SLICES];
  logic                                  slice_conj;
  logic                                  slice_busy;

  logic signed [FULL_WIDTH-1:0] ii;
  logic signed [FULL_WIDTH-1:0] qq;
  logic signed [FULL_WIDTH-1:0] iq;
  logic signed [FULL_WIDTH-1:0] qi;
  logic                         negate_qq;
  logic                         negate_iq;
  logic                         full_busy;

  logic signed [FULL_WIDTH-1:0]    qq_term;
  logic signed [FULL_WIDTH-1:0]    iq_term;
  logic signed [PRODUCT_WIDTH-1:0] sum_i;
  logic signed [PRODUCT_WIDTH-1:0] sum_q;

  // Operand registers. Each coefficient is kept twice, one copy for each of
  // pi and pq, to halve the load on its register. The word is kept once,
  // since it ends the register file's read and a second copy would load it.
  always_ff @(posedge frame_clk) begin
    word <= rf_word;
    for (int k = 0; k < 2; k++) begin
      c_i[k] <= coef_i;
      c_q[k] <= coef_q;
    end
    word_conj <= conj;
    word_busy <= busy;
  end

  // Tap slices, the top one signed and the others zero extended
  always_comb begin
    for (int s = 0; s < SLICES - 1; s++) begin
      tap_i_slice[s] = $signed({1'b0, word[TAP_WIDTH + SLICE_WIDTH*s +: SLICE_WIDTH]});
      tap_q_slice[s] = $signed({1'b0, word[SLICE_WIDTH*s +: SLICE_WIDTH]});
    end
    tap_i_slice[SLICES-1] = $signed({word[WORD_WIDTH-1], word[WORD_WIDTH-SLICE_WIDTH +: SLICE_WIDTH]});
    tap_q_slice[SLICES-1] = $signed({word[TAP_WIDTH-1], word[TAP_WIDTH-SLICE_WIDTH +: SLICE_WIDTH]});
  end

  // Stage 1
  always_ff @(posedge frame_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      ii_slice[s] <= c_i[0] * tap_i_slice[s];
      qq_slice[s] <= c_q[0] * tap_q_slice[s];
      iq_slice[s] <= c_i[1] * tap_q_slice[s];
      qi_slice[s] <= c_q[1] * tap_i_slice[s];
    end
    slice_conj <= word_conj;
    slice_busy <= word_busy;
  end

  // Stage 2
  always_ff @(posedge frame_clk) begin
    ii <= FULL_WIDTH'(ii_slice[0]) + (FULL_WIDTH'(ii_slice[1]) <<< SLICE_WIDTH) + (FULL_WIDTH'(ii_slice[2]) <<< (2*SLICE_WIDTH));
    qq <= FULL_WIDTH'(qq_slice[0]) + (FULL_WIDTH'(qq_slice[1]) <<< SLICE_WIDTH) + (FULL_WIDTH'(qq_slice[2]) <<< (2*SLICE_WIDTH));
    iq <= FULL_WIDTH'(iq_slice[0]) + (FULL_WIDTH'(iq_slice[1]) <<< SLICE_WIDTH) + (FULL_WIDTH'(iq_slice[2]) <<< (2*SLICE_WIDTH));
    qi <= FULL_WIDTH'(qi_slice[0]) + (FULL_WIDTH'(qi_slice[1]) <<< SLICE_WIDTH) + (FULL_WIDTH'(qi_slice[2]) <<< (2*SLICE_WIDTH));
    negate_qq <= !slice_conj;
    negate_iq <= slice_conj;
    full_busy <= slice_busy;
  end

  // Stage 3, pi = ci Pi - cq Pq and pq = ci Pq + cq Pi. Conjugation flips the
  // sign of both Pq terms, and a term is negated as its inverse plus one.
  assign qq_term = qq ^ {FULL_WIDTH{negate_qq}};
  assign iq_term = iq ^ {FULL_WIDTH{negate_iq}};
  assign sum_i = PRODUCT_WIDTH'(ii) + PRODUCT_WIDTH'(qq_term) + PRODUCT_WIDTH'(negate_qq);
  assign sum_q = PRODUCT_WIDTH'(qi) + PRODUCT_WIDTH'(iq_term) + PRODUCT_WIDTH'(negate_iq);

  // A free slot is zeroed here rather than by its coefficient, so that an
  // unwritten bank word, unknown in simulation, cannot reach the sum.
  always_ff @(posedge frame_clk) begin
    product_i <= full_busy ? sum_i : '0;
    product_q <= full_busy ? sum_q : '0;
  end

endmodule
