// Combiner of one iteration. It subtracts the six slot products of a frame
// from the delayed sample, y = sat_s(rnd((x << 12) - sum(p), 12), 16), at 34
// bits, and flags a frame in which I or Q saturated. The even slots are added
// up in phase A and taken from the sample in phase B, the odd slots in phase
// B and phase A. The result register is loaded in phase B and is the next
// iteration's input, or the source of the output port.
module cfr_combiner
  import cfr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   phase_a_clk,
  input  logic                                   phase_b_clk,
  input  logic                                   rst,
  input  logic                                   phase_b,

  // Lane products, even slots steady in phase A and odd slots in phase B
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]    product_i,
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]    product_q,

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

  logic signed [PART_WIDTH-1:0]    part_even [2];
  logic signed [PART_WIDTH-1:0]    part_odd [2];
  logic signed [SUM_WIDTH-1:0]     base [2];
  logic signed [SUM_WIDTH-1:0]     total [2];
  logic                            total_valid;
  logic signed [ROUNDED_WIDTH-1:0] rounded [2];
  logic [1:0]                      clipped;
  logic signed [SAMPLE_WIDTH-1:0]  limited [2];
  logic                            y_sat;

  // Even slots
  always_ff @(posedge phase_a_clk) begin
    part_even[0] <= PART_WIDTH'($signed(product_i[0])) + PART_WIDTH'($signed(product_i[1])) + PART_WIDTH'($signed(product_i[2]));
    part_even[1] <= PART_WIDTH'($signed(product_q[0])) + PART_WIDTH'($signed(product_q[1])) + PART_WIDTH'($signed(product_q[2]));
  end

  // Odd slots, and the sample with the rounding half below it less the even
  // sum
  always_ff @(posedge phase_b_clk) begin
    part_odd[0] <= PART_WIDTH'($signed(product_i[0])) + PART_WIDTH'($signed(product_i[1])) + PART_WIDTH'($signed(product_i[2]));
    part_odd[1] <= PART_WIDTH'($signed(product_q[0])) + PART_WIDTH'($signed(product_q[1])) + PART_WIDTH'($signed(product_q[2]));
    base[0] <= SUM_WIDTH'($signed({x_i, 12'h800})) - SUM_WIDTH'(part_even[0]);
    base[1] <= SUM_WIDTH'($signed({x_q, 12'h800})) - SUM_WIDTH'(part_even[1]);
  end

  always_ff @(posedge phase_a_clk) begin
    total[0] <= base[0] - SUM_WIDTH'(part_odd[0]);
    total[1] <= base[1] - SUM_WIDTH'(part_odd[1]);
  end

  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= filled;
    end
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

  always_ff @(posedge phase_b_clk) begin
    y_i <= limited[0];
    y_q <= limited[1];
  end

  always_ff @(posedge phase_b_clk) begin
    if (rst) begin
      y_valid <= 1'b0;
      y_sat <= 1'b0;
    end else begin
      y_valid <= total_valid;
      y_sat <= clipped != '0;
    end
  end

  // The saturation counts in the frame in which the next stage takes the
  // sample, one frame after the result is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_sat <= 1'b0;
    end else begin
      ev_sat <= phase_b && y_valid && y_sat;
    end
  end

endmodule
