// Buyo-CFR, peak-cancellation crest factor reduction for one transmit path
module buyo_cfr
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Samples
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  // Packets
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [63:0] pkt_in_data,
  input  logic        pkt_in_last,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [63:0] pkt_out_data,
  output logic        pkt_out_last,

  // Scan, stitched after synthesis
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst;
  logic rst_early;

  // Frames and clocks of the datapath
  logic                           frame_clk;
  logic                           phase_a_clk;
  logic                           phase_b_clk;
  logic                           phase_a;
  logic                           phase_b;
  logic [THRESHOLD_WIDTH-1:0]     threshold;
  logic [MAGNITUDE_WIDTH-1:0]     threshold_sq;
  logic                           cancel_on;
  logic                           read_bank;
  logic                           next_bank;
  logic                           active_bank;
  logic                           pulse_built;
  logic                           swap_arm;
  logic                           swap_done;

  // Samples between the iterations
  logic [ITERATIONS:0]                         stage_valid;
  logic [ITERATIONS:0][SAMPLE_WIDTH-1:0]       stage_i;
  logic [ITERATIONS:0][SAMPLE_WIDTH-1:0]       stage_q;

  // Register file
  logic [READ_PORTS-1:0][TAP_INDEX_WIDTH-1:0]  read_tap;
  logic [READ_PORTS-1:0][WORD_WIDTH-1:0]       read_word;
  logic                                        rf_wr_en;
  logic [TAP_INDEX_WIDTH-1:0]                  rf_wr_tap;
  logic [WORD_WIDTH-1:0]                       rf_wr_data;

  // Events
  logic [ITERATIONS-1:0]                       ev_alloc;
  logic [ITERATIONS-1:0][CSQ_WIDTH-1:0]        ev_csq;
  logic [ITERATIONS-1:0]                       ev_bank;
  logic [ITERATIONS-1:0]                       ev_drop;
  logic [ITERATIONS-1:0]                       ev_sat;
  logic                                        ev_overrun;

  // Configuration and the update
  logic                                        cfg_enable;
  logic [THRESHOLD_WIDTH-1:0]                  cfg_threshold;
  logic [CARRIERS-1:0][15:0]                   cfg_evm2;
  logic [CARRIERS-1:0][15:0]                   cfg_step;
  logic [CARRIERS-1:0][15:0]                   cfg_wmin;
  logic [CARRIERS-1:0][15:0]                   cfg_wmax;
  logic [CARRIERS-1:0][31:0]                   carrier_power;
  logic [CARRIERS-1:0][15:0]                   weight;
  logic                                        interval_close;
  logic                                        update_running;
  logic                                        update_start;
  logic                                        update_skip;
  logic                                        packet_hold;
  logic                                        build_start;
  logic                                        build_saturated;
  logic                                        status_write;
  logic [3:0]                                  status_word;
  logic [1:0]                                  status_flags;
  logic [15:0]                                 status_weight;
  logic [47:0]                                 status_error;

  // Carrier pulses
  logic                                        pulse_write;
  logic                                        pulse_commit;
  logic [2:0]                                  pulse_carrier;
  logic [5:0]                                  pulse_tap;
  logic [31:0]                                 pulse_data;
  logic [15:0]                                 pulse_energy;
  logic [CARRIERS-1:0]                         loaded;
  logic [CARRIERS-1:0][15:0]                   center_tap;
  logic [CARRIERS-1:0][15:0]                   energy;
  logic                                        store_read_enable;
  logic [5:0]                                  store_read_tap;
  logic [CARRIERS-1:0][31:0]                   store_read_data;

  // The scan chains are stitched into the netlist, which drives these ports
  assign scan_out = '0;

  cfr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  cfr_frame u_frame (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .swap_arm      (swap_arm),
    .swap_done     (swap_done),
    .active_bank   (active_bank),
    .pulse_built   (pulse_built),
    .ev_overrun    (ev_overrun),
    .frame_clk     (frame_clk),
    .phase_a_clk   (phase_a_clk),
    .phase_b_clk   (phase_b_clk),
    .phase_a       (phase_a),
    .phase_b       (phase_b),
    .threshold     (threshold),
    .threshold_sq  (threshold_sq),
    .cancel_on     (cancel_on),
    .read_bank     (read_bank),
    .next_bank     (next_bank),
    .sample_i      (stage_i[0]),
    .sample_q      (stage_q[0]),
    .result_valid  (stage_valid[ITERATIONS]),
    .result_i      (stage_i[ITERATIONS]),
    .result_q      (stage_q[ITERATIONS])
  );

  // Every accepted sample is valid at the first iteration
  assign stage_valid[0] = 1'b1;

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iter
    cfr_iteration u_iteration (
      .clk          (clk),
      .frame_clk    (frame_clk),
      .phase_a_clk  (phase_a_clk),
      .phase_b_clk  (phase_b_clk),
      .rst          (rst),
      .test_enable  (scan_en),
      .phase_a      (phase_a),
      .phase_b      (phase_b),
      .threshold    (threshold),
      .threshold_sq (threshold_sq),
      .cancel_on    (cancel_on),
      .read_bank    (read_bank),
      .x_valid      (stage_valid[i]),
      .x_i          (stage_i[i]),
      .x_q          (stage_q[i]),
      .y_valid      (stage_valid[i+1]),
      .y_i          (stage_i[i+1]),
      .y_q          (stage_q[i+1]),
      .rf_tap       (read_tap[LANES*i +: LANES]),
      .rf_word      (read_word[LANES*i +: LANES]),
      .ev_alloc     (ev_alloc[i]),
      .ev_csq       (ev_csq[i]),
      .ev_bank      (ev_bank[i]),
      .ev_drop      (ev_drop[i]),
      .ev_sat       (ev_sat[i])
    );
  end

  cfr_pulse_rf u_rf (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .active_bank (active_bank),
    .rf_wr_en    (rf_wr_en),
    .rf_wr_tap   (rf_wr_tap),
    .rf_wr_data  (rf_wr_data),
    .next_bank   (next_bank),
    .read_tap    (read_tap),
    .read_word   (read_word)
  );

  cfr_packet_if u_packet (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .pkt_in_valid    (pkt_in_valid),
    .pkt_in_ready    (pkt_in_ready),
    .pkt_in_data     (pkt_in_data),
    .pkt_in_last     (pkt_in_last),
    .pkt_out_valid   (pkt_out_valid),
    .pkt_out_ready   (pkt_out_ready),
    .pkt_out_data    (pkt_out_data),
    .pkt_out_last    (pkt_out_last),
    .cfg_enable      (cfg_enable),
    .cfg_threshold   (cfg_threshold),
    .ev_drop         (ev_drop),
    .ev_sat          (ev_sat),
    .ev_overrun      (ev_overrun),
    .pulse_built     (pulse_built),
    .pulse_write     (pulse_write),
    .pulse_commit    (pulse_commit),
    .pulse_carrier   (pulse_carrier),
    .pulse_tap       (pulse_tap),
    .pulse_data      (pulse_data),
    .pulse_energy    (pulse_energy),
    .loaded          (loaded),
    .interval_close  (interval_close),
    .cfg_evm2        (cfg_evm2),
    .cfg_step        (cfg_step),
    .cfg_wmin        (cfg_wmin),
    .cfg_wmax        (cfg_wmax),
    .carrier_power   (carrier_power),
    .update_running  (update_running),
    .update_start    (update_start),
    .update_skip     (update_skip),
    .packet_hold     (packet_hold),
    .weight          (weight),
    .build_saturated (build_saturated),
    .status_write    (status_write),
    .status_word     (status_word),
    .status_flags    (status_flags),
    .status_weight   (status_weight),
    .status_error    (status_error)
  );

  cfr_pulse_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pulse_write   (pulse_write),
    .pulse_commit  (pulse_commit),
    .pulse_carrier (pulse_carrier),
    .pulse_tap     (pulse_tap),
    .pulse_data    (pulse_data),
    .pulse_energy  (pulse_energy),
    .update_start  (update_start),
    .loaded        (loaded),
    .center_tap    (center_tap),
    .energy        (energy),
    .read_enable   (store_read_enable),
    .read_tap      (store_read_tap),
    .read_data     (store_read_data)
  );

  cfr_builder u_builder (
    .clk             (clk),
    .rst             (rst),
    .build_start     (build_start),
    .weight          (weight),
    .read_enable     (store_read_enable),
    .read_tap        (store_read_tap),
    .read_data       (store_read_data),
    .rf_wr_en        (rf_wr_en),
    .rf_wr_tap       (rf_wr_tap),
    .rf_wr_data      (rf_wr_data),
    .build_saturated (build_saturated)
  );

  cfr_adapter u_adapter (
    .clk            (clk),
    .rst            (rst),
    .ev_alloc       (ev_alloc),
    .ev_csq         (ev_csq),
    .ev_bank        (ev_bank),
    .active_bank    (active_bank),
    .swap_done      (swap_done),
    .swap_arm       (swap_arm),
    .interval_close (interval_close),
    .update_running (update_running),
    .update_start   (update_start),
    .update_skip    (update_skip),
    .packet_hold    (packet_hold),
    .cfg_evm2       (cfg_evm2),
    .cfg_step       (cfg_step),
    .cfg_wmin       (cfg_wmin),
    .cfg_wmax       (cfg_wmax),
    .carrier_power  (carrier_power),
    .weight         (weight),
    .loaded         (loaded),
    .center_tap     (center_tap),
    .energy         (energy),
    .build_start    (build_start),
    .status_write   (status_write),
    .status_word    (status_word),
    .status_flags   (status_flags),
    .status_weight  (status_weight),
    .status_error   (status_error)
  );

endmodule
