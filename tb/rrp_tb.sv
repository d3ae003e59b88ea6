`timescale 1ns/1fs
// Self-checking top-level testbench of the read-return block.
module rrp_tb;
  import rrp_tb_pkg::*;

  // CLOCKS
  localparam real DFI_PERIOD  = 1.0;
  localparam real APB_PERIOD  = 5.0;
  localparam real SCAN_PERIOD = 10.0;

  real  core_period;
  logic core_clk = 1'b0;
  logic dfi_clk  = 1'b0;
  logic apb_clk  = 1'b0;
  logic scan_clk = 1'b0;

  // Each generator keeps the times of its last and next toggle, so that a reset pin never falls at
  // the instant of a clock edge, where the simulator may order the two either way.
  real core_toggle_last = 0.0, core_toggle_next = 0.05, core_rise = 0.0;
  real dfi_toggle_last = 0.0, dfi_toggle_next = 0.31, dfi_rise = 0.0;
  real apb_toggle_last = 0.0, apb_toggle_next = 0.77, apb_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    #0.05;
    forever begin
      core_toggle_next = $realtime + core_period / 2.0;
      #(core_period / 2.0);
      core_clk = ~core_clk;
      core_toggle_last = $realtime;
      if (core_clk) core_rise = $realtime;
    end
  end

  initial begin
    #0.31;
    forever begin
      dfi_toggle_next = $realtime + DFI_PERIOD / 2.0;
      #(DFI_PERIOD / 2.0);
      dfi_clk = ~dfi_clk;
      dfi_toggle_last = $realtime;
      if (dfi_clk) dfi_rise = $realtime;
    end
  end

  initial begin
    #0.77;
    forever begin
      apb_toggle_next = $realtime + APB_PERIOD / 2.0;
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
      apb_toggle_last = $realtime;
      if (apb_clk) apb_rise = $realtime;
    end
  end

  function automatic bit clock_edge_near();
    real gap;
    gap = 0.001;
    return $realtime - core_toggle_last < gap || core_toggle_next - $realtime < gap
           || $realtime - dfi_toggle_last < gap || dfi_toggle_next - $realtime < gap
           || $realtime - apb_toggle_last < gap || apb_toggle_next - $realtime < gap;
  endfunction

  bit scan_clk_on = 1'b1;

  initial begin
    #1.13;
    forever #(SCAN_PERIOD / 2.0) scan_clk = scan_clk_on ? ~scan_clk : 1'b0;
  end

  // DESIGN
  logic         core_rst_n = 1'b1;
  logic         dfi_rst_n  = 1'b1;
  logic         apb_rst_n  = 1'b1;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_out;

  logic         dfi_valid [2];
  logic [255:0] dfi_data  [2];
  logic [15:0]  dfi_edc   [2];

  logic         iss_want       [2];
  logic         iss_want_check [2];
  logic [63:0]  iss_cmd        [2];
  logic         sch_iss0_valid, sch_iss1_valid;
  logic         sch_iss0_ready, sch_iss1_ready;
  logic         sch_iss0_slot_ok, sch_iss1_slot_ok;

  logic         sch_rpl_valid;
  logic         sch_rpl_ready = 1'b0;
  logic [47:0]  sch_rpl_cmd;

  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [511:0] ret_data;
  logic [1:0]   ret_sector_valid;
  logic [31:0]  ret_tag;
  logic [5:0]   ret_status;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = 12'd0;
  logic [31:0]  apb_pwdata  = 32'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // A new check read is offered only while slot_ok is high.
  assign sch_iss0_valid = iss_want[0] && (!iss_want_check[0] || sch_iss0_slot_ok);
  assign sch_iss1_valid = iss_want[1] && (!iss_want_check[1] || sch_iss1_slot_ok);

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
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .dfi_rd0_valid    (dfi_valid[0]),
    .dfi_rd0_data     (dfi_data[0]),
    .dfi_rd0_edc      (dfi_edc[0]),
    .dfi_rd1_valid    (dfi_valid[1]),
    .dfi_rd1_data     (dfi_data[1]),
    .dfi_rd1_edc      (dfi_edc[1]),
    .sch_iss0_valid   (sch_iss0_valid),
    .sch_iss0_ready   (sch_iss0_ready),
    .sch_iss0_slot_ok (sch_iss0_slot_ok),
    .sch_iss0_cmd     (iss_cmd[0]),
    .sch_iss1_valid   (sch_iss1_valid),
    .sch_iss1_ready   (sch_iss1_ready),
    .sch_iss1_slot_ok (sch_iss1_slot_ok),
    .sch_iss1_cmd     (iss_cmd[1]),
    .sch_rpl_valid    (sch_rpl_valid),
    .sch_rpl_ready    (sch_rpl_ready),
    .sch_rpl_cmd      (sch_rpl_cmd),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_data         (ret_data),
    .ret_sector_valid (ret_sector_valid),
    .ret_tag          (ret_tag),
    .ret_status       (ret_status),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq)
  );

  // RUN CONTROL
  string test_name;
  int    seed;
  int    error_count = 0;
  bit    run_done = 1'b0;
  bit    trace = 1'b0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // READS AND SCOREBOARD ENTRIES
  localparam int ENTRY_MAX = 24576;
  localparam int NO_ENTRY  = -1;

  typedef struct packed {
    logic [1:0]   kind;
    logic [2:0]   sector;
    logic [7:0]   slot;
    logic         gen;
    logic [33:0]  address;
    logic [255:0] burst;
    logic [15:0]  edc;
    logic [31:0]  entry;
    logic [31:0]  core_epoch;
    logic [31:0]  dfi_epoch;
    logic [31:0]  due;
    logic         discard;     // accepted while the channel drains after a core reset
    logic         extra;       // duplicate or stale pair, dropped by the block
    logic         crc_bad;
    logic         maybe_lost;  // accepted at an edge inside a dfi reset
  } read_t;

  typedef struct packed {
    logic         channel;
    logic [15:0]  tag;
    logic [33:0]  address;
    logic [2:0]   sector;
    logic [31:0]  group_index;
    logic [31:0]  order;
    logic         first_ok;
    logic         first_corrected;
    logic         first_link;
    logic [255:0] first_data;
    logic [1:0]   first_lost;  // 0 delivered, 1 may be lost, 2 lost
    logic         reissued;
    logic         pair_issued;
    logic [7:0]   slot;
    logic         gen;
    logic         replay_ok;
    logic         replay_corrected;
    logic [255:0] replay_data; // decoded data, or the burst as received when it fails
    logic [1:0]   replay_lost;
    logic         replay_check_lost;   // its pair's check read may have been lost
    logic [255:0] replay_raw;
    logic         returned;
    logic         dropped;
    logic [7:0]   slot_index;  // slot counted from the first group after the core reset
    logic         first_gen;   // generation of the first read
  } entry_t;

  typedef struct packed {
    logic [31:0]  entry;
    logic [7:0]   slot;
    logic         gen;
    logic [2:0]   sector;
    logic [33:0]  address;
    logic         extra;
    logic [1:0]   corrupt;     // for an extra pair: 0 none, 1 CRC, 2 one symbol
  } pair_t;

  entry_t entries [ENTRY_MAX];
  int     first_event [ENTRY_MAX];        // log event of the first attempt, 0 when it passes
  int     replay_order [ENTRY_MAX];       // read order of the replay data read
  logic [2:0] return_status [ENTRY_MAX];
  real    sample_time [ENTRY_MAX];
  int     entry_count = 0;
  int     addr_map [logic [33:0]];
  int     release_order [2][$];
  read_t  phy_queue [2][$];
  read_t  phy_recent [2][$];
  pair_t  pair_queue [2][$];
  pair_t  extra_queue [2][$];

  // TEST SETTINGS
  // Error rates are per thousand reads.
  int  phy_latency_min = 3;
  int  phy_latency_max = 6;
  int  rate_data_crc = 0;
  int  rate_data_flip = 0;
  int  rate_check_crc = 0;
  int  rate_check_symbol = 0;
  int  rate_symbol [1:6] = '{0, 0, 0, 0, 0, 0};
  int  rate_uncorrectable = 0;
  int  rate_miscorrect = 0;
  int  rate_replay_crc = 0;
  int  rate_replay_check_crc = 0;
  int  rate_replay_uncorrectable = 0;
  int  rate_replay_symbol = 0;
  int  fail_sector_mask = 8'hFF;      // sectors that may get failures
  int  ret_low_rate = 0;
  int  rpl_low_rate = 0;
  bit  rpl_hold = 1'b0;
  int  ret_stall_cycles = 0;
  int  issue_idle_rate = 0;
  int  issue_period = 1;              // new reads offered on the last cycle of each period only
  int  pair_position = -1;            // -1: as soon as taken, else only before this sector
  bit  channel_on [2] = '{1'b0, 1'b0};
  int  groups_left [2] = '{0, 0};
  bit  one_at_a_time = 1'b0;
  bit  phy_hold [2] = '{1'b0, 1'b0};
  int  extra_pairs = 0;               // 1 duplicates, 2 stale generations, 3 both
  int  read_budget [2] = '{-1, -1};
  int  ret_pattern = 0;
  int  force_sector [2] = '{-1, -1};
  int  force_kind [2] = '{0, 0};
  int  force_replay [2] = '{0, 0};
  bit  force_extra [2] = '{1'b0, 1'b0};
  bit  force_twin [2] = '{1'b0, 1'b0};  // a copy of the next pair right behind it
  real watchdog_ns = 20000.0;
  real core_reset_time = 0.0;
  real dfi_reset_time = 0.0;
  bit  drop_pairs_after_reset = 1'b0;
  bit  rpl_pattern = 1'b0;            // reissue port ready for one cycle in every five to nine
  bit  rpl_alternate = 1'b0;          // both channels have reissues waiting
  bit  capture_on = 1'b0;
  bit  first_fail_forced [2] = '{1'b0, 1'b0};
  logic [31:0] salt = 32'h5EED0001;

  // RESET ASSERTION
  // A reset pin is taken in each domain by a two-flop synchronizer, so the domain runs on for the first
  // two rising edges of its clock after the pin falls and is held from the third. The model takes
  // each reset at that edge.
  localparam int RESET_EDGE = 3;
  int core_reset_edges = 0;        // core_clk edges since core_rst_n fell
  int dfi_reset_edges = 0;         // core_clk edges since dfi_rst_n fell
  int apb_reset_edges = 0;         // apb_clk edges since apb_rst_n fell
  int core_apb_edges = 0;          // apb_clk edges since core_rst_n fell

  function automatic bit core_held();
    return core_reset_edges >= RESET_EDGE;
  endfunction

  // The outputs are judged once the power-up reset has taken effect in the core domain, since the
  // state before it is arbitrary.
  bit powered_up = 1'b0;

  function automatic bit dfi_held();
    return dfi_reset_edges >= RESET_EDGE;
  endfunction

  // CORE-SIDE STATE
  int     core_cycle = 0;
  real    core_edge_time = 0.0;
  real    core_edge_prev = 0.0;
  int     core_epoch = 0;
  int     dfi_epoch = 0;
  bit     discard_mode [2] = '{1'b1, 1'b1};
  int     group_index [2] = '{0, 0};
  bit     group_active [2] = '{1'b0, 1'b0};
  int     group_next [2] = '{0, 0};
  logic [33:0] group_address [2];
  logic [33:0] next_group_address [2];
  logic [15:0] next_tag [2] = '{16'h0000, 16'h8000};
  bit     pair_phase [2] = '{1'b0, 1'b0};
  pair_t  current_pair [2];
  read_t  offer [2];
  read_t  group_check [2];
  read_t  pair_check [2];
  logic [255:0] plan_data [2][8];
  logic [1:0]   plan_crc  [2][8];
  int     read_order = 0;
  int     reserved [2] = '{0, 0};
  int     slot_peak = 0;
  bit     slot_base_known [2] = '{1'b0, 1'b0};
  int     slot_base [2] = '{0, 0};
  int     last_link_order [2] = '{-1, -1};
  int     slot_uses [2][256];
  int     slot_reissues [2][256];
  bit     gen_unknown [2] = '{1'b0, 1'b0};
  int     rpl_gap = 0;
  int     last_rpl_channel = -1;
  logic [255:0] capture_data [2];
  bit     ret_hold [2] = '{1'b0, 1'b0};
  logic [255:0] ret_hold_data [2];
  logic [15:0]  ret_hold_tag [2];
  logic [2:0]   ret_hold_status [2];
  bit     rpl_offered = 1'b0;
  logic [47:0] rpl_offered_cmd;
  int     stall_left = 0;
  int     quiet_cycles = 0;
  int     gap_left = 0;
  real    latency_worst = 0.0;
  real    latency_best = 1.0e9;
  int     latency_edges = 0;
  int     latency_samples = 0;
  bit     latency_on = 1'b0;

  // EXPECTED COUNTERS
  int count_low  [2][8];
  int count_high [2][8];
  int returned_total [2] = '{0, 0};
  int poisoned_seen = 0;
  int uncorrectable_seen = 0;
  int status_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int ready_low_cycles [2] = '{0, 0};
  int slot_ok_low_cycles [2] = '{0, 0};
  int uncorrectable_any = 0;
  int pairs_between = 0;
  bit forced_check_crc [2] = '{1'b0, 1'b0};

  // DFI-SIDE STATE
  int  dfi_cycle = 0;
  bit  window_on = 1'b0;
  int  window_bursts = 0;
  int  bursts_sent [2] = '{0, 0};

  function automatic int chance(int per_thousand);
    return int'($urandom_range(999, 0) < per_thousand);
  endfunction

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // ERROR PATTERNS
  function automatic logic [255:0] byte_error(int index);
    logic [255:0] value;
    value = '0;
    value[8*index +: 8] = 8'($urandom_range(255, 1));
    return value;
  endfunction

  // Symbols 0 to 31 land in the data burst, 32 to 35 in the sector's check symbols.
  function automatic void symbol_errors(int count, output logic [255:0] data_xor, output logic [31:0] check_xor);
    bit used [36];
    int position;
    data_xor = '0;
    check_xor = '0;
    for (int i = 0; i < 36; i++) used[i] = 1'b0;
    for (int i = 0; i < count && i < 36; i++) begin
      do position = $urandom_range(35, 0); while (used[position]);
      used[position] = 1'b1;
      if (position < 32) data_xor[8*position +: 8] = 8'($urandom_range(255, 1));
      else check_xor[8*(position - 32) +: 8] = 8'($urandom_range(255, 1));
    end
  endfunction

  // Returns a pattern of three or more errors with the wanted decode result.
  function automatic void hard_errors(logic [255:0] data, bit want_miscorrect, output logic [255:0] data_xor,
                                      output logic [31:0] check_xor);
    logic [287:0] word;
    logic [255:0] decoded;
    int result;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      symbol_errors(want_miscorrect ? 3 : $urandom_range(6, 3), data_xor, check_xor);
      word = {rs_parity(data) ^ check_xor, data ^ data_xor};
      result = rs_decode(word, decoded);
      if (want_miscorrect && result == CORRECTED) return;
      if (!want_miscorrect && result == UNCORRECTABLE) return;
    end
    fail("no error pattern found");
  endfunction

  // PLANS
  function automatic void plan_group(int ch, logic [33:0] address, output logic [255:0] check_xor);
    logic [255:0] data_xor;
    logic [31:0] sector_check_xor;
    logic [255:0] data;
    int roll;
    check_xor = '0;
    forced_check_crc[ch] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      plan_data[ch][k] = '0;
      plan_crc[ch][k] = 2'd0;
      if (force_sector[ch] >= 0) begin
        if (k != force_sector[ch]) continue;
        data = sector_data(address + 34'(k), salt);
        case (force_kind[ch])
          1: plan_crc[ch][k] = 2'd1;
          2: begin
            hard_errors(data, 1'b0, data_xor, sector_check_xor);
            plan_data[ch][k] = data_xor;
            check_xor[32*k +: 32] = sector_check_xor;
          end
          3: plan_data[ch][k] = byte_error($urandom_range(31, 0));
          4: forced_check_crc[ch] = 1'b1;
          default: ;
        endcase
        continue;
      end
      if (!fail_sector_mask[k]) continue;
      data = sector_data(address + 34'(k), salt);
      data_xor = '0;
      sector_check_xor = '0;
      if (first_fail_forced[ch] && k == 0) begin
        plan_crc[ch][k] = 2'd1;
        first_fail_forced[ch] = 1'b0;
        continue;
      end
      if (chance(rate_uncorrectable)) hard_errors(data, 1'b0, data_xor, sector_check_xor);
      else if (chance(rate_miscorrect)) hard_errors(data, 1'b1, data_xor, sector_check_xor);
      else begin
        roll = 0;
        for (int count = 1; count <= 6; count++)
          if (roll == 0 && chance(rate_symbol[count])) roll = (count == 6) ? $urandom_range(36, 6) : count;
        if (roll != 0) symbol_errors(roll, data_xor, sector_check_xor);
      end
      if (chance(rate_check_symbol)) sector_check_xor ^= 32'(byte_error($urandom_range(3, 0)));
      plan_data[ch][k] = data_xor;
      check_xor[32*k +: 32] = sector_check_xor;
      if (chance(rate_data_crc)) plan_crc[ch][k] = 2'd1;
      else if (chance(rate_data_flip)) plan_crc[ch][k] = 2'd2;
    end
  endfunction

  function automatic void corrupt_crc(inout logic [255:0] burst, inout logic [15:0] edc, input int mode);
    if (mode == 1) edc ^= 16'd1 << $urandom_range(15, 0);
    else if (mode == 2) burst ^= 256'd1 << $urandom_range(255, 0);
  endfunction

  // FIRST AND REPLAY ATTEMPTS
  function automatic void evaluate(read_t data_read, read_t check_read, bit check_held, output bit ok,
                                   output bit corrected, output bit link, output logic [255:0] data);
    logic [287:0] word;
    logic [255:0] decoded;
    int result;
    ok = 1'b0;
    corrected = 1'b0;
    link = 1'b1;
    data = data_read.burst;
    if (burst_edc(data_read.burst) != data_read.edc) return;
    if (!check_held || burst_edc(check_read.burst) != check_read.edc) return;
    word = {check_read.burst[32*data_read.sector +: 32], data_read.burst};
    result = rs_decode(word, decoded);
    link = 1'b0;
    if (result == UNCORRECTABLE) return;
    ok = 1'b1;
    corrected = (result == CORRECTED);
    data = decoded;
  endfunction

  function automatic bit crc_failed(read_t read);
    return burst_edc(read.burst) != read.edc;
  endfunction

  // ACCEPTED READS
  function automatic void accept_read(int ch);
    read_t read;
    entry_t entry;
    logic [255:0] check_xor;
    logic [255:0] data_xor;
    logic [31:0] sector_check_xor;
    bit ok, corrected, link;
    logic [255:0] data;
    int latency;
    read = offer[ch];
    read.core_epoch = core_epoch;
    read.dfi_epoch = dfi_epoch;
    read.entry = NO_ENTRY;
    latency = $urandom_range(phy_latency_max, phy_latency_min);
    read.due = dfi_cycle + latency;
    // A read taken while a reset holds its domain is flagged as an error, and the model lets the
    // block keep it or not. At the first two edges after a pin falls the domain still runs.
    read.maybe_lost = dfi_held();
    if (core_held() || dfi_held()) count_high[ch][1]++;
    if (read.kind == NEW_CHECK && !core_held()) discard_mode[ch] = 1'b0;
    read.discard = discard_mode[ch] || core_held();
    case (read.kind)
      NEW_CHECK: begin
        plan_group(ch, read.address, check_xor);
        read.burst = check_burst(read.address, salt) ^ check_xor;
        read.edc = burst_edc(read.burst);
        if (chance(rate_check_crc) || forced_check_crc[ch]) corrupt_crc(read.burst, read.edc, $urandom_range(2, 1));
        force_sector[ch] = -1;
        group_check[ch] = read;
        group_index[ch]++;
        reserved[ch] += 8;
        if (reserved[ch] > slot_peak) slot_peak = reserved[ch];
        group_active[ch] = 1'b1;
        group_next[ch] = 0;
        group_address[ch] = read.address;
        next_group_address[ch] = read.address + 34'd8;
        if (groups_left[ch] > 0) groups_left[ch]--;
      end
      NEW_DATA: begin
        read.burst = sector_data(read.address, salt) ^ plan_data[ch][read.sector];
        read.edc = burst_edc(read.burst);
        corrupt_crc(read.burst, read.edc, plan_crc[ch][read.sector]);
        if (!read.discard) begin
          entry = '0;
          entry.channel = 1'(ch);
          entry.tag = iss_cmd[ch][49:34];
          entry.address = read.address;
          entry.sector = read.sector;
          entry.group_index = group_index[ch] - 1;
          entry.order = read_order;
          // Every earlier use of the slot flipped its generation once at release and once more if reissued.
          entry.slot_index = 8'(8 * (group_index[ch] - 1) + int'(read.sector));
          entry.first_gen = 1'((slot_uses[ch][entry.slot_index] + slot_reissues[ch][entry.slot_index]) % 2);
          slot_uses[ch][entry.slot_index]++;
          if (read.maybe_lost || group_check[ch].maybe_lost) gen_unknown[ch] = 1'b1;
          evaluate(read, group_check[ch], group_check[ch].dfi_epoch == dfi_epoch
                   && group_check[ch].core_epoch == core_epoch, ok, corrected, link, data);
          entry.first_ok = ok;
          entry.first_corrected = corrected;
          entry.first_link = link;
          entry.first_data = data;
          if (read.maybe_lost || group_check[ch].maybe_lost) entry.first_lost = 2'd1;
          if (entry_count >= ENTRY_MAX) fail("scoreboard full");
          else begin
            entries[entry_count] = entry;
            sample_time[entry_count] = 0.0;
            read.entry = entry_count;
            first_event[entry_count] = crc_failed(read) ? 1 : link ? 2 : !ok ? 4 : 0;
            replay_order[entry_count] = -1;
            addr_map[read.address] = entry_count;
            release_order[ch].push_back(entry_count);
            if (!ok && !link) begin
              if (entry.first_lost == 0) count_low[ch][4]++;
              count_high[ch][4]++;
              uncorrectable_any++;
            end
            entry_count++;
          end
        end
        next_tag[ch]++;
        group_next[ch]++;
        if (group_next[ch] == 8) group_active[ch] = 1'b0;
      end
      REPLAY_CHECK: begin
        current_pair[ch] = pair_queue[ch].pop_front();
        if (!current_pair[ch].extra && group_active[ch] && group_next[ch] == 5 && current_pair[ch].entry != NO_ENTRY
            && entries[current_pair[ch].entry].group_index != 32'(group_index[ch] - 1))
          pairs_between++;
        read.extra = current_pair[ch].extra;
        read.burst = check_burst(read.address & ~34'd7, salt);
        if (chance(rate_check_symbol))
          read.burst ^= byte_error(4 * int'(read.sector) + $urandom_range(3, 0));
        read.edc = burst_edc(read.burst);
        if (!read.extra && chance(rate_replay_check_crc)) corrupt_crc(read.burst, read.edc, $urandom_range(2, 1));
        pair_check[ch] = read;
        pair_phase[ch] = 1'b1;
      end
      REPLAY_DATA: begin
        data = sector_data(read.address, salt);
        read.extra = current_pair[ch].extra;
        if (read.extra) begin
          read.burst = data;
          if (current_pair[ch].corrupt == 2) read.burst ^= byte_error($urandom_range(31, 0));
          read.edc = burst_edc(read.burst);
          if (current_pair[ch].corrupt == 1) read.burst ^= 256'd1 << $urandom_range(255, 0);
        end else begin
          data_xor = '0;
          sector_check_xor = '0;
          if (force_replay[ch] == 2 || chance(rate_replay_uncorrectable))
            hard_errors(data, 1'b0, data_xor, sector_check_xor);
          else if (chance(rate_replay_symbol)) symbol_errors($urandom_range(2, 1), data_xor, sector_check_xor);
          read.burst = data ^ data_xor;
          read.edc = burst_edc(read.burst);
          // Check-symbol errors of a replay go into the pair's check burst, already sent.
          if (force_replay[ch] == 1 || chance(rate_replay_crc)) corrupt_crc(read.burst, read.edc, 1);
          force_replay[ch] = 0;
          if (!read.discard && current_pair[ch].entry != NO_ENTRY) begin
            evaluate(read, pair_check[ch], pair_check[ch].dfi_epoch == dfi_epoch
                     && pair_check[ch].core_epoch == core_epoch, ok, corrected, link, data);
            read.entry = current_pair[ch].entry;
            entries[read.entry].pair_issued = 1'b1;
            replay_order[read.entry] = read_order;
            entries[read.entry].replay_ok = ok;
            entries[read.entry].replay_corrected = corrected;
            entries[read.entry].replay_data = ok ? data : read.burst;
            entries[read.entry].replay_raw = read.burst;
            if (read.maybe_lost || pair_check[ch].maybe_lost) entries[read.entry].replay_lost = 2'd1;
            if (pair_check[ch].maybe_lost) entries[read.entry].replay_check_lost = 1'b1;
            if (!ok && !link) uncorrectable_any++;
          end
        end
        if (read.extra && !read.discard) begin
          if (current_pair[ch].corrupt != 1) count_low[ch][6]++;
          count_high[ch][6] += 2;
        end
        pair_phase[ch] = 1'b0;
      end
    endcase
    read.crc_bad = crc_failed(read);
    if (read.crc_bad) begin
      if (read.discard) count_high[ch][0]++;
      else if (!read.extra && !read.maybe_lost) begin
        count_low[ch][0]++;
        count_high[ch][0]++;
      end else count_high[ch][0]++;
    end
    if (read.discard) begin
      if (!core_held()) count_low[ch][2]++;
      count_high[ch][2]++;
    end
    if (trace) note($sformatf("ch%0d accept kind %0d sector %0d address %h slot %0d gen %0d entry %0d discard %b extra %b crc_bad %b",
                              ch, read.kind, read.sector, read.address, read.slot, read.gen, $signed(read.entry),
                              read.discard, read.extra, read.crc_bad));
    read_order++;
    if (read_budget[ch] > 0) read_budget[ch]--;
    if (one_at_a_time) gap_left = $urandom_range(9, 1);
    phy_queue[ch].push_back(read);
  endfunction

  // SCHEDULER
  function automatic logic [63:0] command(read_t read, logic [15:0] tag);
    logic [63:0] cmd;
    cmd = {$urandom, $urandom};
    cmd[63:62] = read.kind;
    case (read.kind)
      NEW_DATA: begin
        cmd[61:59] = read.sector;
        cmd[49:34] = tag;
        cmd[33:0] = read.address;
      end
      REPLAY_CHECK, REPLAY_DATA: begin
        cmd[61:59] = read.sector;
        cmd[58:51] = read.slot;
        cmd[50] = read.gen;
      end
      default: ;
    endcase
    return cmd;
  endfunction

  function automatic bit pair_allowed(int ch);
    if (pair_queue[ch].size() == 0) return 1'b0;
    if (!group_active[ch]) return 1'b1;
    if (pair_position < 0) return 1'b1;
    return group_next[ch] == pair_position;
  endfunction

  function automatic bit all_quiet();
    for (int ch = 0; ch < 2; ch++)
      if (phy_queue[ch].size() != 0 || release_order[ch].size() != 0 || pair_queue[ch].size() != 0
          || pair_phase[ch] || group_active[ch])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void schedule(int ch);
    read_t read;
    logic [15:0] tag;
    pair_t pair;
    read = '0;
    tag = '0;
    iss_want[ch] <= 1'b0;
    iss_want_check[ch] <= 1'b0;
    if (!channel_on[ch]) return;
    if (!pair_phase[ch] && issue_idle_rate != 0 && chance(issue_idle_rate)) return;
    if (!pair_phase[ch] && core_cycle % issue_period != issue_period - 1) return;
    if (read_budget[ch] == 0) return;
    if (one_at_a_time && !pair_phase[ch] && (phy_queue[0].size() != 0 || phy_queue[1].size() != 0
        || release_order[0].size() != 0 || release_order[1].size() != 0 || gap_left != 0))
      return;
    // an extra pair waits until the sector it repeats has been returned
    if (!pair_phase[ch] && extra_queue[ch].size() != 0) begin
      pair = extra_queue[ch][0];
      if (entries[pair.entry].returned) begin
        void'(extra_queue[ch].pop_front());
        pair_queue[ch].push_front(pair);
      end
    end
    if (pair_phase[ch]) begin
      read.kind = REPLAY_DATA;
      pair = current_pair[ch];
    end else if (pair_allowed(ch)) begin
      read.kind = REPLAY_CHECK;
      pair = pair_queue[ch][0];
    end else if (group_active[ch]) begin
      read.kind = NEW_DATA;
      read.sector = 3'(group_next[ch]);
      read.address = group_address[ch] + 34'(group_next[ch]);
      tag = next_tag[ch];
    end else if (groups_left[ch] != 0) begin
      read.kind = NEW_CHECK;
      read.address = next_group_address[ch];
    end else return;
    if (read.kind == REPLAY_CHECK || read.kind == REPLAY_DATA) begin
      read.sector = pair.sector;
      read.slot = pair.slot;
      read.gen = pair.gen;
      read.address = pair.address;
    end
    offer[ch] <= read;
    iss_cmd[ch] <= command(read, tag);
    iss_want[ch] <= 1'b1;
    iss_want_check[ch] <= (read.kind == NEW_CHECK);
  endfunction

  // RETURNED SECTORS
  function automatic void check_return(int ch, logic [255:0] data, logic [15:0] tag, logic [2:0] status);
    int id;
    entry_t entry;
    bit ok;
    real latency;
    int edges;
    if (release_order[ch].size() == 0) begin
      fail($sformatf("channel %0d: sector returned with none expected (tag %h)", ch, tag));
      return;
    end
    id = release_order[ch].pop_front();
    if (trace) note($sformatf("ch%0d return tag %h status %b", ch, tag, status));
    entry = entries[id];
    entries[id].returned = 1'b1;
    return_status[id] = status;
    returned_total[ch]++;
    reserved[ch]--;
    quiet_cycles = 0;
    status_seen[status]++;
    if (status[0]) begin
      count_low[ch][3]++;
      count_high[ch][3]++;
    end
    if (status[2]) begin
      count_low[ch][5]++;
      count_high[ch][5]++;
      poisoned_seen++;
    end
    if (latency_on) begin
      if (sample_time[id] > 0.0 && !entry.reissued) begin
        latency_samples++;
        latency = (core_edge_prev - sample_time[id]) / core_period;
        if (latency > latency_worst) latency_worst = latency;
        if (latency < latency_best) latency_best = latency;
        edges = $ceil(latency - 1.0e-6);
        if (edges > latency_edges) latency_edges = edges;
      end
    end
    if (tag != entry.tag) begin
      fail($sformatf("channel %0d: tag %h returned, expected %h (address %h), order broken", ch, tag,
                     entry.tag, entry.address));
      return;
    end
    ok = 1'b0;
    if (!entry.reissued) begin
      if (entry.first_lost == 2 || (!entry.first_ok && entry.first_lost == 0))
        fail($sformatf("channel %0d tag %h: returned with status %b before the reissue its failure needs",
                       ch, tag, status));
      else ok = (status == {2'b00, entry.first_corrected}) && (data == entry.first_data);
      if (!ok && !(entry.first_lost == 2 || (!entry.first_ok && entry.first_lost == 0)))
        fail($sformatf("channel %0d tag %h: status %b data %h, expected status %b data %h", ch, tag, status,
                       data, {2'b00, entry.first_corrected}, entry.first_data));
    end else begin
      if (!entry.pair_issued && entry.replay_lost == 0) begin
        fail($sformatf("channel %0d tag %h: returned before its replay pair was issued", ch, tag));
        return;
      end
      if (entry.pair_issued && entry.replay_lost != 2) begin
        if (entry.replay_ok) ok = (status == {2'b01, entry.replay_corrected}) && (data == entry.replay_data);
        else ok = (status == 3'b110) && (data == entry.replay_data);
      end
      if (entry.replay_lost != 0) ok |= (status == 3'b110) && (data == '0);
      if (entry.replay_check_lost) ok |= (status == 3'b110) && (data == entry.replay_raw);
      if (!ok)
        fail($sformatf("channel %0d tag %h: replayed sector status %b data %h, expected status %b data %h%s",
                       ch, tag, status, data,
                       entry.replay_ok ? {2'b01, entry.replay_corrected} : 3'b110, entry.replay_data,
                       entry.replay_lost != 0 ? " or poisoned zeros" : ""));
    end
  endfunction

  // REISSUE REQUESTS
  function automatic int reissues_waiting(int ch);
    int count;
    count = 0;
    for (int i = 0; i < release_order[ch].size(); i++)
      if (!entries[release_order[ch][i]].reissued
          && (!entries[release_order[ch][i]].first_ok || entries[release_order[ch][i]].first_lost != 0))
        count++;
    return count;
  endfunction

  function automatic void check_reissue(logic [47:0] cmd);
    int ch, id, expected_slot;
    entry_t entry;
    pair_t pair;
    bit cause_ok;
    ch = int'(cmd[47]);
    if (trace) note($sformatf("reissue %h", cmd));
    if (!addr_map.exists(cmd[33:0])) begin
      fail($sformatf("reissue %h names an address never read", cmd));
      return;
    end
    id = addr_map[cmd[33:0]];
    entry = entries[id];
    if (entry.dropped) begin
      fail($sformatf("reissue %h of a sector read before the core reset", cmd));
      return;
    end
    if (int'(entry.channel) != ch) fail($sformatf("reissue %h names channel %0d", cmd, ch));
    if (entry.returned || entry.reissued) begin
      fail($sformatf("reissue %h of a sector already %s", cmd, entry.returned ? "returned" : "reissued"));
      return;
    end
    if (entry.first_ok && entry.first_lost == 0) begin
      fail($sformatf("reissue %h of a sector that did not fail (tag %h)", cmd, entry.tag));
      return;
    end
    if (cmd[37:35] != entry.sector) fail($sformatf("reissue %h: sector %0d, expected %0d", cmd, cmd[37:35], entry.sector));
    if (entry.first_lost == 2) cause_ok = cmd[34];
    else if (entry.first_lost == 1) cause_ok = cmd[34] || (!entry.first_ok && !entry.first_link);
    else cause_ok = cmd[34] == entry.first_link;
    if (!cause_ok)
      fail($sformatf("reissue %h (tag %h): cause %0d, expected %0d", cmd, entry.tag, cmd[34], entry.first_link));
    expected_slot = (slot_base[ch] + 8 * int'(entry.group_index) + int'(entry.sector)) % 256;
    if (!slot_base_known[ch]) begin
      slot_base[ch] = (int'(cmd[46:39]) - 8 * int'(entry.group_index) - int'(entry.sector)) & 255;
      slot_base_known[ch] = 1'b1;
    end else if (int'(cmd[46:39]) != expected_slot)
      fail($sformatf("reissue %h: slot %0d, expected %0d (group %0d sector %0d)", cmd, cmd[46:39],
                     expected_slot, entry.group_index, entry.sector));
    if (!gen_unknown[ch] && entry.first_lost == 0 && cmd[38] != !entry.first_gen)
      fail($sformatf("reissue %h (tag %h): generation %0d, expected %0d after a first read of generation %0d",
                     cmd, entry.tag, cmd[38], !entry.first_gen, entry.first_gen));
    slot_reissues[ch][entry.slot_index]++;
    if (rpl_alternate && ch == last_rpl_channel && reissues_waiting(1 - ch) > 0)
      fail($sformatf("reissue %h: channel %0d served twice in a row while channel %0d waits", cmd, ch, 1 - ch));
    last_rpl_channel = ch;
    if (cmd[34]) begin
      if (int'(entry.order) < last_link_order[ch])
        fail($sformatf("reissue %h offered after a later link failure of its channel", cmd));
      else last_link_order[ch] = entry.order;
    end
    entries[id].reissued = 1'b1;
    entries[id].slot = cmd[46:39];
    entries[id].gen = cmd[38];
    count_low[ch][7]++;
    count_high[ch][7]++;
    if (!cmd[34]) uncorrectable_seen++;
    pair = '0;
    pair.entry = id;
    pair.slot = cmd[46:39];
    pair.gen = cmd[38];
    pair.sector = cmd[37:35];
    pair.address = cmd[33:0];
    if ((extra_pairs & 2) && $urandom_range(1, 0)) begin
      pair_t stale;
      stale = pair;
      stale.gen = ~pair.gen;
      stale.extra = 1'b1;
      stale.corrupt = 2'($urandom_range(2, 1));
      pair_queue[ch].push_back(stale);
    end
    pair_queue[ch].push_back(pair);
    if (force_extra[ch] || (extra_pairs & 1) && $urandom_range(1, 0)) begin
      pair.extra = 1'b1;
      pair.corrupt = force_extra[ch] ? 2'd2 : 2'($urandom_range(2, 1));
      extra_queue[ch].push_back(pair);
      force_extra[ch] = 1'b0;
    end
    if (force_twin[ch]) begin
      pair.extra = 1'b1;
      pair.corrupt = 2'd2;
      pair_queue[ch].push_back(pair);
      force_twin[ch] = 1'b0;
    end
  endfunction

  function automatic void report_heads();
    for (int ch = 0; ch < 2; ch++) begin
      note($sformatf("channel %0d: %0d waiting, %0d owed by the PHY, %0d pairs queued, ready %b slot_ok %b, rpl_valid %b",
                     ch, release_order[ch].size(), phy_queue[ch].size(), pair_queue[ch].size(),
                     ch ? sch_iss1_ready : sch_iss0_ready, ch ? sch_iss1_slot_ok : sch_iss0_slot_ok, sch_rpl_valid));
      if (release_order[ch].size() != 0)
        note($sformatf("channel %0d head: tag %h address %h first_ok %b first_link %b first_lost %0d reissued %b pair_issued %b replay_lost %0d",
                       ch, entries[release_order[ch][0]].tag, entries[release_order[ch][0]].address,
                       entries[release_order[ch][0]].first_ok, entries[release_order[ch][0]].first_link,
                       entries[release_order[ch][0]].first_lost, entries[release_order[ch][0]].reissued,
                       entries[release_order[ch][0]].pair_issued, entries[release_order[ch][0]].replay_lost));
    end
  endfunction

  // Checked at every core_clk edge of a core reset from the one at which the reset takes effect.
  function automatic void check_reset_outputs();
    if (sch_iss0_ready || sch_iss1_ready || sch_iss0_slot_ok || sch_iss1_slot_ok || sch_rpl_valid || ret_valid
        || ret_sector_valid != 2'b00)
      fail($sformatf("output high at core_clk edge %0d of the core reset (%0.3f ns after core_rst_n fell): ready %b%b slot_ok %b%b rpl_valid %b ret_valid %b ret_sector_valid %b",
                     core_reset_edges, $realtime - core_reset_time, sch_iss1_ready, sch_iss0_ready, sch_iss1_slot_ok,
                     sch_iss0_slot_ok, sch_rpl_valid, ret_valid, ret_sector_valid));
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge core_clk) begin
    logic ready [2];
    logic slot_ok [2];
    logic valid [2];
    logic [255:0] half_data;
    logic [15:0] half_tag;
    logic [2:0] half_status;
    core_cycle++;
    core_edge_prev = core_edge_time;
    core_edge_time = $realtime;
    ready[0] = sch_iss0_ready;
    ready[1] = sch_iss1_ready;
    slot_ok[0] = sch_iss0_slot_ok;
    slot_ok[1] = sch_iss1_slot_ok;
    valid[0] = sch_iss0_valid;
    valid[1] = sch_iss1_valid;

    // resets taking effect
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    dfi_reset_edges = dfi_rst_n ? 0 : dfi_reset_edges + 1;
    if (core_reset_edges == RESET_EDGE) core_reset_start();
    if (dfi_reset_edges == RESET_EDGE) dfi_reset_start();
    if (core_held()) powered_up = 1'b1;

    // outputs in reset
    if (core_held()) check_reset_outputs();
    if (dfi_held() && (ready[0] || ready[1]))
      fail($sformatf("ready %b%b high at core_clk edge %0d of the dfi reset (%0.3f ns after dfi_rst_n fell)",
                     ready[1], ready[0], dfi_reset_edges, $realtime - dfi_reset_time));

    // return port
    if (powered_up && !core_held()) begin
      if (ret_valid !== (ret_sector_valid[0] | ret_sector_valid[1]))
        fail($sformatf("ret_valid %b with ret_sector_valid %b", ret_valid, ret_sector_valid));
      for (int ch = 0; ch < 2; ch++) begin
        half_data = ret_data[256*ch +: 256];
        half_tag = ret_tag[16*ch +: 16];
        half_status = ret_status[3*ch +: 3];
        if (ret_hold[ch] && !(ret_sector_valid[ch] && half_data == ret_hold_data[ch]
            && half_tag == ret_hold_tag[ch] && half_status == ret_hold_status[ch]))
          fail($sformatf("channel %0d: offered sector changed before its transfer (tag %h)", ch,
                         ret_hold_tag[ch]));
        if (ret_sector_valid[ch] === 1'b1) begin
          if (ret_ready) begin
            check_return(ch, half_data, half_tag, half_status);
            ret_hold[ch] = 1'b0;
          end else begin
            ret_hold[ch] = 1'b1;
            ret_hold_data[ch] = half_data;
            ret_hold_tag[ch] = half_tag;
            ret_hold_status[ch] = half_status;
          end
        end else ret_hold[ch] = 1'b0;
      end

      // reissue port
      if (rpl_offered && !(sch_rpl_valid && sch_rpl_cmd == rpl_offered_cmd))
        fail($sformatf("reissue request %h withdrawn or changed before it was taken", rpl_offered_cmd));
      if (sch_rpl_valid === 1'b1) begin
        if (sch_rpl_ready) begin
          check_reissue(sch_rpl_cmd);
          rpl_offered = 1'b0;
        end else begin
          rpl_offered = 1'b1;
          rpl_offered_cmd = sch_rpl_cmd;
        end
      end else rpl_offered = 1'b0;
    end

    // read issue
    for (int ch = 0; ch < 2; ch++) begin
      if (ready[ch] && phy_queue[ch].size() >= 64)
        fail($sformatf("channel %0d: ready high with %0d reads owed by the PHY", ch, phy_queue[ch].size()));
      if (core_rst_n && ready[ch] && phy_queue[ch].size() != 0 && int'(phy_queue[ch][0].core_epoch) != core_epoch)
        fail($sformatf("channel %0d: ready high before the bursts owed at the core reset arrived", ch));
      // liveness of ready and slot_ok outside resets
      if (!core_rst_n || !dfi_rst_n) begin
        ready_low_cycles[ch] = 0;
        slot_ok_low_cycles[ch] = 0;
      end else begin
        ready_low_cycles[ch] = ready[ch] ? 0 : ready_low_cycles[ch] + 1;
        slot_ok_low_cycles[ch] = (slot_ok[ch] || reserved[ch] > 232) ? 0 : slot_ok_low_cycles[ch] + 1;
      end
      if (ready_low_cycles[ch] == 3000)
        fail($sformatf("channel %0d: ready low for 3000 core cycles with %0d reads owed", ch, phy_queue[ch].size()));
      if (slot_ok_low_cycles[ch] == 300)
        fail($sformatf("channel %0d: slot_ok low for 300 core cycles with only %0d slots reserved", ch, reserved[ch]));
      // A handshake in reset is flagged above and still followed, so the model stays with the design.
      if (powered_up && valid[ch] === 1'b1 && ready[ch] === 1'b1) accept_read(ch);
    end
    for (int ch = 0; ch < 2; ch++) schedule(ch);

    // progress
    quiet_cycles++;
    if (gap_left > 0 && phy_queue[0].size() == 0 && phy_queue[1].size() == 0 && release_order[0].size() == 0
        && release_order[1].size() == 0)
      gap_left--;
    if (quiet_cycles > 30000 && !all_quiet()) begin
      fail("no sector returned for 30000 core cycles");
      report_heads();
      quiet_cycles = 0;
      finish_run();
    end

    // crossbar and scheduler handshakes
    if (stall_left > 0) stall_left--;
    else if (ret_stall_cycles > 0) begin
      stall_left = ret_stall_cycles;
      ret_stall_cycles = 0;
    end
    case (ret_pattern)
      1: ret_ready <= core_cycle[0];
      2: ret_ready <= core_cycle[1:0] == 2'd0;
      default: ret_ready <= (stall_left == 0) && !chance(ret_low_rate);
    endcase
    if (rpl_pattern) begin
      sch_rpl_ready <= !rpl_hold && rpl_gap == 0;
      rpl_gap = (rpl_gap == 0) ? $urandom_range(8, 4) : rpl_gap - 1;
    end else sch_rpl_ready <= !rpl_hold && !chance(rpl_low_rate);
  end

  // PHY
  always @(posedge dfi_clk) begin
    read_t read;
    dfi_cycle++;
    for (int ch = 0; ch < 2; ch++) begin
      dfi_valid[ch] <= 1'b0;
      dfi_data[ch] <= random_256();
      dfi_edc[ch] <= 16'($urandom);
      if (dfi_rst_n && !phy_hold[ch] && phy_queue[ch].size() != 0 && int'(phy_queue[ch][0].due) <= dfi_cycle) begin
        read = phy_queue[ch].pop_front();
        dfi_valid[ch] <= 1'b1;
        dfi_data[ch] <= read.burst;
        dfi_edc[ch] <= read.edc;
        phy_recent[ch].push_back(read);
        if (phy_recent[ch].size() > 64) void'(phy_recent[ch].pop_front());
        if (read.entry != NO_ENTRY && (read.kind == NEW_DATA))
          sample_time[read.entry] = $realtime + DFI_PERIOD;
        bursts_sent[ch]++;
        if (trace) note($sformatf("ch%0d send kind %0d address %h", ch, read.kind, read.address));
        if (window_on) window_bursts++;
      end
      if (capture_on) begin
        dfi_valid[ch] <= 1'b1;
        dfi_data[ch] <= capture_data[ch];
        dfi_edc[ch] <= burst_edc(capture_data[ch]);
      end
    end
  end

  // OUTPUT TIMING
  // Every output comes from a register of its own clock domain, also while a reset asserts. It may change
  // only within EDGE_SLACK after a rising edge of that clock, and the value it has then must still stand
  // at the next edge.
  localparam real EDGE_SLACK = 0.005;
  bit   timing_check_on = 1'b0;
  bit   core_sample_valid = 1'b0;
  bit   apb_sample_valid = 1'b0;
  logic [7:0]  core_sample;
  logic [33:0] apb_sample;

  function automatic logic [7:0] core_outputs();
    return {sch_iss1_ready, sch_iss0_ready, sch_iss1_slot_ok, sch_iss0_slot_ok, sch_rpl_valid, ret_valid,
            ret_sector_valid};
  endfunction

  function automatic string core_output_text(logic [7:0] value);
    return $sformatf("ready %b%b slot_ok %b%b rpl_valid %b ret_valid %b ret_sector_valid %b", value[7], value[6],
                     value[5], value[4], value[3], value[2], value[1:0]);
  endfunction

  always @(sch_iss0_ready or sch_iss1_ready or sch_iss0_slot_ok or sch_iss1_slot_ok or sch_rpl_valid or ret_valid
           or ret_sector_valid)
    if (timing_check_on && $realtime - core_rise > EDGE_SLACK)
      fail($sformatf("core port outputs changed %0.3f ns after a core_clk edge, to %s", $realtime - core_rise,
                     core_output_text(core_outputs())));

  always @(apb_pready or apb_pslverr or apb_prdata)
    if (timing_check_on && $realtime - apb_rise > EDGE_SLACK)
      fail($sformatf("APB outputs changed %0.3f ns after an apb_clk edge, to pready %b pslverr %b prdata %h",
                     $realtime - apb_rise, apb_pready, apb_pslverr, apb_prdata));

  always @(posedge core_clk) begin
    if (timing_check_on && core_sample_valid && core_outputs() !== core_sample)
      fail($sformatf("core port outputs changed between core_clk edges, from %s to %s", core_output_text(core_sample),
                     core_output_text(core_outputs())));
    #(EDGE_SLACK);
    core_sample = core_outputs();
    core_sample_valid = timing_check_on;
  end

  always @(posedge apb_clk) begin
    if (timing_check_on && apb_sample_valid && {apb_pready, apb_pslverr, apb_prdata} !== apb_sample)
      fail($sformatf("APB outputs changed between apb_clk edges, from pready %b pslverr %b prdata %h", apb_sample[33],
                     apb_sample[32], apb_sample[31:0]));
    #(EDGE_SLACK);
    apb_sample = {apb_pready, apb_pslverr, apb_prdata};
    apb_sample_valid = timing_check_on;
  end

`ifdef RRP_TB_INTERNAL
  // KEPT STATE OF THE CORE FRONT
  // The next values of the read counts and of the FIFO pop must move only at a core_clk edge or with
  // another input, never with a reset pin alone. The check waits for the end of the time step, so that
  // an input that changes at the same time has been seen first.
  real input_change = 0.0;

  always @(dfi_clk or apb_clk or scan_clk or scan_en or test_mode or dfi_valid[0] or dfi_valid[1] or dfi_data[0]
           or dfi_data[1] or dfi_edc[0] or dfi_edc[1] or sch_iss0_valid or sch_iss1_valid or iss_cmd[0] or iss_cmd[1]
           or sch_rpl_ready or ret_ready or apb_psel or apb_penable or apb_pwrite or apb_paddr or apb_pwdata)
    input_change = $realtime;

  for (genvar ch = 0; ch < 2; ch++) begin : g_front_timing
    always @(dut.g_channel[ch].u_core_front.outstanding_next or dut.g_channel[ch].u_core_front.queue_next
             or dut.g_channel[ch].u_core_front.start_burst or dut.g_channel[ch].u_core_front.take_head
             or dut.g_channel[ch].u_core_front.fifo_pop or dut.g_channel[ch].u_core_front.iss_ready) begin
      #0;
      if (timing_check_on && $realtime - core_rise > EDGE_SLACK && $realtime - input_change > EDGE_SLACK)
        fail($sformatf("channel %0d core front: next state changed %0.3f ns after a core_clk edge with no input changing (outstanding_next %0d queue_next %0d start_burst %b take_head %b fifo_pop %b iss_ready %b)",
                       ch, $realtime - core_rise, dut.g_channel[ch].u_core_front.outstanding_next,
                       dut.g_channel[ch].u_core_front.queue_next, dut.g_channel[ch].u_core_front.start_burst,
                       dut.g_channel[ch].u_core_front.take_head, dut.g_channel[ch].u_core_front.fifo_pop,
                       dut.g_channel[ch].u_core_front.iss_ready));
    end
  end
