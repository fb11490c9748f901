// Signed multiplier. The operands are registered here, and the product
// follows three edges later. The first stage forms one product for each
// five-bit slice of the narrow operand. The second reduces the four slice
// products to a sum and a carry word and adds their low half, and the third
// adds the high half with the carry out of the low one, so that no stage holds
// an add wider than half the product.
module cfr_multiplier #(
  parameter int WIDTH_A = 19,
  parameter int WIDTH_B = 49,
  parameter int WIDTH_P = WIDTH_A + WIDTH_B,
  parameter int WIDTH_LOW = 37
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic signed [WIDTH_P-1:0]         product,
  output logic [WIDTH_LOW-1:0]              product_low
);

  // Four slices of five bits, the top one signed, so a is at most 20 bits wide
  localparam int SLICE = 5;
  localparam int PART = WIDTH_B + SLICE + 1;
  localparam int LOW = WIDTH_P / 2;
  localparam int HIGH = WIDTH_P - LOW;

  logic signed [WIDTH_A-1:0] a_held;
  logic signed [WIDTH_B-1:0] b_held [2];
  logic signed [4*SLICE-1:0] a_wide;
  logic signed [SLICE:0] slice [4];
  logic signed [PART-1:0] part [4];
  logic [WIDTH_P-1:0] term [4];
  logic [WIDTH_P-1:0] first_sum;
  logic [WIDTH_P-1:0] first_carry;
  logic [WIDTH_P-1:0] saved_sum;
  logic [WIDTH_P-1:0] saved_carry;
  logic [LOW:0] low_sum;
  logic [HIGH-1:0] high_sum;
  logic [HIGH-1:0] high_carry;

  // Operands. Each copy of b feeds two slices, to halve its load.
  always_ff @(posedge clk) begin
    a_held <= a;
    b_held[0] <= b;
    b_held[1] <= b;
  end

  assign a_wide = (4*SLICE)'(a_held);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slice[s] = {1'b0, a_wide[s*SLICE +: SLICE]};
    end
    slice[3] = {a_wide[4*SLICE-1], a_wide[3*SLICE +: SLICE]};
  end

  // Slice products
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      part[s] <= slice[s] * b_held[s/2];
    end
  end

  // Carry-save sum of the slice products in place. Words wrap at WIDTH_P
  // bits, which is exact because the caller keeps every product within them.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      term[s] = WIDTH_P'(part[s]) << (s*SLICE);
    end
    first_sum = term[0] ^ term[1] ^ term[2];
    first_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    saved_sum = first_sum ^ first_carry ^ term[3];
    saved_carry = ((first_sum & first_carry) | (first_sum & term[3]) | (first_carry & term[3])) << 1;
  end

  // Low half, and the high half still in two words
  always_ff @(posedge clk) begin
    low_sum <= (LOW+1)'(saved_sum[LOW-1:0]) + (LOW+1)'(saved_carry[LOW-1:0]);
    high_sum <= saved_sum[WIDTH_P-1:LOW];
    high_carry <= saved_carry[WIDTH_P-1:LOW];
  end

  // Full product, and a second copy of its low bits for the readers that
  // need no more, so that no product bit drives every reader
  always_ff @(posedge clk) begin
    product <= {high_sum + high_carry + HIGH'(low_sum[LOW]), low_sum[LOW-1:0]};
    product_low <= WIDTH_LOW'({high_sum + high_carry + HIGH'(low_sum[LOW]), low_sum[LOW-1:0]});
  end

endmodule
