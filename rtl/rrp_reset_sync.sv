// Reset synchronizer with synchronous assertion and release.
module rrp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  // The pin enters at the data input, so both edges of the reset reach the domain at a clock
  // edge. Registers that a reset keeps, and the ports, then see one decision per edge.
  always_ff @(posedge clk) begin
    first <= rst_in_n;
    second <= first;
  end

  // Scan controls the reset directly from the pin.
  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
