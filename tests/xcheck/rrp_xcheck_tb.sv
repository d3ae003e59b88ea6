`timescale 1ns/1ps
// Checks that no control output is unknown in or after the power-up reset from an all-X start.
module rrp_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.7407;
  localparam realtime DFI_PERIOD = 1.0;
  localparam realtime APB_PERIOD = 5.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime ASSERT_TIME = 0.1;
  localparam realtime IDLE_TIME = 600.0;
  localparam int      APB_TIMEOUT = 200;

  // CLOCKS
  // Every clock starts at its own random phase; scan_clk runs although test_mode is low.
  logic core_clk = 1'b0;
  logic dfi_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  int   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  initial begin
    #($urandom_range(1, 740) * 1ps);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(1, 1000) * 1ps);
    forever #(DFI_PERIOD / 2.0) dfi_clk = ~dfi_clk;
  end

  initial begin
    #($urandom_range(1, 5000) * 1ps);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #($urandom_range(1, 10000) * 1ps);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // DESIGN
  // The resets start unknown, as every other state, and are asserted just after time 0.
  logic         core_rst_n;
  logic         dfi_rst_n;
  logic         apb_rst_n;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [15:0]  scan_out;
  logic         sch_iss0_ready;
  logic         sch_iss0_slot_ok;
  logic         sch_iss1_ready;
  logic         sch_iss1_slot_ok;
  logic         sch_rpl_valid;
  logic [47:0]  sch_rpl_cmd;
  logic         ret_valid;
  logic [511:0] ret_data;
  logic [1:0]   ret_sector_valid;
  logic [31:0]  ret_tag;
  logic [5:0]   ret_status;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  rrp dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dfi_clk          (dfi_clk),
    .dfi_rst_n        (dfi_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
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
    .sch_rpl_ready    (1'b1),
    .sch_rpl_cmd      (sch_rpl_cmd),
    .ret_valid        (ret_valid),
    .ret_ready        (1'b1),
    .ret_data         (ret_data),
    .ret_sector_valid (ret_sector_valid),
    .ret_tag          (ret_tag),
    .ret_status       (ret_status),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq)
  );

  // OUTPUT GROUPS
  typedef enum int {
    ISS0_READY,
    ISS0_SLOT_OK,
    ISS1_READY,
    ISS1_SLOT_OK,
    RPL_VALID,
    RET_VALID,
    RET_SECTOR_VALID,
    RPL_CMD,
    RET_HALF0,
    RET_HALF1,
    APB_PREADY,
    APB_PSLVERR,
    APB_IRQ,
    APB_PRDATA,
    OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{
    "sch_iss0_ready", "sch_iss0_slot_ok", "sch_iss1_ready", "sch_iss1_slot_ok", "sch_rpl_valid",
    "ret_valid", "ret_sector_valid", "sch_rpl_cmd", "ret_data/tag/status[0]", "ret_data/tag/status[1]",
    "apb_pready", "apb_pslverr", "apb_irq", "apb_prdata"
  };

  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime first_high [OUTPUTS];
  int      errors;
  int      report;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    $fdisplay(report, "error: %s", message);
  endfunction

  function automatic void sample(output_t index, logic known, string phase);
    samples[index]++;
    if (!known) begin
      unknown[index]++;
      if (unknown[index] == 1) begin
        first_unknown[index] = $realtime;
        fail($sformatf("%s unknown %s at %0.3f ns", names[index], phase, $realtime));
      end
    end
  endfunction

  // RESETS
  // Each reset is held for its minimum length, counted in rising edges of the clocks named in
  // the interface specification, and released at a random point of the next cycle.
  bit core_in_reset;
  bit dfi_in_reset;
  bit apb_in_reset;
  bit core_checking;
  bit apb_checking;
  bit released;

  task automatic hold_core_reset();
    fork
      repeat (24) @(posedge core_clk);
      repeat (3) @(posedge apb_clk);
    join
    #($urandom_range(0, 700) * 1ps);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic hold_dfi_reset();
    fork
      repeat (8) @(posedge dfi_clk);
      repeat (8) @(posedge core_clk);
    join
    #($urandom_range(0, 900) * 1ps);
    dfi_rst_n = 1'b1;
    dfi_in_reset = 1'b0;
  endtask

  task automatic hold_apb_reset();
    repeat (4) @(posedge apb_clk);
    #($urandom_range(0, 4900) * 1ps);
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
  endtask

  // CHECKS
  // Values are taken in the middle of each cycle of the port's clock. In reset the handshake
  // outputs are checked from the third rising edge of their clock after the assertion, where the
  // reset synchronizer has passed the pin and a synchronous clear has had its edge. After the release every control output is checked,
  // and a data field only while its valid bit is high.
  always @(negedge core_clk) begin
    if (core_checking) begin
      string phase;
      phase = core_in_reset || dfi_in_reset ? "in reset" : "after reset";
      sample(ISS0_READY, !$isunknown(sch_iss0_ready), phase);
      sample(ISS0_SLOT_OK, !$isunknown(sch_iss0_slot_ok), phase);
      sample(ISS1_READY, !$isunknown(sch_iss1_ready), phase);
      sample(ISS1_SLOT_OK, !$isunknown(sch_iss1_slot_ok), phase);
      sample(RPL_VALID, !$isunknown(sch_rpl_valid), phase);
      sample(RET_VALID, !$isunknown(ret_valid), phase);
      sample(RET_SECTOR_VALID, !$isunknown(ret_sector_valid), phase);
      if (sch_rpl_valid === 1'b1) begin
        sample(RPL_CMD, !$isunknown(sch_rpl_cmd), phase);
      end
      if (ret_sector_valid[0] === 1'b1) begin
        sample(RET_HALF0, !$isunknown({ret_data[255:0], ret_tag[15:0], ret_status[2:0]}), phase);
      end
      if (ret_sector_valid[1] === 1'b1) begin
        sample(RET_HALF1, !$isunknown({ret_data[511:256], ret_tag[31:16], ret_status[5:3]}), phase);
      end
      if (ret_valid !== |ret_sector_valid) begin
        fail($sformatf("ret_valid %b with ret_sector_valid %b at %0.3f ns", ret_valid, ret_sector_valid, $realtime));
      end
      if (sch_iss0_ready === 1'b1 && first_high[ISS0_READY] == 0.0) first_high[ISS0_READY] = $realtime;
      if (sch_iss0_slot_ok === 1'b1 && first_high[ISS0_SLOT_OK] == 0.0) first_high[ISS0_SLOT_OK] = $realtime;
      if (sch_iss1_ready === 1'b1 && first_high[ISS1_READY] == 0.0) first_high[ISS1_READY] = $realtime;
      if (sch_iss1_slot_ok === 1'b1 && first_high[ISS1_SLOT_OK] == 0.0) first_high[ISS1_SLOT_OK] = $realtime;
      if (core_in_reset && (sch_iss0_ready !== 1'b0 || sch_iss1_ready !== 1'b0 || sch_iss0_slot_ok !== 1'b0
          || sch_iss1_slot_ok !== 1'b0 || sch_rpl_valid !== 1'b0 || ret_valid !== 1'b0)) begin
        fail($sformatf("a core handshake output is not low in the core reset at %0.3f ns", $realtime));
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      string phase;
      phase = apb_in_reset ? "in reset" : "after reset";
      sample(APB_PREADY, !$isunknown(apb_pready), phase);
      if (released) begin
        sample(APB_PSLVERR, !$isunknown(apb_pslverr), phase);
        sample(APB_IRQ, !$isunknown(apb_irq), phase);
      end
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        sample(APB_PRDATA, !$isunknown(apb_prdata), phase);
      end
      if (apb_in_reset && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is not low in the APB reset at %0.3f ns", $realtime));
      end
    end
  end

  // APB READS
  // A few reads after the idle time show that the read data is known when pready is high.
  string reads [$];

  task automatic apb_read(logic [11:0] address);
    int cycles;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no pready for the read of 0x%03h in %0d cycles", address, APB_TIMEOUT));
    end
    reads.push_back($sformatf("APB read of 0x%03h: prdata %h, pslverr %b, pready after %0d cycles", address, apb_prdata,
                              apb_pslverr, cycles));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    string report_file;
    string label;
    realtime release_time;
    if (!$value$plusargs("report=%s", report_file)) begin
      report_file = "reset_xcheck.txt";
    end
    if (!$value$plusargs("label=%s", label)) begin
      label = "design";
    end
    report = $fopen(report_file, "w");

    #(ASSERT_TIME);
    core_rst_n = 1'b0;
    dfi_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_in_reset = 1'b1;
    dfi_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (3) @(posedge apb_clk);
        apb_checking = 1'b1;
      end
      hold_core_reset();
      hold_dfi_reset();
      hold_apb_reset();
    join
    released = 1'b1;
    release_time = $realtime;

    #(IDLE_TIME);
    foreach (first_high[index]) begin
      if (index <= ISS1_SLOT_OK && first_high[index] == 0.0) begin
        fail($sformatf("%s never rose after the reset", names[index]));
      end
    end
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h010);
    apb_read(12'h050);
    apb_read(12'h400);
    repeat (4) @(posedge apb_clk);

    $fdisplay(report, "%s from an all-X start, seed %0d: resets asserted at %0.3f ns, all released by %0.3f ns, run to %0.1f ns",
              label, seed, ASSERT_TIME, release_time, $realtime);
    $fdisplay(report, "");
    $fdisplay(report, "%24s  %7s  %7s  %13s  %10s", "output", "samples", "unknown", "first unknown", "first high");
    for (int index = 0; index < OUTPUTS; index++) begin
      $fdisplay(report, "%24s  %7d  %7d  %13s  %10s", names[index], samples[index], unknown[index],
                unknown[index] == 0 ? "-" : $sformatf("%0.3f ns", first_unknown[index]),
                first_high[index] == 0.0 ? "-" : $sformatf("%0.3f ns", first_high[index]));
    end
    $fdisplay(report, "");
    foreach (reads[index]) begin
      $fdisplay(report, "%s", reads[index]);
    end
    $fdisplay(report, "");
    $fdisplay(report, "%0d errors", errors);
    $fdisplay(report, "%s", errors == 0 ? "PASS" : "FAIL");
    $fclose(report);
    $finish;
  end

endmodule
