// Register file of the composite pulse, with two banks of 64 words {I, Q},
// s2.10 each. The builder writes the staged bank, one word a cycle, through one
// clock gate per word. Every read port keeps the word it reads next as a
// registered one-hot select over both banks, loaded at every edge for the
// cycle after it, so a read cycle holds only one AND-OR tree. A select bit
// drives the 24 bits of one word.
module cfr_pulse_rf
  import cfr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_enable,

  // Write port, into the bank that is not active
  input  logic                                       active_bank,
  input  logic                                       rf_wr_en,
  input  logic [TAP_INDEX_WIDTH-1:0]                 rf_wr_tap,
  input  logic [WORD_WIDTH-1:0]                      rf_wr_data,

  // Read ports, three for each iteration, and the bank of the next cycle
  input  logic                                       next_bank,
  input  logic [READ_PORTS-1:0][TAP_INDEX_WIDTH-1:0] read_tap,
  output logic [READ_PORTS-1:0][WORD_WIDTH-1:0]      read_word
);

  logic [1:0][TAPS-1:0][WORD_WIDTH-1:0] words;

  // Storage
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < TAPS; k++) begin : g_word
      logic                  word_enable;
      logic                  word_clk;
      logic [WORD_WIDTH-1:0] word;

      assign word_enable = rst | (rf_wr_en & (rf_wr_tap == TAP_INDEX_WIDTH'(k)) & (active_bank != 1'(b)));

      cfr_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= rf_wr_data;
      end

      assign words[b][k] = word;
    end
  end

  // Read ports
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_port
    logic [1:0][TAPS-1:0] select;

    // The tap holds between frames, but the bank can change in an idle cycle
    // when a swap is armed, so the select is loaded at every edge.
    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        select[b] <= (next_bank == 1'(b)) ? (TAPS'(1) << read_tap[p]) : '0;
      end
    end

    always_comb begin
      read_word[p] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < TAPS; k++) begin
          read_word[p] = read_word[p] | ({WORD_WIDTH{select[b][k]}} & words[b][k]);
        end
      end
    end
  end

endmodule
