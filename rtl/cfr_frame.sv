// Sample frames. An accepted sample starts a frame of two cycles, phase A and
// phase B, and the datapath clocks run only in those cycles and in reset. A
// sample that arrives in phase B is ignored and counted as an overrun. The
// unit also holds the sample ports and the active bank, which swaps in the
// first frame accepted at an edge that ends a cycle with swap_arm high, and
// tells the register file one cycle ahead which bank a read will use.
module cfr_frame
  import cfr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Sample ports
  input  logic                           in_valid,
  input  logic [SAMPLE_WIDTH-1:0]        in_i,
  input  logic [SAMPLE_WIDTH-1:0]        in_q,
  output logic                           out_valid,
  output logic [SAMPLE_WIDTH-1:0]        out_i,
  output logic [SAMPLE_WIDTH-1:0]        out_q,

  // Control path
  input  logic                           cfg_enable,
  input  logic [THRESHOLD_WIDTH-1:0]     cfg_threshold,
  input  logic                           swap_arm,
  output logic                           swap_done,
  output logic                           active_bank,
  output logic                           pulse_built,
  output logic                           ev_overrun,

  // Datapath clocks and frame state
  output logic                           frame_clk,
  output logic                           phase_a_clk,
  output logic                           phase_b_clk,
  output logic                           phase_a,
  output logic                           phase_b,
  output logic [THRESHOLD_WIDTH-1:0]     threshold,
  output logic [MAGNITUDE_WIDTH-1:0]     threshold_sq,
  output logic                           cancel_on,
  output logic                           read_bank,
  output logic                           next_bank,

  // Input of the first iteration, result of the last
  output logic signed [SAMPLE_WIDTH-1:0] sample_i,
  output logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic                           result_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] result_i,
  input  logic signed [SAMPLE_WIDTH-1:0] result_q
);

  logic                    in_valid_q;
  logic                    reset_hold;
  logic                    overrun;
  logic                    swap_arm_q;
  logic                    swap_taken;
  logic                    swap_now;
  logic                    enable_q;
  logic                    enable_a;
  logic                    enable_b;
  logic                    enable_frame;
  logic                    enable_output;
  logic                    output_clk;
  logic [15:0]             square_base;
  logic [19:0]             square_part [4];
  logic [23:0]             square_pair [2];

  // Sample input port
  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // Phases. No sample is taken in reset, nor the one that the port register
  // caught at the edge at which reset ended.
  always_ff @(posedge clk) begin
    reset_hold <= rst;
  end

  assign phase_a = in_valid_q && !phase_b && !rst && !reset_hold;
  assign overrun = in_valid_q && phase_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_b <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      phase_b <= phase_a;
      ev_overrun <= overrun;
    end
  end

  // Datapath clock gates
  assign enable_a = phase_a | rst;
  assign enable_b = phase_b | rst;
  assign enable_frame = phase_a | phase_b | rst;

  cfr_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (enable_a),
    .test_enable (scan_en),
    .gated_clk   (phase_a_clk)
  );

  cfr_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (enable_b),
    .test_enable (scan_en),
    .gated_clk   (phase_b_clk)
  );

  cfr_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (enable_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // Bank swap. swap_taken keeps one arming from swapping twice, whichever
  // edge after swap_done clears swap_arm.
  assign swap_now = phase_a && swap_arm_q && !swap_taken;
  assign read_bank = active_bank ^ swap_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_arm_q <= 1'b0;
      swap_taken <= 1'b0;
      swap_done <= 1'b0;
      active_bank <= 1'b0;
      pulse_built <= 1'b0;
    end else begin
      swap_arm_q <= swap_arm;
      swap_taken <= swap_now || (swap_taken && swap_arm_q);
      swap_done <= swap_now;
      active_bank <= read_bank;
      pulse_built <= pulse_built || swap_now;
    end
  end

  // Bank of a read in the next cycle. After phase A that is the bank just
  // chosen. Otherwise the next cycle, should it be a phase A, swaps if the
  // arming seen then has not been taken. An idle next cycle reads nothing.
  assign next_bank = phase_a ? read_bank : active_bank ^ (swap_arm && !(swap_taken && swap_arm_q));

  // Cancellation is on from the frame of the first swap
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  assign cancel_on = enable_q && (pulse_built || swap_now);

  // Threshold, and its square from four-bit slices. The square starts from
  // a copy of its own, so that the threshold sent to the detectors is not
  // loaded by it.
  always_ff @(posedge clk) begin
    threshold <= cfg_threshold;
    square_base <= cfg_threshold;
    for (int k = 0; k < 4; k++) begin
      square_part[k] <= square_base * square_base[4*k +: 4];
    end
    for (int k = 0; k < 2; k++) begin
      square_pair[k] <= 24'(square_part[2*k]) + (24'(square_part[2*k+1]) << 4);
    end
    threshold_sq <= 32'(square_pair[0]) + (32'(square_pair[1]) << 8);
  end

  // Sample output port
  assign enable_output = (phase_a & result_valid) | rst;

  cfr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (enable_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= result_i;
    out_q <= result_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= phase_a && result_valid;
    end
  end

endmodule
