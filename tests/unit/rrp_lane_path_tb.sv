// Self-checking testbench of dispatch, four decode lanes and write-back under random traffic and result delays.
module rrp_lane_path_tb;
  import rrp_pkg::*;

  localparam int LANES = 4;
  localparam int SECTORS = 20000;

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

  // LANE RESULT DELAYS
  // In the second half each result is held back by a random number of cycles, in order within
  // its lane, so that heads of several lanes meet on one channel and bank.
  typedef struct {
    logic [SECTOR_W-1:0] data;
    logic [META_W-1:0]   meta;
    logic                corrected;
    logic                uncorrectable;
    int                  due;
  } result_t;

  result_t held [LANES][$];
  logic [LANES-1:0]               late_valid;
  logic [LANES-1:0][SECTOR_W-1:0] late_data;
  logic [LANES-1:0][META_W-1:0]   late_meta;
  logic [LANES-1:0]               late_corrected;
  logic [LANES-1:0]               late_uncorrectable;
  int cycle;
  bit saturate;   // first half: both channels at full rate and results straight from the lanes

  always @(posedge clk) begin
    result_t result;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        held[lane].delete();
      end else if (lane_out_valid[lane] && !saturate) begin
        result.data = lane_out_data[lane];
        result.meta = lane_out_meta[lane];
        result.corrected = lane_out_corrected[lane];
        result.uncorrectable = lane_out_uncorrectable[lane];
        result.due = cycle + (!saturate && $urandom_range(3) == 0 ? $urandom_range(12) : 0);
        held[lane].push_back(result);
      end
      late_valid[lane] <= 1'b0;
      if (held[lane].size() > 0 && held[lane][0].due <= cycle) begin
        result = held[lane].pop_front();
        late_valid[lane] <= 1'b1;
        late_data[lane] <= result.data;
        late_meta[lane] <= result.meta;
        late_corrected[lane] <= result.corrected;
        late_uncorrectable[lane] <= result.uncorrectable;
      end
    end
  end

  rrp_writeback #(.LANES(LANES)) u_writeback (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .lane_in_valid          (lane_in_valid),
    .lane_room              (lane_room),
    .lane_out_valid         (saturate ? lane_out_valid : late_valid),
    .lane_out_data          (saturate ? lane_out_data : late_data),
    .lane_out_meta          (saturate ? lane_out_meta : late_meta),
    .lane_out_corrected     (saturate ? lane_out_corrected : late_corrected),
    .lane_out_uncorrectable (saturate ? lane_out_uncorrectable : late_uncorrectable),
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
  } sector_t;

  sector_t outstanding [int];
  int errors;
  int sent;
  int received;
  int corrected_count;
  int uncorrectable_count;
  int miscorrected_count;
  int full_rate_cycles;
  int full_rate_accepted;
  int unfair_cycles;
  int conflicts;
  int behind [CHANNELS];
  int longest_behind;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int key_of(input logic [META_W-1:0] meta);
    return int'(meta[META_W-1:META_REPLAY_BIT]);
  endfunction

  // Builds a sector of channel ch whose key is not outstanding.
  task automatic new_sector(input int ch);
    sector_t sector;
    logic [META_W-1:0] meta;
    int count;
    int choice;
    int position;
    bit [35:0] used;
    do begin
      meta = META_W'($urandom());
      meta[META_CHANNEL_BIT] = ch[0];
    end while (outstanding.exists(key_of(meta)));
    for (int w = 0; w < 8; w++) begin
      sector.original[32 * w +: 32] = $urandom();
    end
    sector.check = encode(sector.original);
    sector.data = sector.original;
    choice = $urandom_range(99);
    count = choice < 30 ? 0 : choice < 55 ? 1 : choice < 80 ? 2 : choice < 90 ? 3 : $urandom_range(36, 4);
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
    meta[META_FAIL_LSB +: 2] = sector.fail;
    outstanding[key_of(meta)] = sector;
    sec_data[ch] <= sector.data;
    sec_check[ch] <= sector.check;
    sec_meta[ch] <= meta;
    sent++;
  endtask

  // SOURCES
  always @(posedge clk) begin
    if (!rst_n) begin
      sec_valid <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!sec_valid[ch] || sec_ready[ch]) begin
          if (sent < SECTORS && (saturate || $urandom_range(3) != 0)) begin
            sec_valid[ch] <= 1'b1;
            new_sector(ch);
          end else begin
            sec_valid[ch] <= 1'b0;
          end
        end
      end
    end
  end

  // LANE RULES AND THROUGHPUT
  logic [LANES-1:0] lane_in_valid_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lane_in_valid_last <= lane_in_valid;
    if (rst_n) begin
      if ((lane_in_valid & lane_in_valid_last) != '0) begin
        fail("a lane took sectors in two cycles running");
      end
      for (int group = 0; group < CHANNELS * BANKS; group++) begin
        conflicts += int'($countones(u_writeback.request[group]) > 1);
      end
      if (saturate && sec_valid == '1) begin
        full_rate_cycles++;
        full_rate_accepted += int'(sec_ready[0]) + int'(sec_ready[1]);
      end
      // A waiting channel may see the other served once, never twice.
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (sec_valid[ch] && !sec_ready[ch]) begin
          if (sec_valid[1 - ch] && sec_ready[1 - ch]) begin
            behind[ch]++;
          end
          unfair_cycles += int'(behind[ch] > 1);
          if (behind[ch] > longest_behind) begin
            longest_behind = behind[ch];
          end
        end else begin
          behind[ch] = 0;
        end
      end
    end
  end

  // WRITE-BACK CHECKS
  always @(posedge clk) begin
    sector_t sector;
    int key;
    int distance;
    logic [255:0] data;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rst_n && wb_valid[ch][bank]) begin
          received++;
          key = key_of(wb_meta[ch][bank]);
          data = wb_data[ch][bank];
          if (int'(wb_meta[ch][bank][META_CHANNEL_BIT]) != ch || int'(wb_meta[ch][bank][META_SLOT_LSB +: 2]) != bank) begin
            fail($sformatf("result for channel %0d slot %0d on channel %0d bank %0d",
                           wb_meta[ch][bank][META_CHANNEL_BIT], wb_meta[ch][bank][META_SLOT_LSB +: SLOT_W], ch, bank));
          end
          if (wb_slot[ch][bank] != wb_meta[ch][bank][META_SLOT_LSB +: SLOT_W]) begin
            fail("wb_slot differs from the slot of wb_meta");
          end
          if (!outstanding.exists(key)) begin
            fail($sformatf("result with meta %h not outstanding", wb_meta[ch][bank]));
          end else begin
            sector = outstanding[key];
            outstanding.delete(key);
            if (wb_meta[ch][bank][META_FAIL_LSB +: 2] != sector.fail) begin
              fail("fail field changed");
            end
            if (sector.fail != FAIL_NONE) begin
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
    errors = 0;
    sent = 0;
    received = 0;
    cycle = 0;
    corrected_count = 0;
    uncorrectable_count = 0;
    miscorrected_count = 0;
    full_rate_cycles = 0;
    full_rate_accepted = 0;
    unfair_cycles = 0;
    conflicts = 0;
    behind = '{0, 0};
    longest_behind = 0;
    saturate = 1'b1;
    rst_n = 1'b0;
    late_valid = '0;
    sec_data = '0;
    sec_check = '0;
    sec_meta = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (sent >= SECTORS / 2);
    saturate = 1'b0;
    wait (sent >= SECTORS);
    repeat (200) @(posedge clk);
    if (received != sent) begin
      fail($sformatf("%0d sectors sent, %0d results", sent, received));
    end
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d sectors never came out", outstanding.size()));
    end
    if (unfair_cycles != 0) begin
      fail($sformatf("%0d cycles a channel waited while the other was served twice", unfair_cycles));
    end
    $display("sectors %0d, results %0d, corrected %0d, uncorrectable %0d, miscorrected %0d, mismatches %0d",
             sent, received, corrected_count, uncorrectable_count, miscorrected_count, errors);
    $display("both channels valid in %0d cycles, accepted %0.3f sectors a cycle there, at most %0d services of one channel while the other waited",
             full_rate_cycles, real'(full_rate_accepted) / real'(full_rate_cycles), longest_behind);
    $display("%0d arbitration conflicts of lanes on one channel and bank", conflicts);
    if (conflicts == 0) begin
      fail("the write-back arbitration was never contended");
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
