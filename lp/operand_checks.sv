// Register selects of the packet interface and limit operands of the adapter

// Register selects. A word accepted at edge a is executed at a + 2, and a
// read returns the value held in the cycle before, so in that cycle exactly
// the select of the register at the word's address must be set, and none for
// an address outside the register table. Only REG_WRITE and REG_READ words
// are checked, since other commands carry no address.
module cfr_select_check #(
  parameter int ITERATIONS = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         pkt_in_valid,
  input  logic                         pkt_in_ready,
  input  logic [63:0]                  pkt_in_data,
  input  logic                         select_ctrl,
  input  logic                         select_threshold,
  input  logic                         select_id,
  input  logic [7:0]                   select_evm2,
  input  logic [7:0]                   select_step,
  input  logic [7:0]                   select_wmin,
  input  logic [7:0]                   select_wmax,
  input  logic [7:0]                   select_weight,
  input  logic [7:0]                   select_power,
  input  logic                         select_status,
  input  logic                         select_updates,
  input  logic                         select_skipped,
  input  logic [ITERATIONS-1:0]        select_dropped,
  input  logic [ITERATIONS-1:0]        select_sat_comb,
  input  logic                         select_sat_build,
  input  logic                         select_overrun,
  input  logic                         select_bad_words
);

  localparam logic [7:0] OPCODE_REG_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_REG_READ = 8'h02;

  // Register table, one row per register or per group of carriers or
  // iterations, in the order of the select vector from bit 0
  localparam int GROUPS = 17;
  localparam string NAME [GROUPS] = '{"CTRL", "THRESHOLD", "ID", "EVM2_", "STEP_", "WMIN_", "WMAX_", "WEIGHT_",
                                      "POWER_", "STATUS", "UPDATES", "SKIPPED", "DROPPED_", "SAT_COMB_",
                                      "SAT_BUILD", "OVERRUN", "BAD_WORDS"};
  localparam logic [15:0] BASE [GROUPS] = '{16'h000, 16'h001, 16'h002, 16'h010, 16'h018, 16'h020, 16'h028,
                                            16'h030, 16'h038, 16'h040, 16'h041, 16'h042, 16'h044, 16'h048,
                                            16'h04C, 16'h04D, 16'h04E};
  localparam int SIZE [GROUPS] = '{1, 1, 1, 8, 8, 8, 8, 8, 8, 1, 1, 1, ITERATIONS, ITERATIONS, 1, 1, 1};
  localparam int SELECTS = 3 + 6 * 8 + 3 + 2 * ITERATIONS + 3;

  logic [SELECTS-1:0] selects;

  assign selects = {select_bad_words, select_overrun, select_sat_build, select_sat_comb, select_dropped,
                    select_skipped, select_updates, select_status, select_power, select_weight, select_wmax,
                    select_wmin, select_step, select_evm2, select_id, select_threshold, select_ctrl};

  function automatic logic [SELECTS-1:0] named(input logic [15:0] address);
    int first;
    named = '0;
    first = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (address >= BASE[g] && address < BASE[g] + 16'(SIZE[g])) begin
        named[first + int'(address) - int'(BASE[g])] = 1'b1;
      end
      first += SIZE[g];
    end
  endfunction

  function automatic string register_name(input int index);
    int first;
    first = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (index < first + SIZE[g]) begin
        return SIZE[g] == 1 ? NAME[g] : $sformatf("%s%0d", NAME[g], index - first);
      end
      first += SIZE[g];
    end
    return "none";
  endfunction

  // Words in decode and in execution
  logic decode_valid;
  logic [63:0] decode_data;
  logic execute_valid;
  logic [63:0] execute_data;
  logic execute_register;
  logic [SELECTS-1:0] expected;
  string command;
  longint words;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      decode_valid <= pkt_in_valid && pkt_in_ready;
      execute_valid <= decode_valid;
    end
    decode_data <= pkt_in_data;
    execute_data <= decode_data;
  end

  assign execute_register = execute_valid
                         && (execute_data[63:56] == OPCODE_REG_WRITE || execute_data[63:56] == OPCODE_REG_READ);
  assign expected = named(execute_data[47:32]);

  // Strings are set apart, because a conditional pads the shorter one
  always @(posedge clk) begin
    if (rst !== 1'b1 && execute_register) begin
      words <= words + 1;
      command = "write";
      if (execute_data[63:56] == OPCODE_REG_READ) begin
        command = "read";
      end
      for (int k = 0; k < SELECTS; k++) begin
        if (selects[k] !== expected[k]) begin
          $fatal(1, "SELECT %s is %b for the %s of address 0x%03h", register_name(k), selects[k], command,
                 execute_data[47:32]);
        end
      end
    end
  end

  final begin
    $display("- SELECT checked on %0d register words", words);
  end

endmodule

bind cfr_packet_if cfr_select_check #(.ITERATIONS(cfr_pkg::ITERATIONS)) u_select_check (
  .clk              (clk),
  .rst              (rst),
  .pkt_in_valid     (pkt_in_valid),
  .pkt_in_ready     (pkt_in_ready),
  .pkt_in_data      (pkt_in_data),
  .select_ctrl      (select_ctrl),
  .select_threshold (select_threshold),
  .select_id        (select_id),
  .select_evm2      (select_evm2),
  .select_step      (select_step),
  .select_wmin      (select_wmin),
  .select_wmax      (select_wmax),
  .select_weight    (select_weight),
  .select_power     (select_power),
  .select_status    (select_status),
  .select_updates   (select_updates),
  .select_skipped   (select_skipped),
  .select_dropped   (select_dropped),
  .select_sat_comb  (select_sat_comb),
  .select_sat_build (select_sat_build),
  .select_overrun   (select_overrun),
  .select_bad_words (select_bad_words)
);

// Limit of the weight step, lim_c = EVM2_c * P_c. In the cycle in which the
// adapter issues carrier c's limit to its multiplier, one operand must be
// EVM2_c and the other P_c as it stood after the closing word. EVM2_c is
// taken as it stood in that cycle or the one before, because a write during
// an update may or may not reach it.
module cfr_limit_check (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         update_start,
  input  logic [7:0][15:0]             cfg_evm2,
  input  logic [7:0][31:0]             carrier_power,
  input  logic                         limit_issue,
  input  logic [2:0]                   carrier,
  input  logic [18:0]                  operand_evm2,
  input  logic [48:0]                  operand_power
);

  logic close_executed;
  logic [7:0][31:0] power_at_close;
  logic [7:0][15:0] evm2_before;
  longint limits;

  // The closing word is executed at the edge after update_start, so its
  // own report is in POWER_c from the cycle after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_executed <= 1'b0;
    end else begin
      close_executed <= update_start;
    end
    if (close_executed) begin
      power_at_close <= carrier_power;
    end
    evm2_before <= cfg_evm2;
  end

  always @(posedge clk) begin
    if (rst !== 1'b1 && limit_issue === 1'b1) begin
      limits <= limits + 1;
      if (operand_evm2 !== 19'(cfg_evm2[carrier]) && operand_evm2 !== 19'(evm2_before[carrier])) begin
        $fatal(1, "LIMIT of carrier %0d takes 0x%04h, EVM2_%0d is 0x%04h", carrier, operand_evm2, carrier,
               cfg_evm2[carrier]);
      end
      if (operand_power !== 49'(power_at_close[carrier])) begin
        $fatal(1, "LIMIT of carrier %0d takes 0x%08h, P_%0d at the close is 0x%08h", carrier, operand_power,
               carrier, power_at_close[carrier]);
      end
    end
  end

  final begin
    $display("- LIMIT checked on %0d limits", limits);
  end

endmodule

bind cfr_adapter cfr_limit_check u_limit_check (
  .clk           (clk),
  .rst           (rst),
  .update_start  (update_start),
  .cfg_evm2      (cfg_evm2),
  .carrier_power (carrier_power),
  .limit_issue   (issue == OP_LIMIT),
  .carrier       (issue_carrier),
  .operand_evm2  (operand_a),
  .operand_power (operand_b)
);
