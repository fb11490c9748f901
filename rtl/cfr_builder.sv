// Pulse builder. On build_start it reads tap k of every carrier's active region,
// one tap a cycle for k = 0 to 63, and writes the weighted sum of the eight taps,
// rounded and saturated to 12 bits, to the staged register-file bank. Each
// 16x16 product is formed as two 8-bit slices of the weight, each a sum of four
// rows that pick 0, 1, 2 or 3 times the tap by a base-4 digit of the weight.
// The weights hold still through a build, so the digits are decoded ahead, and
// the slices are summed over the carriers three at a time before they are
// joined.
module cfr_builder (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         build_start,
  input  logic [7:0][15:0]             weight,

  // Pulse store read port
  output logic                         read_enable,
  output logic [5:0]                   read_tap,
  input  logic [7:0][31:0]             read_data,

  // Register file write port
  output logic                         rf_wr_en,
  output logic [5:0]                   rf_wr_tap,
  output logic [23:0]                  rf_wr_data,

  output logic                         build_saturated
);

  // The store answers three edges after a request, and five stages follow.
  localparam int DEPTH = 8;

  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0][5:0] stage_tap;

  logic [3:0] digit_one [8][2];
  logic [3:0] digit_two [8][2];
  logic [3:0] digit_three [8][2];
  logic signed [15:0] tap [8][2];
  logic signed [17:0] tap_triple [8][2];
  logic signed [24:0] part_low [8][2];
  logic signed [24:0] part_high [8][2];
  logic signed [25:0] group_low [2][3];
  logic signed [25:0] group_high [2][3];
  logic signed [27:0] sum_low [2];
  logic signed [27:0] sum_high [2];
  logic signed [35:0] total [2];
  logic signed [16:0] rounded [2];
  logic [11:0] clipped [2];
  logic [1:0] clipped_flag;

  // Read sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_tap <= '0;
    end else if (build_start) begin
      read_enable <= 1'b1;
      read_tap <= '0;
    end else if (read_enable) begin
      read_enable <= read_tap != 6'd63;
      read_tap <= read_tap + 6'd1;
    end
  end

  // Tap numbers along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    stage_tap <= {stage_tap[DEPTH-2:0], read_tap};
  end

  // Base-4 digits of the weight slices, digit j of slice h from weight bits
  // 8h + 2j + 1 and 8h + 2j, one-hot
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 4; j++) begin
          digit_one[c][h][j] <= weight[c][8*h+2*j +: 2] == 2'd1;
          digit_two[c][h][j] <= weight[c][8*h+2*j +: 2] == 2'd2;
          digit_three[c][h][j] <= weight[c][8*h+2*j +: 2] == 2'd3;
        end
      end
    end
  end

  // Taps and their triples. The store lies far from the products, so the taps
  // arrive on registers of their own before any row is picked.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int x = 0; x < 2; x++) begin
        tap[c][x] <= read_data[c][16*x +: 16];
        tap_triple[c][x] <= 18'($signed(read_data[c][16*x +: 16])) + (18'($signed(read_data[c][16*x +: 16])) <<< 1);
      end
    end
  end

  function automatic logic signed [17:0] row(input logic one, input logic two, input logic three,
                                             input logic signed [15:0] single, input logic signed [17:0] triple);
    row = ({18{one}} & 18'(single)) | ({18{two}} & (18'(single) <<< 1)) | ({18{three}} & triple);
  endfunction

  function automatic logic signed [24:0] slice_product(input logic [3:0] one, input logic [3:0] two,
                                                       input logic [3:0] three, input logic signed [15:0] single,
                                                       input logic signed [17:0] triple);
    slice_product = 25'(row(one[0], two[0], three[0], single, triple))
                  + (25'(row(one[1], two[1], three[1], single, triple)) <<< 2)
                  + (25'(row(one[2], two[2], three[2], single, triple)) <<< 4)
                  + (25'(row(one[3], two[3], three[3], single, triple)) <<< 6);
  endfunction

  // Weight slices times taps, I in component 1 and Q in component 0
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int x = 0; x < 2; x++) begin
        part_low[c][x] <= slice_product(digit_one[c][0], digit_two[c][0], digit_three[c][0], tap[c][x], tap_triple[c][x]);
        part_high[c][x] <= slice_product(digit_one[c][1], digit_two[c][1], digit_three[c][1], tap[c][x], tap_triple[c][x]);
      end
    end
  end

  // Slice sums over carriers 0 to 2, 3 to 5 and 6 to 7. The rounding half of
  // bit 19 of the total rides in the low slice's last group.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int g = 0; g < 2; g++) begin
        group_low[x][g] <= 26'(part_low[3*g][x]) + 26'(part_low[3*g+1][x]) + 26'(part_low[3*g+2][x]);
        group_high[x][g] <= 26'(part_high[3*g][x]) + 26'(part_high[3*g+1][x]) + 26'(part_high[3*g+2][x]);
      end
      group_low[x][2] <= 26'(part_low[6][x]) + 26'(part_low[7][x]) + 26'sd262144;
      group_high[x][2] <= 26'(part_high[6][x]) + 26'(part_high[7][x]);
    end
  end

  // Slice sums over all carriers
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      sum_low[x] <= 28'(group_low[x][0]) + 28'(group_low[x][1]) + 28'(group_low[x][2]);
      sum_high[x] <= 28'(group_high[x][0]) + 28'(group_high[x][1]) + 28'(group_high[x][2]);
    end
  end

  // Full sum at s6.29
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      total[x] <= (36'(sum_high[x]) <<< 8) + 36'(sum_low[x]);
    end
  end

  // Round and saturate to s2.10
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      rounded[x] = total[x][35:19];
      clipped_flag[x] = rounded[x] > 17'sd2047 || rounded[x] < -17'sd2048;
      if (rounded[x] > 17'sd2047) begin
        clipped[x] = 12'h7FF;
      end else if (rounded[x] < -17'sd2048) begin
        clipped[x] = 12'h800;
      end else begin
        clipped[x] = rounded[x][11:0];
      end
    end
  end

  // Register-file write port
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_wr_en <= 1'b0;
      build_saturated <= 1'b0;
    end else begin
      rf_wr_en <= stage_valid[DEPTH-1];
      build_saturated <= stage_valid[DEPTH-1] && (clipped_flag[1] || clipped_flag[0]);
    end
  end

  always_ff @(posedge clk) begin
    rf_wr_tap <= stage_tap[DEPTH-1];
    rf_wr_data <= {clipped[1], clipped[0]};
  end

endmodule
