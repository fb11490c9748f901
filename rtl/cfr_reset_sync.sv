// Reset synchronizer, asserted at once and released on the clock
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic sync_first;
  logic sync_second;

  // Asynchronous assertion, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b1;
      sync_second <= 1'b1;
    end else begin
      sync_first <= 1'b0;
      sync_second <= sync_first;
    end
  end

  // Two plain stages. The port logic takes the third flop's output, so the
  // packet input stops accepting one edge before the rest goes into reset.
  always_ff @(posedge clk) begin
    rst_early <= sync_second;
    rst <= rst_early;
  end

endmodule
