// Weight adaptation. Allocated peaks add their csq to a per-bank sum, which a
// close that starts an update saves for the closed interval while a new sum
// begins. The update then runs a fixed schedule, counted in edges after the
// closing word, on one shared multiplier: errors and limits, weight step,
// center-tap sum, reciprocal with one Newton step, normalization, and after
// the build the status errors and the staged bank's error gains. Each
// operation is decoded two edges ahead, so that its per-carrier operands are
// fetched through one-hot selects and the multiplier loads them through a
// plain AND-OR.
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
  localparam int GAIN_HALF = 9;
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
  logic [17:0] raise_sum;
  logic [17:0] lower_sum;
  logic [15:0] low_held;
  logic [15:0] high_held;
  logic [15:0] raise;
  logic [15:0] lower;
  logic exceeded;
  logic center_add;
  logic center_first;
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
  logic gain_half;
  logic [3:0] gain_step;
  logic [7:0] decode_onehot;
  operation_t plan;
  logic [2:0] plan_carrier;
  logic [7:0] lookup_gain [2];
  logic [7:0] lookup_evm2;
  logic [7:0] lookup_next_weight;
  logic [7:0] lookup_weight;
  logic [7:0] lookup_power;
  logic [7:0] lookup_center;
  logic [7:0] lookup_energy;
  logic [17:0] pick_gain;
  logic [15:0] pick_evm2;
  logic [15:0] pick_next_weight;
  logic [15:0] pick_weight;
  logic [31:0] pick_power;
  logic [15:0] pick_center;
  logic [15:0] pick_energy;
  logic [17:0] fetched_gain;
  logic [15:0] fetched_evm2;
  logic [15:0] fetched_next_weight;
  logic [15:0] fetched_weight;
  logic [31:0] fetched_power;
  logic [15:0] fetched_center;
  logic [15:0] fetched_energy;
  logic select_gain;
  logic select_evm2;
  logic select_next_weight;
  logic select_weight;
  logic select_power;
  logic select_center;
  logic select_energy;
  logic [1:0] select_closed;
  logic select_newton_first;
  logic select_newton_second;
  logic select_reciprocal;
  logic select_square;
  operation_t issue;
  logic [2:0] issue_carrier;
  logic signed [18:0] operand_a;
  logic signed [48:0] operand_b;
  logic signed [65:0] product;
  logic [36:0] product_low;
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

  // Edge counter of the update, and a copy two edges ahead for the decode
  always_ff @(posedge clk) begin
    if (rst) begin
      update_edge <= 8'(EDGE_IDLE);
      decode_edge <= 8'(EDGE_IDLE);
    end else if (update_start) begin
      update_edge <= 8'd3;
      decode_edge <= 8'd5;
    end else begin
      if (update_edge != 8'(EDGE_IDLE)) begin
        update_edge <= update_edge + 8'd1;
      end
      if (decode_edge != 8'(EDGE_IDLE)) begin
        decode_edge <= decode_edge + 8'd1;
      end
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

  // Issue schedule. The operation issued at edge e + k is decoded at edge
  // e + k - 2 from decode_edge = k. A gain takes its weight's square from a
  // register, so it is issued five edges after the square, four squares at a
  // time.
  always_comb begin
    decode = OP_NONE;
    decode_carrier = '0;
    decode_offset = '0;
    gain_half = decode_edge >= 8'(EDGE_GAIN + GAIN_HALF);
    gain_step = gain_half ? 4'(decode_edge - 8'(EDGE_GAIN + GAIN_HALF)) : 4'(decode_edge - 8'(EDGE_GAIN));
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
    end else if (decode_edge >= 8'(EDGE_GAIN) && decode_edge < 8'(EDGE_GAIN + 2 * GAIN_HALF) && built) begin
      if (gain_step < 4'd4) begin
        decode = OP_SQUARE;
        decode_carrier = {gain_half, gain_step[1:0]};
      end else if (gain_step > 4'd4) begin
        decode = OP_GAIN;
        decode_carrier = {gain_half, 2'(gain_step - 4'd5)};
      end
    end
  end

  assign decode_onehot = 8'd1 << decode_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan <= OP_NONE;
      issue <= OP_NONE;
    end else begin
      plan <= decode;
      issue <= plan;
    end
  end

  always_ff @(posedge clk) begin
    plan_carrier <= decode_carrier;
    issue_carrier <= plan_carrier;
  end

  // Carrier lookups for the fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_gain[0] <= '0;
      lookup_gain[1] <= '0;
      lookup_evm2 <= '0;
      lookup_next_weight <= '0;
      lookup_weight <= '0;
      lookup_power <= '0;
      lookup_center <= '0;
      lookup_energy <= '0;
    end else begin
      lookup_gain[0] <= decode == OP_ERROR_0 ? decode_onehot : '0;
      lookup_gain[1] <= decode == OP_ERROR_1 ? decode_onehot : '0;
      lookup_evm2 <= decode == OP_LIMIT ? decode_onehot : '0;
      lookup_next_weight <= decode == OP_CENTER || decode == OP_NORMALIZE ? decode_onehot : '0;
      lookup_weight <= decode == OP_SQUARE ? decode_onehot : '0;
      lookup_power <= decode == OP_LIMIT ? decode_onehot : '0;
      lookup_center <= decode == OP_CENTER ? decode_onehot : '0;
      lookup_energy <= decode == OP_GAIN ? decode_onehot : '0;
    end
  end

  // Fetch. Every source here is written at least two edges before its
  // operation is issued. The closed sums, the Newton terms, the reciprocal
  // and the square can be written just one edge before, so they skip the
  // fetch and go straight to the operand AND-OR.
  always_comb begin
    pick_gain = '0;
    pick_evm2 = '0;
    pick_next_weight = '0;
    pick_weight = '0;
    pick_power = '0;
    pick_center = '0;
    pick_energy = '0;
    for (int c = 0; c < 8; c++) begin
      pick_gain = pick_gain | ({18{lookup_gain[0][c]}} & gain[0][c]) | ({18{lookup_gain[1][c]}} & gain[1][c]);
      pick_evm2 = pick_evm2 | ({16{lookup_evm2[c]}} & cfg_evm2[c]);
      pick_next_weight = pick_next_weight | ({16{lookup_next_weight[c]}} & next_weight[c]);
      pick_weight = pick_weight | ({16{lookup_weight[c]}} & weight[c]);
      pick_power = pick_power | ({32{lookup_power[c]}} & power[c]);
      pick_center = pick_center | ({16{lookup_center[c]}} & center_tap[c]);
      pick_energy = pick_energy | ({16{lookup_energy[c]}} & energy[c]);
    end
  end

  always_ff @(posedge clk) begin
    fetched_gain <= pick_gain;
    fetched_evm2 <= pick_evm2;
    fetched_next_weight <= pick_next_weight;
    fetched_weight <= pick_weight;
    fetched_power <= pick_power;
    fetched_center <= pick_center;
    fetched_energy <= pick_energy;
  end

  // Operand selects, one per source
  always_ff @(posedge clk) begin
    if (rst) begin
      select_gain <= 1'b0;
      select_evm2 <= 1'b0;
      select_next_weight <= 1'b0;
      select_weight <= 1'b0;
      select_power <= 1'b0;
      select_center <= 1'b0;
      select_energy <= 1'b0;
      select_closed <= '0;
      select_newton_first <= 1'b0;
      select_newton_second <= 1'b0;
      select_reciprocal <= 1'b0;
      select_square <= 1'b0;
    end else begin
      select_gain <= plan == OP_ERROR_0 || plan == OP_ERROR_1;
      select_evm2 <= plan == OP_LIMIT;
      select_next_weight <= plan == OP_CENTER || plan == OP_NORMALIZE;
      select_weight <= plan == OP_SQUARE;
      select_power <= plan == OP_LIMIT;
      select_center <= plan == OP_CENTER;
      select_energy <= plan == OP_GAIN;
      select_closed[0] <= plan == OP_ERROR_0;
      select_closed[1] <= plan == OP_ERROR_1;
      select_newton_first <= plan == OP_NEWTON_FIRST;
      select_newton_second <= plan == OP_NEWTON_SECOND;
      select_reciprocal <= plan == OP_NORMALIZE;
      select_square <= plan == OP_GAIN;
    end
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

  // Operands
  always_comb begin
    operand_a = '0;
    operand_a = operand_a | ({19{select_gain}} & 19'(fetched_gain));
    operand_a = operand_a | ({19{select_evm2}} & 19'(fetched_evm2));
    operand_a = operand_a | ({19{select_next_weight}} & 19'(fetched_next_weight));
    operand_a = operand_a | ({19{select_weight}} & 19'(fetched_weight));
    operand_a = operand_a | ({19{select_newton_first}} & 19'(estimate));
    operand_a = operand_a | ({19{select_newton_second}} & 19'(seed));
    operand_a = operand_a | ({19{select_square}} & 19'(square));
  end

  always_comb begin
    operand_b = '0;
    operand_b = operand_b | ({49{select_closed[0]}} & 49'(closed_sum[0]));
    operand_b = operand_b | ({49{select_closed[1]}} & 49'(closed_sum[1]));
    operand_b = operand_b | ({49{select_power}} & 49'(fetched_power));
    operand_b = operand_b | ({49{select_center}} & 49'($signed(fetched_center)));
    operand_b = operand_b | ({49{select_weight}} & 49'(fetched_weight));
    operand_b = operand_b | ({49{select_energy}} & 49'(fetched_energy));
    operand_b = operand_b | ({49{select_newton_first}} & 49'(seed));
    operand_b = operand_b | ({49{select_newton_second}} & 49'(newton_h));
    operand_b = operand_b | ({49{select_reciprocal}} & 49'(reciprocal));
  end

  // The multiplier registers the operands at the issue edge.
  cfr_multiplier #(
    .WIDTH_A   (19),
    .WIDTH_B   (49),
    .WIDTH_P   (66),
    .WIDTH_LOW (37)
  ) u_multiplier (
    .clk         (clk),
    .a           (operand_a),
    .b           (operand_b),
    .product     (product),
    .product_low (product_low)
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
  // multiplier, and the compare with the error is registered before the
  // weight is written, with tag stage 4. The limit stays below 2^48 - 1, so
  // a clipped error still compares right.
  always_ff @(posedge clk) begin
    present <= weight[tag_carrier[1]];
    step <= cfg_step[tag_carrier[1]];
    low <= cfg_wmin[tag_carrier[1]];
    high <= cfg_wmax[tag_carrier[1]];
    raise_sum <= 18'(present) + 18'(step);
    lower_sum <= 18'(present) - 18'(step);
    low_held <= low;
    high_held <= high;
    raise <= clamp(raise_sum, low_held, high_held);
    lower <= clamp(lower_sum, low_held, high_held);
    exceeded <= above(error_value, product[47:0]);
  end

  // 48-bit compare as a tree of 12-bit compares, which synthesis would
  // otherwise build as one long chain
  function automatic logic above(input logic [47:0] left, input logic [47:0] right);
    logic [3:0] greater;
    logic [3:1] equal;
    for (int k = 0; k < 4; k++) begin
      greater[k] = left[12*k +: 12] > right[12*k +: 12];
    end
    for (int k = 1; k < 4; k++) begin
      equal[k] = left[12*k +: 12] == right[12*k +: 12];
    end
    above = greater[3] || (equal[3] && (greater[2] || (equal[2] && (greater[1] || (equal[1] && greater[0])))));
  endfunction

  function automatic logic [15:0] clamp(input logic [17:0] value, input logic [15:0] bottom, input logic [15:0] top);
    logic signed [17:0] raised;
    raised = $signed(value) < $signed(18'(bottom)) ? $signed(18'(bottom)) : $signed(value);
    clamp = raised > $signed(18'(top)) ? top : raised[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (tag_kind[4] == OP_LIMIT && tag_carrier[4] == 3'(c)) begin
        if (!loaded[c]) begin
          next_weight[c] <= '0;
        end else if (exceeded) begin
          next_weight[c] <= lower;
        end else begin
          next_weight[c] <= raise;
        end
      end else if (tag_kind[4] == OP_NORMALIZE && tag_carrier[4] == 3'(c)) begin
        next_weight[c] <= normal_shifted[15:0] | {16{|normal_shifted[46:16]}};
      end
    end
  end

  // Center-tap sum, with its controls decoded one tag stage early
  always_ff @(posedge clk) begin
    if (rst) begin
      center_add <= 1'b0;
      center_first <= 1'b0;
    end else begin
      center_add <= tag_kind[2] == OP_CENTER;
      center_first <= tag_kind[2] == OP_CENTER && tag_carrier[2] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (center_first) begin
      center_sum <= product_low[35:0];
    end else if (center_add) begin
      center_sum <= center_sum + product_low[35:0];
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
      newton_h <= 20'd524288 - 20'((product_low[35:0] + 36'd32768) >> 16);
    end
    if (result_kind == OP_NEWTON_SECOND) begin
      reciprocal <= saturate_18(19'((product_low[36:0] + 37'd131072) >> 18));
    end
  end

  function automatic logic [17:0] saturate_18(input logic [18:0] value);
    saturate_18 = value[17:0] | {18{value[18]}};
  endfunction

  // Normalization. rnd(w y, 22 - z) is taken as rnd(w y 2^12, msb(S)), since
  // 22 - z + 12 = msb(S), so the shift is never negative. The weight is
  // written one edge after its product, with tag stage 4.
  always_ff @(posedge clk) begin
    normal_value <= {1'b0, product_low[33:0], 12'd0} + ((47'd1 << center_msb) >> 1);
  end

  assign normal_shifted = normal_value >> center_msb;

  // Error gains of the staged bank. The square of the weight is rounded into
  // a register, where the gain five edges behind the square takes it.
  always_ff @(posedge clk) begin
    square <= 16'((product_low[31:0] + 32'd32768) >> 16);
  end

  assign gain_next = 21'((33'(product_low[31:0]) + 33'd2048) >> 12);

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
