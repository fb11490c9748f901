// Combiner of one iteration. It subtracts the six slot products of a frame
// from the delayed sample, y = sat_s(rnd((x << 12) - sum(p), 12), 16), at 34
// bits, and flags a frame in which I or Q saturated. The result register is
// the next iteration's input, or the source of the output port.
module cfr_combiner
  import cfr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   phase_a_clk,
  input  logic                                   phase_b_clk,
  input  logic                                   rst,
  input  logic                                   phase_b,

  // Slot products, steady in phase A
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]    even_i,
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]    even_q,
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]    odd_i,
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]    odd_q,

  // Delayed sample, steady in phase B
  input  logic signed [SAMPLE_WIDTH-1:0]         x_i,
  input  logic signed [SAMPLE_WIDTH-1:0]         x_q,
  input  logic                                   filled,

  output logic                                   y_valid,
  output logic signed [SAMPLE_WIDTH-1:0]         y_i,
  output logic signed [SAMPLE_WIDTH-1:0]         y_q,
  output logic                                   ev_sat
);

  localparam int PART_WIDTH = PRODUCT_WIDTH + 2;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 12;

  logic signed [PART_WIDTH-1:0] part_even [2];
  logic signed [PART_WIDTH-1:0] part_odd [2];
  logic signed [SUM_WIDTH-1:0]  total [2];
  logic signed [ROUNDED_WIDTH-1:0] rounded [2];
  logic [1:0]                   clipped;
  logic signed [SAMPLE_WIDTH-1:0] limited [2];
  logic                         y_sat;
  logic                         late_valid;
  logic                         late_sat;

  // Sums of three products each
  always_ff @(posedge phase_a_clk) begin
    part_even[0] <= PART_WIDTH'($signed(even_i[0])) + PART_WIDTH'($signed(even_i[1])) + PART_WIDTH'($signed(even_i[2]));
    part_even[1] <= PART_WIDTH'($signed(even_q[0])) + PART_WIDTH'($signed(even_q[1])) + PART_WIDTH'($signed(even_q[2]));
    part_odd[0] <= PART_WIDTH'($signed(odd_i[0])) + PART_WIDTH'($signed(odd_i[1])) + PART_WIDTH'($signed(odd_i[2]));
    part_odd[1] <= PART_WIDTH'($signed(odd_q[0])) + PART_WIDTH'($signed(odd_q[1])) + PART_WIDTH'($signed(odd_q[2]));
  end

  // The sample with the rounding half below it, less both sums
  always_ff @(posedge phase_b_clk) begin
    total[0] <= SUM_WIDTH'($signed({x_i, 12'h800})) - SUM_WIDTH'(part_even[0]) - SUM_WIDTH'(part_odd[0]);
    total[1] <= SUM_WIDTH'($signed({x_q, 12'h800})) - SUM_WIDTH'(part_even[1]) - SUM_WIDTH'(part_odd[1]);
  end

  // Saturation to 16 bits
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rounded[c] = total[c][SUM_WIDTH-1:12];
      clipped[c] = rounded[c][ROUNDED_WIDTH-1:SAMPLE_WIDTH-1] != '0 && rounded[c][ROUNDED_WIDTH-1:SAMPLE_WIDTH-1] != '1;
      if (clipped[c]) begin
        limited[c] = {rounded[c][ROUNDED_WIDTH-1], {(SAMPLE_WIDTH-1){!rounded[c][ROUNDED_WIDTH-1]}}};
      end else begin
        limited[c] = rounded[c][SAMPLE_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge phase_a_clk) begin
    y_i <= limited[0];
    y_q <= limited[1];
  end

  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      y_valid <= 1'b0;
      y_sat <= 1'b0;
    end else begin
      y_valid <= filled;
      y_sat <= clipped != '0;
    end
  end

  // The saturation counts in the frame in which the next stage takes the
  // sample, so its flag waits one phase longer than the sample.
  always_ff @(posedge phase_b_clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      late_sat <= 1'b0;
    end else begin
      late_valid <= y_valid;
      late_sat <= y_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_sat <= 1'b0;
    end else begin
      ev_sat <= phase_b && late_valid && late_sat;
    end
  end

endmodule
