// Peak detector of one iteration. Once sample p + 1 has its magnitude squared,
// p is marked as a peak when it is valid, above the squared threshold, at
// least its predecessor and more than its successor. Every sample also goes
// through the reciprocal square root, the excess scale s = 1 - T/|x| and the
// coefficient c = s x, so that a peak and c stand ready in phase A of frame
// p + ALLOC_DEPTH. |c|^2 is taken from the coefficient register, beside the
// allocator, and is loaded at the end of that frame's phase B, where it
// serves as the event value of an allocation.
module cfr_detector
  import cfr_pkg::*;
(
  input  logic                           phase_a_clk,
  input  logic                           phase_b_clk,
  input  logic                           rst,

  // Sample of this frame, from the input register of the iteration
  input  logic                           x_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] x_i,
  input  logic signed [SAMPLE_WIDTH-1:0] x_q,

  input  logic [THRESHOLD_WIDTH-1:0]     threshold,
  input  logic [MAGNITUDE_WIDTH-1:0]     threshold_sq,

  // Peak of sample p, steady in phase A of frame p + ALLOC_DEPTH, and its
  // |c|^2 from the end of that phase B
  output logic                           peak,
  output logic signed [COEF_WIDTH-1:0]   coef_i,
  output logic signed [COEF_WIDTH-1:0]   coef_q,
  output logic [CSQ_WIDTH-1:0]           csq
);

  // Phase A registers that a sample and its peak flag pass through
  localparam int SAMPLE_STAGES = 9;
  localparam int PEAK_STAGES = 9;

  // Slices of the two products after the root
  localparam int ROOT_SLICES = 6;
  localparam int SCALE_SLICES = 4;

  logic signed [15:0] high_square [2];
  logic signed [16:0] cross_product [2];
  logic [15:0]        low_square [2];
  logic [31:0]        square [2];
  logic               product_valid;
  logic               square_valid;

  logic [THRESHOLD_WIDTH-1:0] near_threshold;
  logic [MAGNITUDE_WIDTH-1:0] near_threshold_sq;

  logic [31:0]            magnitude [3];
  logic [2:0]             magnitude_valid;
  logic [31:0]            previous;
  logic [31:0]            next;
  logic                   peak_found;
  logic [PEAK_STAGES-1:0] peak_stage;

  logic [17:0] root;
  logic [3:0]  half_shift;
  logic [3:0]  half_late;
  logic [18:0] threshold_root_part [ROOT_SLICES];
  logic [21:0] threshold_root_pair [ROOT_SLICES/2];
  logic [33:0] threshold_root;
  logic [33:0] root_shifted;
  logic [33:0] q;
  logic [15:0] q_low;
  logic        q_zero;
  logic        q_over;
  logic [15:0] scale;

  logic signed [SAMPLE_WIDTH-1:0] x_late_i [SAMPLE_STAGES];
  logic signed [SAMPLE_WIDTH-1:0] x_late_q [SAMPLE_STAGES];
  logic signed [20:0]             scaled_part_i [SCALE_SLICES];
  logic signed [20:0]             scaled_part_q [SCALE_SLICES];
  logic signed [25:0]             scaled_pair_i [SCALE_SLICES/2];
  logic signed [25:0]             scaled_pair_q [SCALE_SLICES/2];
  logic signed [17:0]             c_i;
  logic signed [17:0]             c_q;

  logic signed [17:0] coef_high_square [2];
  logic signed [18:0] coef_cross [2];
  logic [17:0]        coef_low_square [2];
  logic [35:0]        coef_square [2];

  // Own copies of the threshold settings. They change only between bursts,
  // so the extra delay does not matter, and the copies sit by their use.
  always_ff @(posedge phase_a_clk) begin
    near_threshold <= threshold;
    near_threshold_sq <= threshold_sq;
  end

  // Magnitude squared. Each component is cut into a signed high byte h and an
  // unsigned low byte l, so x^2 = h^2 2^16 + 2 h l 2^8 + l^2.
  always_ff @(posedge phase_b_clk) begin
    high_square[0] <= 16'($signed(x_i[15:8]) * $signed(x_i[15:8]));
    cross_product[0] <= 17'($signed(x_i[15:8]) * $signed({1'b0, x_i[7:0]}));
    low_square[0] <= x_i[7:0] * x_i[7:0];
    high_square[1] <= 16'($signed(x_q[15:8]) * $signed(x_q[15:8]));
    cross_product[1] <= 17'($signed(x_q[15:8]) * $signed({1'b0, x_q[7:0]}));
    low_square[1] <= x_q[7:0] * x_q[7:0];
  end

  always_ff @(posedge phase_a_clk) begin
    for (int c = 0; c < 2; c++) begin
      square[c] <= (32'(high_square[c]) << 16) + (32'(cross_product[c]) << 9) + 32'(low_square[c]);
    end
  end

  always_ff @(posedge phase_b_clk) begin
    magnitude[0] <= square[0] + square[1];
    magnitude[1] <= magnitude[0];
    magnitude[2] <= magnitude[1];
  end

  // Valid bits
  always_ff @(posedge phase_b_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      magnitude_valid <= '0;
    end else begin
      product_valid <= x_valid;
      magnitude_valid <= {magnitude_valid[1:0], square_valid};
    end
  end

  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= product_valid;
    end
  end

  // Peak test on the middle sample. An invalid neighbour counts as zero,
  // which also gives m2(-1) = 0 after reset.
  assign previous = magnitude_valid[2] ? magnitude[2] : '0;
  assign next = magnitude_valid[0] ? magnitude[0] : '0;
  assign peak_found = magnitude_valid[1] && magnitude[1] > near_threshold_sq && magnitude[1] >= previous && magnitude[1] > next;

  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      peak_stage <= '0;
    end else begin
      peak_stage <= {peak_stage[PEAK_STAGES-2:0], peak_found};
    end
  end

  assign peak = peak_stage[PEAK_STAGES-1];

  // Reciprocal square root
  cfr_rsqrt u_rsqrt (
    .phase_a_clk (phase_a_clk),
    .phase_b_clk (phase_b_clk),
    .magnitude   (magnitude[0]),
    .root        (root),
    .half_shift  (half_shift)
  );

  // Product thr r, from three-bit slices of r
  always_ff @(posedge phase_a_clk) begin
    for (int k = 0; k < ROOT_SLICES; k++) begin
      threshold_root_part[k] <= near_threshold * root[3*k +: 3];
    end
  end

  always_ff @(posedge phase_b_clk) begin
    for (int k = 0; k < ROOT_SLICES/2; k++) begin
      threshold_root_pair[k] <= 22'(threshold_root_part[2*k]) + (22'(threshold_root_part[2*k+1]) << 3);
    end
    half_late <= half_shift;
  end

  always_ff @(posedge phase_a_clk) begin
    threshold_root <= 34'(threshold_root_pair[0]) + (34'(threshold_root_pair[1]) << 6) + (34'(threshold_root_pair[2]) << 12);
  end

  // q = rnd(thr r, 16 - sh/2), taken as ((v >> (15 - sh/2)) + 1) >> 1. The
  // shift is read at the phase B edge that replaces it.
  assign root_shifted = threshold_root >> (~half_late);
  assign q = 34'((35'(root_shifted) + 35'd1) >> 1);

  always_ff @(posedge phase_b_clk) begin
    q_low <= q[15:0];
    q_zero <= q == '0;
    q_over <= q[33:16] != '0;
  end

  // Excess scale s = sat_u(65536 - q, 16)
  always_ff @(posedge phase_a_clk) begin
    if (q_zero) begin
      scale <= '1;
    end else if (q_over) begin
      scale <= '0;
    end else begin
      scale <= -q_low;
    end
  end

  // Sample delay to the scale
  always_ff @(posedge phase_a_clk) begin
    x_late_i[0] <= x_i;
    x_late_q[0] <= x_q;
    for (int k = 1; k < SAMPLE_STAGES; k++) begin
      x_late_i[k] <= x_late_i[k-1];
      x_late_q[k] <= x_late_q[k-1];
    end
  end

  // Coefficient c = rnd(s x, 14), from four-bit slices of s, with the
  // rounding half in the first pair. Since |s x| < 2^31, c always fits 18
  // bits and needs no clamp.
  always_ff @(posedge phase_b_clk) begin
    for (int k = 0; k < SCALE_SLICES; k++) begin
      scaled_part_i[k] <= x_late_i[SAMPLE_STAGES-1] * $signed({1'b0, scale[4*k +: 4]});
      scaled_part_q[k] <= x_late_q[SAMPLE_STAGES-1] * $signed({1'b0, scale[4*k +: 4]});
    end
  end

  always_ff @(posedge phase_a_clk) begin
    scaled_pair_i[0] <= 26'(scaled_part_i[0]) + (26'(scaled_part_i[1]) <<< 4) + 26'sd8192;
    scaled_pair_q[0] <= 26'(scaled_part_q[0]) + (26'(scaled_part_q[1]) <<< 4) + 26'sd8192;
    scaled_pair_i[1] <= 26'(scaled_part_i[2]) + (26'(scaled_part_i[3]) <<< 4);
    scaled_pair_q[1] <= 26'(scaled_part_q[2]) + (26'(scaled_part_q[3]) <<< 4);
  end

  always_ff @(posedge phase_b_clk) begin
    c_i <= 18'((34'(scaled_pair_i[0]) + (34'(scaled_pair_i[1]) <<< 8)) >>> 14);
    c_q <= 18'((34'(scaled_pair_q[0]) + (34'(scaled_pair_q[1]) <<< 8)) >>> 14);
  end

  // The coefficient register has no logic in front of it, so that the wire
  // from c across to the allocator has the cycle to itself.
  always_ff @(posedge phase_a_clk) begin
    coef_i <= c_i;
    coef_q <= c_q;
  end

  // Error energy |c|^2, with c cut into a signed high and an unsigned low half
  always_ff @(posedge phase_b_clk) begin
    coef_high_square[0] <= 18'($signed(coef_i[17:9]) * $signed(coef_i[17:9]));
    coef_cross[0] <= 19'($signed(coef_i[17:9]) * $signed({1'b0, coef_i[8:0]}));
    coef_low_square[0] <= coef_i[8:0] * coef_i[8:0];
    coef_high_square[1] <= 18'($signed(coef_q[17:9]) * $signed(coef_q[17:9]));
    coef_cross[1] <= 19'($signed(coef_q[17:9]) * $signed({1'b0, coef_q[8:0]}));
    coef_low_square[1] <= coef_q[8:0] * coef_q[8:0];
  end

  always_ff @(posedge phase_a_clk) begin
    for (int c = 0; c < 2; c++) begin
      coef_square[c] <= (36'(coef_high_square[c]) << 18) + (36'(coef_cross[c]) << 10) + 36'(coef_low_square[c]);
    end
  end

  // csq = rnd(ci^2 + cq^2, 17). With |c| < 2^17 it stays below 2^18 - 1, so
  // it needs no clamp either.
  always_ff @(posedge phase_b_clk) begin
    csq <= 18'((37'(coef_square[0]) + 37'(coef_square[1]) + 37'(1 << 16)) >> 17);
  end

endmodule
