// Windows in which the clock gates of buyo_cfr_i2_lp may open

// One gate against its window. Cycles in reset are neither checked nor
// counted, because every gate is open in reset.
module cfr_gate_check #(
  parameter string NAME = "gate"
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         gate,
  input  logic                         window
);

  bit reset_seen;
  longint cycles;
  longint open_cycles;
  longint window_cycles;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      cycles <= cycles + 1;
      if (window === 1'b1) begin
        window_cycles <= window_cycles + 1;
      end
      if (gate !== 1'b0) begin
        open_cycles <= open_cycles + 1;
      end
      if (gate !== 1'b0 && window !== 1'b1) begin
        $fatal(1, "GATE %s open outside its window in cycle %0d after reset", NAME, cycles + 1);
      end
    end
  end

  // The summary is printed after the verdict, so it starts with "- " as the
  // simulator's own closing lines do. The verdict is read from the last line
  // without that mark.
  final begin
    $display("- GATE %s open %0d of %0d allowed cycles in %0d", NAME, open_cycles, window_cycles, cycles);
  end

endmodule

// Builder, from the cycle with build_start to the cycle that presents the
// build's 64th register-file write
module cfr_builder_window (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         build_start,
  input  logic                         rf_wr_en,
  output logic                         window
);

  localparam int TAPS = 64;

  logic [6:0] writes_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_left <= '0;
    end else if (build_start) begin
      writes_left <= 7'(TAPS);
    end else if (rf_wr_en && writes_left != '0) begin
      writes_left <= writes_left - 7'd1;
    end
  end

  assign window = rst || build_start || writes_left != '0;

endmodule

// Adapter, during an update. The closing word is executed in the cycle with
// interval_close, which ends at edge e + 2, and starts an update unless one
// is running. The update ends with the cycle of swap_done, or with the cycle
// ending at edge e + UPDATE_HOLD_LAST when it built nothing.
module cfr_adapter_window (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         interval_close,
  input  logic                         build_start,
  input  logic                         swap_done,
  output logic                         window
);

  localparam int UPDATE_HOLD_LAST = 180;

  logic running;
  logic building;
  logic [7:0] edge_count;
  logic start;

  assign start = interval_close && !running;

  // Edge count k in the cycle that ends at edge e + k
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      building <= 1'b0;
      edge_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      building <= 1'b0;
      edge_count <= 8'd3;
    end else if (running) begin
      if (build_start) begin
        building <= 1'b1;
      end
      if (swap_done || (edge_count == 8'(UPDATE_HOLD_LAST) && !building)) begin
        running <= 1'b0;
      end
      if (edge_count != '1) begin
        edge_count <= edge_count + 8'd1;
      end
    end
  end

  assign window = rst || start || running;

endmodule

// Adapter event capture, in the cycle of an allocation event
module cfr_event_window #(
  parameter int ITERATIONS = 1
) (
  input  logic                         rst,
  input  logic [ITERATIONS-1:0]        ev_alloc,
  output logic                         window
);

  assign window = rst || ev_alloc != '0;

endmodule

// Adapter sums of csq. An allocated peak reaches the sum EVENT_DEPTH cycles
// after its event, through the capture and increment registers. A close
// executed in cycle t takes the events of cycles t and t + 1 (those counted
// up to edge e + 3), so the sum restarts with the event of cycle t + 2, in
// cycle t + 2 + EVENT_DEPTH. Reset leaves a restart in the event path too.
module cfr_collect_window #(
  parameter int ITERATIONS = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [ITERATIONS-1:0]        ev_alloc,
  input  logic                         interval_close,
  output logic                         window
);

  localparam int EVENT_DEPTH = 2;
  localparam int RESTART_DELAY = 2 + EVENT_DEPTH;

  logic [EVENT_DEPTH-1:0] event_delay;
  logic [RESTART_DELAY-1:0] close_delay;
  logic [EVENT_DEPTH-1:0] reset_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_delay <= '0;
      close_delay <= '0;
      reset_delay <= '1;
    end else begin
      event_delay <= {event_delay[EVENT_DEPTH-2:0], ev_alloc != '0};
      close_delay <= {close_delay[RESTART_DELAY-2:0], interval_close};
      reset_delay <= {reset_delay[EVENT_DEPTH-2:0], 1'b0};
    end
  end

  assign window = rst || event_delay != '0 || close_delay[RESTART_DELAY-1] || reset_delay != '0;

endmodule

// Packet interface. A word accepted at edge a is decoded at a + 1 and
// executed at a + 2. The status words of an update enter the queue at edges
// e + 160 + 2j, j = 0 to 10.
module cfr_packet_window #(
  parameter int ITERATIONS = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         pkt_in_valid,
  input  logic                         pkt_in_ready,
  input  logic [63:0]                  pkt_in_data,
  input  logic                         pkt_in_last,
  input  logic [ITERATIONS-1:0]        ev_drop,
  input  logic [ITERATIONS-1:0]        ev_sat,
  input  logic                         ev_overrun,
  input  logic                         build_saturated,
  input  logic                         update_start,
  output logic                         command_window,
  output logic                         counter_window,
  output logic                         queue_window
);

  localparam logic [7:0] OPCODE_REG_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_REG_READ = 8'h02;
  localparam logic [7:0] OPCODE_POWER_REPORT = 8'h05;
  localparam int STATUS_FIRST = 160;
  localparam int STATUS_WORDS = 11;

  logic decode_valid;
  logic [7:0] decode_opcode;
  logic decode_last;
  logic execute_valid;
  logic [7:0] execute_opcode;
  logic execute_last;
  logic execute_bad;
  logic execute_close;
  logic [7:0] edge_count;
  logic status_edge;

  // Words in decode and in execution
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      decode_valid <= pkt_in_valid && pkt_in_ready;
      execute_valid <= decode_valid;
    end
    decode_opcode <= pkt_in_data[63:56];
    decode_last <= pkt_in_last;
    execute_opcode <= decode_opcode;
    execute_last <= decode_last;
  end

  assign execute_bad = execute_valid && (execute_opcode < OPCODE_REG_WRITE || execute_opcode > OPCODE_POWER_REPORT);
  assign execute_close = execute_valid && execute_opcode == OPCODE_POWER_REPORT && execute_last;

  // Edge count k in the cycle that ends at edge e + k
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= '1;
    end else if (update_start) begin
      edge_count <= 8'd3;
    end else if (edge_count != '1) begin
      edge_count <= edge_count + 8'd1;
    end
  end

  assign status_edge = edge_count >= 8'(STATUS_FIRST) && edge_count <= 8'(STATUS_FIRST + 2 * (STATUS_WORDS - 1))
                    && !edge_count[0];

  assign command_window = rst || decode_valid;
  assign counter_window = rst || ev_drop != '0 || ev_sat != '0 || ev_overrun || build_saturated
                       || execute_bad || execute_close;
  assign queue_window = rst || (execute_valid && execute_opcode == OPCODE_REG_READ) || status_edge;

endmodule

// Pulse store, for a read request of the builder or an executed PULSE_WRITE
module cfr_store_window (
  input  logic                         rst,
  input  logic                         read_enable,
  input  logic                         pulse_write,
  output logic                         window
);

  assign window = rst || read_enable || pulse_write;

endmodule

// Builder
module cfr_builder_gates (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         build_start,
  input  logic                         rf_wr_en,
  input  logic                         gate_pipeline
);

  logic build_window;

  cfr_builder_window u_window (
    .clk         (clk),
    .rst         (rst),
    .build_start (build_start),
    .rf_wr_en    (rf_wr_en),
    .window      (build_window)
  );

  cfr_gate_check #(.NAME("cfr_builder.gate_pipeline")) u_pipeline (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_pipeline),
    .window (build_window)
  );

endmodule

bind cfr_builder cfr_builder_gates u_gate_windows (
  .clk           (clk),
  .rst           (rst),
  .build_start   (build_start),
  .rf_wr_en      (rf_wr_en),
  .gate_pipeline (gate_pipeline)
);

// Adapter
module cfr_adapter_gates #(
  parameter int ITERATIONS = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [ITERATIONS-1:0]        ev_alloc,
  input  logic                         interval_close,
  input  logic                         build_start,
  input  logic                         swap_done,
  input  logic                         gate_event,
  input  logic                         gate_collect,
  input  logic                         gate_update
);

  logic event_window;
  logic collect_window;
  logic update_window;

  cfr_event_window #(.ITERATIONS(ITERATIONS)) u_event_window (
    .rst      (rst),
    .ev_alloc (ev_alloc),
    .window   (event_window)
  );

  cfr_collect_window #(.ITERATIONS(ITERATIONS)) u_collect_window (
    .clk            (clk),
    .rst            (rst),
    .ev_alloc       (ev_alloc),
    .interval_close (interval_close),
    .window         (collect_window)
  );

  cfr_adapter_window u_update_window (
    .clk            (clk),
    .rst            (rst),
    .interval_close (interval_close),
    .build_start    (build_start),
    .swap_done      (swap_done),
    .window         (update_window)
  );

  cfr_gate_check #(.NAME("cfr_adapter.gate_event")) u_event (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_event),
    .window (event_window)
  );

  cfr_gate_check #(.NAME("cfr_adapter.gate_collect")) u_collect (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_collect),
    .window (collect_window)
  );

  cfr_gate_check #(.NAME("cfr_adapter.gate_update")) u_update (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_update),
    .window (update_window)
  );

