// Pulse builder. On build_start it reads tap k of every carrier's active region,
// one tap a cycle for k = 0 to 63, and writes the weighted sum of the eight taps,
// rounded and saturated to 12 bits, to the staged register-file bank. Each
// 16x16 product is formed as two 8-bit slices of the weight, and the slices are
// summed over the carriers, four at a time, before they are joined, so no stage
// holds a full multiplier or a long sum.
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

  // The store answers three edges after a request, and three stages follow.
  localparam int DEPTH = 6;

  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0][5:0] stage_tap;

  logic signed [24:0] part_low [8][2];
  logic signed [24:0] part_high [8][2];
  logic signed [26:0] quarter_low [2][2];
  logic signed [26:0] quarter_high [2][2];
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

  // Weight slices times taps, I in component 1 and Q in component 0
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int x = 0; x < 2; x++) begin
        part_low[c][x] <= $signed({1'b0, weight[c][7:0]}) * $signed(read_data[c][16*x +: 16]);
        part_high[c][x] <= $signed({1'b0, weight[c][15:8]}) * $signed(read_data[c][16*x +: 16]);
      end
    end
  end

  // Slice sums over carriers 0 to 3 and 4 to 7
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int h = 0; h < 2; h++) begin
        quarter_low[x][h] <= 27'(part_low[4*h][x]) + 27'(part_low[4*h+1][x])
                           + 27'(part_low[4*h+2][x]) + 27'(part_low[4*h+3][x]);
        quarter_high[x][h] <= 27'(part_high[4*h][x]) + 27'(part_high[4*h+1][x])
                            + 27'(part_high[4*h+2][x]) + 27'(part_high[4*h+3][x]);
      end
    end
  end

  // Full sum at s6.29 with the rounding half of bit 19 added
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      total[x] <= ((36'(quarter_high[x][0]) + 36'(quarter_high[x][1])) <<< 8)
                + 36'(quarter_low[x][0]) + 36'(quarter_low[x][1]) + 36'sd262144;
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
