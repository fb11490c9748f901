// Register file of the composite pulse, with two banks of 64 words {I, Q},
// s2.10 each. The builder writes the staged bank, one word a cycle, through one
// clock gate per word. Every read port keeps the tap it reads next as a
// registered one-hot select, loaded one frame phase ahead, so a read cycle
// holds only the AND-OR tree of each bank and the choice of the bank. The bank
// comes last because a swap is known only in the phase A of its own frame.
module cfr_pulse_rf
  import cfr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       frame_clk,
  input  logic                                       rst,
  input  logic                                       test_enable,

  // Write port, into the bank that is not active
  input  logic                                       active_bank,
  input  logic                                       rf_wr_en,
  input  logic [TAP_INDEX_WIDTH-1:0]                 rf_wr_tap,
  input  logic [WORD_WIDTH-1:0]                      rf_wr_data,

  // Read ports, three for each iteration
  input  logic                                       read_bank,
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
    logic [TAPS-1:0]       select;
    logic [WORD_WIDTH-1:0] bank_word [2];

    always_ff @(posedge frame_clk) begin
      select <= TAPS'(1) << read_tap[p];
    end

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        bank_word[b] = '0;
        for (int k = 0; k < TAPS; k++) begin
          bank_word[b] = bank_word[b] | ({WORD_WIDTH{select[k]}} & words[b][k]);
        end
      end
    end

    assign read_word[p] = read_bank ? bank_word[1] : bank_word[0];
  end

endmodule
