// Scan shift of the gate-level netlist: every chain must return its pattern after exactly its length
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PERIOD_PS = 709;
  localparam int MAX_CYCLES = 8192;
  localparam int RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire [63:0] pkt_out_data;
  wire pkt_out_last;

  buyo_cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_i          (16'h0000),
    .in_q          (16'h0000),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (64'h0),
    .pkt_in_last   (1'b0),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b0),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_PS / 2.0 * 1ps) clk = ~clk;

  // Traced chains: length and inversion of each chain, then the flop count
  logic [31:0] chain_table [2 * CHAINS + 1];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] state [CHAINS];

  // xorshift32, one generator for each chain from its own seed
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Bits of a chain that differ from its pattern delayed by lag clocks,
  // counted up to limit
  function automatic int mismatches(input int chain, input int lag, input int bits, input logic invert,
                                    input int limit);
    int count = 0;
    for (int cycle = 0; cycle < bits && count < limit; cycle++) begin
      if (seen[cycle + lag][chain] !== (sent[cycle][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string table_file;
    string outcome;
    int pattern_bits;
    int cycles;
    int longest;
    int shortest;
    int total;
    int failures;
    int length;
    int wrong;
    int found;
    logic invert;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("no +chains= file given");
      $fatal(1);
    end
    for (int index = 0; index <= 2 * CHAINS; index++) begin
      chain_table[index] = 'x;
    end
    $readmemh(table_file, chain_table);
    if ($isunknown(chain_table[2 * CHAINS])) begin
      $display("chain table %s is incomplete", table_file);
      $fatal(1);
    end

    longest = 0;
    shortest = MAX_CYCLES;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_table[2 * chain];
      longest = length > longest ? length : longest;
      shortest = length < shortest ? length : shortest;
      total += length;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = longest;
    end

    // A chain that fails is searched for its pattern at every lag up to
    // about the longest traced chain.
    cycles = longest + pattern_bits + 2;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("chain lengths %0d to %0d do not fit the bench", shortest, longest);
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h2545f491;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][0];
      end
    end

    // Reset with the functional clock running, then shift mode
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);

    // Before each rising edge: sample what the chains hold, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      @(negedge clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_table[2 * chain];
      invert = chain_table[2 * chain + 1][0];
      wrong = length > 0 ? mismatches(chain, length, pattern_bits, invert, pattern_bits) : pattern_bits;
      if (length > 0 && wrong == 0) begin
        outcome = "in phase";
        if (invert) begin
          outcome = "inverting";
        end
        $display("chain %2d: %4d flops, %s, %0d bits returned after %0d clocks, pass", chain, length, outcome,
                 pattern_bits, length);
        continue;
      end

      failures++;
      found = -1;
      for (int lag = 1; lag + pattern_bits < cycles && found < 0; lag++) begin
        if (mismatches(chain, lag, pattern_bits, invert, 1) == 0 || mismatches(chain, lag, pattern_bits, ~invert, 1) == 0) begin
          found = lag;
        end
      end
      outcome = "never returned";
      if (found >= 0) begin
        outcome = $sformatf("returned after %0d clocks", found);
      end
      if (length == 0) begin
        $display("chain %2d: no traced length, pattern %s, FAIL", chain, outcome);
      end else begin
        $display("chain %2d: %4d flops, %0d of %0d bits wrong, pattern %s, FAIL", chain, length, wrong,
                 pattern_bits, outcome);
      end
    end

    if (longest - shortest > 1) begin
      $display("chain lengths differ: %0d to %0d", shortest, longest);
      failures++;
    end
    if (total != chain_table[2 * CHAINS]) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, chain_table[2 * CHAINS]);
      failures++;
    end else begin
      $display("chains hold all %0d scan flops, lengths %0d to %0d", total, shortest, longest);
    end

    if (failures > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
