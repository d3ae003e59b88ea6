// Unit bench of the reorder buffer and reissue port with the write-back driven directly.
`timescale 1ps/1fs

module rrp_reorder_tb;
  import rrp_pkg::*;

  localparam realtime HALF = 370.35;
  localparam int CHANNEL = 1;

  // PLANS FOR ONE SLOT
  localparam int PLAN_OK = 0;          // clean first return
  localparam int PLAN_CORRECTED = 1;   // corrected first return
  localparam int PLAN_REPLAY = 2;      // first return fails, replay clean
  localparam int PLAN_POISON = 3;      // first return and replay both fail

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h1357_9bdf;

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic [SECTOR_W-1:0] rnd_sector();
    return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // CLOCK
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'h1357_9bdf ^ seed;
    forever #(HALF) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                           rst_n = 1'b0;
  logic                           acc_valid = 1'b0;
  logic [1:0]                     acc_kind = '0;
  logic [SLOT_W-1:0]              acc_slot = '0;
  logic                           acc_gen = 1'b0;
  logic [CMD_W-1:0]               acc_cmd = '0;
  logic [SLOT_W-1:0]              alloc_base;
  logic                           slot_ok;
  logic [SLOTS-1:0]               slot_gen;
  logic [BANKS-1:0]               wb_valid = '0;
  logic [BANKS-1:0][SLOT_W-1:0]   wb_slot = '0;
  logic [BANKS-1:0][META_W-1:0]   wb_meta = '0;
  logic [BANKS-1:0]               wb_corrected = '0;
  logic [BANKS-1:0]               wb_uncorrectable = '0;
  logic [BANKS-1:0][SECTOR_W-1:0] wb_data = '0;
  logic                           rq_valid;
  logic                           rq_ready;
  logic [RPL_W-2:0]               rq_cmd;
  logic [1:0]                     scan_out;
  logic                           ret_ready = 1'b0;
  logic                           half_valid;
  logic [SECTOR_W-1:0]            half_data;
  logic [TAG_W-1:0]               half_tag;
  logic [STATUS_W-1:0]            half_status;
  logic                           log_enable = 1'b0;
  logic                           log_rd_valid = 1'b0;
  logic [LOG_PTR_W-1:0]           log_rd_index = '0;
  logic                           log_rd_done;
  logic [31:0]                    log_rd_data;
  logic [LOG_PTR_W:0]             log_count;
  logic [EV_W-1:0]                events;

  logic [CHANNELS-1:0]            all_rq_valid;
  logic [CHANNELS-1:0]            all_rq_ready;
  logic [CHANNELS-1:0][RPL_W-1:0] all_rq_cmd;
  logic                           rpl_valid;
  logic                           rpl_ready = 1'b0;
  logic [RPL_W-1:0]               rpl_cmd;
  logic [CHANNELS-1:0][EV_W-1:0]  replay_events;

  rrp_reorder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .acc_valid        (acc_valid),
    .acc_kind         (acc_kind),
    .acc_slot         (acc_slot),
    .acc_gen          (acc_gen),
    .acc_cmd          (acc_cmd),
    .alloc_base       (alloc_base),
    .slot_ok          (slot_ok),
    .slot_gen         (slot_gen),
    .wb_valid         (wb_valid),
    .wb_slot          (wb_slot),
    .wb_meta          (wb_meta),
    .wb_corrected     (wb_corrected),
    .wb_uncorrectable (wb_uncorrectable),
    .wb_data          (wb_data),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_cmd           (rq_cmd),
    .ret_ready        (ret_ready),
    .half_valid       (half_valid),
    .half_data        (half_data),
    .half_tag         (half_tag),
    .half_status      (half_status),
    .log_enable       (log_enable),
    .log_rd_valid     (log_rd_valid),
    .log_rd_index     (log_rd_index),
    .log_rd_done      (log_rd_done),
    .log_rd_data      (log_rd_data),
    .log_count        (log_count),
    .events           (events)
  );

  always_comb begin
    all_rq_valid = '0;
    all_rq_valid[CHANNEL] = rq_valid;
    all_rq_cmd = '0;
    all_rq_cmd[CHANNEL] = {1'(CHANNEL), rq_cmd};
  end

  assign rq_ready = all_rq_ready[CHANNEL];

  rrp_replay u_replay (
    .clk       (clk),
    .rst_n     (rst_n),
    .rq_valid  (all_rq_valid),
    .rq_ready  (all_rq_ready),
    .rq_cmd    (all_rq_cmd),
    .rpl_valid (rpl_valid),
    .rpl_ready (rpl_ready),
    .rpl_cmd   (rpl_cmd),
    .events    (replay_events)
  );

  // CHECKING
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // REFERENCE MODEL
  logic [SECTOR_W-1:0] exp_data [SLOTS];
  logic [TAG_W-1:0]    exp_tag [SLOTS];
  logic [STATUS_W-1:0] exp_status [SLOTS];
  bit                  exp_final [SLOTS];
  logic [CMD_W-1:0]    slot_cmd [SLOTS];
  int                  plan [SLOTS];
  logic [1:0]          fail_code [SLOTS];   // 0 means uncorrectable
  bit                  issue_gen [SLOTS];
  bit                  add_duplicates [SLOTS];
  bit                  last_known [SLOTS];      // last_gen holds the slot's previous read
  bit                  last_gen [SLOTS];
  bit                  replay_expected [SLOTS];
  int                  item_order [SLOTS];
  int                  item_sent [SLOTS];
  int                  check_head = 0;
  int                  released = 0;

  typedef struct {
    int                  slot;
    bit                  gen;
    bit                  replay;
    logic [1:0]          fail;
    bit                  corrected;
    bit                  uncorrectable;
    logic [SECTOR_W-1:0] data;
    int                  not_before;
    int                  order;             // -1 for a copy sent out of turn
    int                  record;            // expected log event, 0 for none
    int                  event_bit;         // expected event, -1 for none
  } wb_item_t;

  typedef struct {
    logic [1:0]       kind;
    int               slot;
    bit               gen;
    int               plan;
    bit               stale;              // replay read of a reissue from before a core reset
    logic [CMD_W-1:0] cmd;
  } acc_item_t;

  wb_item_t  wb_q [$];
  acc_item_t group_q [$];
  acc_item_t pair_q [$];
  logic [31:0] exp_log [$];

  // KNOBS
  int  acc_percent = 100;
  int  wb_percent = 100;
  int  ret_percent = 100;
  int  rpl_percent = 100;
  int  wb_delay = 8;
  bit  wb_in_order = 1'b0;
  bit  hold_replays = 1'b0;
  bit  bank0_first = 1'b0;
  int  plan_weight [4] = '{100, 0, 0, 0};
  int  next_tag = 16'h100;
  bit  out_of_turn = 1'b0;
  bit  late_copies = 1'b0;
  int  first_wb_cycle = -1;
  int  pairs_inside = 0;
  bit  logging_expected = 1'b0;
  int  log_sequence = 0;

  // EVENT COUNTS
  int ev_corrected = 0;
  int ev_uncorrectable = 0;
  int ev_poisoned = 0;
  int ev_stale = 0;
  int ev_reissue = 0;
  int exp_corrected = 0;
  int exp_uncorrectable = 0;
  int exp_poisoned = 0;
  int exp_stale = 0;
  int exp_reissue = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      ev_corrected += int'(events[EV_CORRECTED]);
      ev_uncorrectable += int'(events[EV_UNCORRECTABLE]);
      ev_poisoned += int'(events[EV_POISONED]);
      ev_stale += int'(events[EV_STALE]);
      ev_reissue += int'(replay_events[CHANNEL][EV_REISSUE]);
      if (events[EV_CRC] || events[EV_UNPAIRED] || events[EV_DISCARD] || events[EV_REISSUE])
        fail("reorder drives an event bit it does not own");
    end
  end

  function automatic int pick_plan();
    int total = 0;
    int roll;
    foreach (plan_weight[i]) total += plan_weight[i];
    roll = int'(rnd() % total);
    foreach (plan_weight[i]) begin
      if (roll < plan_weight[i]) return i;
      roll -= plan_weight[i];
    end
    return PLAN_OK;
  endfunction

  function automatic logic [1:0] pick_fail();
    return 2'(rnd() % 4);
  endfunction

  function automatic int record_code(logic [1:0] fail);
    return fail == 2'd0 ? 4 : int'(fail);
  endfunction

  // WRITE-BACK ITEMS
  task automatic push_wb(int slot, bit gen, bit replay, bit failed, logic [1:0] fail, bit corrected,
                         logic [SECTOR_W-1:0] data, int delay, int record);
    wb_item_t item;
    item.slot = slot;
    item.gen = gen;
    item.replay = replay;
    item.fail = failed ? fail : 2'd0;
    item.uncorrectable = failed && fail == 2'd0;
    item.corrected = !failed && corrected;
    item.data = data;
    item.not_before = cycle + delay;
    if (out_of_turn) begin
      item.order = -1;
    end else begin
      item.order = item_order[slot];
      item_order[slot]++;
    end
    item.record = record;
    item.event_bit = -1;
    if (record == 6) item.event_bit = EV_STALE;
    else if (record == 5) item.event_bit = EV_POISONED;
    else if (record == 4) item.event_bit = EV_UNCORRECTABLE;
    else if (item.corrected) item.event_bit = EV_CORRECTED;
    wb_q.push_back(item);
  endtask

  // A new-data read has been accepted: decide and queue its first return.
  task automatic on_new_data(int slot, bit gen);
    logic [SECTOR_W-1:0] data = rnd_sector();
    int delay = 2 + int'(rnd() % wb_delay);
    if (late_copies && last_known[slot]) begin
      out_of_turn = 1'b1;
      push_wb(slot, last_gen[slot], 1'b0, 1'b0, 2'd0, 1'b0, ~data, 2, 6);
      out_of_turn = 1'b0;
      delay = delay + 2;
    end
    last_known[slot] = 1'b1;
    last_gen[slot] = gen;
    issue_gen[slot] = gen;
    exp_final[slot] = 1'b0;
    exp_tag[slot] = slot_cmd[slot][CMD_TAG_LSB +: TAG_W];
    case (plan[slot])
      PLAN_OK, PLAN_CORRECTED: begin
        exp_data[slot] = data;
        exp_status[slot] = {2'b00, plan[slot] == PLAN_CORRECTED};
        exp_final[slot] = 1'b1;
        push_wb(slot, gen, 1'b0, 1'b0, 2'd0, plan[slot] == PLAN_CORRECTED, data, delay, 0);
      end
      default: begin
        fail_code[slot] = pick_fail();
        replay_expected[slot] = 1'b1;
        push_wb(slot, gen, 1'b0, 1'b1, fail_code[slot], 1'b0, data, delay, record_code(fail_code[slot]));
      end
    endcase
  endtask

  // The replay data read has been accepted: queue its return and any duplicates.
  task automatic on_replay_data(int slot, bit gen);
    logic [SECTOR_W-1:0] data = rnd_sector();
    int delay = 2 + int'(rnd() % wb_delay);
    bit corrected = chance(30);
    last_gen[slot] = gen;
    if (plan[slot] == PLAN_POISON) begin
      logic [1:0] fail = pick_fail();
      exp_data[slot] = data;
      exp_status[slot] = 3'b110;
      push_wb(slot, gen, 1'b1, 1'b1, fail, 1'b0, data, delay, 5);
    end else begin
      exp_data[slot] = data;
      exp_status[slot] = {2'b01, corrected};
      push_wb(slot, gen, 1'b1, 1'b0, 2'd0, corrected, data, delay, 0);
    end
    exp_final[slot] = 1'b1;
    if (add_duplicates[slot]) begin
      push_wb(slot, !gen, 1'b0, 1'b0, 2'd0, 1'b0, ~data, delay + 1, 6);
      push_wb(slot, gen, 1'b1, 1'b0, 2'd0, 1'b1, data ^ 256'hff, delay + 2, 6);
    end
  endtask

  // GROUPS
  task automatic group();
    acc_item_t item;
    item.kind = KIND_NEW_CHECK;
    item.slot = -1;
    item.gen = 1'b0;
    item.plan = PLAN_OK;
    item.stale = 1'b0;
    item.cmd = '0;
    item.cmd[CMD_KIND_LSB +: 2] = KIND_NEW_CHECK;
    group_q.push_back(item);
    for (int k = 0; k < 8; k++) begin
      item.kind = KIND_NEW_DATA;
      item.slot = k;
      item.plan = pick_plan();
      item.cmd = '0;
      item.cmd[CMD_KIND_LSB +: 2] = KIND_NEW_DATA;
      item.cmd[CMD_SECTOR_LSB +: 3] = 3'(k);
      item.cmd[CMD_TAG_LSB +: TAG_W] = 16'(next_tag);
      item.cmd[CMD_ADDR_LSB +: ADDR_W] = {2'b10, rnd()};
      next_tag++;
      group_q.push_back(item);
    end
  endtask

  // ACCEPT DRIVER
  // Group reads keep their order. A replay pair goes out back to back, between any
  // two group reads, and a new check waits for slot_ok.
  int  group_base = 0;
  bit  in_pair = 1'b0;
  int  accepted_groups = 0;
  bit  group_open = 1'b0;

  always @(posedge clk) begin
    acc_valid <= 1'b0;
    if (rst_n && (in_pair || chance(acc_percent))) begin
      automatic acc_item_t item;
      automatic bit go = 1'b0;
      if (pair_q.size() > 0 && (in_pair || chance(50) || group_q.size() == 0)) begin
        item = pair_q.pop_front();
        in_pair = item.kind == KIND_RPL_CHECK;
        if (in_pair && group_open) pairs_inside++;
        go = 1'b1;
      end else if (!in_pair && group_q.size() > 0) begin
        if (group_q[0].kind != KIND_NEW_CHECK || slot_ok) begin
          item = group_q.pop_front();
          go = 1'b1;
        end
      end
      if (go) begin
        acc_valid <= 1'b1;
        acc_kind <= item.kind;
        acc_cmd <= item.cmd;
        case (item.kind)
          KIND_NEW_CHECK: begin
            group_base = int'(alloc_base);
            acc_slot <= alloc_base;
            acc_gen <= 1'b0;
            accepted_groups++;
            group_open = 1'b1;
          end
          KIND_NEW_DATA: begin
            automatic int slot = (group_base + item.slot) % SLOTS;
            acc_slot <= SLOT_W'(slot);
            acc_gen <= slot_gen[slot];
            slot_cmd[slot] = item.cmd;
            plan[slot] = item.plan;
            if (item.slot == 7) group_open = 1'b0;
            on_new_data(slot, slot_gen[slot]);
          end
          KIND_RPL_CHECK: begin
            acc_slot <= SLOT_W'(item.slot);
            acc_gen <= item.gen;
          end
          default: begin
            acc_slot <= SLOT_W'(item.slot);
            acc_gen <= item.gen;
            if (!item.stale) on_replay_data(item.slot, item.gen);
          end
        endcase
      end
    end
  end

  // SCHEDULER REISSUE PORT
  always @(posedge clk) begin
    rpl_ready <= !hold_replays && chance(rpl_percent);
    if (rst_n && rpl_valid && rpl_ready) begin
      automatic int slot = int'(rpl_cmd[RPL_SLOT_LSB +: SLOT_W]);
      automatic acc_item_t item;
      if (rpl_cmd[RPL_CHANNEL_BIT] != 1'(CHANNEL)) fail("reissue with the wrong channel");
      if (!replay_expected[slot]) fail($sformatf("reissue for slot %0d that did not fail", slot));
      if (rpl_cmd[RPL_GEN_BIT] != !issue_gen[slot]) fail($sformatf("reissue generation of slot %0d", slot));
      if (rpl_cmd[RPL_SECTOR_LSB +: 3] != slot_cmd[slot][CMD_SECTOR_LSB +: 3])
        fail($sformatf("reissue sector of slot %0d", slot));
      if (rpl_cmd[RPL_CAUSE_BIT] != (fail_code[slot] != 2'd0)) fail($sformatf("reissue cause of slot %0d", slot));
      if (rpl_cmd[RPL_ADDR_LSB +: ADDR_W] != slot_cmd[slot][CMD_ADDR_LSB +: ADDR_W])
        fail($sformatf("reissue address of slot %0d", slot));
      replay_expected[slot] = 1'b0;
      exp_reissue++;
      item.slot = slot;
      item.stale = 1'b0;
      item.gen = rpl_cmd[RPL_GEN_BIT];
      item.cmd = '0;
      item.cmd[CMD_SLOT_LSB +: SLOT_W] = SLOT_W'(slot);
      item.cmd[CMD_GEN_BIT] = item.gen;
      item.cmd[CMD_SECTOR_LSB +: 3] = slot_cmd[slot][CMD_SECTOR_LSB +: 3];
      item.cmd[CMD_ADDR_LSB +: ADDR_W] = slot_cmd[slot][CMD_ADDR_LSB +: ADDR_W];
      item.kind = KIND_RPL_CHECK;
      item.cmd[CMD_KIND_LSB +: 2] = KIND_RPL_CHECK;
      pair_q.push_back(item);
      item.kind = KIND_RPL_DATA;
      item.cmd[CMD_KIND_LSB +: 2] = KIND_RPL_DATA;
      pair_q.push_back(item);
    end
  end

  // WRITE-BACK DRIVER
  int last_bank0_write = 0;
  int bank_spacing = 0;
  int last_bank_write [BANKS] = '{default: -100};

  // With wb_rate_limited set, write-backs come at most one a cycle on average with bursts of up to
  // four, as the top's write-back delivers them (one sector a cycle from the core front, a few held
  // back in its queues).
  bit wb_rate_limited = 1'b0;
  int wb_credit = 0;

  always @(posedge clk) begin
    automatic bit busy [BANKS];
    wb_valid <= '0;
    foreach (busy[b]) busy[b] = 1'b0;
    if (wb_credit < BANKS) wb_credit++;
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        automatic int pick = -1;
        if (wb_rate_limited && wb_credit == 0) continue;
        if (!chance(wb_percent) && !(bank0_first && b == 0)) continue;
        if (cycle - last_bank_write[b] < bank_spacing) continue;
        if (bank0_first && b != 0 && wb_q.size() > 0) begin
          automatic bit bank0_left = 1'b0;
          foreach (wb_q[i]) if (wb_q[i].slot % BANKS == 0) bank0_left = 1'b1;
          if (bank0_left) continue;
        end
        foreach (wb_q[i]) begin
          if (wb_q[i].slot % BANKS == b && wb_q[i].not_before <= cycle
              && (wb_q[i].order < 0 || wb_q[i].order == item_sent[wb_q[i].slot])) begin
            if (pick < 0 || (!wb_in_order && chance(40))) pick = i;
            if (wb_in_order) break;
          end
        end
        if (pick >= 0) begin
          automatic wb_item_t item = wb_q[pick];
          wb_q.delete(pick);
          if (wb_rate_limited) wb_credit--;
          if (item.order >= 0) item_sent[item.slot]++;
          if (first_wb_cycle < 0) first_wb_cycle = cycle;
          case (item.event_bit)
            EV_CORRECTED: exp_corrected++;
            EV_UNCORRECTABLE: exp_uncorrectable++;
            EV_POISONED: exp_poisoned++;
            EV_STALE: exp_stale++;
            default: ;
          endcase
          wb_valid[b] <= 1'b1;
          wb_slot[b] <= SLOT_W'(item.slot);
          wb_meta[b] <= {1'(CHANNEL), SLOT_W'(item.slot), item.gen, item.replay, item.fail};
          wb_corrected[b] <= item.corrected;
          wb_uncorrectable[b] <= item.uncorrectable;
          wb_data[b] <= item.data;
          if (b == 0) last_bank0_write = cycle;
          last_bank_write[b] = cycle;
          if (item.record != 0 && logging_expected) begin
            exp_log.push_back({3'(item.record), SLOT_W'(item.slot), item.gen, 3'(item.slot), item.replay,
                               16'(log_sequence)});
            log_sequence++;
          end
        end
      end
    end
  end

  // RETURN PORT
  int first_release_cycle = -1;

  always @(posedge clk) begin
    ret_ready <= chance(ret_percent);
    if (rst_n && half_valid && first_release_cycle < 0) first_release_cycle = cycle;
    if (rst_n && half_valid && ret_ready) begin
      automatic int slot = check_head;
      if (!exp_final[slot]) begin
        fail($sformatf("slot %0d released before its final return", slot));
      end else begin
        if (half_data !== exp_data[slot]) fail($sformatf("data of slot %0d", slot));
        if (half_tag !== exp_tag[slot])
          fail($sformatf("tag of slot %0d: %h, expected %h", slot, half_tag, exp_tag[slot]));
        if (half_status !== exp_status[slot])
          fail($sformatf("status of slot %0d: %b, expected %b", slot, half_status, exp_status[slot]));
      end
      exp_final[slot] = 1'b0;
      check_head = (check_head + 1) % SLOTS;
      released++;
    end
  end

  // SEQUENCES
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    int limit = 0;
    while ((group_q.size() > 0 || pair_q.size() > 0 || wb_q.size() > 0 || in_pair
            || released != data_accepts) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 200000) fail("traffic did not drain");
    wait_cycles(40);
  endtask

  int data_accepts = 0;

  always @(posedge clk) if (rst_n && acc_valid && acc_kind == KIND_NEW_DATA) data_accepts++;

  task automatic check_events(string phase);
    if (ev_corrected != exp_corrected) fail($sformatf("%s: %0d corrected events, expected %0d", phase, ev_corrected, exp_corrected));
    if (ev_uncorrectable != exp_uncorrectable)
      fail($sformatf("%s: %0d uncorrectable events, expected %0d", phase, ev_uncorrectable, exp_uncorrectable));
    if (ev_poisoned != exp_poisoned) fail($sformatf("%s: %0d poisoned events, expected %0d", phase, ev_poisoned, exp_poisoned));
    if (ev_stale != exp_stale) fail($sformatf("%s: %0d stale events, expected %0d", phase, ev_stale, exp_stale));
    if (ev_reissue != exp_reissue) fail($sformatf("%s: %0d reissue events, expected %0d", phase, ev_reissue, exp_reissue));
    $display("%-28s released %5d, corrected %4d, uncorrectable %3d, poisoned %3d, stale %3d, reissued %3d",
             phase, released, ev_corrected, ev_uncorrectable, ev_poisoned, ev_stale, ev_reissue);
  endtask

  task automatic set_plan(int ok, int corrected, int replay, int poison);
    plan_weight = '{ok, corrected, replay, poison};
  endtask

  // LOG READS, AS THE REGISTER BLOCK MAKES THEM
  task automatic read_log(int index, output logic [31:0] value);
    automatic int limit = 0;
    @(posedge clk);
    log_rd_index <= LOG_PTR_W'(index);
    log_rd_valid <= 1'b1;
    @(posedge clk);
    while (!log_rd_done && limit < 1000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 1000) fail($sformatf("log read %0d not answered", index));
    value = log_rd_data;
    log_rd_valid <= 1'b0;
    @(posedge clk);
  endtask

  // The log keeps the first LOG_ENTRIES records.
  task automatic check_log(string phase);
    automatic logic [31:0] value;
    automatic int kept = exp_log.size() < LOG_ENTRIES ? exp_log.size() : LOG_ENTRIES;
    if (int'(log_count) != kept)
      fail($sformatf("%s: log count %0d, expected %0d", phase, log_count, kept));
    for (int i = 0; i < kept; i++) begin
      read_log(i, value);
      if (value !== exp_log[i]) fail($sformatf("%s: log record %0d is %h, expected %h", phase, i, value, exp_log[i]));
    end
    $display("%-28s %0d log records checked", phase, kept);
  endtask

  // Stale returns to free slots of one bank, at most one per cycle.
  task automatic stale_burst(int first_slot, int count);
    for (int i = 0; i < count; i++) begin
      push_wb((first_slot + 4 * i) % SLOTS, 1'b1, 1'b1, 1'b0, 2'd0, 1'b0, rnd_sector(), 0, 6);
    end
  endtask

  // CORE RESET
  // Lanes and write-back are reset too, so the bench drops its pending work.
  task automatic core_reset();
    acc_percent = 0;
    wb_percent = 0;
    hold_replays = 1'b1;
    wait_cycles(10);
    rst_n <= 1'b0;
    wait_cycles(3);
    group_q.delete();
    pair_q.delete();
    wb_q.delete();
    in_pair = 1'b0;
    foreach (exp_final[s]) exp_final[s] = 1'b0;
    foreach (replay_expected[s]) replay_expected[s] = 1'b0;
    foreach (item_order[s]) item_order[s] = 0;
    foreach (item_sent[s]) item_sent[s] = 0;
    foreach (last_known[s]) last_known[s] = 1'b0;
    check_head = 0;
    released = 0;
    data_accepts = 0;
    rst_n <= 1'b1;
    acc_percent = 100;
    wb_percent = 100;
    hold_replays = 1'b0;
    wait_cycles(2);
  endtask

  // MAIN SEQUENCE
  initial begin
    automatic logic [31:0] value;
    automatic int latency;
    foreach (add_duplicates[s]) add_duplicates[s] = 1'b0;
    foreach (replay_expected[s]) replay_expected[s] = 1'b0;
    foreach (item_order[s]) item_order[s] = 0;
    foreach (item_sent[s]) item_sent[s] = 0;
    foreach (exp_final[s]) exp_final[s] = 1'b0;
    foreach (last_known[s]) last_known[s] = 1'b0;
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(2);
    if (alloc_base != '0 || !slot_ok) fail("state after reset");

    // latency of one clean sector, with the tag memory free
    wb_delay = 1;
    wb_in_order = 1'b1;
    wb_percent = 0;
    group();
    while (group_q.size() > 0) @(posedge clk);
    wait_cycles(4);
    first_wb_cycle = -1;
    first_release_cycle = -1;
    bank_spacing = 4;
    wb_percent = 100;
    wait_idle();
    bank_spacing = 0;
    latency = first_release_cycle - first_wb_cycle - 1;
    $display("write-back to return port: %0d cycles", latency);
    if (latency != 3) fail($sformatf("write-back to return latency %0d, expected 3", latency));
    check_events("single group");

    // in-order completion, one release per cycle
    wb_in_order = 1'b1;
    for (int g = 0; g < 4; g++) group();
    wait_idle();
    check_events("in order");

    // out-of-order completion, return port stalls
    wb_in_order = 1'b0;
    wb_delay = 40;
    set_plan(70, 30, 0, 0);
    ret_percent = 70;
    for (int g = 0; g < 40; g++) group();
    wait_idle();
    check_events("out of order");

    // first failure and replay
    set_plan(50, 10, 40, 0);
    acc_percent = 60;
    rpl_percent = 50;
    for (int g = 0; g < 30; g++) group();
    wait_idle();
    check_events("first failure and replay");

    // second failure and poison
    set_plan(40, 10, 25, 25);
    for (int g = 0; g < 30; g++) group();
    wait_idle();
    check_events("second failure and poison");

    // a read and its replay returned twice, second copies corrupted
    set_plan(0, 0, 100, 0);
    foreach (add_duplicates[s]) add_duplicates[s] = 1'b1;
    for (int g = 0; g < 4; g++) group();
    wait_idle();
    foreach (add_duplicates[s]) add_duplicates[s] = 1'b0;
    check_events("stale and duplicate");

    // a late copy of a slot's previous read arrives after the slot is reused
    set_plan(50, 10, 30, 10);
    late_copies = 1'b1;
    for (int g = 0; g < 8; g++) group();
    wait_idle();
    late_copies = 1'b0;
    check_events("late copy after reuse");

    // every slot taken while the head waits for its replay
    set_plan(100, 0, 0, 0);
    acc_percent = 100;
    hold_replays = 1'b1;
    set_plan(0, 0, 100, 0);
    group();
    set_plan(100, 0, 0, 0);
    for (int g = 0; g < 31; g++) group();
    ret_percent = 100;
    while (group_q.size() > 0) @(posedge clk);
    wait_cycles(60);
    if (slot_ok) fail("slot_ok with every slot taken");
    if (released != data_accepts - 256) fail("release passed a head that waits for its replay");
    hold_replays = 1'b0;
    wait_idle();
    check_events("all slots taken");

    // lane writes into the head's bank hold the release back
    wb_delay = 2;
    wb_percent = 0;
    acc_percent = 100;
    for (int g = 0; g < 4; g++) group();
    while (group_q.size() > 0) @(posedge clk);
    wait_cycles(12);
    first_release_cycle = -1;
    bank0_first = 1'b1;
    wb_percent = 100;
    wait_idle();
    bank0_first = 1'b0;
    if (first_release_cycle < last_bank0_write + 4)
      fail("release read a bank while the lanes wrote it");
    check_events("bank conflicts");

    // random mix with stalls everywhere
    set_plan(55, 20, 15, 10);
    acc_percent = 50;
    wb_percent = 70;
    ret_percent = 60;
    rpl_percent = 40;
    wb_delay = 60;
    for (int g = 0; g < 120; g++) group();
    wait_idle();
    check_events("random mix");

    // error log contents
    log_enable <= 1'b1;
    logging_expected = 1'b1;
    wait_cycles(2);
    set_plan(40, 10, 30, 20);
    foreach (add_duplicates[s]) add_duplicates[s] = chance(20);
    for (int g = 0; g < 3; g++) group();
    wait_idle();
    foreach (add_duplicates[s]) add_duplicates[s] = 1'b0;
    check_events("logged traffic");
    check_log("log contents");

    // the log keeps its first 128 records
    stale_burst(130, 200);
    wait_idle();
    wait_cycles(20);
    if (log_count != 8'd128) fail($sformatf("log count %0d after overflow, expected 128", log_count));
    read_log(127, value);
    if (value !== exp_log[127]) fail($sformatf("log record 127 is %h, expected %h", value, exp_log[127]));
    check_events("log overflow");

    // clearing log_enable empties the log, setting it again restarts numbering
    log_enable <= 1'b0;
    wait_cycles(2);
    if (log_count != '0) fail("log count not cleared with log_enable");
    exp_log.delete();
    log_sequence = 0;
    log_enable <= 1'b1;
    wait_cycles(2);
    stale_burst(140, 3);
    wait_idle();
    check_log("log restart");

    // first failures at the top's write-back rate while pair writes keep the tag memory busy
    begin
      automatic int ret_before = ret_percent;
      automatic int rpl_before = rpl_percent;
      log_enable <= 1'b0;
      wait_cycles(2);
      exp_log.delete();
      log_sequence = 0;
      log_enable <= 1'b1;
      wait_cycles(2);
      acc_percent = 100;
      wb_percent = 0;
      ret_percent = 0;
      wb_delay = 2;
      hold_replays = 1'b1;
      set_plan(100, 0, 0, 0);
      for (int g = 0; g < 6; g++) group();
      set_plan(0, 0, 100, 0);
      for (int g = 0; g < 17; g++) group();
      while (group_q.size() > 0) @(posedge clk);
      wait_cycles(12);
      set_plan(100, 0, 0, 0);
      for (int g = 0; g < 6; g++) group();
      wb_rate_limited = 1'b1;
      wb_percent = 100;
      ret_percent = 100;
      // The buffered records reach the tag memory once the port is free.
      while (wb_q.size() > 0 || group_q.size() > 0) @(posedge clk);
      wb_rate_limited = 1'b0;
      wait_cycles(300);
      check_log("log under a busy tag memory");
      hold_replays = 1'b0;
      rpl_percent = 100;
      wait_idle();
      check_events("log under a busy tag memory");
      ret_percent = ret_before;
      rpl_percent = rpl_before;
    end
    logging_expected = 1'b0;
    log_enable <= 1'b0;

    // core reset with reads outstanding; late returns from before it are dropped
    acc_percent = 100;
    wb_percent = 100;
    wb_delay = 30;
    set_plan(60, 0, 40, 0);
    for (int g = 0; g < 6; g++) group();
    wait_cycles(25);
    core_reset();
    if (alloc_base != '0) fail("alloc_base after core reset");
    stale_burst(0, 8);
    stale_burst(1, 8);
    wait_idle();
    check_events("returns owed at a core reset");

    // a reissue held by the scheduler across a core reset
    set_plan(100, 0, 0, 0);
    group();
    begin
      automatic acc_item_t item;
      item.slot = 2;
      item.gen = 1'b1;
      item.stale = 1'b1;
      item.cmd = '0;
      item.kind = KIND_RPL_CHECK;
      pair_q.push_back(item);
      item.kind = KIND_RPL_DATA;
      pair_q.push_back(item);
    end
    while (pair_q.size() > 0 || in_pair) @(posedge clk);
    out_of_turn = 1'b1;
    push_wb(2, 1'b1, 1'b1, 1'b0, 2'd0, 1'b0, rnd_sector(), 0, 6);
    push_wb(2, 1'b0, 1'b1, 1'b0, 2'd0, 1'b0, rnd_sector(), 0, 6);
    out_of_turn = 1'b0;
    wait_idle();
    check_events("held reissue after reset");

    $display("%0d replay pairs accepted inside another group", pairs_inside);
    if (pairs_inside == 0) fail("no replay pair landed inside another group");
    if (released == 0) fail("nothing released");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000_000.0);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
