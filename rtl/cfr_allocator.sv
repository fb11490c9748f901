// Slot allocator of one iteration. In phase A of every frame it moves each
// busy slot on by one tap and, while cancellation is on, gives a new peak the
// lowest free of the six slots at tap k = -63, or drops the peak when all six
// are busy. A slot keeps its position as n = k + 63, from 0 to 126. The tap
// that each slot reads next goes to the register file one phase ahead.
module cfr_allocator
  import cfr_pkg::*;
(
  input  logic                                clk,
  input  logic                                phase_a_clk,
  input  logic                                rst,
  input  logic                                phase_a,
  input  logic                                phase_b,

  input  logic                                cancel_on,
  input  logic                                read_bank,

  // Peak of this frame from the detector
  input  logic                                peak,
  input  logic signed [COEF_WIDTH-1:0]        peak_coef_i,
  input  logic signed [COEF_WIDTH-1:0]        peak_coef_q,

  // Lanes and their read ports
  output logic [LANES-1:0][TAP_INDEX_WIDTH-1:0] rf_tap,
  output logic [LANES-1:0][COEF_WIDTH-1:0]      lane_coef_i,
  output logic [LANES-1:0][COEF_WIDTH-1:0]      lane_coef_q,
  output logic [LANES-1:0]                      lane_conj,
  output logic [LANES-1:0]                      lane_busy,

  // Events, in the cycle after phase B
  output logic                                ev_alloc,
  output logic                                ev_bank,
  output logic                                ev_drop
);

  localparam int LAST_POSITION = 2 * HALF_PULSE;

  logic [SLOTS-1:0]       busy;
  logic [6:0]             position [SLOTS];
  logic signed [COEF_WIDTH-1:0] slot_coef_i [SLOTS];
  logic signed [COEF_WIDTH-1:0] slot_coef_q [SLOTS];

  logic [SLOTS-1:0]       going_on;
  logic [SLOTS-1:0]       free;
  logic [SLOTS-1:0]       chosen;
  logic                   request;
  logic                   allocate;
  logic                   drop;

  logic [SLOTS-1:0]       busy_next;
  logic [6:0]             position_next [SLOTS];
  logic signed [COEF_WIDTH-1:0] coef_next_i [SLOTS];
  logic signed [COEF_WIDTH-1:0] coef_next_q [SLOTS];
  logic [TAP_INDEX_WIDTH-1:0]   tap_next [SLOTS];

  logic                   allocated;
  logic                   dropped;

  // Lowest free slot
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      going_on[j] = busy[j] && position[j] != 7'(LAST_POSITION);
    end
  end

  assign free = ~going_on;
  assign chosen = free & (~free + 1'b1);
  assign request = peak && cancel_on;
  assign allocate = request && free != '0;
  assign drop = request && free == '0;

  // Slot state of this frame
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (request && chosen[j]) begin
        busy_next[j] = 1'b1;
        position_next[j] = '0;
        coef_next_i[j] = peak_coef_i;
        coef_next_q[j] = peak_coef_q;
      end else begin
        busy_next[j] = going_on[j];
        position_next[j] = position[j] + 7'd1;
        coef_next_i[j] = slot_coef_i[j];
        coef_next_q[j] = slot_coef_q[j];
      end
    end
  end

  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge phase_a_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      position[j] <= position_next[j];
      slot_coef_i[j] <= coef_next_i[j];
      slot_coef_q[j] <= coef_next_q[j];
    end
  end

  // Tap |k| of the next frame. A slot that is free or ends now reads tap 63,
  // where a new peak would start.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (!going_on[j]) begin
        tap_next[j] = 6'(HALF_PULSE);
      end else if (position[j] >= 7'(HALF_PULSE - 1)) begin
        tap_next[j] = 6'(position[j] - 7'(HALF_PULSE - 1));
      end else begin
        tap_next[j] = 6'(7'(HALF_PULSE - 1) - position[j]);
      end
    end
  end

  // Lane l reads slot 2l in phase A and slot 2l+1 in phase B. The select is
  // loaded one phase ahead of the word, and the operands with it. In phase A
  // they come from the state being decided, in phase B from the stored one.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (phase_a) begin
        rf_tap[l] = tap_next[2*l+1];
        lane_coef_i[l] = coef_next_i[2*l];
        lane_coef_q[l] = coef_next_q[2*l];
        lane_conj[l] = position_next[2*l] < 7'(HALF_PULSE);
        lane_busy[l] = busy_next[2*l];
      end else begin
        rf_tap[l] = tap_next[2*l];
        lane_coef_i[l] = slot_coef_i[2*l+1];
        lane_coef_q[l] = slot_coef_q[2*l+1];
        lane_conj[l] = position[2*l+1] < 7'(HALF_PULSE);
        lane_busy[l] = busy[2*l+1];
      end
    end
  end

  // Events of the allocation frame
  always_ff @(posedge phase_a_clk) begin
    if (rst) begin
      allocated <= 1'b0;
      dropped <= 1'b0;
    end else begin
      allocated <= allocate;
      dropped <= drop;
    end
  end

  always_ff @(posedge phase_a_clk) begin
    ev_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_alloc <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_alloc <= phase_b && allocated;
      ev_drop <= phase_b && dropped;
    end
  end

endmodule
