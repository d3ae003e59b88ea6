// Reorder buffer of one channel: slot table, data banks and release in issue order.
module rrp_reorder
  import rrp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     scan_in,
  output logic [1:0]                     scan_out,
  input  logic                           acc_valid,
  input  logic [1:0]                     acc_kind,
  input  logic [SLOT_W-1:0]              acc_slot,
  input  logic                           acc_gen,
  input  logic [CMD_W-1:0]               acc_cmd,
  output logic [SLOT_W-1:0]              alloc_base,
  output logic                           slot_ok,
  output logic [SLOTS-1:0]               slot_gen,
  input  logic [BANKS-1:0]               wb_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]   wb_slot,
  input  logic [BANKS-1:0][META_W-1:0]   wb_meta,
  input  logic [BANKS-1:0]               wb_corrected,
  input  logic [BANKS-1:0]               wb_uncorrectable,
  input  logic [BANKS-1:0][SECTOR_W-1:0] wb_data,
  output logic                           rq_valid,
  input  logic                           rq_ready,
  output logic [RPL_W-2:0]               rq_cmd,     // channel bit added by the top
  input  logic                           ret_ready,
  output logic                           half_valid,
  output logic [SECTOR_W-1:0]            half_data,
  output logic [TAG_W-1:0]               half_tag,
  output logic [STATUS_W-1:0]            half_status,
  input  logic                           log_enable,
  input  logic                           log_rd_valid,
  input  logic [LOG_PTR_W-1:0]           log_rd_index,
  output logic                           log_rd_done,
  output logic [31:0]                    log_rd_data,
  output logic [LOG_PTR_W:0]             log_count,
  output logic [EV_W-1:0]                events
);

  localparam logic [2:0] ST_FREE        = 3'd0;
  localparam logic [2:0] ST_RESERVED    = 3'd1;
  localparam logic [2:0] ST_ISSUED      = 3'd2;
  localparam logic [2:0] ST_RPL_PENDING = 3'd3;
  localparam logic [2:0] ST_RPL_SENT    = 3'd4;
  localparam logic [2:0] ST_RPL_ISSUED  = 3'd5;
  localparam logic [2:0] ST_READY       = 3'd6;

  localparam int GROUP = 8;

  localparam logic [1:0] TAG_FROM_REG  = 2'd0;
  localparam logic [1:0] TAG_FROM_LOW  = 2'd1;
  localparam logic [1:0] TAG_FROM_HIGH = 2'd2;
  localparam logic [1:0] TAG_FROM_HELD = 2'd3;

  // SLOT TABLE
  logic [2:0]       state [SLOTS];
  logic [SLOTS-1:0] gen_q;
  logic [SLOTS-1:0] corrected_q;      // link cause while a replay is pending
  logic [SLOTS-1:0] replayed_q;
  logic [SLOTS-1:0] poisoned_q;
  logic [SLOT_W:0]  occupied;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-4:0] alloc_group;     // groups of eight start on a multiple of eight

  assign alloc_base = {alloc_group, 3'b000};

  assign slot_gen = gen_q;

  // ACCEPTED READS
  logic acc_new_check;
  logic acc_new_data;
  logic acc_rpl_data;

  assign acc_new_check = acc_valid && acc_kind == KIND_NEW_CHECK;
  assign acc_new_data = acc_valid && acc_kind == KIND_NEW_DATA;
  assign acc_rpl_data = acc_valid && acc_kind == KIND_RPL_DATA;

  // WRITE-BACK RULE
  logic [SLOT_W-1:0] wb_index [BANKS];
  logic [2:0]        wb_state [BANKS];
  logic [1:0]        wb_fail [BANKS];
  logic [BANKS-1:0]  wb_failure;
  logic [BANKS-1:0]  wb_accept;
  logic [BANKS-1:0]  wb_ok;
  logic [BANKS-1:0]  wb_first_fail;
  logic [BANKS-1:0]  wb_poison;
  logic [BANKS-1:0]  wb_stale;
  logic [BANKS-1:0]  wb_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wb_index[b] = {wb_slot[b][SLOT_W-1:2], 2'(b)};
      wb_state[b] = state[wb_index[b]];
      wb_fail[b] = wb_meta[b][META_FAIL_LSB +: 2];
      wb_failure[b] = wb_fail[b] != FAIL_NONE || wb_uncorrectable[b];
      wb_accept[b] = wb_valid[b] && gen_q[wb_index[b]] == wb_meta[b][META_GEN_BIT]
                     && (wb_state[b] == ST_ISSUED && !wb_meta[b][META_REPLAY_BIT]
                         || wb_state[b] == ST_RPL_ISSUED && wb_meta[b][META_REPLAY_BIT]);
      wb_stale[b] = wb_valid[b] && !wb_accept[b];
      wb_ok[b] = wb_accept[b] && !wb_failure[b];
      wb_first_fail[b] = wb_accept[b] && wb_failure[b] && wb_state[b] == ST_ISSUED;
      wb_poison[b] = wb_accept[b] && wb_failure[b] && wb_state[b] == ST_RPL_ISSUED;
      wb_write[b] = wb_ok[b] || wb_poison[b];
    end
  end

  // TAG WRITE COMBINING
  // The tag of an even slot waits here for its odd neighbour, so a pair is written once.
  logic              wc_valid;
  logic [SLOT_W-1:0] wc_slot;
  logic [TAG_W-1:0]  wc_tag;
  logic              pair_write;

  assign pair_write = acc_new_data && acc_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_valid <= 1'b0;
    end else if (acc_new_data) begin
      wc_valid <= !acc_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_new_data && !acc_slot[0]) begin
      wc_slot <= acc_slot;
      wc_tag <= acc_cmd[CMD_TAG_LSB +: TAG_W];
    end
  end

  // ERROR LOG STATE
  logic log_urgent;
  logic log_backed_up;

  // RELEASE DECISION
  // Taken from registers only. An even slot reads its tag pair and keeps the odd half
  // for the next release, so the tag memory is read once for two sectors.
  logic              head_even;
  logic              wc_hit;
  logic              held_valid;
  logic [SLOT_W-1:0] held_slot;
  logic              held_hit;
  logic              tag_read;
  logic [2:0]        out_count;
  logic              rd_valid;
  logic              release_go;

  assign head_even = !head[0];
  assign wc_hit = wc_valid && wc_slot == head;
  assign held_hit = held_valid && held_slot == head;
  assign tag_read = head_even ? !wc_hit : !held_hit;
  assign release_go = state[head] == ST_READY && !wb_valid[head[1:0]]
                      && 3'(out_count + 3'(rd_valid)) < 3'd4
                      && !(tag_read && (pair_write || log_urgent));

  // RELEASE PIPELINE
  logic [1:0]          rd_bank;
  logic [1:0]          rd_tag_source;
  logic                rd_load_held;
  logic [TAG_W-1:0]    rd_tag;
  logic [STATUS_W-1:0] rd_status;
  logic [TAG_W-1:0]    held_tag;
  logic [31:0]         tag_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      rd_valid <= release_go;
      if (release_go && head_even && tag_read) begin
        held_valid <= 1'b1;
      end else if (release_go && held_hit) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_go) begin
      rd_bank <= head[1:0];
      rd_load_held <= head_even && tag_read;
      rd_tag <= wc_tag;
      rd_status <= {poisoned_q[head], replayed_q[head], corrected_q[head]};
      if (head_even) begin
        rd_tag_source <= wc_hit ? TAG_FROM_REG : TAG_FROM_LOW;
      end else begin
        rd_tag_source <= held_hit ? TAG_FROM_HELD : TAG_FROM_HIGH;
      end
    end
    if (release_go && head_even && tag_read) begin
      held_slot <= head + SLOT_W'(1);
    end
    if (rd_valid && rd_load_held) begin
      held_tag <= tag_rdata[2*TAG_W-1:TAG_W];
    end
  end

  // DATA BANKS
  logic [SECTOR_W-1:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_read;

    assign bank_read = release_go && head[1:0] == 2'(b);

    rrp_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (wb_write[b] || bank_read),
      .we    (wb_write[b]),
      .addr  (wb_valid[b] ? wb_slot[b][SLOT_W-1:2] : head[SLOT_W-1:2]),
      .wdata (wb_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  // RETURN BUFFER
  logic [TAG_W-1:0] release_tag;

  always_comb begin
    case (rd_tag_source)
      TAG_FROM_LOW:  release_tag = tag_rdata[TAG_W-1:0];
      TAG_FROM_HIGH: release_tag = tag_rdata[2*TAG_W-1:TAG_W];
      TAG_FROM_HELD: release_tag = held_tag;
      default:       release_tag = rd_tag;
    endcase
  end

  rrp_reorder_outbuf u_outbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rd_valid),
    .in_data    (bank_rdata[rd_bank]),
    .in_tag     (release_tag),
    .in_status  (rd_status),
    .ready      (ret_ready),
    .out_valid  (half_valid),
    .out_data   (half_data),
    .out_tag    (half_tag),
    .out_status (half_status),
    .count      (out_count)
  );

  // REISSUE REQUEST
  // One request at a time: pick the lowest pending slot, read its command, then
  // offer it until the replay unit takes it. Fixed priority keeps the pick inside
  // the cycle, and a slot can wait only for the other pending slots.
  localparam logic [1:0] REQ_IDLE = 2'd0;
  localparam logic [1:0] REQ_PICK = 2'd1;
  localparam logic [1:0] REQ_READ = 2'd2;
  localparam logic [1:0] REQ_SEND = 2'd3;

  logic [1:0]        req_phase;
  logic [SLOT_W-1:0] req_slot;
  logic [SLOTS-1:0]  pending;
  logic [SLOTS-1:0]  from_head;       // slots at or above the release head, one cycle late
  logic [SLOTS-1:0]  pending_upper;
  logic [SLOT_W-1:0] pick_upper;
  logic [SLOT_W-1:0] pick_any;
  logic              upper_q;
  logic [SLOT_W-1:0] pick_upper_q;
  logic [SLOT_W-1:0] pick_any_q;
  logic              cmd_write;
  logic              cmd_read;
  logic [CMD_W-1:0]  cmd_rdata;
  logic              rq_taken;

  // Lowest set bit, found in two levels of sixteen to keep the encoder shallow.
  function automatic logic [3:0] first_of_16(input logic [15:0] vector);
    first_of_16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i]) begin
        first_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [SLOT_W-1:0] first_set(input logic [SLOTS-1:0] vector);
    logic [15:0] any;
    logic [3:0]  lower [16];
    logic [3:0]  upper;
    for (int g = 0; g < 16; g++) begin
      any[g] = vector[16*g +: 16] != '0;
      lower[g] = first_of_16(vector[16*g +: 16]);
    end
    upper = first_of_16(any);
    first_set = {upper, lower[upper]};
  endfunction

  // Slots are taken in issue order from the release head, so the oldest pending read is the first
  // pending slot at or above the head, and slots that wrapped past 255 come after those. The head mask is
  // registered to keep the compare off the pick path. It lags the head by one cycle, which only
  // keeps the slot just released, and that slot is never pending.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      from_head[s] <= SLOT_W'(s) >= head;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pending[s] = state[s] == ST_RPL_PENDING;
      pending_upper[s] = pending[s] && from_head[s];
    end
    pick_upper = first_set(pending_upper);
    pick_any = first_set(pending);
  end

  // Both picks are registered and the choice between them is made after the flops.
  assign req_slot = upper_q ? pick_upper_q : pick_any_q;

  assign cmd_write = acc_new_data;
  assign cmd_read = req_phase == REQ_PICK && !cmd_write;
  assign rq_taken = rq_valid && rq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_phase <= REQ_IDLE;
      rq_valid <= 1'b0;
    end else begin
      case (req_phase)
        REQ_IDLE: begin
          if (pending != '0) begin
            req_phase <= REQ_PICK;
          end
        end
        REQ_PICK: begin
          if (cmd_read) begin
            req_phase <= REQ_READ;
          end
        end
        REQ_READ: begin
          req_phase <= REQ_SEND;
          rq_valid <= 1'b1;
        end
        default: begin
          if (rq_ready) begin
            req_phase <= REQ_IDLE;
            rq_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (req_phase == REQ_IDLE) begin
      upper_q <= pending_upper != '0;
      pick_upper_q <= pick_upper;
      pick_any_q <= pick_any;
    end
    if (req_phase == REQ_READ) begin
      rq_cmd <= '0;
      rq_cmd[RPL_SLOT_LSB +: SLOT_W] <= req_slot;
      rq_cmd[RPL_GEN_BIT] <= gen_q[req_slot];
      rq_cmd[RPL_SECTOR_LSB +: 3] <= cmd_rdata[CMD_SECTOR_LSB +: 3];
      rq_cmd[RPL_CAUSE_BIT] <= corrected_q[req_slot];
      rq_cmd[RPL_ADDR_LSB +: ADDR_W] <= cmd_rdata[CMD_ADDR_LSB +: ADDR_W];
    end
  end

  // COMMAND MEMORY
  rrp_sram_256x64 u_cmd_mem (
    .clk   (clk),
    .ce    (cmd_write || cmd_read),
    .we    (cmd_write),
    .addr  (cmd_write ? acc_slot : req_slot),
    .wdata (acc_cmd),
    .rdata (cmd_rdata)
  );

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= ST_FREE;
      end
      gen_q <= '0;
      corrected_q <= '0;
      replayed_q <= '0;
      poisoned_q <= '0;
      head <= '0;
      alloc_group <= '0;
      occupied <= '0;
      slot_ok <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (acc_new_check && (SLOT_W - 3)'(s >> 3) == alloc_group && state[s] == ST_FREE) begin
          state[s] <= ST_RESERVED;
        end
        if (acc_new_data && acc_slot == SLOT_W'(s) && state[s] == ST_RESERVED) begin
          state[s] <= ST_ISSUED;
        end
        if (acc_rpl_data && acc_slot == SLOT_W'(s) && state[s] == ST_RPL_SENT && gen_q[s] == acc_gen) begin
          state[s] <= ST_RPL_ISSUED;
        end
        if (wb_valid[s % BANKS] && wb_index[s % BANKS] == SLOT_W'(s)) begin
          if (wb_ok[s % BANKS]) begin
            state[s] <= ST_READY;
            corrected_q[s] <= wb_corrected[s % BANKS];
            replayed_q[s] <= wb_state[s % BANKS] == ST_RPL_ISSUED;
            poisoned_q[s] <= 1'b0;
          end
          if (wb_first_fail[s % BANKS]) begin
            state[s] <= ST_RPL_PENDING;
            gen_q[s] <= !gen_q[s];
            corrected_q[s] <= wb_fail[s % BANKS] != FAIL_NONE;
          end
          if (wb_poison[s % BANKS]) begin
            state[s] <= ST_READY;
            corrected_q[s] <= 1'b0;
            replayed_q[s] <= 1'b1;
            poisoned_q[s] <= 1'b1;
          end
        end
        if (rq_taken && req_slot == SLOT_W'(s)) begin
          state[s] <= ST_RPL_SENT;
        end
        // The generation also flips at release, so a late copy of the last read
        // never matches the next read of the slot.
        if (release_go && head == SLOT_W'(s)) begin
          state[s] <= ST_FREE;
          gen_q[s] <= !gen_q[s];
        end
      end
      if (release_go) begin
        head <= head + SLOT_W'(1);
      end
      if (acc_new_check) begin
        alloc_group <= alloc_group + (SLOT_W - 3)'(1);
      end
      occupied <= occupied + (acc_new_check ? (SLOT_W + 1)'(GROUP) : '0) - (SLOT_W + 1)'(release_go);
      // A backed-up error log also holds new groups, because their tag pair writes take the
      // tag memory port that the log drains through.
      slot_ok <= occupied + (acc_new_check ? (SLOT_W + 1)'(GROUP) : '0) - (SLOT_W + 1)'(release_go)
                 <= (SLOT_W + 1)'(SLOTS - GROUP) && !log_backed_up;
    end
  end

  // ERROR LOG
  logic [BANKS-1:0]             rec_valid;
  logic [BANKS-1:0][2:0]        rec_event;
  logic [BANKS-1:0][SLOT_W-1:0] rec_slot;
  logic [BANKS-1:0]             rec_gen;
  logic [BANKS-1:0]             rec_replay;
  logic                         log_head_valid;
  logic [31:0]                  log_head_record;
  logic [LOG_PTR_W-1:0]         log_write_index;
  logic                         log_write_go;

  // Records are registered once before the log buffer to keep the write-back rule
  // out of the buffer's admission logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rec_valid[b] <= wb_stale[b] || wb_first_fail[b] || wb_poison[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rec_slot[b] <= wb_index[b];
      rec_gen[b] <= wb_meta[b][META_GEN_BIT];
      rec_replay[b] <= wb_meta[b][META_REPLAY_BIT];
      if (wb_stale[b]) begin
        rec_event[b] <= 3'd6;
      end else if (wb_poison[b]) begin
        rec_event[b] <= 3'd5;
      end else if (wb_fail[b] != FAIL_NONE) begin
        rec_event[b] <= {1'b0, wb_fail[b]};
      end else begin
        rec_event[b] <= 3'd4;
      end
    end
  end

  rrp_reorder_log u_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (log_enable),
    .rec_valid   (rec_valid),
    .rec_event   (rec_event),
    .rec_slot    (rec_slot),
    .rec_gen     (rec_gen),
    .rec_replay  (rec_replay),
    .write_go    (log_write_go),
    .head_valid  (log_head_valid),
    .head_record (log_head_record),
    .write_index (log_write_index),
    .count       (log_count),
    .urgent      (log_urgent),
    .backed_up   (log_backed_up)
  );

  // LOG READ REQUESTS
  // A request is taken on the rising edge of log_rd_valid, which stays high until done.
  logic                 log_rd_valid_q;
  logic                 log_rd_pending;
  logic [LOG_PTR_W-1:0] log_rd_addr;
  logic                 log_read_go;
  logic                 log_read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_rd_valid_q <= 1'b0;
      log_rd_pending <= 1'b0;
      log_read_wait <= 1'b0;
      log_rd_done <= 1'b0;
    end else begin
      log_rd_valid_q <= log_rd_valid;
      if (log_rd_valid && !log_rd_valid_q) begin
        log_rd_pending <= 1'b1;
      end else if (log_read_go) begin
        log_rd_pending <= 1'b0;
      end
      log_read_wait <= log_read_go;
      log_rd_done <= log_read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (log_rd_valid && !log_rd_valid_q) begin
      log_rd_addr <= log_rd_index;
    end
    if (log_read_wait) begin
      log_rd_data <= tag_rdata;
    end
  end

  // TAG MEMORY PORT
  // Priority: tag pair write, release read, log read, log write. While the log buffer is
  // urgent its write comes second, ahead of release reads and log reads.
  logic             tag_busy;
  logic             tag_ce;
  logic             tag_we;
  logic [7:0]       tag_addr;
  logic [31:0]      tag_wdata;

  assign tag_busy = pair_write || (release_go && tag_read);
  assign log_read_go = log_rd_pending && !tag_busy && !log_urgent;
  assign log_write_go = log_head_valid && !tag_busy && (!log_rd_pending || log_urgent);

  always_comb begin
    tag_ce = tag_busy || log_read_go || log_write_go;
    tag_we = pair_write || log_write_go;
    tag_addr = {1'b0, head[SLOT_W-1:1]};
    tag_wdata = log_head_record;
    if (pair_write) begin
      tag_addr = {1'b0, acc_slot[SLOT_W-1:1]};
      tag_wdata = {acc_cmd[CMD_TAG_LSB +: TAG_W], wc_tag};
    end else if (release_go && tag_read) begin
      tag_addr = {1'b0, head[SLOT_W-1:1]};
    end else if (log_read_go) begin
      tag_addr = {1'b1, log_rd_addr};
    end else if (log_write_go) begin
      tag_addr = {1'b1, log_write_index};
    end
  end

  rrp_sram_256x32 u_tag_mem (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // EVENTS
  // Several banks can raise one event in a cycle, so each event keeps a count and
  // pulses once per occurrence over the following cycles.
  logic [2:0] event_new [4];
  logic [4:0] event_total [4];
  logic [3:0] event_backlog [4];
  logic [3:0] event_pulse;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      event_new[e] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      event_new[0] = event_new[0] + 3'(wb_ok[b] && wb_corrected[b]);
      event_new[1] = event_new[1] + 3'(wb_first_fail[b] && wb_fail[b] == FAIL_NONE);
      event_new[2] = event_new[2] + 3'(wb_poison[b]);
      event_new[3] = event_new[3] + 3'(wb_stale[b]);
    end
    for (int e = 0; e < 4; e++) begin
      event_total[e] = 5'(event_backlog[e]) + 5'(event_new[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        event_backlog[e] <= '0;
      end
      event_pulse <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        event_pulse[e] <= event_total[e] != '0;
        if (event_total[e] == '0) begin
          event_backlog[e] <= '0;
        end else if (event_total[e] > 5'd15) begin
          event_backlog[e] <= 4'd15;
        end else begin
          event_backlog[e] <= 4'(event_total[e] - 5'd1);
        end
      end
    end
  end

  always_comb begin
    events = '0;
    events[EV_CORRECTED] = event_pulse[0];
    events[EV_UNCORRECTABLE] = event_pulse[1];
    events[EV_POISONED] = event_pulse[2];
    events[EV_STALE] = event_pulse[3];
  end

  // SCAN OUTPUTS
  // The two chains are stitched in the layout, which drives these ports.
  assign scan_out = '0;

endmodule
