// On-chip clock controller for one fast clock, with at-speed launch and capture pulses.
module rrp_occ (
  input  logic func_clk,
  input  logic func_rst_n,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  // CAPTURE PULSES
  logic test_mode_sync;
  logic scan_en_sync;

  rrp_sync #(.WIDTH(2)) u_mode_sync (
    .clk (func_clk),
    .d   ({test_mode, scan_en}),
    .q   ({test_mode_sync, scan_en_sync})
  );

  // The count starts at the synchronized fall of scan_en and stops at all ones.
  // The pulses pass at counts 8 and 9, more than ten func_clk periods after
  // the fall, so that a scan_clk high phase still in progress ends first.
  logic [3:0] pulse_count;
  logic       pulse_enable;

  always_ff @(posedge func_clk) begin
    if (!test_mode_sync) begin
      pulse_count <= 4'hf;
    end else if (scan_en_sync) begin
      pulse_count <= 4'h0;
    end else if (pulse_count != 4'hf) begin
      pulse_count <= pulse_count + 4'h1;
    end
    pulse_enable <= test_mode_sync & ~scan_en_sync & (pulse_count[3:1] == 3'b100);
  end

  // CLOCK SWITCH
  rrp_clock_mux u_clock_mux (
    .clk0              (func_clk),
    .clk1              (scan_clk),
    .rst_n             (func_rst_n),
    .select            (test_mode),
    .clk0_pulse_enable (pulse_enable),
    .clk1_enable       (scan_en),
    .clk_out           (clk_out)
  );

endmodule
