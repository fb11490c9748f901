// Delay line of one iteration, a 256x32 SRAM used as a circular buffer of
// {I, Q}. Each frame writes the previous frame's sample in phase A and reads
// the sample that the combiner needs in phase B, so one port serves both. It
// also counts the valid samples that have entered, and once there are as many
// as the iteration delay, the iteration's results are valid.
module cfr_delay_line
  import cfr_pkg::*;
(
  input  logic                           clk,
  input  logic                           frame_clk,
  input  logic                           phase_a_clk,
  input  logic                           phase_b_clk,
  input  logic                           rst,
  input  logic                           test_enable,
  input  logic                           phase_a,
  input  logic                           phase_b,

  // Iteration input, valid steady in phase A
  input  logic                           input_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] x_i,
  input  logic signed [SAMPLE_WIDTH-1:0] x_q,

  // Sample of frame t - READ_LAG - 1, steady in phase B of frame t
  output logic signed [SAMPLE_WIDTH-1:0] delayed_i,
  output logic signed [SAMPLE_WIDTH-1:0] delayed_q,

  // The result leaving in this frame is valid
  output logic                           filled
);

  // Sample s is written in frame s + 1 and read in frame s + READ_LAG. The
  // combiner takes it one frame later, and its result reaches the next stage
  // two frames after that.
  localparam int READ_LAG = ITERATION_DELAY - 3;

  logic [7:0]  frame_count;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic [6:0]  fill;

  // Frame count, the write address
  always_ff @(posedge phase_b_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // SRAM inputs. A write is set up in phase B and done at the end of the next
  // phase A, and a read is set up in phase A and done at the end of phase B.
  always_ff @(posedge frame_clk) begin
    sram_we <= phase_b;
    sram_addr <= phase_b ? frame_count : frame_count - 8'(READ_LAG);
  end

  always_ff @(posedge phase_b_clk) begin
    sram_wdata <= {x_i, x_q};
  end

  assign sram_ce = phase_a | phase_b;

  cfr_sram u_sram (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata)
  );

  always_ff @(posedge phase_a_clk) begin
    delayed_i <= sram_rdata[31:16];
    delayed_q <= sram_rdata[15:0];
  end

  // Valid samples entered, up to the iteration delay
  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      fill <= '0;
    end else if (input_valid && fill != 7'(ITERATION_DELAY)) begin
      fill <= fill + 7'd1;
    end
  end

  assign filled = fill == 7'(ITERATION_DELAY) || (fill == 7'(ITERATION_DELAY - 1) && input_valid);

endmodule
