// One cancellation iteration: detector, allocator, three lanes, combiner and
// delay line. A sample taken at the end of phase A of frame t leaves as the
// result read by the next stage at the end of phase A of frame
// t + ITERATION_DELAY. The taps for that sample are read in frame
// t + ALLOC_DEPTH + HALF_PULSE.
module cfr_iteration
  import cfr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   frame_clk,
  input  logic                                   phase_a_clk,
  input  logic                                   phase_b_clk,
  input  logic                                   rst,
  input  logic                                   test_enable,
  input  logic                                   phase_a,
  input  logic                                   phase_b,

  // Settings and frame state
  input  logic [THRESHOLD_WIDTH-1:0]             threshold,
  input  logic [MAGNITUDE_WIDTH-1:0]             threshold_sq,
  input  logic                                   cancel_on,
  input  logic                                   read_bank,

  // Sample in, steady in phase A
  input  logic                                   x_valid,
  input  logic signed [SAMPLE_WIDTH-1:0]         x_i,
  input  logic signed [SAMPLE_WIDTH-1:0]         x_q,

  // Result out, from a phase B register
  output logic                                   y_valid,
  output logic signed [SAMPLE_WIDTH-1:0]         y_i,
  output logic signed [SAMPLE_WIDTH-1:0]         y_q,

  // Register-file read ports of the three lanes
  output logic [LANES-1:0][TAP_INDEX_WIDTH-1:0]  rf_tap,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]       rf_word,

  // Events
  output logic                                   ev_alloc,
  output logic [CSQ_WIDTH-1:0]                   ev_csq,
  output logic                                   ev_bank,
  output logic                                   ev_drop,
  output logic                                   ev_sat
);

  logic                           sample_valid;
  logic signed [SAMPLE_WIDTH-1:0] sample_i;
  logic signed [SAMPLE_WIDTH-1:0] sample_q;

  logic                           peak;
  logic [COEF_WIDTH-1:0]          peak_coef_i;
  logic [COEF_WIDTH-1:0]          peak_coef_q;

  logic [LANES-1:0][COEF_WIDTH-1:0]     lane_coef_i;
  logic [LANES-1:0][COEF_WIDTH-1:0]     lane_coef_q;
  logic [LANES-1:0]                     lane_conj;
  logic [LANES-1:0]                     lane_busy;
  logic [LANES-1:0][PRODUCT_WIDTH-1:0]  product_i;
  logic [LANES-1:0][PRODUCT_WIDTH-1:0]  product_q;

  logic signed [SAMPLE_WIDTH-1:0] delayed_i;
  logic signed [SAMPLE_WIDTH-1:0] delayed_q;
  logic                           filled;

  // Input register
  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= x_valid;
    end
  end

  always_ff @(posedge phase_a_clk) begin
    sample_i <= x_i;
    sample_q <= x_q;
  end

  cfr_detector u_detector (
    .phase_a_clk  (phase_a_clk),
    .phase_b_clk  (phase_b_clk),
    .rst          (rst),
    .x_valid      (sample_valid),
    .x_i          (sample_i),
    .x_q          (sample_q),
    .threshold    (threshold),
    .threshold_sq (threshold_sq),
    .peak         (peak),
    .coef_i       (peak_coef_i),
    .coef_q       (peak_coef_q),
    .csq          (ev_csq)
  );

  cfr_allocator u_allocator (
    .clk         (clk),
    .phase_a_clk (phase_a_clk),
    .rst         (rst),
    .phase_a     (phase_a),
    .phase_b     (phase_b),
    .cancel_on   (cancel_on),
    .read_bank   (read_bank),
    .peak        (peak),
    .peak_coef_i (peak_coef_i),
    .peak_coef_q (peak_coef_q),
    .rf_tap      (rf_tap),
    .lane_coef_i (lane_coef_i),
    .lane_coef_q (lane_coef_q),
    .lane_conj   (lane_conj),
    .lane_busy   (lane_busy),
    .ev_alloc    (ev_alloc),
    .ev_bank     (ev_bank),
    .ev_drop     (ev_drop)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cfr_lane u_lane (
      .frame_clk (frame_clk),
      .rf_word   (rf_word[l]),
      .coef_i    (lane_coef_i[l]),
      .coef_q    (lane_coef_q[l]),
      .conj      (lane_conj[l]),
      .busy      (lane_busy[l]),
      .product_i (product_i[l]),
      .product_q (product_q[l])
    );
  end

  cfr_delay_line u_delay (
    .clk         (clk),
    .frame_clk   (frame_clk),
    .phase_a_clk (phase_a_clk),
    .phase_b_clk (phase_b_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .phase_a     (phase_a),
    .phase_b     (phase_b),
    .input_valid (x_valid),
    .x_i         (sample_i),
    .x_q         (sample_q),
    .delayed_i   (delayed_i),
    .delayed_q   (delayed_q),
    .filled      (filled)
  );

  cfr_combiner u_combiner (
    .clk         (clk),
    .phase_a_clk (phase_a_clk),
    .phase_b_clk (phase_b_clk),
    .rst         (rst),
    .phase_b     (phase_b),
    .product_i   (product_i),
    .product_q   (product_q),
    .x_i         (delayed_i),
    .x_q         (delayed_q),
    .filled      (filled),
    .y_valid     (y_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .ev_sat      (ev_sat)
  );

endmodule