`endif

  // RESETS
  // Reads owed by the PHY are lost, and the last 64 bursts sent may still wait in the FIFO.
  function automatic void lose_read(read_t read, int level);
    if (read.discard || read.extra || read.entry == NO_ENTRY) return;
    if (entries[read.entry].returned || entries[read.entry].dropped) return;
    if (read.kind == NEW_DATA && !entries[read.entry].reissued && int'(entries[read.entry].first_lost) < level)
      entries[read.entry].first_lost = 2'(level);
    if (read.kind == REPLAY_DATA && int'(entries[read.entry].replay_lost) < level)
      entries[read.entry].replay_lost = 2'(level);
  endfunction

  function automatic void dfi_reset_start();
    if (trace) note("dfi reset asserted");
    dfi_epoch++;
    for (int ch = 0; ch < 2; ch++) begin
      for (int i = 0; i < phy_queue[ch].size(); i++) begin
        lose_read(phy_queue[ch][i], 2);
        if (phy_queue[ch][i].crc_bad && !phy_queue[ch][i].discard && !phy_queue[ch][i].extra) begin
          count_low[ch][0]--;
          count_high[ch][0]--;
        end
        if (phy_queue[ch][i].kind == NEW_DATA && !phy_queue[ch][i].discard && phy_queue[ch][i].entry != NO_ENTRY
            && !entries[phy_queue[ch][i].entry].first_ok && !entries[phy_queue[ch][i].entry].first_link) begin
          count_low[ch][4]--;
          count_high[ch][4]--;
        end
        if (phy_queue[ch][i].discard) begin
          count_low[ch][2]--;
          count_high[ch][2]--;
        end
        if (phy_queue[ch][i].extra && !phy_queue[ch][i].discard && phy_queue[ch][i].kind == REPLAY_DATA) begin
          if (count_low[ch][6] > 0) count_low[ch][6]--;
          count_high[ch][6] -= 2;
        end
      end
      for (int i = 0; i < phy_recent[ch].size(); i++) begin
        lose_read(phy_recent[ch][i], 1);
        if (phy_recent[ch][i].crc_bad) count_low[ch][0]--;
        if (phy_recent[ch][i].kind == NEW_DATA && phy_recent[ch][i].entry != NO_ENTRY
            && !entries[phy_recent[ch][i].entry].first_ok && !entries[phy_recent[ch][i].entry].first_link)
          count_low[ch][4]--;
        if (phy_recent[ch][i].discard) count_low[ch][2]--;
        if (phy_recent[ch][i].extra && phy_recent[ch][i].kind == REPLAY_DATA && count_low[ch][6] > 0)
          count_low[ch][6]--;
      end
      phy_queue[ch].delete();
      phy_recent[ch].delete();
    end
  endfunction

  function automatic void core_reset_start();
    if (trace) note("core reset asserted");
    core_epoch++;
    for (int ch = 0; ch < 2; ch++) begin
      for (int i = 0; i < release_order[ch].size(); i++) entries[release_order[ch][i]].dropped = 1'b1;
      release_order[ch].delete();
      extra_queue[ch].delete();
      if (drop_pairs_after_reset) pair_queue[ch].delete();
      else for (int i = 0; i < pair_queue[ch].size(); i++) pair_queue[ch][i].entry = NO_ENTRY;
      if (pair_phase[ch]) current_pair[ch].entry = NO_ENTRY;
      discard_mode[ch] = 1'b1;
      group_index[ch] = 0;
      slot_base_known[ch] = 1'b0;
      reserved[ch] = 0;
      ret_hold[ch] = 1'b0;
      last_link_order[ch] = -1;
      gen_unknown[ch] = 1'b0;
      for (int slot = 0; slot < 256; slot++) begin
        slot_uses[ch][slot] = 0;
        slot_reissues[ch][slot] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        count_low[ch][k] = 0;
        count_high[ch][k] = 0;
      end
      // bursts owed at the reset are discarded after it
      count_low[ch][2] = phy_queue[ch].size();
      count_high[ch][2] = phy_queue[ch].size() + phy_recent[ch].size();
      for (int i = 0; i < phy_queue[ch].size(); i++) if (phy_queue[ch][i].crc_bad) count_high[ch][0]++;
      for (int i = 0; i < phy_recent[ch].size(); i++) if (phy_recent[ch][i].crc_bad) count_high[ch][0]++;
      for (int i = 0; i < phy_queue[ch].size(); i++) phy_queue[ch][i].discard = 1'b1;
      for (int i = 0; i < phy_recent[ch].size(); i++) phy_recent[ch][i].discard = 1'b1;
    end
    rpl_offered = 1'b0;
    last_rpl_channel = -1;
    uncorrectable_seen = 0;
    uncorrectable_any = 0;
    poisoned_seen = 0;
  endfunction

  // Asserts one or more resets at the present time and holds each for its minimum length.
  task automatic pulse_resets(bit core, bit dfi, bit apb, real extra_ns = 0.0);
    real core_length, dfi_length, apb_length, longest;
    core_length = (24.0 * core_period > 3.0 * APB_PERIOD ? 24.0 * core_period : 3.0 * APB_PERIOD) + 0.001 + extra_ns;
    dfi_length = (8.0 * DFI_PERIOD > 8.0 * core_period ? 8.0 * DFI_PERIOD : 8.0 * core_period) + 0.001 + extra_ns;
    apb_length = 4.0 * APB_PERIOD + 0.001 + extra_ns;
    while (clock_edge_near()) #0.002;
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
    end
    if (dfi) begin
      dfi_rst_n = 1'b0;
      dfi_reset_time = $realtime;
    end
    if (apb) apb_rst_n = 1'b0;
    longest = 0.0;
    if (core && core_length > longest) longest = core_length;
    if (dfi && dfi_length > longest) longest = dfi_length;
    if (apb && apb_length > longest) longest = apb_length;
    fork
      if (core) begin #(core_length); core_rst_n = 1'b1; end
      if (dfi) begin #(dfi_length); dfi_rst_n = 1'b1; end
      if (apb) begin #(apb_length); apb_rst_n = 1'b1; end
    join
  endtask

  // PREADY IN THE APB AND CORE RESETS
  // pready is a register behind the synchronized reset, so an access may still end at the first three
  // apb_clk edges after apb_rst_n or core_rst_n falls. From the fourth, an access waits.
  localparam int PREADY_EDGE = RESET_EDGE + 1;

  always @(posedge apb_clk) begin
    apb_reset_edges = (apb_rst_n || test_mode) ? 0 : apb_reset_edges + 1;
    core_apb_edges = (core_rst_n || test_mode) ? 0 : core_apb_edges + 1;
    if (apb_reset_edges >= PREADY_EDGE && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b at apb_clk edge %0d of the APB reset", apb_pready, apb_reset_edges));
    if (core_apb_edges >= PREADY_EDGE && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b at apb_clk edge %0d of the core reset", apb_pready, core_apb_edges));
  end

  // APB MASTER
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (wait_cycles > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error) fail($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("APB %h reads %h, expected %h (mask %h)", address, rdata, expected, mask));
  endtask

  // An APB reset falls in a read, delay_ns after the given number of apb_clk edges. The read may still
  // end at the first edges of the reset, and then with its normal data. Otherwise it is abandoned.
  task automatic apb_reset_in_access(int edges, real delay_ns, logic [11:0] address, logic [31:0] expected,
                                     logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    bit error;
    bit ended;
    ended = 1'b0;
    fork
      begin
        apb_access(1'b0, address, 32'd0, value, error);
        ended = 1'b1;
      end
    join_none
    repeat (edges) @(posedge apb_clk);
    #(delay_ns);
    pulse_resets(1'b0, 1'b0, 1'b1);
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    if (ended && (error || (value & mask) !== (expected & mask)))
      fail($sformatf("read of %h ended in the APB reset with pslverr %b data %h, expected %h", address, error,
                     value, expected));
  endtask

  // REGISTER CHECKS
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LOG_COUNT  = 12'h050;
  localparam logic [11:0] ADDR_LOG        = 12'h400;

  function automatic logic [11:0] counter_address(int ch, int k);
    return 12'(16 + 32 * ch + 4 * k);
  endfunction

  task automatic check_counters(string label);
    logic [31:0] value;
    for (int ch = 0; ch < 2; ch++)
      for (int k = 0; k < 8; k++) begin
        apb_read(counter_address(ch, k), value);
        if (int'(value) < count_low[ch][k] || int'(value) > count_high[ch][k])
          fail($sformatf("%s: COUNT_%0d_%0d is %0d, expected %0d to %0d", label, ch, k, value,
                         count_low[ch][k], count_high[ch][k]));
      end
  endtask

  task automatic check_log_form(string label);
    logic [31:0] count, record;
    for (int ch = 0; ch < 2; ch++) begin
      apb_read(ADDR_LOG_COUNT + 12'(4 * ch), count);
      if (count > 128) fail($sformatf("%s: LOG_COUNT_%0d is %0d", label, ch, count));
      for (int i = 0; i < 4 && i < int'(count); i++) begin
        apb_read(ADDR_LOG + 12'(512 * ch + 4 * i), record);
        if (record[15:0] != 16'(i) || record[31:29] == 0 || record[31:29] == 7)
          fail($sformatf("%s: LOG_%0d[%0d] = %h is not a record with sequence %0d", label, ch, i, record, i));
      end
      if (count < 128) begin
        apb_read(ADDR_LOG + 12'(512 * ch + 4 * int'(count)), record);
        if (record != 0) fail($sformatf("%s: LOG_%0d[%0d] past the count reads %h", label, ch, count, record));
      end
    end
  endtask

  // Waits until every expected sector is back and nothing is owed.
  task automatic drain(string label, int limit_cycles = 60000);
    int start;
    for (int ch = 0; ch < 2; ch++) groups_left[ch] = 0;
    start = core_cycle;
    while (!all_quiet() || extra_queue[0].size() != 0 || extra_queue[1].size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: not drained after %0d core cycles (owed %0d/%0d, waiting %0d/%0d, pairs %0d/%0d)",
                       label, limit_cycles, phy_queue[0].size(), phy_queue[1].size(), release_order[0].size(),
                       release_order[1].size(), pair_queue[0].size(), pair_queue[1].size()));
        report_heads();
        break;
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic traffic(int groups0, int groups1);
    groups_left[0] = groups0;
    groups_left[1] = groups1;
    channel_on[0] = 1'b1;
    channel_on[1] = 1'b1;
  endtask

  task automatic errors_off();
    rate_data_crc = 0;
    rate_data_flip = 0;
    rate_check_crc = 0;
    rate_check_symbol = 0;
    for (int i = 1; i <= 6; i++) rate_symbol[i] = 0;
    rate_uncorrectable = 0;
    rate_miscorrect = 0;
    rate_replay_crc = 0;
    rate_replay_check_crc = 0;
    rate_replay_uncorrectable = 0;
    rate_replay_symbol = 0;
    fail_sector_mask = 8'hFF;
  endtask

  task automatic errors_mixed(int scale);
    rate_data_crc = 4 * scale;
    rate_data_flip = 2 * scale;
    rate_check_crc = 6 * scale;
    rate_check_symbol = 5 * scale;
    rate_symbol[1] = 10 * scale;
    rate_symbol[2] = 6 * scale;
    rate_symbol[3] = scale;
    rate_symbol[4] = scale;
    rate_uncorrectable = 4 * scale;
    rate_miscorrect = scale;
    rate_replay_crc = 40 * scale;
    rate_replay_check_crc = 20 * scale;
    rate_replay_uncorrectable = 20 * scale;
    rate_replay_symbol = 40 * scale;
  endtask

  // START-UP CROSS-CHECK OF THE BENCH CODES
  logic [639:0] vectors [0:255];

  task automatic check_vectors();
    logic [287:0] word;
    logic [255:0] decoded;
    int result, count, failures;
    for (int i = 0; i < 256; i++) vectors[i] = '1;
    $readmemh("tests/cases/rs_vectors.hex", vectors);
    count = 0;
    failures = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(vectors[i]) || vectors[i][639:632] == 8'hFF) continue;
      count++;
      word = vectors[i][615:328];
      result = rs_decode(word, decoded);
      if (result != int'(vectors[i][623:616]) || decoded != vectors[i][327:72]) failures++;
      if (vectors[i][639:632] == 0 && (rs_parity(word[255:0]) != vectors[i][71:40] || word[287:256] != vectors[i][71:40]))
        failures++;
      if (burst_edc(word[255:0]) != vectors[i][23:8]) failures++;
    end
    if (count < 200) fail($sformatf("tests/cases/rs_vectors.hex: %0d vectors read", count));
    if (failures != 0) fail($sformatf("bench codes disagree with tests/cases/rs_vectors.hex on %0d checks", failures));
    else note($sformatf("bench codes agree with %0d reference vectors", count));
  endtask

  // RESULT
  task automatic finish_run();
    if (run_done) return;
    run_done = 1'b1;
    note($sformatf("returned %0d/%0d sectors, status counts clean %0d corrected %0d replayed %0d replayed+corrected %0d poisoned %0d",
                   returned_total[0], returned_total[1], status_seen[0], status_seen[1], status_seen[2],
                   status_seen[3], status_seen[6]));
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    while ($realtime < watchdog_ns) #100;
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", watchdog_ns));
    finish_run();
  end

  // TESTS
  // The design's assertions are switched on once the power-up reset holds every domain, since its
  // synchronizers take the pins only at clock edges and the state before is arbitrary.
  task automatic power_up(real length_ns = 40.0);
    #0.05;
    core_rst_n = 1'b0;
    dfi_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length_ns);
    $asserton(0, dut);
    core_rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_core(8);
  endtask

  // Waits for both channels to use up their groups and drain.
  task automatic run_groups(int groups0, int groups1, string label);
    traffic(groups0, groups1);
    while (groups_left[0] != 0 || groups_left[1] != 0) @(posedge core_clk);
    drain(label);
  endtask

  task automatic check_irq_status(string label);
    logic [31:0] status;
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[3] || status[4]) fail($sformatf("%s: FIFO overflow flagged (IRQ_STATUS %h)", label, status));
    if ((count_low[0][4] + count_low[1][4]) > 0 && !status[0])
      fail($sformatf("%s: IRQ_STATUS %h misses an uncorrectable decode", label, status));
    if (uncorrectable_any == 0 && status[0]) fail($sformatf("%s: IRQ_STATUS %h flags an uncorrectable decode", label, status));
    if (poisoned_seen > 0 && !status[1]) fail($sformatf("%s: IRQ_STATUS %h misses a poisoned sector", label, status));
    if (poisoned_seen == 0 && status[1]) fail($sformatf("%s: IRQ_STATUS %h flags a poisoned sector", label, status));
    if ((count_low[0][0] + count_low[1][0]) > 0 && !status[2])
      fail($sformatf("%s: IRQ_STATUS %h misses a CRC failure", label, status));
    if ((count_high[0][0] + count_high[1][0]) == 0 && status[2])
      fail($sformatf("%s: IRQ_STATUS %h flags a CRC failure", label, status));
  endtask

  task automatic test_workload();
    real rate;
    int window_start;
    power_up();
    errors_mixed(1);
    ret_low_rate = 35;
    rpl_low_rate = 100;
    traffic(-1, -1);
    wait_core(500);
    @(posedge dfi_clk);
    window_bursts = 0;
    window_on = 1'b1;
    window_start = core_cycle;
    fork
      begin
        wait_core($urandom_range(1800, 400));
        ret_stall_cycles = 100;
      end
      repeat (2000) @(posedge dfi_clk);
    join
    window_on = 1'b0;
    rate = real'(window_bursts) / (2000.0 * DFI_PERIOD / core_period);
    $display("FIGURE burst_rate %0.4f", rate);
    $display("FIGURE slot_peak %0d", slot_peak);
    note($sformatf("window: %0d bursts in 2000 dfi cycles (%0d core cycles)", window_bursts, core_cycle - window_start));
    if (rate < 1.48) fail($sformatf("burst rate %0.4f below the full DFI rate of both channels", rate));
    drain("workload");
    check_counters("workload");
    check_irq_status("workload");
    check_log_form("workload");
  endtask

  task automatic test_latency();
    power_up();
    errors_off();
    phy_latency_min = 2;
    phy_latency_max = 5;
    one_at_a_time = 1'b1;
    latency_on = 1'b1;
    for (int ch = 0; ch < 2; ch++) begin
      channel_on[ch] = 1'b1;
      groups_left[ch] = 3;
      while (groups_left[ch] != 0) @(posedge core_clk);
      drain("latency");
      channel_on[ch] = 1'b0;
    end
    $display("FIGURE latency_cycles %0.2f", latency_worst);
    note($sformatf("latency over %0d sectors: %0.2f to %0.2f core periods, at most %0d core edges after the sampling edge",
                   latency_samples, latency_best, latency_worst, latency_edges));
    if (latency_samples < 40) fail("too few latency samples");
    if (latency_worst > 24.0) fail($sformatf("latency %0.2f core cycles exceeds 24", latency_worst));
    capture_pulses();
    check_counters("latency");
  endtask

  // Keep scan_clk stopped through the capture, so that the netlist's scan chains never shift. The two
  // bursts taken by the capture pulses reach the FIFO after test mode and are dropped as unpaired.
  task automatic capture_pulses();
    scan_clk_on = 1'b0;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    #40.0;
    scan_en = 1'b1;
    #20.0;
    for (int ch = 0; ch < 2; ch++) capture_data[ch] = random_256();
    capture_on = 1'b1;
    #5.0;
    scan_en = 1'b0;
    #60.0;
    capture_on = 1'b0;
    #5.0;
    test_mode = 1'b0;
    #20.0;
    scan_clk_on = 1'b1;
    wait_core(100);
    for (int ch = 0; ch < 2; ch++) begin
      count_low[ch][1] += 2;
      count_high[ch][1] += 2;
    end
  endtask

  task automatic test_symbols();
    power_up();
    errors_off();
    rate_symbol[1] = 150;
    rate_symbol[2] = 120;
    rate_symbol[3] = 60;
    rate_symbol[4] = 40;
    rate_symbol[5] = 20;
    rate_symbol[6] = 15;
    rate_miscorrect = 40;
    rate_check_symbol = 60;
    rate_replay_symbol = 300;
    rate_replay_uncorrectable = 100;
    ret_low_rate = 20;
    run_groups(30, 30, "symbols");
    note($sformatf("symbols: %0d reissues for uncorrectable decodes", uncorrectable_seen));
    check_counters("symbols");
    check_irq_status("symbols");
    check_log_form("symbols");
  endtask

  task automatic test_crc();
    power_up();
    errors_off();
    rate_data_crc = 60;
    rate_data_flip = 40;
    rate_check_crc = 100;
    rate_uncorrectable = 30;
    rate_replay_crc = 250;
    rate_replay_check_crc = 200;
    rate_replay_uncorrectable = 150;
    rate_symbol[1] = 50;
    ret_low_rate = 30;
    rpl_low_rate = 200;
    run_groups(30, 30, "crc");
    if (poisoned_seen == 0) fail("crc: no sector was poisoned");

    // reissue port arbitration with both channels waiting
    errors_off();
    rate_data_crc = 1000;
    ret_low_rate = 0;
    rpl_hold = 1'b1;
    traffic(2, 2);
    while (groups_left[0] != 0 || groups_left[1] != 0 || phy_queue[0].size() != 0 || phy_queue[1].size() != 0)
      @(posedge core_clk);
    wait_core(200);
    if (reissues_waiting(0) < 8 || reissues_waiting(1) < 8)
      fail($sformatf("crc: only %0d and %0d reissues waiting", reissues_waiting(0), reissues_waiting(1)));
    last_rpl_channel = -1;
    rpl_alternate = 1'b1;
    rpl_pattern = 1'b1;
    rpl_hold = 1'b0;
    drain("crc");
    rpl_alternate = 1'b0;
    rpl_pattern = 1'b0;
    check_counters("crc");
    check_irq_status("crc");
    check_log_form("crc");
  endtask

  task automatic test_stale();
    power_up();
    errors_off();
    rate_data_crc = 80;
    rate_uncorrectable = 40;
    rate_check_crc = 40;
    rate_replay_crc = 100;
    rate_symbol[1] = 40;
    extra_pairs = 3;
    rpl_low_rate = 100;
    run_groups(24, 24, "stale");
    note($sformatf("stale: %0d to %0d returns to be dropped on channel 0, %0d to %0d on channel 1",
                   count_low[0][6], count_high[0][6], count_low[1][6], count_high[1][6]));
    if (count_high[0][6] + count_high[1][6] == 0) fail("stale: no duplicate or stale pair was issued");
    twin_pair();
    check_counters("stale");
    check_log_form("stale");
  endtask

  // A copy of a replay pair follows the pair itself, so its return reaches the slot after the replay
  // was written and while the sector waits with ret_ready low. The copy must be dropped and the sector
  // returned as replayed, with the data of the first replay. Sector 7 waits behind the four earlier
  // sectors that fill the return port.
  task automatic twin_pair();
    errors_off();
    extra_pairs = 0;
    ret_low_rate = 1000;
    force_sector[0] = 7;
    force_kind[0] = 1;
    force_twin[0] = 1'b1;
    traffic(1, 0);
    while (groups_left[0] != 0 || group_active[0] || force_twin[0] || pair_queue[0].size() != 0 || pair_phase[0]
           || phy_queue[0].size() != 0)
      @(posedge core_clk);
    wait_core(60);
    ret_low_rate = 0;
    drain("stale");
  endtask

  task automatic test_banks();
    power_up();
    errors_off();
    // failures and corrections only in sectors 0 and 4, whose slots share a bank
    fail_sector_mask = 8'h11;
    rate_data_crc = 150;
    rate_uncorrectable = 100;
    rate_symbol[1] = 300;
    rate_symbol[2] = 200;
    rate_replay_symbol = 300;
    phy_latency_min = 4;
    phy_latency_max = 4;
    run_groups(30, 30, "banks");

    // replay pairs between sectors 4 and 5 of a later group
    errors_off();
    fail_sector_mask = 8'h0F;
    rate_data_crc = 250;
    pair_position = 5;
    issue_idle_rate = 750;
    phy_latency_min = 2;
    phy_latency_max = 6;
    run_groups(30, 30, "banks");
    note($sformatf("banks: %0d pairs placed between sectors 4 and 5 of another group", pairs_between));
    if (pairs_between == 0) fail("banks: no pair landed between sectors 4 and 5 of another group");
    pair_position = -1;
    issue_idle_rate = 0;
    log_during_release();
    log_during_slow_release();
    check_counters("banks");
  endtask

  // Poisoned replays of channel 0 are written to the log while a backlog of ready sectors is released at
  // full rate. Only even slots read the tag memory at release, so the log keeps up and drops no record.
  task automatic log_during_release();
    logic [31:0] records [$];
    errors_off();
    apb_write(ADDR_CTRL, 32'h00);
    apb_write(ADDR_CTRL, 32'h01);
    ret_low_rate = 1000;
    rpl_hold = 1'b1;
    traffic(12, 0);
    while (groups_left[0] != 0) @(posedge core_clk);
    rate_data_crc = 1000;
    traffic(2, 0);
    while (groups_left[0] != 0 || phy_queue[0].size() != 0) @(posedge core_clk);
    wait_core(150);
    errors_off();
    rate_replay_crc = 1000;
    ret_low_rate = 0;
    rpl_hold = 1'b0;
    drain("banks");
    errors_off();
    read_log(0, records);
    note($sformatf("banks: %0d log records after the release backlog", records.size()));
    if (records.size() != 32) fail($sformatf("banks: %0d log records, expected 16 first failures and 16 poisoned", records.size()));
    for (int i = 0; i < records.size(); i++)
      if (records[i][15:0] != 16'(i))
        fail($sformatf("banks: LOG_0[%0d] = %h has sequence %0d, so a record was dropped", i, records[i], records[i][15:0]));
  endtask

  // New reads of channel 0 fail their CRC while a backlog of ready sectors is released on every second
  // cycle. The pair writes, the release and the log share the tag memory, and the log must still keep
  // every record.
  task automatic log_during_slow_release();
    logic [31:0] records [$];
    errors_off();
    apb_write(ADDR_CTRL, 32'h00);
    apb_write(ADDR_CTRL, 32'h01);
    ret_low_rate = 1000;
    traffic(20, 0);
    while (groups_left[0] != 0 || group_active[0] || phy_queue[0].size() != 0) @(posedge core_clk);
    wait_core(40);

    // Reads are offered on odd cycles, the cycles in which ret_ready is high. In the other phase the pair
    // writes delay some releases, which then come back to back and read the tag memory less often.
    rpl_hold = 1'b1;
    rate_data_crc = 1000;
    issue_period = 2;
    ret_low_rate = 0;
    ret_pattern = 1;
    traffic(15, 0);
    while (groups_left[0] != 0 || group_active[0] || phy_queue[0].size() != 0) @(posedge core_clk);
    wait_core(100);

    errors_off();
    issue_period = 1;
    ret_pattern = 0;
    rpl_hold = 1'b0;
    drain("banks");
    read_log(0, records);
    note($sformatf("banks: %0d log records after the release on every second cycle", records.size()));
    if (records.size() != 120) fail($sformatf("banks: %0d log records, expected 120 first failures", records.size()));
    for (int i = 0; i < records.size(); i++)
      if (records[i][15:0] != 16'(i))
        fail($sformatf("banks: LOG_0[%0d] = %h has sequence %0d, so a record was dropped", i, records[i], records[i][15:0]));
  endtask

  task automatic test_slots();
    int start;
    power_up();
    errors_off();
    rpl_hold = 1'b1;
    first_fail_forced[0] = 1'b1;
    first_fail_forced[1] = 1'b1;
    traffic(-1, -1);
    start = core_cycle;
    while (reserved[0] != 256 || reserved[1] != 256) begin
      @(posedge core_clk);
      if (core_cycle - start > 8000) begin
        fail($sformatf("slots: only %0d and %0d slots reserved while the heads wait", reserved[0], reserved[1]));
        break;
      end
    end
    wait_core(100);
    if (sch_iss0_slot_ok || sch_iss1_slot_ok) fail("slots: slot_ok high with every slot reserved");
    if (!sch_rpl_valid) fail("slots: no reissue request offered while the heads wait");
    note($sformatf("slots: %0d and %0d slots reserved, releasing the reissue port", reserved[0], reserved[1]));
    groups_left[0] = 0;
    groups_left[1] = 0;
    rpl_hold = 1'b0;
    drain("slots");
    check_counters("slots");
  endtask

  task automatic test_backpressure();
    power_up();
    errors_mixed(3);
    rpl_low_rate = 500;
    ret_low_rate = 500;
    traffic(-1, -1);
    wait_core(1500);
    ret_low_rate = 0;
    ret_pattern = 1;
    wait_core(800);
    ret_pattern = 2;
    wait_core(800);
    ret_pattern = 0;
    ret_stall_cycles = 600;
    wait_core(1200);
    ret_low_rate = 900;
    wait_core(600);
    ret_low_rate = 50;
    drain("backpressure");
    check_counters("backpressure");
    check_log_form("backpressure");
  endtask

  // Leaves a number of reads owed by the PHY on each channel, then pulses the core reset.
  // With fill set, the PHY sends the owed bursts inside a long reset, so they all wait in the FIFO.
  task automatic core_reset_in_flight(int owed0, int owed1, bit fill = 1'b0);
    int owed [2];
    logic [31:0] id_value;
    owed[0] = owed0;
    owed[1] = owed1;
    drain("core reset");
    for (int ch = 0; ch < 2; ch++) begin
      if (owed[ch] == 0) begin
        // a cut group with nothing owed
        read_budget[ch] = 4;
        groups_left[ch] = 1;
      end else begin
        phy_hold[ch] = 1'b1;
        read_budget[ch] = owed[ch];
        groups_left[ch] = (owed[ch] + 8) / 9;
      end
      channel_on[ch] = 1'b1;
    end
    while (read_budget[0] != 0 || read_budget[1] != 0) @(posedge core_clk);
    while (phy_queue[0].size() != owed[0] || phy_queue[1].size() != owed[1]) @(posedge core_clk);
    wait_core(40);
    #($urandom_range(700, 0) * 0.001);
    groups_left[0] = 2;
    groups_left[1] = 2;
    read_budget[0] = -1;
    read_budget[1] = -1;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, fill ? 120.0 : 0.0);
      begin
        // an APB access during the reset waits for it
        @(posedge apb_clk);
        apb_expect(ADDR_ID, 32'h52525001);
      end
      if (fill) begin
        #2.0;
        phy_hold[0] = 1'b0;
        phy_hold[1] = 1'b0;
      end
    join
    fork
      apb_expect(ADDR_CTRL, 32'h00000001, 32'h1F);
      begin
        wait_core($urandom_range(30, 0));
        phy_hold[0] = 1'b0;
        phy_hold[1] = 1'b0;
      end
    join
    while (groups_left[0] != 0 || groups_left[1] != 0) @(posedge core_clk);
    drain("core reset");
    check_counters($sformatf("core reset with %0d and %0d owed%s", owed0, owed1, fill ? ", FIFO filled" : ""));
  endtask

  task automatic test_core_reset();
    int owed_list [5] = '{0, 1, 9, 16, 63};
    int both_offered = 0;
    watchdog_ns = 30000.0;
    power_up();
    errors_off();
    rate_symbol[1] = 100;
    rate_data_crc = 50;
    for (int i = 0; i < 5; i++) core_reset_in_flight(owed_list[i], owed_list[4 - i]);
    core_reset_in_flight(64, 64, 1'b1);

    // mid-traffic with replays in flight
    errors_mixed(5);
    drop_pairs_after_reset = 1'b0;
    for (int i = 0; i < 3; i++) begin
      traffic(-1, -1);
      wait_core($urandom_range(900, 300));
      // returns held so that both halves are offered when the reset asserts
      ret_stall_cycles = 300;
      for (int stalled = 0; stalled < 250 && ret_sector_valid != 2'b11; stalled++) @(posedge core_clk);
      if (ret_sector_valid == 2'b11) both_offered++;
      #($urandom_range(700, 0) * 0.001);
      pulse_resets(1'b1, 1'b0, 1'b0);
      apb_expect(ADDR_ID, 32'h52525001);
      wait_core($urandom_range(600, 200));
      drop_pairs_after_reset = 1'b1;
    end
    drain("core reset");
    if (both_offered == 0) fail("core reset: no reset came while both halves of the return port were offered");
    check_counters("core reset mid-traffic");
    check_log_form("core reset");
  endtask

  // EXPECTED LOG RECORDS
  // Every reissue stands for one first failure and every poisoned return for one second failure. A read
  // that may have been taken from the FIFO before a dfi reset was lost to it (event 3) or failed on its own.
  typedef struct {
    int   order;
    int   event_code;
    int   other_code;
    int   slot;
    logic gen;
    logic replay;
  } record_t;

  localparam int RECORD_WINDOW = 1;   // records of one write-back cycle are kept in bank order

  function automatic bit record_matches(logic [31:0] value, record_t record);
    return (int'(value[31:29]) == record.event_code || int'(value[31:29]) == record.other_code)
           && int'(value[28:21]) == record.slot && value[20] == record.gen && int'(value[19:17]) == record.slot % 8
           && value[16] == record.replay;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("event %0d%s slot %0d gen %0d replay %0d", record.event_code,
                     record.other_code != record.event_code ? $sformatf(" or %0d", record.other_code) : "", record.slot,
                     record.gen, record.replay);
  endfunction

  // Checks the log of a channel against the failures of the reads accepted since entry first_entry.
  task automatic check_log_records(int ch, int first_entry, string label);
    record_t expected [$];
    record_t record;
    logic [31:0] records [$];
    bit used [$];
    int kept, found, misses, gaps;
    for (int id = first_entry; id < entry_count; id++) begin
      if (int'(entries[id].channel) != ch || entries[id].dropped) continue;
      if (entries[id].reissued) begin
        record.order = int'(entries[id].order);
        record.slot = int'(entries[id].slot);
        record.gen = !entries[id].gen;
        record.replay = 1'b0;
        record.event_code = entries[id].first_lost != 0 ? 3 : first_event[id];
        record.other_code = entries[id].first_lost == 1 && first_event[id] != 0 ? first_event[id] : record.event_code;
        expected.push_back(record);
      end
      if (entries[id].returned && return_status[id][2]) begin
        record.order = replay_order[id];
        record.slot = int'(entries[id].slot);
        record.gen = entries[id].gen;
        record.replay = 1'b1;
        record.event_code = 5;
        record.other_code = 5;
        expected.push_back(record);
      end
    end
    expected.sort() with (item.order);
    kept = expected.size() < 128 ? expected.size() : 128;

    read_log(ch, records);
    note($sformatf("%s: LOG_COUNT_%0d %0d, %0d records expected", label, ch, records.size(), expected.size()));
    if (records.size() != kept)
      fail($sformatf("%s: LOG_COUNT_%0d is %0d, expected %0d records", label, ch, records.size(), kept));
    foreach (expected[i]) used.push_back(1'b0);
    misses = 0;
    gaps = 0;
    foreach (records[i]) begin
      if (records[i][15:0] != 16'(i)) begin
        if (gaps == 0)
          fail($sformatf("%s: LOG_%0d[%0d] = %h has sequence %0d, expected %0d", label, ch, i, records[i],
                         records[i][15:0], i));
        gaps++;
      end
      found = -1;
      for (int j = i - RECORD_WINDOW; j <= i + RECORD_WINDOW && found < 0; j++)
        if (j >= 0 && j < expected.size() && !used[j] && record_matches(records[i], expected[j])) found = j;
      if (found >= 0) used[found] = 1'b1;
      else begin
        if (misses < 4)
          fail($sformatf("%s: LOG_%0d[%0d] = %h, expected %s", label, ch, i, records[i],
                         i < expected.size() ? record_text(expected[i]) : "no record"));
        misses++;
      end
    end
  endtask

  // A dfi reset at full rate with many reads of each channel owed and a few percent of errors. Each lost
  // read, each later first failure and each poisoned replay must have its record.
  task automatic log_at_dfi_reset();
    int first_entry;
    drain("dfi reset log");
    errors_off();
    issue_idle_rate = 0;
    ret_low_rate = 0;
    rpl_low_rate = 0;
    apb_write(ADDR_CTRL, 32'h00);
    apb_write(ADDR_CTRL, 32'h01);
    first_entry = entry_count;
    phy_latency_min = 8;
    phy_latency_max = 8;
    rate_symbol[1] = 40;
    rate_data_crc = 20;
    traffic(-1, -1);
    wait_core(300);
    while (phy_queue[1].size() < 14) @(posedge core_clk);
    #0.3;
    pulse_resets(1'b0, 1'b1, 1'b0);
    wait_core(300);
    drain("dfi reset log");
    errors_off();
    phy_latency_min = 3;
    phy_latency_max = 6;
    for (int ch = 0; ch < 2; ch++) check_log_records(ch, first_entry, "dfi reset log");
  endtask

  // Every data burst of a stretch fails its CRC, both channels at full rate, while ret_ready releases a
  // backlog of clean sectors. The release and the pair writes keep the tag memory busy, so the records
  // come faster than the log drains into it. The 136 first failures of each channel pass the log's limit.
  task automatic log_at_full_rate();
    int first_entry;
    drain("full rate log");
    errors_off();
    apb_write(ADDR_CTRL, 32'h00);
    apb_write(ADDR_CTRL, 32'h01);
    first_entry = entry_count;
    ret_low_rate = 1000;
    traffic(12, 12);
    while (groups_left[0] != 0 || groups_left[1] != 0 || phy_queue[0].size() != 0 || phy_queue[1].size() != 0)
      @(posedge core_clk);
    wait_core(40);
    rate_data_crc = 1000;
    ret_low_rate = 0;
    run_groups(17, 17, "full rate log");
    errors_off();
    for (int ch = 0; ch < 2; ch++) check_log_records(ch, first_entry, "full rate log");
  endtask

  task automatic test_dfi_reset();
    watchdog_ns = 40000.0;
    power_up();
    errors_off();
    rate_symbol[1] = 150;
    rate_symbol[2] = 100;
    rate_data_crc = 20;
    issue_idle_rate = 500;
    // inside a group, after each number of accepted data reads
    for (int position = 0; position <= 8; position++) begin
      traffic(-1, -1);
      wait_core($urandom_range(100, 20));
      while (!(group_active[0] && group_next[0] == position) && !(position == 8 && !group_active[0] && group_index[0] > 0))
        @(posedge core_clk);
      #($urandom_range(5000, 0) * 0.001);
      pulse_resets(1'b0, 1'b1, 1'b0);
      wait_core($urandom_range(200, 50));
    end
    drain("dfi reset");
    // mid-traffic at full rate
    issue_idle_rate = 0;
    errors_mixed(3);
    for (int i = 0; i < 4; i++) begin
      traffic(-1, -1);
      wait_core($urandom_range(700, 200));
      #($urandom_range(1000, 0) * 0.001);
      pulse_resets(1'b0, 1'b1, 1'b0);
    end
    wait_core(300);
    drain("dfi reset");
    check_counters("dfi reset");
    check_log_form("dfi reset");
    log_at_dfi_reset();
    log_at_full_rate();
    check_counters("dfi reset log");

    // a core reset while the reads lost to a dfi reset are still handled, then enough traffic to
    // take every slot again, so that a slot left over from before either reset would stop release
    errors_mixed(3);
    traffic(-1, -1);
    wait_core($urandom_range(400, 200));
    pulse_resets(1'b0, 1'b1, 1'b0);
    wait_core($urandom_range(12, 2));
    pulse_resets(1'b1, 1'b0, 1'b0);
    apb_expect(ADDR_ID, 32'h52525001);
    wait_core(700);
    drain("dfi reset then core reset");
    check_counters("dfi reset then core reset");
  endtask

  // Each reset alone in mid-traffic, falling at phases over the period of its clock, the last a few ps
  // before an edge. The APB reset falls in a read, at a later stage of the access each time.
  task automatic reset_phases();
    real phase [6] = '{0.006, 0.18, 0.37, 0.55, 0.81, 0.994};
    for (int i = 0; i < 6; i++) begin
      traffic(-1, -1);
      wait_core($urandom_range(300, 120));
      @(posedge core_clk);
      #(phase[i] * core_period);
      pulse_resets(1'b1, 1'b0, 1'b0);
      apb_expect(ADDR_ID, 32'h52525001);
      wait_core($urandom_range(300, 120));
      @(posedge core_clk);
      #(phase[i] * core_period);
      pulse_resets(1'b0, 1'b1, 1'b0);
      wait_core($urandom_range(200, 60));
      apb_reset_in_access(1 + i % 3, phase[i] * APB_PERIOD, ADDR_ID, 32'h52525001);
      apb_expect(ADDR_ID, 32'h52525001);
    end
    drain("reset phases");
    check_counters("reset phases");
  endtask

  // Sweeps the reset start across the cycles in which one burst crosses from the DFI to the core domain.
  task automatic test_resets();
    watchdog_ns = 40000.0;
    power_up(20.002);
    timing_check_on = 1'b1;
    errors_mixed(2);
    traffic(-1, -1);
    wait_core(300);
    for (int step = 0; step < 32; step++) begin
      traffic(-1, -1);
      @(posedge dfi_clk);
      while (!dfi_valid[0]) @(posedge dfi_clk);
      #(0.05 + 0.19 * step);
      case (step % 4)
        0: pulse_resets(1'b1, 1'b0, 1'b0);
        1: pulse_resets(1'b0, 1'b1, 1'b0);
        2: pulse_resets(1'b1, 1'b1, 1'b0);
        default: begin
          // APB reset in the middle of an access, then an access in the first cycle after it
          apb_reset_in_access(0, APB_PERIOD * 1.5 + 0.01 * step, ADDR_ID, 32'h52525001);
          apb_expect(ADDR_ID, 32'h52525001);
        end
      endcase
      wait_core($urandom_range(250, 120));
    end
    reset_phases();
    pulse_resets(1'b1, 1'b1, 1'b1);
    apb_expect(ADDR_CTRL, 32'h00000001, 32'h1F);
    run_groups(8, 8, "resets");
    check_counters("resets");
  endtask

  // Reads every record of a channel's log.
  task automatic read_log(int ch, output logic [31:0] records [$]);
    logic [31:0] count, record;
    records.delete();
    apb_read(ADDR_LOG_COUNT + 12'(4 * ch), count);
    for (int i = 0; i < int'(count) && i < 130; i++) begin
      apb_read(ADDR_LOG + 12'(512 * ch + 4 * i), record);
      records.push_back(record);
    end
  endtask

  // Finds the next record at or after index with the event, slot, sector and replay bit given.
  function automatic int find_record(logic [31:0] records [$], int index, int event_code, int slot, int sector,
                                     bit replay);
    for (int i = index; i < records.size(); i++)
      if (int'(records[i][31:29]) == event_code && int'(records[i][28:21]) == slot
          && int'(records[i][19:17]) == sector && records[i][16] == replay)
        return i;
    return -1;
  endfunction

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] records [$];
    logic [11:0] bad_address [5] = '{12'h058, 12'h0FC, 12'h3FC, 12'h800, 12'hFFC};
    bit error;
    int slot_a [2], slot_b [2], gen_a [2], gen_b [2];
    int at, previous;
    real period;
    watchdog_ns = 40000.0;
    power_up();
    errors_off();

    // reset values and access rules
    apb_expect(ADDR_ID, 32'h52525001);
    apb_expect(ADDR_CTRL, 32'h00000001, 32'h1F);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1F);
    for (int ch = 0; ch < 2; ch++) begin
      for (int k = 0; k < 8; k++) apb_expect(counter_address(ch, k), 32'h0);
      apb_expect(ADDR_LOG_COUNT + 12'(4 * ch), 32'h0);
      apb_expect(ADDR_LOG + 12'(512 * ch), 32'h0);
    end
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_LOG_COUNT, 32'hFFFF);
    apb_write(ADDR_LOG + 12'h004, 32'hFFFF);
    apb_expect(ADDR_ID, 32'h52525001);
    apb_expect(ADDR_LOG_COUNT, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0, value, error);
    if (error || value != 0) fail($sformatf("read of reserved 00c: pslverr %b data %h, expected 0 without error", error, value));
    apb_access(1'b1, 12'h00C, 32'hFFFFFFFF, value, error);
    if (error) fail("write of reserved 00c completed with pslverr");
    foreach (bad_address[i]) begin
      apb_access(1'b0, bad_address[i], 32'h0, value, error);
      if (!error || value != 0) fail($sformatf("read of %h: pslverr %b data %h, expected an error and 0", bad_address[i], error, value));
      apb_access(1'b1, bad_address[i], 32'hFFFFFFFF, value, error);
      if (!error) fail($sformatf("write of %h completed without pslverr", bad_address[i]));
    end
    apb_write(ADDR_CTRL, 32'h1E);
    apb_expect(ADDR_CTRL, 32'h1E, 32'h1F);
    apb_write(ADDR_CTRL, 32'h01);
    apb_expect(ADDR_CTRL, 32'h01, 32'h1F);

    // group A: data CRC failure in sector 2, a duplicate of its pair after the return
    for (int ch = 0; ch < 2; ch++) begin
      force_sector[ch] = 2;
      force_kind[ch] = 1;
      force_extra[ch] = 1'b1;
    end
    run_groups(1, 1, "apb");
    for (int ch = 0; ch < 2; ch++) begin
      slot_a[ch] = (slot_base[ch] + 2) % 256;
    end
    // group B: uncorrectable sector 5, its replay fails its CRC
    for (int ch = 0; ch < 2; ch++) begin
      force_sector[ch] = 5;
      force_kind[ch] = 2;
      force_replay[ch] = 1;
    end
    run_groups(1, 1, "apb");
    for (int ch = 0; ch < 2; ch++) slot_b[ch] = (slot_base[ch] + 8 + 5) % 256;
    // group C: one corrected symbol in sector 1
    for (int ch = 0; ch < 2; ch++) begin
      force_sector[ch] = 1;
      force_kind[ch] = 3;
    end
    run_groups(1, 1, "apb");
    wait_core(40);

    // counters
    for (int ch = 0; ch < 2; ch++) begin
      if (count_low[ch][0] != 2 || count_low[ch][4] != 1 || count_low[ch][5] != 1 || count_low[ch][7] != 2
          || count_low[ch][3] != 1)
        fail($sformatf("apb: the scenario did not run as planned on channel %0d", ch));
    end
    check_counters("apb");
    apb_write(counter_address(0, 0), 32'h0);
    apb_expect(counter_address(0, 0), 32'h0);
    apb_expect(counter_address(0, 7), 32'd2);
    apb_expect(counter_address(1, 0), 32'd2);

    // error log
    for (int ch = 0; ch < 2; ch++) begin
      read_log(ch, records);
      foreach (records[i])
        if (records[i][15:0] != 16'(i)) fail($sformatf("LOG_%0d[%0d] = %h has sequence %0d", ch, i, records[i], records[i][15:0]));
      at = find_record(records, 0, 1, slot_a[ch], 2, 1'b0);
      if (at < 0) fail($sformatf("LOG_%0d: no data CRC record for slot %0d sector 2", ch, slot_a[ch]));
      previous = at;
      at = find_record(records, previous + 1, 6, slot_a[ch], 2, 1'b1);
      if (at < 0) fail($sformatf("LOG_%0d: no stale return record for slot %0d after the data CRC record", ch, slot_a[ch]));
      else previous = at;
      at = find_record(records, previous + 1, 4, slot_b[ch], 5, 1'b0);
      if (at < 0) fail($sformatf("LOG_%0d: no uncorrectable record for slot %0d sector 5 after the stale record", ch, slot_b[ch]));
      else previous = at;
      at = find_record(records, previous + 1, 5, slot_b[ch], 5, 1'b1);
      if (at < 0) fail($sformatf("LOG_%0d: no poisoned record for slot %0d sector 5 after its uncorrectable record", ch, slot_b[ch]));
      // besides these, only the failure record of the poisoned replay may appear
      if (records.size() < 4 || records.size() > 5 || (records.size() == 5 && find_record(records, 0, 1, slot_b[ch], 5, 1'b1) < 0))
        fail($sformatf("LOG_%0d: %0d records, expected the four above and at most the replay's CRC record", ch, records.size()));
      foreach (records[i]) note($sformatf("LOG_%0d[%0d] = %h", ch, i, records[i]));
    end

    // interrupt
    check_irq_status("apb");
    repeat (12) @(posedge apb_clk);
    if (apb_irq) fail("apb_irq high with every interrupt disabled");
    apb_write(ADDR_CTRL, 32'h03);
    repeat (12) @(posedge apb_clk);
    if (!apb_irq) fail("apb_irq low with uncorrectable seen and enabled");
    apb_write(ADDR_CTRL, 32'h01);
    repeat (12) @(posedge apb_clk);
    if (apb_irq) fail("apb_irq high after its enable was cleared");
    apb_write(ADDR_IRQ_STATUS, 32'h01);
    apb_expect(ADDR_IRQ_STATUS, 32'h06, 32'h1F);
    apb_write(ADDR_CTRL, 32'h1F);
    repeat (12) @(posedge apb_clk);
    if (!apb_irq) fail("apb_irq low with poisoned and CRC failure seen and enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h06);
    apb_expect(ADDR_IRQ_STATUS, 32'h00, 32'h1F);
    repeat (12) @(posedge apb_clk);
    if (apb_irq) fail("apb_irq high with IRQ_STATUS cleared");
    apb_write(ADDR_CTRL, 32'h01);

    // log limit, then emptied by clearing the enable
    apb_write(ADDR_CTRL, 32'h00);
    apb_expect(ADDR_LOG_COUNT, 32'h0);
    apb_expect(ADDR_LOG, 32'h0);
    apb_write(ADDR_CTRL, 32'h01);
    rate_data_crc = 1000;
    traffic(17, 0);
    while (groups_left[0] != 0) @(posedge core_clk);
    drain("apb");
    errors_off();
    apb_expect(ADDR_LOG_COUNT, 32'd128);
    apb_expect(ADDR_LOG_COUNT + 12'h004, 32'd0);
    read_log(0, records);
    foreach (records[i])
      if (records[i][15:0] != 16'(i) || records[i][31:29] != 3'd1)
        fail($sformatf("LOG_0[%0d] = %h, expected a data CRC record with sequence %0d", i, records[i], i));
    apb_expect(ADDR_LOG + 12'h200 - 12'h004, records.size() > 127 ? records[127] : 32'h0);
    apb_write(ADDR_CTRL, 32'h00);
    apb_expect(ADDR_LOG_COUNT, 32'h0);
    apb_expect(ADDR_LOG + 12'h010, 32'h0);
    force_sector[0] = 0;
    force_kind[0] = 1;
    run_groups(1, 0, "apb");
    apb_expect(ADDR_LOG_COUNT, 32'h0);
    apb_write(ADDR_CTRL, 32'h01);
    force_sector[0] = 3;
    force_kind[0] = 1;
    run_groups(1, 0, "apb");
    read_log(0, records);
    if (records.size() != 1 || records[0][15:0] != 16'd0 || records[0][31:29] != 3'd1 || records[0][19:17] != 3'd3)
      fail($sformatf("log after re-enable: %0d records, first %h", records.size(), records.size() ? records[0] : 32'h0));

    // APB reset in an access, then registers kept
    apb_write(ADDR_CTRL, 32'h0B);
    apb_reset_in_access(2, 0.3, ADDR_CTRL, 32'h0B, 32'h1F);
    apb_expect(ADDR_CTRL, 32'h0B, 32'h1F);

    // core reset clears the registers
    pulse_resets(1'b1, 1'b0, 1'b0);
    apb_expect(ADDR_CTRL, 32'h01, 32'h1F);
    apb_expect(ADDR_IRQ_STATUS, 32'h00, 32'h1F);
    apb_expect(ADDR_LOG_COUNT, 32'h0);
    apb_expect(counter_address(0, 7), 32'h0);
    apb_expect(counter_address(1, 0), 32'h0);

    // APB resets with the core clock slower than the APB clock, and an access waiting at each release
    period = core_period;
    core_period = 23.0;
    wait_core(4);
    for (int i = 0; i < 4; i++) begin
      apb_expect(ADDR_CTRL, 32'h01, 32'h1F);
      fork
        pulse_resets(1'b0, 1'b0, 1'b1, 0.7 * i);
        begin
          #(APB_PERIOD * 1.5);
          apb_expect(ADDR_ID, 32'h52525001);
        end
      join
    end
    core_period = period;
    wait_core(4);

    // link handshake of the bridge at a reset of either side
    apb_reset_after_write(ADDR_IRQ_STATUS, 32'h18);
    apb_reset_after_write(counter_address(0, 0), 32'h0);
    apb_reset_after_write(ADDR_IRQ_STATUS, 32'h04);
`ifdef RRP_TB_INTERNAL
    for (int skew = 0; skew < 3; skew++) core_reset_in_access(skew, 1);
