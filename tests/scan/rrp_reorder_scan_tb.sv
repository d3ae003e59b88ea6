`timescale 1ns/1ps
// Shifts zeros, ones and random data end to end through the two scan chains of the reorder partition.
module rrp_reorder_scan_tb;

  localparam int PORTS = 2;

  // DESIGN
  // The partition has no clock switch of its own, so clk is the shift clock.
  logic             clk;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  rrp_reorder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .acc_valid        (1'b0),
    .acc_kind         ('0),
    .acc_slot         ('0),
    .acc_gen          (1'b0),
    .acc_cmd          ('0),
    .alloc_base       (),
    .slot_ok          (),
    .slot_gen         (),
    .wb_valid         ('0),
    .wb_slot          ('0),
    .wb_meta          ('0),
    .wb_corrected     ('0),
    .wb_uncorrectable ('0),
    .wb_data          ('0),
    .rq_valid         (),
    .rq_ready         (1'b0),
    .rq_cmd           (),
    .ret_ready        (1'b0),
    .half_valid       (),
    .half_data        (),
    .half_tag         (),
    .half_status      (),
    .log_enable       (1'b0),
    .log_rd_valid     (1'b0),
    .log_rd_index     ('0),
    .log_rd_done      (),
    .log_rd_data      (),
    .log_count        (),
    .events           ()
  );

  // SHIFT
  rrp_scan_shift #(.PORTS(PORTS)) u_shift (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SEQUENCE
  initial begin
    #(30.0);
    rst_n = 1'b1;
    #(10.0);
    scan_en = 1'b1;
    #(2.0);
    u_shift.run();
    $finish;
  end

endmodule
