// Self-checking testbench of dispatch, four decode lanes and write-back with each channel on its own half of the lanes.
module rrp_lane_path_own_tb;
  import rrp_pkg::*;

  localparam int LANES = 4;
  localparam int HALF = LANES / 2;
  localparam int SECTORS = 20000;
  localparam int WINDOW = 32;   // cycles between new source rates and error mixes in the gap phase

  // A sector accepted at one edge is on its bank write port eight edges later: the lane input
  // register, the lane itself, the queue head request and the bank write register.
  localparam int DELAY = LANE_LATENCY + 3;

  // FIELD ARITHMETIC
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // g(x) = (x + 1)(x + a)(x + a^2)(x + a^3), coefficients of x^0..x^3 (x^4 is 1)
  function automatic logic [3:0][7:0] generator();
    logic [4:0][7:0] poly;
    logic [4:0][7:0] next;
    logic [7:0] root;
    poly = '0;
    poly[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < 4; r++) begin
      next = '0;
      for (int i = 0; i < 4; i++) begin
        next[i + 1] = next[i + 1] ^ poly[i];
        next[i] = next[i] ^ gf_mul(poly[i], root);
      end
      poly = next;
      root = gf_mul(root, 8'h02);
    end
    return poly[3:0];
  endfunction

  function automatic logic [31:0] encode(input logic [255:0] data);
    logic [3:0][7:0] g;
    logic [3:0][7:0] remainder;
    logic [7:0] feedback;
    g = generator();
    remainder = '0;
    for (int j = 0; j < 32; j++) begin
      feedback = data[8 * j +: 8] ^ remainder[3];
      for (int i = 3; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, g[i]);
      end
      remainder[0] = gf_mul(feedback, g[0]);
    end
    return {remainder[0], remainder[1], remainder[2], remainder[3]};
  endfunction

  function automatic int symbol_distance(input logic [255:0] data_a, input logic [31:0] check_a,
                                         input logic [255:0] data_b, input logic [31:0] check_b);
    int distance;
    distance = 0;
    for (int j = 0; j < 32; j++) begin
      distance += int'(data_a[8 * j +: 8] != data_b[8 * j +: 8]);
    end
    for (int i = 0; i < 4; i++) begin
      distance += int'(check_a[8 * i +: 8] != check_b[8 * i +: 8]);
    end
    return distance;
  endfunction

  // DUT
  logic                                  clk;
  logic                                  rst_n;
  logic [CHANNELS-1:0]                   sec_valid;
  logic [CHANNELS-1:0]                   sec_ready;
  logic [CHANNELS-1:0][SECTOR_W-1:0]     sec_data;
  logic [CHANNELS-1:0][CHECK_W-1:0]      sec_check;
  logic [CHANNELS-1:0][META_W-1:0]       sec_meta;
  logic [LANES-1:0]                      lane_in_valid;
  logic [LANES-1:0][SECTOR_W-1:0]        lane_in_data;
  logic [LANES-1:0][CHECK_W-1:0]         lane_in_check;
  logic [LANES-1:0][META_W-1:0]          lane_in_meta;
  logic [LANES-1:0]                      lane_room;
  logic [LANES-1:0]                      lane_out_valid;
  logic [LANES-1:0][SECTOR_W-1:0]        lane_out_data;
  logic [LANES-1:0][META_W-1:0]          lane_out_meta;
  logic [LANES-1:0]                      lane_out_corrected;
  logic [LANES-1:0]                      lane_out_uncorrectable;
  logic [CHANNELS-1:0][BANKS-1:0]        wb_valid;
  logic [CHANNELS-1:0][BANKS-1:0][SLOT_W-1:0] wb_slot;
  logic [CHANNELS-1:0][BANKS-1:0][META_W-1:0] wb_meta;
  logic [CHANNELS-1:0][BANKS-1:0]        wb_corrected;
  logic [CHANNELS-1:0][BANKS-1:0]        wb_uncorrectable;
  logic [CHANNELS-1:0][BANKS-1:0][SECTOR_W-1:0] wb_data;

  rrp_dispatch #(.LANES(LANES)) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .sec_valid     (sec_valid),
    .sec_ready     (sec_ready),
    .sec_data      (sec_data),
    .sec_check     (sec_check),
    .sec_meta      (sec_meta),
    .lane_room     (lane_room),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data),
    .lane_in_check (lane_in_check),
    .lane_in_meta  (lane_in_meta)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rrp_decode_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .in_valid          (lane_in_valid[lane]),
      .in_data           (lane_in_data[lane]),
      .in_check          (lane_in_check[lane]),
      .in_meta           (lane_in_meta[lane]),
      .out_valid         (lane_out_valid[lane]),
      .out_data          (lane_out_data[lane]),
      .out_meta          (lane_out_meta[lane]),
      .out_corrected     (lane_out_corrected[lane]),
      .out_uncorrectable (lane_out_uncorrectable[lane])
    );
  end

  rrp_writeback #(.LANES(LANES)) u_writeback (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .lane_in_valid          (lane_in_valid),
    .lane_room              (lane_room),
    .lane_out_valid         (lane_out_valid),
    .lane_out_data          (lane_out_data),
    .lane_out_meta          (lane_out_meta),
    .lane_out_corrected     (lane_out_corrected),
    .lane_out_uncorrectable (lane_out_uncorrectable),
    .wb_valid               (wb_valid),
    .wb_slot                (wb_slot),
    .wb_meta                (wb_meta),
    .wb_corrected           (wb_corrected),
    .wb_uncorrectable       (wb_uncorrectable),
    .wb_data                (wb_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // OUTSTANDING SECTORS BY {CHANNEL, SLOT, GENERATION, REPLAY}
  typedef struct {
    logic [255:0] original;
    logic [255:0] data;
    logic [31:0]  check;
    logic [1:0]   fail;
    int           errors;
    int           accepted;   // cycle of the handshake, -1 while still offered
  } sector_t;

  sector_t outstanding [int];
  int cycle;
  int errors;
  int sent;
  int received;
  bit gaps;                              // second phase: random source gaps and error mixes
  int idle_percent [CHANNELS];
  int error_mix;
  int corrected_count;
  int uncorrectable_count;
  int miscorrected_count;
  int failed_count;
  int full_rate_cycles;
  int full_rate_accepted;
  int single_channel_cycles;
  int idle_cycles;
  int back_to_back;
  int lane_sectors [LANES];
  int bank_writes [CHANNELS][BANKS];

  // A broken path mismatches in every cycle, so the run ends at the thousandth mismatch.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
    if (errors == 1000) begin
      $display("MISMATCH cycle %0d: %0d mismatches, run stopped", cycle, errors);
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic stop_run(input string message);
    fail(message);
    $display("BENCH FAIL");
    $fatal(1, "BENCH FAIL");
  endtask

  function automatic int key_of(input logic [META_W-1:0] meta);
    return int'(meta[META_W-1:META_REPLAY_BIT]);
  endfunction

  // Mix 0 is the full-rate mix, 1 is correctable errors only and 2 is beyond correction only.
  function automatic int error_count(input int mix);
    int choice;
    choice = $urandom_range(99);
    case (mix)
      1: return $urandom_range(2, 1);
      2: return $urandom_range(36, 3);
      default: return choice < 30 ? 0 : choice < 55 ? 1 : choice < 80 ? 2 : choice < 90 ? 3 : $urandom_range(36, 4);
    endcase
  endfunction

  // Builds a sector of channel ch whose key is not outstanding. A channel has 1,024 keys, and
  // results that never come back would use them all up, so the search is bounded.
  task automatic new_sector(input int ch);
    sector_t sector;
    logic [META_W-1:0] meta;
    int count;
    int position;
    int tries;
    bit [35:0] used;
    tries = 0;
    do begin
      meta = META_W'($urandom());
      meta[META_CHANNEL_BIT] = ch[0];
      tries++;
      if (tries > 10000) begin
        stop_run($sformatf("no free key for channel %0d, %0d sectors outstanding", ch, outstanding.size()));
      end
    end while (outstanding.exists(key_of(meta)));
    for (int w = 0; w < 8; w++) begin
      sector.original[32 * w +: 32] = $urandom();
    end
    sector.check = encode(sector.original);
    sector.data = sector.original;
    count = error_count(gaps ? error_mix : 0);
    used = '0;
    for (int e = 0; e < count; e++) begin
      do begin
        position = $urandom_range(35);
      end while (used[position]);
      used[position] = 1'b1;
      if (position >= 4) begin
        sector.data[8 * (35 - position) +: 8] ^= 8'($urandom_range(255, 1));
      end else begin
        sector.check[8 * (3 - position) +: 8] ^= 8'($urandom_range(255, 1));
      end
    end
    sector.errors = count;
    sector.fail = $urandom_range(99) < 5 ? 2'($urandom_range(3, 1)) : FAIL_NONE;
    sector.accepted = -1;
    meta[META_FAIL_LSB +: 2] = sector.fail;
    outstanding[key_of(meta)] = sector;
    sec_data[ch] <= sector.data;
    sec_check[ch] <= sector.check;
    sec_meta[ch] <= meta;
    sent++;
  endtask

  // SOURCES
  // In the gap phase each channel draws a new idle share (0 to 100 percent) and the run a new
  // error mix every window, so that one channel can run alone or both can fall silent.
  always @(posedge clk) begin
    if (!rst_n) begin
      sec_valid <= '0;
    end else begin
      if (gaps && cycle % WINDOW == 0) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          idle_percent[ch] = 25 * $urandom_range(4);
        end
        error_mix = $urandom_range(2);
      end

      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (sec_valid[ch] && sec_ready[ch]) begin
          outstanding[key_of(sec_meta[ch])].accepted = cycle;
        end
        if (!sec_valid[ch] || sec_ready[ch]) begin
          if (sent < SECTORS && (!gaps || $urandom_range(99) >= idle_percent[ch])) begin
            sec_valid[ch] <= 1'b1;
            new_sector(ch);
          end else begin
            sec_valid[ch] <= 1'b0;
          end
        end
      end
    end
  end

  // DISPATCH CHECKS
  logic [CHANNELS-1:0]               taken;
  logic [CHANNELS-1:0][SECTOR_W-1:0] taken_data;
  logic [CHANNELS-1:0][CHECK_W-1:0]  taken_check;
  logic [CHANNELS-1:0][META_W-1:0]   taken_meta;
  logic [LANES-1:0]                  lane_in_valid_last;

  always @(posedge clk) begin
    taken <= rst_n ? sec_valid & sec_ready : '0;
    taken_data <= sec_data;
    taken_check <= sec_check;
    taken_meta <= sec_meta;
    lane_in_valid_last <= lane_in_valid;
  end

  always @(posedge clk) begin
    int ch;
    int given [CHANNELS];
    cycle <= cycle + 1;
    if (cycle > 4 * SECTORS) begin
      stop_run($sformatf("run still going after %0d cycles, %0d of %0d sectors sent", cycle, sent, SECTORS));
    end
    if (rst_n) begin
      if (sec_ready != '1) begin
        fail($sformatf("dispatcher not ready (sec_ready %b, lane_room %b)", sec_ready, lane_room));
      end
      if (lane_room != '1) begin
        fail($sformatf("lane_room %b, a result queue is backing up", lane_room));
      end
      if ((lane_in_valid & lane_in_valid_last) != '0) begin
        fail("a lane took sectors in two cycles running");
      end

      given = '{0, 0};
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_in_valid[lane]) begin
          lane_sectors[lane]++;
          ch = int'(lane_in_meta[lane][META_CHANNEL_BIT]);
          given[ch]++;
          if (lane / HALF != ch) begin
            fail($sformatf("channel %0d sector in lane %0d of the other half", ch, lane));
          end
          if (!taken[ch]) begin
            fail($sformatf("lane %0d given a sector that channel %0d never handed over", lane, ch));
          end else if (lane_in_meta[lane] != taken_meta[ch] || lane_in_data[lane] != taken_data[ch]
                       || lane_in_check[lane] != taken_check[ch]) begin
            fail($sformatf("lane %0d holds a sector other than channel %0d's (meta %h, expected %h)",
                           lane, ch, lane_in_meta[lane], taken_meta[ch]));
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (given[c] != int'(taken[c])) begin
          fail($sformatf("channel %0d handed over %0d sectors, lanes took %0d", c, int'(taken[c]), given[c]));
        end
      end

      if (!gaps && sec_valid == '1) begin
        full_rate_cycles++;
        full_rate_accepted += int'(sec_ready[0]) + int'(sec_ready[1]);
      end
      single_channel_cycles += int'($countones(sec_valid) == 1);
      idle_cycles += int'(sec_valid == '0);
    end
  end

  // WRITE-BACK CHECKS
  logic [CHANNELS-1:0][BANKS-1:0] wb_valid_last;

  always @(posedge clk) begin
    wb_valid_last <= rst_n ? wb_valid : '0;
  end

  always @(posedge clk) begin
    sector_t sector;
    int key;
    int distance;
    logic [255:0] data;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rst_n && wb_valid[ch][bank]) begin
          received++;
          bank_writes[ch][bank]++;
          back_to_back += int'(wb_valid_last[ch][bank]);
          key = key_of(wb_meta[ch][bank]);
          data = wb_data[ch][bank];
          if (int'(wb_meta[ch][bank][META_CHANNEL_BIT]) != ch || int'(wb_meta[ch][bank][META_SLOT_LSB +: 2]) != bank) begin
            fail($sformatf("result for channel %0d slot %0d on channel %0d bank %0d",
                           wb_meta[ch][bank][META_CHANNEL_BIT], wb_meta[ch][bank][META_SLOT_LSB +: SLOT_W], ch, bank));
          end
          if (wb_slot[ch][bank] != wb_meta[ch][bank][META_SLOT_LSB +: SLOT_W]) begin
            fail($sformatf("wb_slot %0d differs from slot %0d of wb_meta on channel %0d bank %0d",
                           wb_slot[ch][bank], wb_meta[ch][bank][META_SLOT_LSB +: SLOT_W], ch, bank));
          end
          if (!outstanding.exists(key)) begin
            fail($sformatf("result with meta %h not outstanding", wb_meta[ch][bank]));
          end else begin
            sector = outstanding[key];
            outstanding.delete(key);
            if (sector.accepted < 0) begin
              fail($sformatf("result with meta %h before its sector was handed over", wb_meta[ch][bank]));
            end else if (cycle - sector.accepted != DELAY) begin
              fail($sformatf("result with meta %h written %0d cycles after its handshake, not %0d",
                             wb_meta[ch][bank], cycle - sector.accepted, DELAY));
            end
            if (wb_meta[ch][bank][META_FAIL_LSB +: 2] != sector.fail) begin
              fail("fail field changed");
            end
            if (sector.fail != FAIL_NONE) begin
              failed_count++;
              if (wb_corrected[ch][bank] || wb_uncorrectable[ch][bank] || data != sector.data) begin
                fail("failed sector not passed through");
              end
            end else if (sector.errors <= 2) begin
              if (data != sector.original || wb_uncorrectable[ch][bank] || wb_corrected[ch][bank] != (sector.errors != 0)) begin
                fail($sformatf("sector with %0d errors: flags %b, data %s", sector.errors,
                               {wb_uncorrectable[ch][bank], wb_corrected[ch][bank]}, data == sector.original ? "right" : "wrong"));
              end
            end else if (wb_uncorrectable[ch][bank] && !wb_corrected[ch][bank]) begin
              if (data != sector.data) begin
                fail("uncorrectable sector with its data changed");
              end
            end else if (wb_corrected[ch][bank] && !wb_uncorrectable[ch][bank]) begin
              miscorrected_count++;
              distance = symbol_distance(data, encode(data), sector.data, sector.check);
              if (distance > 2) begin
                fail($sformatf("miscorrection %0d symbols from the input", distance));
              end
            end else begin
              fail($sformatf("sector with %0d errors flagged %b", sector.errors, {wb_uncorrectable[ch][bank], wb_corrected[ch][bank]}));
            end
            corrected_count += int'(wb_corrected[ch][bank]);
            uncorrectable_count += int'(wb_uncorrectable[ch][bank]);
          end
        end
      end
    end
  end

  // RUN
  initial begin
    int full_rate_sent;
    errors = 0;
    sent = 0;
    received = 0;
    cycle = 0;
    gaps = 1'b0;
    idle_percent = '{0, 0};
    error_mix = 0;
    corrected_count = 0;
    uncorrectable_count = 0;
    miscorrected_count = 0;
    failed_count = 0;
    full_rate_cycles = 0;
    full_rate_accepted = 0;
    single_channel_cycles = 0;
    idle_cycles = 0;
    back_to_back = 0;
    lane_sectors = '{default: 0};
    bank_writes = '{default: '{default: 0}};
    rst_n = 1'b0;
    sec_data = '0;
    sec_check = '0;
    sec_meta = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    wait (sent >= SECTORS / 2);
    full_rate_sent = sent;
    gaps = 1'b1;
    wait (sent >= SECTORS);
    repeat (4 * DELAY) @(posedge clk);

    // END OF RUN
    if (received != sent) begin
      fail($sformatf("%0d sectors sent, %0d results", sent, received));
    end
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d sectors never came out", outstanding.size()));
    end
    if (full_rate_accepted != 2 * full_rate_cycles) begin
      fail($sformatf("%0d sectors taken in %0d full-rate cycles", full_rate_accepted, full_rate_cycles));
    end

    $display("sectors %0d (%0d at full rate), results %0d, corrected %0d, uncorrectable %0d, miscorrected %0d, fail field set %0d, mismatches %0d",
             sent, full_rate_sent, received, corrected_count, uncorrectable_count, miscorrected_count, failed_count, errors);
    $display("both channels valid in %0d full-rate cycles at %0.3f sectors a cycle, one channel valid in %0d cycles, none in %0d",
             full_rate_cycles, real'(full_rate_accepted) / real'(full_rate_cycles), single_channel_cycles, idle_cycles);
    $display("sectors per lane %0d %0d %0d %0d, bank writes in consecutive cycles %0d",
             lane_sectors[0], lane_sectors[1], lane_sectors[2], lane_sectors[3], back_to_back);

    // traffic reached
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sectors[lane] == 0) begin
        fail($sformatf("lane %0d never used", lane));
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_writes[ch][bank] == 0) begin
          fail($sformatf("channel %0d bank %0d never written", ch, bank));
        end
      end
    end
    if (full_rate_cycles == 0 || single_channel_cycles == 0 || idle_cycles == 0 || back_to_back == 0) begin
      fail("traffic never reached full rate, one channel alone, both idle or one bank twice running");
    end
    if (corrected_count == 0 || uncorrectable_count == 0 || failed_count == 0) begin
      fail("no corrected, uncorrectable or failed sector");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
