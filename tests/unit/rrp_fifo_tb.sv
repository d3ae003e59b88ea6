// Unit bench of the DFI front end and the clock-crossing FIFO on asynchronous clocks.
`timescale 1ps/1fs

module rrp_fifo_tb;
  import rrp_pkg::*;

  localparam realtime DFI_HALF = 500.0;
  localparam realtime CORE_HALF = 370.35;
  localparam realtime RESET_MIN = 16.0 * DFI_HALF;   // 8 dfi_clk cycles, which cover 8 core_clk cycles
  localparam realtime ROUND_TRIP = 6000.0;   // pop to the next burst of the same credit
  localparam int RESETS = 8;

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // CLOCKS AND RESETS
  logic dfi_clk = 1'b0;
  logic core_clk = 1'b0;
  logic dfi_rst_pin_n = 1'b0;
  logic dfi_rst_n;
  logic core_rst_n;
  realtime dfi_phase;
  realtime core_phase;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = 32'h1234_5678 ^ seed;
    end
    dfi_phase = real'(rnd() % 1000);
    core_phase = real'(rnd() % 741);
    $display("clock phases: dfi %0.0f ps, core %0.0f ps", dfi_phase, core_phase);
    fork
      begin
        #(dfi_phase);
        forever #(DFI_HALF) dfi_clk = ~dfi_clk;
      end
      begin
        #(core_phase);
        forever #(CORE_HALF) core_clk = ~core_clk;
      end
    join_none
  end

  rrp_reset_sync u_dfi_rst_sync (
    .clk       (dfi_clk),
    .rst_in_n  (dfi_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (dfi_rst_n)
  );

  rrp_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (dfi_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // DUT
  logic                    dfi_valid = 1'b0;
  logic [SECTOR_W-1:0]     dfi_data = '0;
  logic [EDC_W-1:0]        dfi_edc = '0;
  logic                    fifo_wen;
  logic [FIFO_ENTRY_W-1:0] fifo_wdata;
  logic                    overflow;
  logic [FIFO_PTR_W:0]     count;
  logic                    pop = 1'b0;
  logic [FIFO_ENTRY_W-1:0] rdata;
  logic                    rvalid;

  rrp_dfi_front u_front (
    .clk        (dfi_clk),
    .rst_n      (dfi_rst_n),
    .dfi_valid  (dfi_valid),
    .dfi_data   (dfi_data),
    .dfi_edc    (dfi_edc),
    .fifo_wen   (fifo_wen),
    .fifo_wdata (fifo_wdata)
  );

  rrp_fifo dut (
    .wclk     (dfi_clk),
    .wrst_n   (dfi_rst_n),
    .wen      (fifo_wen),
    .wdata    (fifo_wdata),
    .overflow (overflow),
    .rclk     (core_clk),
    .rrst_n   (core_rst_n),
    .count    (count),
    .pop      (pop),
    .rdata    (rdata),
    .rvalid   (rvalid)
  );

  // REFERENCE CRC
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  function automatic logic [7:0] crc8_step(logic [7:0] crc, logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    crc = {crc[6:0], 1'b0};
    return feedback ? crc ^ 8'h07 : crc;
  endfunction

  function automatic logic [7:0] lane_crc(logic [SECTOR_W-1:0] data, int lane);
    logic [7:0] crc = 8'h00;
    for (int beat = 0; beat < 16; beat++) begin
      for (int i = 0; i < 8; i++) begin
        crc = crc8_step(crc, data[16*beat + 8*lane + i]);
      end
    end
    return crc;
  endfunction

  // CRC-8 with polynomial 0x07 gives 0xF4 for the ASCII string 123456789, MSB first.
  initial begin : check_string
    logic [7:0] crc;
    logic [71:0] text;
    crc = 8'h00;
    text = "123456789";
    for (int i = 71; i >= 0; i--) begin
      crc = crc8_step(crc, text[i]);
    end
    if (crc != 8'hF4) fail($sformatf("reference CRC gives %h for the check string", crc));
  end

  // WRITE SIDE
  bit armed = 1'b0;   // outputs are judged once the first reset has acted
  logic [FIFO_ENTRY_W-1:0] expected [$];
  realtime pop_times [$];
  int      driven = 0;
  int      released = 0;
  int      written_total = 0;
  int      crc_failures = 0;
  logic    traffic = 1'b1;
  logic    ignore_credit = 1'b0;
  int      write_percent = 70;
  logic [2:0] valid_history = '0;

  always @(posedge dfi_clk) begin
    logic [FIFO_ENTRY_W-1:0] entry;
    logic [1:0] lane_fail;
    logic [7:0] calc0;
    logic [7:0] calc1;

    // latency from the sampling edge to the FIFO write
    if (armed && dfi_rst_n && fifo_wen != valid_history[2]) begin
      fail($sformatf("fifo_wen %0b, expected %0b", fifo_wen, valid_history[2]));
    end
    valid_history <= dfi_rst_n ? {valid_history[1:0], dfi_valid} : 3'b000;

    while (pop_times.size() > 0 && $realtime - pop_times[0] >= ROUND_TRIP) begin
      void'(pop_times.pop_front());
      released++;
    end

    // credits back at the write reset
    if (!dfi_rst_n) begin
      driven = 0;
      released = 0;
    end

    if (armed && dfi_rst_n && dfi_rst_pin_n && traffic && (rnd() % 100 < write_percent)
        && (ignore_credit || driven - released < FIFO_DEPTH)) begin
      entry[SECTOR_W-1:0] = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      dfi_data <= entry[SECTOR_W-1:0];
      calc0 = lane_crc(entry[SECTOR_W-1:0], 0);
      calc1 = lane_crc(entry[SECTOR_W-1:0], 1);
      lane_fail = '0;
      if (rnd() % 8 == 0) lane_fail[0] = 1'b1;
      if (rnd() % 8 == 0) lane_fail[1] = 1'b1;
      dfi_edc <= {calc1 ^ {7'h00, lane_fail[1]}, calc0 ^ {7'h00, lane_fail[0]}};
      entry[FIFO_ENTRY_W-1:SECTOR_W] = {lane_fail, calc1, calc0,
                                        calc1 ^ {7'h00, lane_fail[1]}, calc0 ^ {7'h00, lane_fail[0]}};
      if (lane_fail != '0) crc_failures++;
      dfi_valid <= 1'b1;
      expected.push_back(entry);
      driven++;
    end else begin
      dfi_valid <= 1'b0;
      dfi_data <= {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      dfi_edc <= rnd() >> 16;
    end
  end

  // READ SIDE
  int      delivered = 0;
  int      pop_percent = 70;
  logic [1:0] pop_history = '0;
  logic    overflow_seen = 1'b0;
  int      last_count = 0;
  logic    last_pop = 1'b0;

  always @(posedge core_clk) begin
    int available;

    if (rvalid && armed) begin
      if (expected.size() == 0) begin
        fail("rvalid with nothing written");
      end else begin
        if (rdata != expected[0]) begin
          fail($sformatf("entry %0d: read %h, expected %h", delivered, rdata, expected[0]));
        end
        void'(expected.pop_front());
        delivered++;
      end
    end
    if (overflow && armed) overflow_seen <= 1'b1;

    if (!core_rst_n || !armed) begin
      expected.delete();
      pop_times.delete();
      pop_history <= '0;
      pop <= 1'b0;
      last_count = 0;
      last_pop = 1'b0;
    end else begin
      if (rvalid != pop_history[1]) begin
        fail($sformatf("rvalid %0b two cycles after pop %0b", rvalid, pop_history[1]));
      end
      if (count > FIFO_DEPTH) fail($sformatf("count %0d above the depth", count));
      if (int'(count) < last_count - int'(last_pop)) begin
        fail($sformatf("count fell from %0d to %0d after pop %0b", last_count, count, last_pop));
      end
      last_count = count;
      last_pop = pop;
      pop_history <= {pop_history[0], pop};
      available = int'(count) - int'(pop);
      if (available > 0 && (rnd() % 100 < pop_percent)) begin
        pop <= 1'b1;
        pop_times.push_back($realtime);
      end else begin
        pop <= 1'b0;
      end
    end
  end

  // DFI RESET
  task automatic dfi_reset(realtime length);
    dfi_rst_pin_n = 1'b0;
    #(length);
    dfi_rst_pin_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    int start;
    #(5000.0);
    dfi_reset(RESET_MIN);
    armed = 1'b1;

    // traffic with resets at several phases of dfi_clk
    for (int r = 0; r < RESETS; r++) begin
      write_percent = 40 + int'(rnd() % 60);
      pop_percent = 10 + int'(rnd() % 90);
      wait_core(600 + int'(rnd() % 600));
      @(posedge dfi_clk);
      #(real'(r) * 1000.0 / RESETS + real'(rnd() % 50));
      $display("dfi reset %0d at %0.3f ns with %0d entries counted, %0d delivered",
               r, $realtime / 1000.0, count, delivered);
      dfi_reset(RESET_MIN + ((r % 2 == 0) ? 0.0 : real'(rnd() % 6000)));
    end

    // drain
    wait_core(400);
    traffic = 1'b0;
    pop_percent = 100;
    wait_core(300);
    if (expected.size() != 0) fail($sformatf("%0d entries never came out", expected.size()));
    if (count != '0) fail($sformatf("count %0d after the drain", count));
    if (overflow_seen) fail("overflow in credited traffic");

    // overflow: 65 writes with no pops
    pop_percent = 0;
    ignore_credit = 1'b1;
    write_percent = 100;
    traffic = 1'b1;
    start = driven;
    while (driven - start < FIFO_DEPTH + 1) @(posedge dfi_clk);
    traffic = 1'b0;
    wait_core(20);
    if (!overflow) fail("no overflow after 65 writes");
    if (count != FIFO_DEPTH) fail($sformatf("count %0d when full", count));
    wait_core(20);
    if (!overflow) fail("overflow did not stay set");
    dfi_reset(RESET_MIN);
    wait_core(10);
    if (overflow) fail("overflow survived the dfi reset");
    if (count != '0) fail("count survived the dfi reset");

    $display("%0d bursts delivered, %0d with a failed lane", delivered, crc_failures);
    if (delivered < 2000) fail("too little traffic");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20_000_000.0);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
