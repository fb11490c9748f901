// Packet channel, registers and counters. A word is registered at the port,
// decoded at the next edge and executed at the one after, so every command
// takes effect two edges after its acceptance. Read responses and the interval
// status go through a 32-entry queue to the output port, which offers one word
// at a time and drops valid for a cycle after each transfer. pkt_in_ready
// follows the queue's free entries and the update's hold from the adapter.
module cfr_packet_if
  import cfr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rst_early,
  input  logic                         scan_en,

  // Packet input port
  input  logic                         pkt_in_valid,
  output logic                         pkt_in_ready,
  input  logic [63:0]                  pkt_in_data,
  input  logic                         pkt_in_last,

  // Packet output port
  output logic                         pkt_out_valid,
  input  logic                         pkt_out_ready,
  output logic [63:0]                  pkt_out_data,
  output logic                         pkt_out_last,

  // Configuration for the datapath
  output logic                         cfg_enable,
  output logic [15:0]                  cfg_threshold,

  // Datapath events and state
  input  logic [ITERATIONS-1:0]        ev_drop,
  input  logic [ITERATIONS-1:0]        ev_sat,
  input  logic                         ev_overrun,
  input  logic                         pulse_built,

  // Pulse store commands
  output logic                         pulse_write,
  output logic                         pulse_commit,
  output logic [2:0]                   pulse_carrier,
  output logic [5:0]                   pulse_tap,
  output logic [31:0]                  pulse_data,
  output logic [15:0]                  pulse_energy,
  input  logic [7:0]                   loaded,

  // Adapter
  output logic                         interval_close,
  output logic [7:0][15:0]             cfg_evm2,
  output logic [7:0][15:0]             cfg_step,
  output logic [7:0][15:0]             cfg_wmin,
  output logic [7:0][15:0]             cfg_wmax,
  output logic [7:0][31:0]             carrier_power,
  input  logic                         update_running,
  input  logic                         update_start,
  input  logic                         update_skip,
  input  logic                         packet_hold,
  input  logic [7:0][15:0]             weight,
  input  logic                         build_saturated,

  // Interval status words
  input  logic                         status_write,
  input  logic [3:0]                   status_word,
  input  logic [1:0]                   status_flags,
  input  logic [15:0]                  status_weight,
  input  logic [47:0]                  status_error
);

  localparam logic [7:0] OPCODE_REG_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_REG_READ = 8'h02;
  localparam logic [7:0] OPCODE_PULSE_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_PULSE_COMMIT = 8'h04;
  localparam logic [7:0] OPCODE_POWER_REPORT = 8'h05;
  localparam logic [7:0] OPCODE_READ_RESPONSE = 8'h82;
  localparam logic [7:0] OPCODE_INTERVAL_STATUS = 8'h90;
  localparam logic [15:0] CHIP_ID = 16'hCF12;
  localparam int QUEUE_DEPTH = 32;
  localparam int READY_LEVEL = 16;
  localparam int POP_COPIES = 4;

  // Port registers
  logic port_valid;
  logic port_taken;
  logic [63:0] port_data;
  logic port_last;
  logic port_accepted;
  logic [7:0] port_opcode;

  // Register selects, one-hot
  logic [15:0] port_address;
  logic select_ctrl;
  logic select_threshold;
  logic select_id;
  logic [7:0] select_evm2;
  logic [7:0] select_step;
  logic [7:0] select_wmin;
  logic [7:0] select_wmax;
  logic [7:0] select_weight;
  logic [7:0] select_power;
  logic select_status;
  logic select_updates;
  logic select_skipped;
  logic [ITERATIONS-1:0] select_dropped;
  logic [ITERATIONS-1:0] select_sat_comb;
  logic select_sat_build;
  logic select_overrun;
  logic select_bad_words;

  // Decoded command
  logic command_reg_write;
  logic command_reg_read;
  logic command_power;
  logic command_bad;
  logic [55:0] command_data;
  logic [2:0] command_carrier;

  // Counters and their snapshot at the close
  logic [15:0] dropped [ITERATIONS];
  logic [15:0] sat_comb [ITERATIONS];
  logic [15:0] sat_build;
  logic [15:0] overrun;
  logic [15:0] bad_words;
  logic [15:0] updates;
  logic [15:0] skipped;
  logic [15:0] snapshot_dropped [3];
  logic [15:0] snapshot_sat_comb [3];
  logic [15:0] snapshot_overrun;
  logic [15:0] snapshot_updates;
  logic [15:0] snapshot_skipped;
  logic [1:0] start_delay;

  // Register file of the interface
  logic [31:0] read_value;

  // Output queue
  logic [64:0] queue_word [QUEUE_DEPTH];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] queue_count;
  logic [5:0] queue_count_next;
  logic queue_filled;
  logic push;
  logic pop;
  logic [POP_COPIES-1:0] offer_copy;
  logic [POP_COPIES-1:0] filled_copy;
  logic [POP_COPIES-1:0] pop_copy;
  logic [64:0] push_word;
  logic [63:0] status_data;
  logic store_valid;
  logic [4:0] store_pointer;
  logic [64:0] store_word;
  logic [64:0] head_word;

  // Input port, straight into flip-flops
  always_ff @(posedge clk) begin
    port_valid <= pkt_in_valid;
    port_data <= pkt_in_data;
    port_last <= pkt_in_last;
  end

  // Ready as seen at the capture edge
  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= pkt_in_ready;
    end
  end

  assign port_accepted = port_valid && port_taken;
  assign port_opcode = port_data[63:56];

  // Decode
  always_ff @(posedge clk) begin
    if (rst) begin
      command_reg_write <= 1'b0;
      command_reg_read <= 1'b0;
      pulse_write <= 1'b0;
      pulse_commit <= 1'b0;
      command_power <= 1'b0;
      interval_close <= 1'b0;
      command_bad <= 1'b0;
    end else begin
      command_reg_write <= port_accepted && port_opcode == OPCODE_REG_WRITE;
      command_reg_read <= port_accepted && port_opcode == OPCODE_REG_READ;
      pulse_write <= port_accepted && port_opcode == OPCODE_PULSE_WRITE;
      pulse_commit <= port_accepted && port_opcode == OPCODE_PULSE_COMMIT;
      command_power <= port_accepted && port_opcode == OPCODE_POWER_REPORT;
      interval_close <= port_accepted && port_opcode == OPCODE_POWER_REPORT && port_last;
      command_bad <= port_accepted && (port_opcode < OPCODE_REG_WRITE || port_opcode > OPCODE_POWER_REPORT);
    end
  end

  always_ff @(posedge clk) begin
    command_data <= port_data[55:0];
  end

  // Register selects. The address is decoded as the word moves to
  // command_data, so that a read at the next edge takes its value through a
  // plain AND-OR and no compare.
  assign port_address = port_data[47:32];

  always_ff @(posedge clk) begin
    select_ctrl <= port_address == 16'h000;
    select_threshold <= port_address == 16'h001;
    select_id <= port_address == 16'h002;
    for (int c = 0; c < 8; c++) begin
      select_evm2[c] <= port_address == 16'h010 + 16'(c);
      select_step[c] <= port_address == 16'h018 + 16'(c);
      select_wmin[c] <= port_address == 16'h020 + 16'(c);
      select_wmax[c] <= port_address == 16'h028 + 16'(c);
      select_weight[c] <= port_address == 16'h030 + 16'(c);
      select_power[c] <= port_address == 16'h038 + 16'(c);
    end
    select_status <= port_address == 16'h040;
    select_updates <= port_address == 16'h041;
    select_skipped <= port_address == 16'h042;
    for (int i = 0; i < ITERATIONS; i++) begin
      select_dropped[i] <= port_address == 16'h044 + 16'(i);
      select_sat_comb[i] <= port_address == 16'h048 + 16'(i);
    end
    select_sat_build <= port_address == 16'h04C;
    select_overrun <= port_address == 16'h04D;
    select_bad_words <= port_address == 16'h04E;
  end

  assign command_carrier = command_data[50:48];
  assign pulse_carrier = command_carrier;
  assign pulse_tap = command_data[45:40];
  assign pulse_data = command_data[31:0];
  assign pulse_energy = command_data[15:0];

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_threshold <= 16'h7FFF;
      for (int c = 0; c < 8; c++) begin
        cfg_evm2[c] <= '0;
        cfg_step[c] <= '0;
        cfg_wmin[c] <= '0;
        cfg_wmax[c] <= 16'hFFFF;
      end
    end else if (command_reg_write) begin
      if (select_ctrl) begin
        cfg_enable <= command_data[0];
      end
      if (select_threshold) begin
        cfg_threshold <= command_data[15:0];
      end
      for (int c = 0; c < 8; c++) begin
        if (select_evm2[c]) begin
          cfg_evm2[c] <= command_data[15:0];
        end
        if (select_step[c]) begin
          cfg_step[c] <= command_data[15:0];
        end
        if (select_wmin[c]) begin
          cfg_wmin[c] <= command_data[15:0];
        end
        if (select_wmax[c]) begin
          cfg_wmax[c] <= command_data[15:0];
        end
      end
    end
  end

  // Reported power
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        carrier_power[c] <= '0;
      end else if (command_power && command_carrier == 3'(c)) begin
        carrier_power[c] <= command_data[31:0];
      end
    end
  end

  // Counters, held at 0xFFFF
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_seen);
    count_up = value + 16'(event_seen && value != 16'hFFFF);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ITERATIONS; i++) begin
        dropped[i] <= '0;
        sat_comb[i] <= '0;
      end
      sat_build <= '0;
      overrun <= '0;
      bad_words <= '0;
      updates <= '0;
      skipped <= '0;
    end else begin
      for (int i = 0; i < ITERATIONS; i++) begin
        dropped[i] <= count_up(dropped[i], ev_drop[i]);
        sat_comb[i] <= count_up(sat_comb[i], ev_sat[i]);
      end
      sat_build <= count_up(sat_build, build_saturated);
      overrun <= count_up(overrun, ev_overrun);
      bad_words <= count_up(bad_words, command_bad);
      updates <= count_up(updates, update_start);
      skipped <= count_up(skipped, update_skip);
    end
  end

  // Snapshot two edges after the close executes
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], update_start};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        snapshot_dropped[i] <= '0;
        snapshot_sat_comb[i] <= '0;
      end
      snapshot_overrun <= '0;
      snapshot_updates <= '0;
      snapshot_skipped <= '0;
    end else if (start_delay[1]) begin
      for (int i = 0; i < ITERATIONS; i++) begin
        snapshot_dropped[i] <= dropped[i];
        snapshot_sat_comb[i] <= sat_comb[i];
      end
      snapshot_overrun <= overrun;
      snapshot_updates <= updates;
      snapshot_skipped <= skipped;
    end
  end

  // Register reads
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{select_ctrl}} & 32'(cfg_enable));
    read_value = read_value | ({32{select_threshold}} & 32'(cfg_threshold));
    read_value = read_value | ({32{select_id}} & {CHIP_ID, 12'd0, 4'(ITERATIONS)});
    for (int c = 0; c < 8; c++) begin
      read_value = read_value | ({32{select_evm2[c]}} & 32'(cfg_evm2[c]));
      read_value = read_value | ({32{select_step[c]}} & 32'(cfg_step[c]));
      read_value = read_value | ({32{select_wmin[c]}} & 32'(cfg_wmin[c]));
      read_value = read_value | ({32{select_wmax[c]}} & 32'(cfg_wmax[c]));
      read_value = read_value | ({32{select_weight[c]}} & 32'(weight[c]));
      read_value = read_value | ({32{select_power[c]}} & carrier_power[c]);
    end
    read_value = read_value | ({32{select_status}} & {16'd0, loaded, 6'd0, update_running, pulse_built});
    read_value = read_value | ({32{select_updates}} & 32'(updates));
    read_value = read_value | ({32{select_skipped}} & 32'(skipped));
    for (int i = 0; i < ITERATIONS; i++) begin
      read_value = read_value | ({32{select_dropped[i]}} & 32'(dropped[i]));
      read_value = read_value | ({32{select_sat_comb[i]}} & 32'(sat_comb[i]));
    end
    read_value = read_value | ({32{select_sat_build}} & 32'(sat_build));
    read_value = read_value | ({32{select_overrun}} & 32'(overrun));
    read_value = read_value | ({32{select_bad_words}} & 32'(bad_words));
  end

  // Interval status words
  always_comb begin
    case (status_word)
      4'd0: status_data = {OPCODE_INTERVAL_STATUS, 6'd0, status_flags, loaded, snapshot_updates, snapshot_skipped, 8'd0};
      4'd9: status_data = {snapshot_dropped[0], snapshot_dropped[1], snapshot_sat_comb[0], snapshot_sat_comb[1]};
      4'd10: status_data = {sat_build, snapshot_dropped[2], snapshot_sat_comb[2], snapshot_overrun};
      default: status_data = {status_weight, status_error};
    endcase
  end

  // Queue input. A read and a status word never meet, because reads are held
  // off while the status is written. A word counts in the queue from the edge
  // at which it is pushed, but is stored in its entry one edge later, so the
  // head is taken from the store register when it is that word.
  assign push = command_reg_read || status_write;

  always_comb begin
    if (status_write) begin
      push_word = {status_word == 4'd10, status_data};
    end else begin
      push_word = {1'b1, OPCODE_READ_RESPONSE, command_data[55:32], read_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    store_pointer <= write_pointer;
    store_word <= push_word;
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    logic [64:0] entry_word;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_valid && store_pointer == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= store_word;
    end

    assign queue_word[entry] = entry_word;
  end

  // Queue pointers
  assign pop = !pkt_out_valid && queue_filled;
  assign queue_count_next = queue_count + 6'(push) - 6'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(push);
      read_pointer <= read_pointer + 5'(pop);
      queue_count <= queue_count_next;
      queue_filled <= queue_count_next != 6'd0;
    end
  end

  assign head_word = store_valid && store_pointer == read_pointer ? store_word : queue_word[read_pointer];

  // Output port
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_out_valid <= 1'b0;
    end else if (pkt_out_valid) begin
      pkt_out_valid <= !pkt_out_ready;
    end else begin
      pkt_out_valid <= queue_filled;
    end
  end

  // Copies of pkt_out_valid and queue_filled give each quarter of the output
  // register its own pop, so that no register drives all 65 enables.
  always_ff @(posedge clk) begin
    for (int k = 0; k < POP_COPIES; k++) begin
      if (rst) begin
        offer_copy[k] <= 1'b0;
        filled_copy[k] <= 1'b0;
      end else begin
        offer_copy[k] <= pkt_out_valid ? !pkt_out_ready : queue_filled;
        filled_copy[k] <= queue_count_next != 6'd0;
      end
    end
  end

  assign pop_copy = ~offer_copy & filled_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_out_last <= 1'b0;
      pkt_out_data <= '0;
    end else begin
      for (int k = 0; k < POP_COPIES; k++) begin
        if (pop_copy[k]) begin
          pkt_out_data[16*k +: 16] <= head_word[16*k +: 16];
        end
      end
      if (pop_copy[POP_COPIES-1]) begin
        pkt_out_last <= head_word[64];
      end
    end
  end

  // Input ready. It falls one edge ahead of the rest on the early reset.
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_in_ready <= !packet_hold && queue_count_next <= 6'(READY_LEVEL);
    end
  end

endmodule