endmodule

bind cfr_adapter cfr_adapter_gates #(.ITERATIONS(cfr_pkg::ITERATIONS)) u_gate_windows (
  .clk            (clk),
  .rst            (rst),
  .ev_alloc       (ev_alloc),
  .interval_close (interval_close),
  .build_start    (build_start),
  .swap_done      (swap_done),
  .gate_event     (gate_event),
  .gate_collect   (gate_collect),
  .gate_update    (gate_update)
);

// Packet interface
module cfr_packet_gates #(
  parameter int ITERATIONS = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         pkt_in_valid,
  input  logic                         pkt_in_ready,
  input  logic [63:0]                  pkt_in_data,
  input  logic                         pkt_in_last,
  input  logic [ITERATIONS-1:0]        ev_drop,
  input  logic [ITERATIONS-1:0]        ev_sat,
  input  logic                         ev_overrun,
  input  logic                         build_saturated,
  input  logic                         update_start,
  input  logic                         gate_command,
  input  logic                         gate_counters,
  input  logic                         gate_queue
);

  logic command_window;
  logic counter_window;
  logic queue_window;

  cfr_packet_window #(.ITERATIONS(ITERATIONS)) u_window (
    .clk             (clk),
    .rst             (rst),
    .pkt_in_valid    (pkt_in_valid),
    .pkt_in_ready    (pkt_in_ready),
    .pkt_in_data     (pkt_in_data),
    .pkt_in_last     (pkt_in_last),
    .ev_drop         (ev_drop),
    .ev_sat          (ev_sat),
    .ev_overrun      (ev_overrun),
    .build_saturated (build_saturated),
    .update_start    (update_start),
    .command_window  (command_window),
    .counter_window  (counter_window),
    .queue_window    (queue_window)
  );

  cfr_gate_check #(.NAME("cfr_packet_if.gate_command")) u_command (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_command),
    .window (command_window)
  );

  cfr_gate_check #(.NAME("cfr_packet_if.gate_counters")) u_counters (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_counters),
    .window (counter_window)
  );

  cfr_gate_check #(.NAME("cfr_packet_if.gate_queue")) u_queue (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_queue),
    .window (queue_window)
  );

