// Four-state reset check: no control output of buyo_cfr is unknown after reset
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD_PS = 709;
  localparam int RESET_EDGES = 24;
  localparam int RUN_EDGES = 400;

  // Control registers hold their reset values from the third edge after
  // rst_n falls, so they are seen known from the fourth.
  localparam int FIRST_CHECKED_EDGE = 4;
  localparam int MAX_REPORTS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic pkt_in_ready;
  logic pkt_out_valid;
  logic [63:0] pkt_out_data;
  logic pkt_out_last;
  logic [15:0] scan_out;
  int errors;

  // Data inputs stay unknown, since nothing may use them without a valid
  buyo_cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_i          (16'bx),
    .in_q          (16'bx),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (64'bx),
    .pkt_in_last   (1'bx),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .scan_en       (1'b0),
    .scan_in       (16'bx),
    .scan_out      (scan_out)
  );

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", text);
  endtask

  task automatic check(int number);
    if ($isunknown({out_valid, pkt_in_ready, pkt_out_valid, pkt_out_last}))
      report($sformatf("edge %0d: out_valid %b, pkt_in_ready %b, pkt_out_valid %b, pkt_out_last %b", number,
                       out_valid, pkt_in_ready, pkt_out_valid, pkt_out_last));
    else if (out_valid || pkt_out_valid)
      report($sformatf("edge %0d: output offered with no input (out_valid %b, pkt_out_valid %b)", number,
                       out_valid, pkt_out_valid));
  endtask

  // Outputs are sampled in the low phase before each edge
  initial begin
    for (int number = 0; number < RESET_EDGES + RUN_EDGES; number++) begin
      if (number == RESET_EDGES)
        rst_n = 1'b1;
      if (number >= FIRST_CHECKED_EDGE)
        check(number);
      if (number == RESET_EDGES + 5 && pkt_in_ready !== 1'b1)
        report($sformatf("edge %0d: pkt_in_ready is not high after reset", number));
      #(PERIOD_PS / 2 * 1ps) clk = 1'b1;
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps) clk = 1'b0;
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d unknown or unexpected control outputs", errors);
    $finish;
  end
endmodule