`else
    for (int delay = 0; delay < 16; delay += 5) core_reset_in_access(0, delay);
`endif
  endtask

  // BRIDGE HANDSHAKE
  // APB accesses begun on the bus, and accesses performed in the core domain.
  int bus_accesses = 0;

  always @(posedge apb_clk) if (apb_psel === 1'b1 && apb_penable === 1'b0) bus_accesses++;

`ifdef RRP_TB_INTERNAL
  int   core_accesses = 0;
  logic reg_req_last = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_apb_bridge.reg_req === 1'b1 && reg_req_last !== 1'b1) core_accesses++;
    reg_req_last = dut.u_apb_bridge.reg_req;
  end

  // Each task holds the first synchronizer stage of one handshake bit at its old value for one cycle of
  // its clock once the bit changes, as a flip-flop that resolves late would. Nothing is held when the
  // bit does not change within 40 cycles.
  task automatic hold_request_link();
    logic old;
    bit changed;
    old = dut.u_apb_bridge.u_core_sync.d[1];
    changed = 1'b0;
    fork
      begin
        fork
          begin
            @(dut.u_apb_bridge.u_core_sync.d[1]);
            changed = 1'b1;
          end
          repeat (40) @(posedge core_clk);
        join_any
        disable fork;
      end
    join
    if (!changed) begin
      note("link bit of the request word did not change, so nothing was held");
      return;
    end
    force dut.u_apb_bridge.u_core_sync.stage[0][1] = old;
    @(posedge core_clk);
    #0.01;
    release dut.u_apb_bridge.u_core_sync.stage[0][1];
  endtask

  task automatic hold_acknowledge_bit(int index);
    logic old;
    bit changed;
    old = dut.u_apb_bridge.u_apb_sync.d[index];
    changed = 1'b0;
    fork
      begin
        fork
          begin
            if (index == 1) @(dut.u_apb_bridge.u_apb_sync.d[1]);
            else @(dut.u_apb_bridge.u_apb_sync.d[0]);
            changed = 1'b1;
          end
          repeat (40) @(posedge apb_clk);
        join_any
        disable fork;
      end
    join
    if (!changed) begin
      note($sformatf("bit %0d of the acknowledge word did not change, so nothing was held", index));
      return;
    end
    if (index == 1) force dut.u_apb_bridge.u_apb_sync.stage[0][1] = old;
    else force dut.u_apb_bridge.u_apb_sync.stage[0][0] = old;
    @(posedge apb_clk);
    #0.01;
    if (index == 1) release dut.u_apb_bridge.u_apb_sync.stage[0][1];
    else release dut.u_apb_bridge.u_apb_sync.stage[0][0];
  endtask
`endif

  // An APB reset alone after the bridge's only access since its last reset, a write, and after a CRC
  // failure that sets IRQ_STATUS[2] and counts in COUNT_0_0. With the internal checks, the link bit of the
  // request word reaches the core one cycle after the toggle bit. The write must not be performed again,
  // so IRQ_STATUS[2] stays set, a cleared COUNT_0_0 keeps its count of 1, and the core domain performs
  // no access that the bus did not make.
  task automatic apb_reset_after_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    int bus_before;
