// Weight adaptation. Allocated peaks add their csq to a per-bank sum, which a
// close that starts an update saves for the closed interval while a new sum
// begins. The update then runs a fixed schedule, counted in edges after the
// closing word, on one shared multiplier: errors and limits, weight step,
// center-tap sum, reciprocal with one Newton step, normalization, and after
// the build the status errors and the staged bank's error gains.
module cfr_adapter
  import cfr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Datapath
  input  logic [ITERATIONS-1:0]        ev_alloc,
  input  logic [ITERATIONS-1:0][17:0]  ev_csq,
  input  logic [ITERATIONS-1:0]        ev_bank,
  input  logic                         active_bank,
  input  logic                         swap_done,
  output logic                         swap_arm,

  // Packet interface
  input  logic                         interval_close,
  output logic                         update_running,
  output logic                         update_start,
  output logic                         update_skip,
  output logic                         packet_hold,
  input  logic [7:0][15:0]             cfg_evm2,
  input  logic [7:0][15:0]             cfg_step,
  input  logic [7:0][15:0]             cfg_wmin,
  input  logic [7:0][15:0]             cfg_wmax,
  input  logic [7:0][31:0]             carrier_power,
  output logic [7:0][15:0]             weight,

  // Pulse store
  input  logic [7:0]                   loaded,
  input  logic [7:0][15:0]             center_tap,
  input  logic [7:0][15:0]             energy,

  // Builder
  output logic                         build_start,

  // Interval status words
  output logic                         status_write,
  output logic [3:0]                   status_word,
  output logic [1:0]                   status_flags,
  output logic [15:0]                  status_weight,
  output logic [47:0]                  status_error
);

  // Schedule, as the number of the edge after the closing word
  localparam int EDGE_POWER = 3;
  localparam int EDGE_STEP = 7;
  localparam int EDGE_CENTER = 31;
  localparam int EDGE_ANALYZE = 43;
  localparam int EDGE_SHIFT = 44;
  localparam int EDGE_SEED = 45;
  localparam int EDGE_NEWTON_FIRST = 46;
  localparam int EDGE_NEWTON_SECOND = 51;
  localparam int EDGE_NORMALIZE = 56;
  localparam int EDGE_COMMIT = 81;
  localparam int EDGE_REPORT = 156;
  localparam int EDGE_STATUS = 159;
  localparam int EDGE_GAIN = 172;
  localparam int EDGE_HOLD_SET = UPDATE_HOLD_FIRST - 2;
  localparam int EDGE_HOLD_CLEAR = UPDATE_HOLD_LAST - 1;
  localparam int EDGE_END = UPDATE_HOLD_LAST;
  localparam int EDGE_ARM = SWAP_CYCLES - 1;
  localparam int EDGE_IDLE = 255;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_ERROR_0,
    OP_ERROR_1,
    OP_LIMIT,
    OP_CENTER,
    OP_NEWTON_FIRST,
    OP_NEWTON_SECOND,
    OP_NORMALIZE,
    OP_SQUARE,
    OP_GAIN
  } operation_t;

  // Update sequence state
  logic [7:0] update_edge;
  logic start_seen;
  logic close_seen;
  logic restart_mark;
  logic save_mark;
  logic built;
  logic [1:0] step_phase;
  logic [2:0] step_carrier;
  logic [7:0] status_offset;

  // Sums of csq per bank
  logic [ITERATIONS-1:0] event_valid;
  logic [17:0] event_csq [ITERATIONS];
  logic [ITERATIONS-1:0] event_bank;
  logic event_restart;
  logic event_save;
  logic [19:0] bank_increment [2];
  logic [19:0] increment [2];
  logic increment_restart;
  logic increment_save;
  logic [48:0] collect_next [2];
  logic [47:0] collect_sum [2];
  logic [47:0] closed_sum [2];

  // Update values
  logic [31:0] power [8];
  logic [17:0] gain [2][8];
  logic [15:0] next_weight [8];
  logic [65:0] error_partial;
  logic [66:0] error_total;
  logic [47:0] error_clipped;
  logic [47:0] error_value;
  logic [15:0] present;
  logic [15:0] step;
  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] raise;
  logic [15:0] lower;
  logic step_down;
  logic signed [35:0] center_sum;
  logic [5:0] center_msb;
  logic [5:0] center_msb_next;
  logic [18:0] center_normal;
  logic [18:0] center_shifted;
  logic [16:0] seed;
  logic [16:0] seed_next;
  logic [17:0] estimate;
  logic [19:0] newton_h;
  logic [17:0] reciprocal;
  logic [46:0] normal_value;
  logic [46:0] normal_shifted;
  logic [15:0] square;
  logic [20:0] gain_next;

  // Shared multiplier and its operation tags
  logic [7:0] decode_edge;
  operation_t decode;
  logic [2:0] decode_carrier;
  logic [3:0] decode_offset;
  operation_t issue;
  logic [2:0] issue_carrier;
  logic signed [18:0] operand_a;
  logic signed [48:0] operand_b;
  logic signed [18:0] multiply_a;
  logic signed [48:0] multiply_b;
  logic signed [65:0] product;
  operation_t tag_kind [5];
  logic [2:0] tag_carrier [5];
  operation_t result_kind;
  logic [2:0] result_carrier;

  // Close outcome
  assign update_start = interval_close && !update_running;
  assign update_skip = interval_close && update_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      close_seen <= 1'b0;
      restart_mark <= 1'b0;
      save_mark <= 1'b0;
    end else begin
      start_seen <= update_start;
      close_seen <= interval_close;
      restart_mark <= close_seen;
      save_mark <= start_seen;
    end
  end

  // Edge counter of the update
  always_ff @(posedge clk) begin
    if (rst) begin
      update_edge <= 8'(EDGE_IDLE);
    end else if (update_start) begin
      update_edge <= 8'd3;
    end else if (update_edge != 8'(EDGE_IDLE)) begin
      update_edge <= update_edge + 8'd1;
    end
  end

  // Update, hold and swap flags
  always_ff @(posedge clk) begin
    if (rst) begin
      update_running <= 1'b0;
      swap_arm <= 1'b0;
      packet_hold <= 1'b0;
    end else begin
      if (update_start) begin
        update_running <= 1'b1;
      end else if (swap_done || (update_edge == 8'(EDGE_END) && !built)) begin
        update_running <= 1'b0;
      end
      if (update_edge == 8'(EDGE_ARM) && built) begin
        swap_arm <= 1'b1;
      end else if (swap_done) begin
        swap_arm <= 1'b0;
      end
      if (update_edge == 8'(EDGE_HOLD_SET)) begin
        packet_hold <= 1'b1;
      end else if (update_edge == 8'(EDGE_HOLD_CLEAR)) begin
        packet_hold <= 1'b0;
      end
    end
  end

  // Event capture. The first event after a close restarts the sum, and after
  // a close that starts an update the finished sum is saved first.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
      event_restart <= 1'b1;
      event_save <= 1'b0;
      increment_restart <= 1'b1;
      increment_save <= 1'b0;
    end else begin
      event_valid <= ev_alloc;
      event_restart <= restart_mark;
      event_save <= save_mark;
      increment_restart <= event_restart;
      increment_save <= event_save;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITERATIONS; i++) begin
      event_csq[i] <= ev_csq[i];
    end
    event_bank <= ev_bank;
  end

  // Per-bank increments
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_increment[b] = '0;
      for (int i = 0; i < ITERATIONS; i++) begin
        if (event_valid[i] && event_bank[i] == 1'(b)) begin
          bank_increment[b] = bank_increment[b] + 20'(event_csq[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment[0] <= '0;
      increment[1] <= '0;
    end else begin
      increment[0] <= bank_increment[0];
      increment[1] <= bank_increment[1];
    end
  end

  // Sums saturate at 2^48 - 1, which takes over 2^30 peaks.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (increment_restart) begin
        collect_next[b] = 49'(increment[b]);
      end else begin
        collect_next[b] = 49'(collect_sum[b]) + 49'(increment[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      collect_sum[b] <= collect_next[b][47:0] | {48{collect_next[b][48]}};
      if (increment_restart && increment_save) begin
        closed_sum[b] <= collect_sum[b];
      end
    end
  end

  // Power of the closed interval, before later reports arrive
  always_ff @(posedge clk) begin
    if (update_edge == 8'(EDGE_POWER)) begin
      for (int c = 0; c < 8; c++) begin
        power[c] <= carrier_power[c];
      end
    end
  end

  // Issue schedule, decoded one edge ahead. The operation issued at edge
  // e + k is decoded at edge e + k - 1 from decode_edge = k.
  assign decode_edge = update_edge + 8'd1;

  always_comb begin
    decode = OP_NONE;
    decode_carrier = '0;
    decode_offset = '0;
    if (decode_edge >= 8'(EDGE_STEP) && decode_edge < 8'(EDGE_STEP + 24)) begin
      decode_carrier = step_carrier;
      case (step_phase)
        2'd0: decode = OP_ERROR_0;
        2'd1: decode = OP_ERROR_1;
        default: decode = OP_LIMIT;
      endcase
    end else if (decode_edge >= 8'(EDGE_CENTER) && decode_edge < 8'(EDGE_CENTER + 8)) begin
      decode_offset = 4'(decode_edge - 8'(EDGE_CENTER));
      decode = OP_CENTER;
      decode_carrier = decode_offset[2:0];
    end else if (decode_edge == 8'(EDGE_NEWTON_FIRST) && built) begin
      decode = OP_NEWTON_FIRST;
    end else if (decode_edge == 8'(EDGE_NEWTON_SECOND) && built) begin
      decode = OP_NEWTON_SECOND;
    end else if (decode_edge >= 8'(EDGE_NORMALIZE) && decode_edge < 8'(EDGE_NORMALIZE + 8) && built) begin
      decode_offset = 4'(decode_edge - 8'(EDGE_NORMALIZE));
      decode = OP_NORMALIZE;
      decode_carrier = decode_offset[2:0];
    end else if (decode_edge >= 8'(EDGE_REPORT) && decode_edge < 8'(EDGE_REPORT + 16)) begin
      decode_offset = 4'(decode_edge - 8'(EDGE_REPORT));
      decode = decode_offset[0] ? OP_ERROR_1 : OP_ERROR_0;
      decode_carrier = decode_offset[3:1];
    end else if (decode_edge >= 8'(EDGE_GAIN) && decode_edge < 8'(EDGE_GAIN + 16) && built) begin
      decode_offset = 4'(decode_edge - 8'(EDGE_GAIN));
      decode = decode_offset[2] ? OP_GAIN : OP_SQUARE;
      decode_carrier = {decode_offset[3], decode_offset[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= OP_NONE;
    end else begin
      issue <= decode;
    end
  end

  always_ff @(posedge clk) begin
    issue_carrier <= decode_carrier;
  end

  // Step order for each carrier, error of bank 0, error of bank 1 and limit
  always_ff @(posedge clk) begin
    if (rst || update_start) begin
      step_phase <= '0;
      step_carrier <= '0;
    end else if (decode == OP_LIMIT) begin
      step_phase <= '0;
      step_carrier <= step_carrier + 3'd1;
    end else if (decode_edge >= 8'(EDGE_STEP) && decode_edge < 8'(EDGE_STEP + 24)) begin
      step_phase <= step_phase + 2'd1;
    end
  end

  // Operands. A gain takes the square of its weight straight from the
  // product, four edges after the square was issued.
  assign square = 16'((product[31:0] + 32'd32768) >> 16);

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (issue)
      OP_ERROR_0: begin
        operand_a = 19'(gain[0][issue_carrier]);
        operand_b = 49'(closed_sum[0]);
      end
      OP_ERROR_1: begin
        operand_a = 19'(gain[1][issue_carrier]);
        operand_b = 49'(closed_sum[1]);
      end
      OP_LIMIT: begin
        operand_a = 19'(cfg_evm2[issue_carrier]);
        operand_b = 49'(power[issue_carrier]);
      end
      OP_CENTER: begin
        operand_a = 19'(next_weight[issue_carrier]);
        operand_b = 49'($signed(center_tap[issue_carrier]));
      end
      OP_NEWTON_FIRST: begin
        operand_a = 19'(estimate);
        operand_b = 49'(seed);
      end
      OP_NEWTON_SECOND: begin
        operand_a = 19'(seed);
        operand_b = 49'(newton_h);
      end
      OP_NORMALIZE: begin
        operand_a = 19'(next_weight[issue_carrier]);
        operand_b = 49'(reciprocal);
      end
      OP_SQUARE: begin
        operand_a = 19'(weight[issue_carrier]);
        operand_b = 49'(weight[issue_carrier]);
      end
      OP_GAIN: begin
        operand_a = 19'(square);
        operand_b = 49'(energy[issue_carrier]);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    multiply_a <= operand_a;
    multiply_b <= operand_b;
  end

  cfr_multiplier #(
    .WIDTH_A (19),
    .WIDTH_B (49),
    .WIDTH_P (66)
  ) u_multiplier (
    .clk     (clk),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  // Tags travel beside the multiplier stages, and stage 3 goes with the product.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 5; s++) begin
        tag_kind[s] <= OP_NONE;
      end
    end else begin
      tag_kind[0] <= issue;
      for (int s = 1; s < 5; s++) begin
        tag_kind[s] <= tag_kind[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_carrier[0] <= issue_carrier;
    for (int s = 1; s < 5; s++) begin
      tag_carrier[s] <= tag_carrier[s-1];
    end
  end

  assign result_kind = tag_kind[3];
  assign result_carrier = tag_carrier[3];

  // Error of one carrier, from the products of two consecutive edges
  assign error_total = 67'(error_partial) + 67'(product);
  assign error_clipped = error_total[47:0] | {48{|error_total[66:48]}};

  always_ff @(posedge clk) begin
    error_partial <= product;
    error_value <= error_clipped;
  end

  // Weight step. Both candidates are formed while the limit is in the
  // multiplier. The limit stays below 2^48 - 1, so a clipped error still
  // compares right.
  always_ff @(posedge clk) begin
    present <= weight[tag_carrier[1]];
    step <= cfg_step[tag_carrier[1]];
    low <= cfg_wmin[tag_carrier[1]];
    high <= cfg_wmax[tag_carrier[1]];
    raise <= clamp(18'(present) + 18'(step), low, high);
    lower <= clamp(18'(present) - 18'(step), low, high);
  end

  function automatic logic [15:0] clamp(input logic [17:0] value, input logic [15:0] bottom, input logic [15:0] top);
    logic signed [17:0] raised;
    raised = $signed(value) < $signed(18'(bottom)) ? $signed(18'(bottom)) : $signed(value);
    clamp = raised > $signed(18'(top)) ? top : raised[15:0];
  endfunction

  assign step_down = error_value > product[47:0];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (result_kind == OP_LIMIT && result_carrier == 3'(c)) begin
        if (!loaded[c]) begin
          next_weight[c] <= '0;
        end else if (step_down) begin
          next_weight[c] <= lower;
        end else begin
          next_weight[c] <= raise;
        end
      end else if (tag_kind[4] == OP_NORMALIZE && tag_carrier[4] == 3'(c)) begin
        next_weight[c] <= normal_shifted[15:0] | {16{|normal_shifted[46:16]}};
      end
    end
  end

  // Center-tap sum
  always_ff @(posedge clk) begin
    if (result_kind == OP_CENTER) begin
      if (result_carrier == 3'd0) begin
        center_sum <= 36'(product);
      end else begin
        center_sum <= center_sum + 36'(product);
      end
    end
  end

  // Reciprocal of the center-tap sum
  always_comb begin
    center_msb_next = '0;
    for (int k = 0; k < 35; k++) begin
      if (center_sum[k]) begin
        center_msb_next = 6'(k);
      end
    end
  end

  assign center_normal = 19'((center_sum[34:0] << (6'd34 - center_msb)) >> 16);

  cfr_recip_seed u_recip_seed (
    .index (center_shifted[17:12]),
    .seed  (seed_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      built <= 1'b0;
    end else if (update_start) begin
      built <= 1'b0;
    end else if (update_edge == 8'(EDGE_ANALYZE)) begin
      built <= loaded != '0 && center_sum > 36'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_edge == 8'(EDGE_ANALYZE)) begin
      center_msb <= center_msb_next;
    end
    if (update_edge == 8'(EDGE_SHIFT)) begin
      center_shifted <= center_normal;
    end
    if (update_edge == 8'(EDGE_SEED)) begin
      seed <= seed_next;
      estimate <= saturate_18(19'(center_shifted[18:1]) + 19'(center_shifted[0]));
    end
    if (result_kind == OP_NEWTON_FIRST) begin
      newton_h <= 20'd524288 - 20'((product[35:0] + 36'd32768) >> 16);
    end
    if (result_kind == OP_NEWTON_SECOND) begin
      reciprocal <= saturate_18(19'((product[36:0] + 37'd131072) >> 18));
    end
  end

  function automatic logic [17:0] saturate_18(input logic [18:0] value);
    saturate_18 = value[17:0] | {18{value[18]}};
  endfunction

  // Normalization. rnd(w y, 22 - z) is taken as rnd(w y 2^12, msb(S)), since
  // 22 - z + 12 = msb(S), so the shift is never negative. The weight is
  // written one edge after its product, with tag stage 4.
  always_ff @(posedge clk) begin
    normal_value <= {1'b0, product[33:0], 12'd0} + ((47'd1 << center_msb) >> 1);
  end

  assign normal_shifted = normal_value >> center_msb;

  // Error gains of the staged bank
  assign gain_next = 21'((33'(product[31:0]) + 33'd2048) >> 12);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 8; c++) begin
        if (rst) begin
          gain[b][c] <= '0;
        end else if (result_kind == OP_GAIN && result_carrier == 3'(c) && active_bank != 1'(b)) begin
          gain[b][c] <= gain_next[17:0] | {18{|gain_next[20:18]}};
        end
      end
    end
  end

  // Weights in use and the build
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        weight[c] <= '0;
      end
      build_start <= 1'b0;
    end else begin
      if (update_edge == 8'(EDGE_COMMIT)) begin
        for (int c = 0; c < 8; c++) begin
          weight[c] <= next_weight[c];
        end
      end
      build_start <= update_edge == 8'(EDGE_COMMIT) && built;
    end
  end

  // Status words, one every second edge from EDGE_STATUS + 1. The error of
  // carrier c leaves the multiplier just as word c + 1 is loaded.
  assign status_offset = update_edge - 8'(EDGE_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_write <= 1'b0;
    end else begin
      status_write <= status_offset <= 8'd20 && !status_offset[0];
    end
  end

  always_ff @(posedge clk) begin
    status_word <= 4'(status_offset >> 1);
    status_flags <= {!built, built};
    status_weight <= weight[3'((status_offset - 8'd2) >> 1)];
    status_error <= error_clipped;
  end

endmodule
