// Signed multiplier in three register stages, cut by slices of the narrow operand
module cfr_multiplier #(
  parameter int WIDTH_A = 19,
  parameter int WIDTH_B = 49,
  parameter int WIDTH_P = WIDTH_A + WIDTH_B
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic signed [WIDTH_P-1:0]         product
);

  // Four slices of five bits, the top one signed, so a is at most 20 bits wide
  localparam int SLICE = 5;
  localparam int PART = WIDTH_B + SLICE + 1;
  localparam int PAIR = PART + SLICE;

  logic signed [4*SLICE-1:0] a_wide;
  logic signed [SLICE:0] slice [4];
  logic signed [PART-1:0] part [4];
  logic signed [PAIR-1:0] pair_low;
  logic signed [PAIR-1:0] pair_high;

  assign a_wide = (4*SLICE)'(a);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slice[s] = {1'b0, a_wide[s*SLICE +: SLICE]};
    end
    slice[3] = {a_wide[4*SLICE-1], a_wide[3*SLICE +: SLICE]};
  end

  // Slice products
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      part[s] <= slice[s] * b;
    end
  end

  // Pairs of slices
  always_ff @(posedge clk) begin
    pair_low <= PAIR'(part[0]) + (PAIR'(part[1]) <<< SLICE);
    pair_high <= PAIR'(part[2]) + (PAIR'(part[3]) <<< SLICE);
  end

  // Full product. The caller keeps every product within WIDTH_P bits.
  always_ff @(posedge clk) begin
    product <= WIDTH_P'(pair_low) + (WIDTH_P'(pair_high) <<< (2*SLICE));
  end

endmodule
