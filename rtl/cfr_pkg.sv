// Buyo-CFR sizes, widths and frame timing
package cfr_pkg;

  // Sizing parameter, 1 to 3
`ifdef CFR_ITERATIONS
  localparam int ITERATIONS = `CFR_ITERATIONS;
`else
  localparam int ITERATIONS = 1;
`endif

  // Frame timing, in sample frames
  localparam int HALF_PULSE = 63;
  localparam int ALLOC_DEPTH = 12;
  localparam int LANE_DEPTH = 2;
  localparam int COMBINER_DEPTH = 2;
  localparam int ITERATION_DELAY = HALF_PULSE + ALLOC_DEPTH + LANE_DEPTH + COMBINER_DEPTH;
  localparam int K_OUT = 1;

  // Update timing, in cycles after the closing word
  localparam int SWAP_CYCLES = 200;
  localparam int UPDATE_HOLD_FIRST = 80;
  localparam int UPDATE_HOLD_LAST = 180;

  // Pulse and slots
  localparam int TAPS = 64;
  localparam int TAP_INDEX_WIDTH = 6;
  localparam int SLOTS = 6;
  localparam int LANES = 3;
  localparam int READ_PORTS = LANES * ITERATIONS;
  localparam int CARRIERS = 8;

  // Word widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int TAP_WIDTH = 12;
  localparam int WORD_WIDTH = 2 * TAP_WIDTH;
  localparam int COEF_WIDTH = 18;
  localparam int CSQ_WIDTH = 18;
  localparam int PRODUCT_WIDTH = 31;
  localparam int SUM_WIDTH = 34;
  localparam int THRESHOLD_WIDTH = 16;
  localparam int MAGNITUDE_WIDTH = 32;

endpackage