endmodule

bind cfr_packet_if cfr_packet_gates #(.ITERATIONS(cfr_pkg::ITERATIONS)) u_gate_windows (
  .clk             (clk),
  .rst             (rst),
  .pkt_in_valid    (pkt_in_valid),
  .pkt_in_ready    (pkt_in_ready),
  .pkt_in_data     (pkt_in_data),
  .pkt_in_last     (pkt_in_last),
  .ev_drop         (ev_drop),
  .ev_sat          (ev_sat),
  .ev_overrun      (ev_overrun),
  .build_saturated (build_saturated),
  .update_start    (update_start),
  .gate_command    (gate_command),
  .gate_counters   (gate_counters),
  .gate_queue      (gate_queue)
);

// Pulse store
module cfr_store_gates (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         read_enable,
  input  logic                         pulse_write,
  input  logic                         gate_request
);

  logic request_window;

  cfr_store_window u_window (
    .rst         (rst),
    .read_enable (read_enable),
    .pulse_write (pulse_write),
    .window      (request_window)
  );

  cfr_gate_check #(.NAME("cfr_pulse_store.gate_request")) u_request (
    .clk    (clk),
    .rst    (rst),
    .gate   (gate_request),
    .window (request_window)
  );

endmodule

bind cfr_pulse_store cfr_store_gates u_gate_windows (
  .clk          (clk),
  .rst          (rst),
  .read_enable  (read_enable),
  .pulse_write  (pulse_write),
  .gate_request (gate_request)
);
