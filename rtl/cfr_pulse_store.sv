// Pulse SRAMs of the eight carriers, each with three regions of 64 taps whose
// roles rotate. Packet writes go to the writable region, a commit makes it the
// committed one, and a close that starts an update makes it active. The center
// tap and energy are kept per region, so the active pair always matches the
// SRAM, and the builder's reads of all eight active regions come first.
module cfr_pulse_store (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // Packet commands
  input  logic                         pulse_write,
  input  logic                         pulse_commit,
  input  logic [2:0]                   pulse_carrier,
  input  logic [5:0]                   pulse_tap,
  input  logic [31:0]                  pulse_data,
  input  logic [15:0]                  pulse_energy,

  // Region rotation and active pulse state
  input  logic                         update_start,
  output logic [7:0]                   loaded,
  output logic [7:0][15:0]             center_tap,
  output logic [7:0][15:0]             energy,

  // Builder read port
  input  logic                         read_enable,
  input  logic [5:0]                   read_tap,
  output logic [7:0][31:0]             read_data
);

  logic [1:0] active_region [8];
  logic [1:0] writable_region [8];
  logic [1:0] spare_region [8];
  logic [7:0] committed;
  logic [15:0] region_center [8][3];
  logic [15:0] region_energy [8][3];

  logic [7:0] sram_enable;
  logic sram_write;
  logic [1:0] sram_region [8];
  logic [5:0] sram_tap;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata [8];
  logic [31:0] sram_word [8];

  // The third region is the one that is neither active nor writable.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      spare_region[c] = ~(active_region[c] ^ writable_region[c]);
    end
  end

  // Region roles
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        active_region[c] <= 2'd0;
        writable_region[c] <= 2'd1;
        committed[c] <= 1'b0;
        loaded[c] <= 1'b0;
      end else if (update_start && committed[c]) begin
        active_region[c] <= spare_region[c];
        committed[c] <= 1'b0;
        loaded[c] <= 1'b1;
      end else if (pulse_commit && pulse_carrier == 3'(c)) begin
        writable_region[c] <= spare_region[c];
        committed[c] <= 1'b1;
      end
    end
  end

  // Center tap and energy of each region
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 3; r++) begin
        if (rst) begin
          region_center[c][r] <= '0;
          region_energy[c][r] <= '0;
        end else if (writable_region[c] == 2'(r) && pulse_carrier == 3'(c)) begin
          if (pulse_write && pulse_tap == 6'd0) begin
            region_center[c][r] <= pulse_data[31:16];
          end
          if (pulse_commit) begin
            region_energy[c][r] <= pulse_energy;
          end
        end
      end
    end
  end

  // Region 3 never occurs, so it reads as region 2.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      case (active_region[c])
        2'd0: begin
          center_tap[c] = region_center[c][0];
          energy[c] = region_energy[c][0];
        end
        2'd1: begin
          center_tap[c] = region_center[c][1];
          energy[c] = region_energy[c][1];
        end
        default: begin
          center_tap[c] = region_center[c][2];
          energy[c] = region_energy[c][2];
        end
      endcase
    end
  end

  // SRAM request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= '0;
    end else if (read_enable) begin
      sram_enable <= loaded;
    end else begin
      for (int c = 0; c < 8; c++) begin
        sram_enable[c] <= pulse_write && pulse_carrier == 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= !read_enable;
    sram_tap <= read_enable ? read_tap : pulse_tap;
    sram_wdata <= pulse_data;
    for (int c = 0; c < 8; c++) begin
      sram_region[c] <= read_enable ? active_region[c] : writable_region[c];
    end
  end

  // Carrier SRAMs
  for (genvar c = 0; c < 8; c++) begin : g_carrier
    cfr_sram u_sram (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .ce          (sram_enable[c]),
      .we          (sram_write),
      .addr        ({sram_region[c], sram_tap}),
      .wdata       (sram_wdata),
      .rdata       (sram_rdata[c])
    );
  end

  // Read data, with carriers that are not loaded read as zero
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      sram_word[c] <= sram_rdata[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      read_data[c] = loaded[c] ? sram_word[c] : '0;
    end
  end

endmodule
