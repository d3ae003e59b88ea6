`timescale 1ns/1ps
// Shifts zeros, ones and random data end to end through every scan chain of the block, partitions included.
module rrp_scan_tb;

  localparam int PORTS = 16;

  // CLOCKS
  logic core_clk = 1'b0;
  logic dfi_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk;

  initial forever #(0.37035) core_clk = ~core_clk;
  initial forever #(0.5) dfi_clk = ~dfi_clk;
  initial forever #(2.5) apb_clk = ~apb_clk;

  // DESIGN
  logic              core_rst_n = 1'b0;
  logic              dfi_rst_n = 1'b0;
  logic              apb_rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [PORTS-1:0]  scan_in;
  logic [PORTS-1:0]  scan_out;
  logic              sch_iss0_ready;
  logic              sch_iss0_slot_ok;
  logic              sch_iss1_ready;
  logic              sch_iss1_slot_ok;
  logic              sch_rpl_valid;
  logic [47:0]       sch_rpl_cmd;
  logic              ret_valid;
  logic [511:0]      ret_data;
  logic [1:0]        ret_sector_valid;
  logic [31:0]       ret_tag;
  logic [5:0]        ret_status;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              apb_irq;

  rrp dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dfi_clk          (dfi_clk),
    .dfi_rst_n        (dfi_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dfi_rd0_valid    (1'b0),
    .dfi_rd0_data     (256'd0),
    .dfi_rd0_edc      (16'd0),
    .dfi_rd1_valid    (1'b0),
    .dfi_rd1_data     (256'd0),
    .dfi_rd1_edc      (16'd0),
    .sch_iss0_valid   (1'b0),
    .sch_iss0_ready   (sch_iss0_ready),
    .sch_iss0_slot_ok (sch_iss0_slot_ok),
    .sch_iss0_cmd     (64'd0),
    .sch_iss1_valid   (1'b0),
    .sch_iss1_ready   (sch_iss1_ready),
    .sch_iss1_slot_ok (sch_iss1_slot_ok),
    .sch_iss1_cmd     (64'd0),
    .sch_rpl_valid    (sch_rpl_valid),
    .sch_rpl_ready    (1'b0),
    .sch_rpl_cmd      (sch_rpl_cmd),
    .ret_valid        (ret_valid),
    .ret_ready        (1'b0),
    .ret_data         (ret_data),
    .ret_sector_valid (ret_sector_valid),
    .ret_tag          (ret_tag),
    .ret_status       (ret_status),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq)
  );

  // SHIFT
  rrp_scan_shift #(.PORTS(PORTS)) u_shift (
    .shift_clk (scan_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SEQUENCE
  initial begin
    // Power-up with the resets asserted, then the tester's entry to shift.
    #(30.0);
    core_rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(10.0);
    test_mode = 1'b1;
    #(30.0);
    scan_en = 1'b1;
    #(2.0);

    // The first three scan_clk pulses open the clock switches and reach no flop.
    repeat (3) begin
      u_shift.pulse();
    end

    u_shift.run();
    $finish;
  end

endmodule