`ifdef RRP_TB_INTERNAL
    int core_before;
`endif
    pulse_resets(1'b0, 1'b0, 1'b1);
    apb_write(address, data);
    force_sector[0] = 4;
    force_kind[0] = 1;
    run_groups(1, 0, "apb reset after a write");
    bus_before = bus_accesses;
`ifdef RRP_TB_INTERNAL
    core_before = core_accesses;
    fork
      pulse_resets(1'b0, 1'b0, 1'b1);
      hold_request_link();
    join
    wait_core(20);
    if (core_accesses - core_before != bus_accesses - bus_before)
      fail($sformatf("APB reset after a write of %h to %h: %0d accesses in the core domain, %0d on the bus", data,
                     address, core_accesses - core_before, bus_accesses - bus_before));
`else
    pulse_resets(1'b0, 1'b0, 1'b1);
    wait_core(20);
`endif
    apb_read(ADDR_IRQ_STATUS, value);
    if (!value[2])
      fail($sformatf("APB reset after a write of %h to %h: IRQ_STATUS %h lost the CRC failure since", data, address,
                     value));
    apb_read(counter_address(0, 0), value);
    if (address == counter_address(0, 0) && value != 32'd1)
      fail($sformatf("APB reset after the clear of COUNT_0_0: it reads %0d, expected the 1 CRC failure since", value));
  endtask

  // A core reset falls in a read of LOG_1[0], which is empty, so the read returns 0 whether it is cut or
  // waits out the reset. It must never end with the data of the read before it. A read that the core
  // domain has begun when the pin falls must end with pslverr and 0, also when the acknowledge word's
  // bits reach the APB side an apb_clk cycle apart: skew 1 holds link_ack, skew 2 ack_toggle. The pin
  // falls delay_cycles core cycles after the core domain takes the read or, without the internal checks,
  // after the third apb_clk edge of the read.
  task automatic core_reset_in_access(int skew, int delay_cycles);
    logic [31:0] value;
    bit error;
    bit begun;
    int bus_before;
`ifdef RRP_TB_INTERNAL
    int core_before;
`endif
    apb_expect(ADDR_ID, 32'h52525001);
    bus_before = bus_accesses;
    begun = 1'b0;
`ifdef RRP_TB_INTERNAL
    core_before = core_accesses;
`endif
    fork
      apb_access(1'b0, ADDR_LOG + 12'h200, 32'd0, value, error);
      begin
`ifdef RRP_TB_INTERNAL
        for (int cycles = 0; cycles < 200 && core_accesses == core_before; cycles++) @(posedge core_clk);
        repeat (delay_cycles) @(posedge core_clk);
        #0.1;
        begun = core_accesses != core_before;
        if (!begun) note("core reset in an access: the read did not reach the core domain");
        fork
          pulse_resets(1'b1, 1'b0, 1'b0);
          if (skew != 0) hold_acknowledge_bit(skew == 1 ? 1 : 0);
        join
`else
        repeat (3) @(posedge apb_clk);
        repeat (delay_cycles) @(posedge core_clk);
        #0.1;
        pulse_resets(1'b1, 1'b0, 1'b0);
`endif
      end
    join
    if (value != 32'd0 || (begun && !error))
      fail($sformatf("LOG_1[0] read cut by a core reset (skew %0d) ended with pslverr %b data %h, expected %s%s", skew,
                     error, value, begun ? "pslverr and 0" : "0", value == 32'h52525001 ? ", not the data of the read before it" : ""));
    apb_expect(ADDR_ID, 32'h52525001);
    apb_expect(ADDR_CTRL, 32'h01, 32'h1F);
`ifdef RRP_TB_INTERNAL
    wait_core(20);
    if (core_accesses - core_before != bus_accesses - bus_before)
      fail($sformatf("core reset in an access (skew %0d): %0d accesses in the core domain, %0d on the bus", skew,
                     core_accesses - core_before, bus_accesses - bus_before));
`endif
  endtask

  // APB CLOCK SWITCH
  int stops_with_pready = 0;

  // Test mode is entered during an APB read with scan_clk idle, and left by the resets. The APB domain
  // stops as it stands, with pready high if the read has just ended, and only the APB reset can clear it.
  task automatic stop_in_read(real delay_ns);
    logic [31:0] value;
    bit error;
    bit held;
    @(negedge apb_clk);
    fork
      apb_access(1'b0, ADDR_ID, 32'd0, value, error);
    join_none
    @(posedge apb_clk);
    #(delay_ns);
    test_mode = 1'b1;
    #(6.0 * APB_PERIOD);
    held = 1'b1;
    repeat (3) @(posedge apb_clk) if (apb_pready !== 1'b1) held = 1'b0;
    if (held) stops_with_pready++;
    if (trace) note($sformatf("test mode %0.2f ns into the read, pready held %b", delay_ns, held));
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;

    // leave between apb_clk edges, so that the checker's first edge of the reset is a real one
    @(negedge apb_clk);
    test_mode = 1'b0;
    pulse_resets(1'b1, 1'b1, 1'b1);
    apb_expect(ADDR_ID, 32'h52525001);
  endtask

  // scan_clk is held low from time zero, so the start state alone sets the APB clock switch at the
  // power-up, and the resets must open the APB clock without a scan_clk edge.
  task automatic test_apb_clock();
    watchdog_ns = 8000.0;
    power_up();

    // first accesses after the power-up
    apb_expect(ADDR_ID, 32'h52525001);
    apb_expect(ADDR_CTRL, 32'h00000001, 32'h1F);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1F);
    apb_write(ADDR_CTRL, 32'h0B);
    apb_expect(ADDR_CTRL, 32'h0B, 32'h1F);
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq %b after the power-up with nothing seen", apb_irq));

    // APB reset alone
    pulse_resets(1'b0, 1'b0, 1'b1);
    apb_expect(ADDR_ID, 32'h52525001);
    apb_expect(ADDR_CTRL, 32'h0B, 32'h1F);

    // test mode entered during a read, at 1 ns steps over about five APB periods
    for (int step = 0; step < 24; step++) stop_in_read(2.25 + 1.0 * step);
    note($sformatf("apb_clock: the APB clock stopped with pready high in %0d of 24 entries", stops_with_pready));
    if (stops_with_pready == 0) fail("apb_clock: no test-mode entry stopped the APB clock with pready high");

    // APB domain switched to scan_clk, scan_clk stopped, test mode left by the resets
    @(negedge apb_clk);
    test_mode = 1'b1;
    #(5.0 * APB_PERIOD);
    scan_clk_on = 1'b1;
    #(6.0 * SCAN_PERIOD);
    scan_clk_on = 1'b0;
    #(SCAN_PERIOD);
    if (scan_clk !== 1'b0) fail("scan_clk did not stop low");
    @(negedge apb_clk);
    test_mode = 1'b0;
    pulse_resets(1'b1, 1'b1, 1'b1);
    apb_expect(ADDR_ID, 32'h52525001);
    apb_expect(ADDR_CTRL, 32'h00000001, 32'h1F);
    apb_write(ADDR_CTRL, 32'h03);
    apb_expect(ADDR_CTRL, 32'h03, 32'h1F);

    // traffic after the exit
    errors_off();
    run_groups(2, 2, "apb_clock");
    check_counters("apb_clock");
  endtask

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      dfi_valid[ch] = 1'b0;
      dfi_data[ch] = '0;
      dfi_edc[ch] = '0;
      iss_want[ch] = 1'b0;
      iss_want_check[ch] = 1'b0;
      iss_cmd[ch] = '0;
      offer[ch] = '0;
      group_check[ch] = '0;
      pair_check[ch] = '0;
      current_pair[ch] = '0;
      group_address[ch] = '0;
      next_group_address[ch] = {ch[0], 33'h000010000};
      for (int k = 0; k < 8; k++) begin
        count_low[ch][k] = 0;
        count_high[ch][k] = 0;
        plan_data[ch][k] = '0;
        plan_crc[ch][k] = '0;
      end
    end
    rpl_offered_cmd = '0;
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (test_name == "apb_clock") scan_clk_on = 1'b0;
    void'($urandom(seed));
    salt = 32'h5EED0000 ^ 32'(seed);
    gf_init();
    check_vectors();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "symbols":      test_symbols();
      "crc":          test_crc();
      "stale":        test_stale();
      "banks":        test_banks();
      "slots":        test_slots();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "dfi_reset":    test_dfi_reset();
      "resets":       test_resets();
      "apb":          test_apb();
      "apb_clock":    test_apb_clock();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
