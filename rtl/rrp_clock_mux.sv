// Glitch-free switch between two asynchronous clocks.
module rrp_clock_mux (
  input  logic clk0,               // selected while select is low
  input  logic clk1,               // selected while select is high
  input  logic rst_n,              // forces clk0 while select is low
  input  logic select,
  input  logic clk0_pulse_enable,  // clk0 domain, opens clk0 while clk1 is selected
  input  logic clk1_enable,        // clk1 domain, clk1 passes only while high
  output logic clk_out
);

  // The handshake flops are written here rather than with rrp_sync because
  // every one of them needs the asynchronous reset. Without it a scan-side
  // flop left high at power-up would hold the switch with scan_clk idle.
  logic select_rst_n;

  assign select_rst_n = rst_n | select;

  // CLK0 SIDE
  logic [1:0] clk0_select_sync;
  logic [1:0] clk0_other_sync;
  logic       clk0_on;
  logic       clk0_busy;
  logic       clk1_busy;

  always_ff @(posedge clk0 or negedge select_rst_n) begin
    if (!select_rst_n) begin
      clk0_select_sync <= 2'b00;
      clk0_other_sync <= 2'b00;
      clk0_on <= 1'b1;
      clk0_busy <= 1'b1;
    end else begin
      clk0_select_sync <= {clk0_select_sync[0], select};
      clk0_other_sync <= {clk0_other_sync[0], clk1_busy};
      clk0_on <= ~clk0_select_sync[1] & ~clk0_other_sync[1];
      clk0_busy <= clk0_on;
    end
  end

  // CLK1 SIDE
  logic [1:0] clk1_select_sync;
  logic [1:0] clk1_other_sync;
  logic       clk1_on;

  always_ff @(posedge clk1 or negedge select_rst_n) begin
    if (!select_rst_n) begin
      clk1_select_sync <= 2'b00;
      clk1_other_sync <= 2'b11;
      clk1_on <= 1'b0;
      clk1_busy <= 1'b0;
    end else begin
      clk1_select_sync <= {clk1_select_sync[0], select};
      clk1_other_sync <= {clk1_other_sync[0], clk0_busy};
      clk1_on <= clk1_select_sync[1] & ~clk1_other_sync[1];
      clk1_busy <= clk1_on;
    end
  end

  // GATES AND OUTPUT
  logic clk0_gated;
  logic clk1_gated;

  rrp_clock_gate u_clk0_gate (
    .clk         (clk0),
    .enable      (clk0_on | clk0_pulse_enable),
    .test_enable (1'b0),
    .gclk        (clk0_gated)
  );

  rrp_clock_gate u_clk1_gate (
    .clk         (clk1),
    .enable      (clk1_on & clk1_enable),
    .test_enable (1'b0),
    .gclk        (clk1_gated)
  );

  // The OR is a kit cell so that synthesis keeps the clock path at two cells.
  OR2x2_ASAP7_75t_R u_clock_or (
    .A (clk0_gated),
    .B (clk1_gated),
    .Y (clk_out)
  );

endmodule
