// Test clock switch of a slow domain, scan_clk in shift and capture.
module rrp_test_clock_mux (
  input  logic func_clk,
  input  logic func_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  rrp_clock_mux u_clock_mux (
    .clk0              (func_clk),
    .clk1              (scan_clk),
    .rst_n             (func_rst_n),
    .select            (test_mode),
    .clk0_pulse_enable (1'b0),
    .clk1_enable       (1'b1),
    .clk_out           (clk_out)
  );

endmodule
