// Core-domain front end of one channel: read credits, issue order and burst pairing.
module rrp_core_front
  import rrp_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dfi_rst_n,

  // READ ISSUE
  input  logic                    iss_valid,
  output logic                    iss_ready,
  output logic                    iss_slot_ok,
  input  logic [CMD_W-1:0]        iss_cmd,

  // FIFO
  input  logic [FIFO_PTR_W:0]     fifo_count,
  output logic                    fifo_pop,
  input  logic [FIFO_ENTRY_W-1:0] fifo_rdata,
  input  logic                    fifo_rvalid,

  // REORDER
  output logic                    acc_valid,
  output logic [1:0]              acc_kind,
  output logic [SLOT_W-1:0]       acc_slot,
  output logic                    acc_gen,
  output logic [CMD_W-1:0]        acc_cmd,
  input  logic [SLOT_W-1:0]       alloc_base,
  input  logic                    slot_ok,
  input  logic [SLOTS-1:0]        slot_gen,

  // SECTORS TO DISPATCH
  output logic                    sec_valid,
  input  logic                    sec_ready,
  output logic [SECTOR_W-1:0]     sec_data,
  output logic [CHECK_W-1:0]      sec_check,
  output logic [META_W-1:0]       sec_meta,

  output logic [EV_W-1:0]         events
);

  localparam int COUNT_W = FIFO_PTR_W + 1;
  localparam int GROUP_W = 6;
  localparam int SKID_DEPTH = 3;
  localparam int CREDITS = SKID_DEPTH + 1;

  typedef struct packed {
    logic [1:0]        kind;
    logic [SLOT_W-1:0] slot;
    logic              gen;
    logic [2:0]        sector;
    logic [GROUP_W-1:0] group;
    logic              discard;
  } read_t;

  typedef struct packed {
    logic  valid;
    logic  burst;     // a FIFO burst was popped for this stage
    logic  old;       // burst of a read accepted before the last core reset
    logic  unpaired;  // burst with no read outstanding
    read_t read;
  } stage_t;

  typedef struct packed {
    logic [SECTOR_W-1:0] data;
    logic [CHECK_W-1:0]  check;
    logic [META_W-1:0]   meta;
  } sector_t;

  assign iss_slot_ok = slot_ok;

  // ACCEPT
  logic               ready_q;
  logic               accept;
  logic               discard_mode;
  logic               take_valid;
  logic               take_new_check;
  logic               take_discard;
  logic [CMD_W-1:0]   take_cmd;

  // ready_q clears one edge after a reset asserts, so ready is gated by both resets too and the
  // first edge in reset takes no read.
  assign iss_ready = ready_q && rst_n && dfi_rst_n;
  assign accept = iss_valid && iss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_new_check <= 1'b0;
      take_discard <= 1'b0;
      discard_mode <= 1'b1;
    end else begin
      take_valid <= accept;
      take_new_check <= accept && iss_cmd[CMD_KIND_LSB +: 2] == KIND_NEW_CHECK;
      take_discard <= discard_mode && iss_cmd[CMD_KIND_LSB +: 2] != KIND_NEW_CHECK;
      if (accept && iss_cmd[CMD_KIND_LSB +: 2] == KIND_NEW_CHECK) begin
        discard_mode <= 1'b0;
      end
    end
  end

  // SLOT AND GENERATION
  logic [1:0]         take_kind;
  logic [SLOT_W-1:0]  take_slot;
  logic               take_gen;
  logic [SLOT_W-1:0]  group_base;
  logic [SLOT_W-1:0]  next_base;
  logic [SLOT_W-1:0]  data_slot;
  logic [GROUP_W-1:0] group_count;
  read_t              take_read;

  assign take_kind = take_cmd[CMD_KIND_LSB +: 2];

  // A new-data read right behind its check takes the base that the check is latching.
  assign next_base = take_new_check ? alloc_base : group_base;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      take_cmd <= iss_cmd;
      data_slot <= next_base + iss_cmd[CMD_SECTOR_LSB +: 3];
    end
  end

  always_comb begin
    case (take_kind)
      KIND_NEW_CHECK: take_slot = alloc_base;
      KIND_NEW_DATA:  take_slot = data_slot;
      default:        take_slot = take_cmd[CMD_SLOT_LSB +: SLOT_W];
    endcase
    take_gen = take_kind[1] ? take_cmd[CMD_GEN_BIT] : slot_gen[take_slot];
  end

  always_comb begin
    take_read.kind = take_kind;
    take_read.slot = take_slot;
    take_read.gen = take_gen;
    take_read.sector = take_cmd[CMD_SECTOR_LSB +: 3];
    take_read.group = (take_kind == KIND_NEW_CHECK) ? group_count + 1'b1 : group_count;
    take_read.discard = take_discard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      group_count <= '0;
    end else begin
      acc_valid <= take_valid && !take_discard;
      if (take_new_check) begin
        group_count <= group_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      acc_kind <= take_kind;
      acc_slot <= take_slot;
      acc_gen <= take_gen;
      acc_cmd <= take_cmd;
    end
    if (take_new_check) begin
      group_base <= alloc_base;
    end
  end

  // ISSUE-ORDER QUEUE
  read_t                 queue_mem [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] queue_head;
  logic [FIFO_PTR_W-1:0] queue_tail;
  logic [COUNT_W-1:0]    queue_count;
  logic                  head_written;

  logic                  entry_valid;
  read_t                 entry;

  // Entries are written from a register, so the generation select drives only two flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      entry <= take_read;
    end
    if (entry_valid) begin
      queue_mem[queue_tail] <= entry;
    end
  end

  // The two newest reservations are written one and two cycles after their accepts.
  assign head_written = queue_count > take_valid + entry_valid;

  // POP DECISION
  stage_t             stage1;
  stage_t             stage2;
  stage_t             stage3;
  logic [COUNT_W-1:0] outstanding;
  logic               old_left;
  logic               lost;
  logic [COUNT_W-1:0] fifo_avail;
  logic               burst_ready;
  logic               sec_transfer;
  logic [2:0]         out_count;
  logic [2:0]         credits_used;
  logic               room;
  logic               start_lost;
  logic               start_old;
  logic               start_unpaired;
  logic               start_read;
  logic               start_burst;
  logic               take_head;

  assign fifo_avail = fifo_count - fifo_pop;
  assign burst_ready = rst_n && dfi_rst_n && !lost && fifo_avail != '0;
  assign sec_transfer = sec_valid && sec_ready;
  assign credits_used = stage1.valid + stage2.valid + stage3.valid + out_count - sec_transfer;
  assign room = credits_used < CREDITS;

  assign start_lost = rst_n && room && lost && head_written;
  // Reads outstanding beyond the queue were accepted before the last core reset.
  assign old_left = outstanding != queue_count;
  assign start_old = room && burst_ready && old_left;
  assign start_unpaired = room && burst_ready && !old_left && outstanding == '0;
  assign start_read = room && burst_ready && !old_left && head_written;
  assign start_burst = start_old || start_unpaired || start_read;
  assign take_head = start_read || start_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_pop <= 1'b0;
      stage1 <= '0;
    end else begin
      fifo_pop <= start_burst;
      stage1.valid <= start_burst || start_lost;
      stage1.burst <= start_burst;
      stage1.old <= start_old;
      stage1.unpaired <= start_unpaired;
      stage1.read <= queue_mem[queue_head];
    end
  end

  // COUNTERS
  logic [COUNT_W-1:0] outstanding_next;
  logic [COUNT_W-1:0] queue_next;
  logic [COUNT_W-1:0] credit_bound;
  logic               lost_next;

  logic [COUNT_W-1:0] outstanding_kept;
  logic [COUNT_W-1:0] queue_kept;

  // iss_valid arrives late, so it only selects between precomputed counts.
  always_comb begin
    outstanding_kept = outstanding - (start_old || start_read);
    queue_kept = queue_count - take_head;
    outstanding_next = accept ? outstanding_kept + 1'b1 : outstanding_kept;
    queue_next = accept ? queue_kept + 1'b1 : queue_kept;
    // No read is accepted while lost is set, so this does not depend on iss_valid.
    lost_next = lost && queue_kept != '0;
    if (!dfi_rst_n) begin
      outstanding_next = '0;
      lost_next = 1'b1;
    end
    // Counts an accept whenever ready is high, so that ready never depends on iss_valid.
    credit_bound = outstanding_kept + ready_q;
  end

  // Outstanding reads survive a core reset and become old bursts to discard.
  always_ff @(posedge clk) begin
    outstanding <= outstanding_next;
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      lost <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      queue_count <= queue_next;
      if (take_head) begin
        queue_head <= queue_head + 1'b1;
      end
      if (entry_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      lost <= lost_next;
      ready_q <= dfi_rst_n && !lost_next && outstanding_kept == queue_kept && credit_bound < FIFO_DEPTH;
    end
  end

  // FIFO READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // PAIRING
  read_t                 pair_read;
  logic                  have_burst;
  logic                  ordinary;
  logic                  is_data;
  logic                  is_replay;
  logic                  burst_fail;
  logic                  group_valid;
  logic                  group_crc_ok;
  logic [GROUP_W-1:0]    group_id;
  logic [SECTOR_W-1:0]   group_data;
  logic                  replay_valid;
  logic                  replay_crc_ok;
  logic [SLOT_W-1:0]     replay_slot;
  logic                  replay_gen;
  logic [SECTOR_W-1:0]   replay_data;
  logic                  held_match;
  logic [CHECK_W-1:0]    held_check;
  logic [1:0]            fail;
  logic                  load_group;
  logic                  load_replay;
  logic                  use_replay;
  logic                  sector_push;
  sector_t               sector_new;

  assign pair_read = stage3.read;
  assign have_burst = stage3.valid && stage3.burst && fifo_rvalid;
  assign ordinary = stage3.valid && !stage3.old && !stage3.unpaired && !pair_read.discard;
  assign is_data = pair_read.kind[0];
  assign is_replay = pair_read.kind[1];
  assign burst_fail = have_burst && (fifo_rdata[ENTRY_FAIL_LSB] || fifo_rdata[ENTRY_FAIL_LSB+1]);

  always_comb begin
    if (is_replay) begin
      held_match = replay_valid && replay_crc_ok && replay_slot == pair_read.slot
                   && replay_gen == pair_read.gen;
      held_check = replay_data[CHECK_W*pair_read.sector +: CHECK_W];
    end else begin
      held_match = group_valid && group_crc_ok && group_id == pair_read.group;
      held_check = group_data[CHECK_W*pair_read.sector +: CHECK_W];
    end
    if (!have_burst) begin
      fail = FAIL_RESET;
    end else if (burst_fail) begin
      fail = FAIL_CRC;
    end else if (!held_match) begin
      fail = FAIL_CHECK;
    end else begin
      fail = FAIL_NONE;
    end
  end

  assign load_group = have_burst && ordinary && pair_read.kind == KIND_NEW_CHECK;
  assign load_replay = have_burst && ordinary && pair_read.kind == KIND_RPL_CHECK;
  assign use_replay = ordinary && pair_read.kind == KIND_RPL_DATA;
  assign sector_push = ordinary && is_data;

  always_comb begin
    sector_new.data = have_burst ? fifo_rdata[SECTOR_W-1:0] : '0;
    sector_new.check = (have_burst && held_match) ? held_check : '0;
    sector_new.meta = '0;
    sector_new.meta[META_CHANNEL_BIT] = CHANNEL[0];
    sector_new.meta[META_SLOT_LSB +: SLOT_W] = pair_read.slot;
    sector_new.meta[META_GEN_BIT] = pair_read.gen;
    sector_new.meta[META_REPLAY_BIT] = is_replay;
    sector_new.meta[META_FAIL_LSB +: 2] = fail;
  end

  // HELD CHECK BURSTS
  always_ff @(posedge clk) begin
    if (!rst_n || !dfi_rst_n) begin
      group_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (load_group) begin
        group_valid <= 1'b1;
      end
      if (load_replay) begin
        replay_valid <= 1'b1;
      end else if (use_replay) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      group_id <= pair_read.group;
      group_crc_ok <= !burst_fail;
      group_data <= fifo_rdata[SECTOR_W-1:0];
    end
    if (load_replay) begin
      replay_slot <= pair_read.slot;
      replay_gen <= pair_read.gen;
      replay_crc_ok <= !burst_fail;
      replay_data <= fifo_rdata[SECTOR_W-1:0];
    end
  end

  // EVENTS
  logic [2:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q[EV_CRC] <= burst_fail;
      event_q[EV_UNPAIRED] <= have_burst && stage3.unpaired;
      event_q[EV_DISCARD] <= have_burst && (stage3.old || (!stage3.unpaired && pair_read.discard));
    end
  end

  assign events = {{(EV_W-3){1'b0}}, event_q};

  // OUTPUT REGISTER AND SKID BUFFER
  // Credits cover the three pipeline stages, so the skid buffer never overflows.
  sector_t               skid_mem [SKID_DEPTH];
  logic [1:0]            skid_head;
  logic [1:0]            skid_tail;
  logic [1:0]            skid_count;
  logic                  sec_free;
  logic                  skid_in;
  logic                  skid_out;
  sector_t               sec_item;

  assign out_count = sec_valid + skid_count;
  assign sec_free = !sec_valid || sec_ready;
  assign skid_out = sec_free && skid_count != '0;
  assign skid_in = sector_push && !(sec_free && skid_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_valid <= 1'b0;
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (sec_free) begin
        sec_valid <= skid_count != '0 || sector_push;
      end
      if (skid_out) begin
        skid_head <= (skid_head == SKID_DEPTH - 1) ? '0 : skid_head + 1'b1;
      end
      if (skid_in) begin
        skid_tail <= (skid_tail == SKID_DEPTH - 1) ? '0 : skid_tail + 1'b1;
      end
      skid_count <= skid_count + skid_in - skid_out;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_in) begin
      skid_mem[skid_tail] <= sector_new;
    end
    if (skid_out) begin
      sec_item <= skid_mem[skid_head];
    end else if (sec_free && sector_push) begin
      sec_item <= sector_new;
    end
  end

  assign sec_data = sec_item.data;
  assign sec_check = sec_item.check;
  assign sec_meta = sec_item.meta;

  // INVARIANTS
  a_outstanding_limit: assert property (@(posedge clk) disable iff (dfi_rst_n !== 1'b1)
    outstanding <= FIFO_DEPTH);

  a_pop_needs_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || dfi_rst_n !== 1'b1)
    fifo_pop |-> fifo_count != '0);

  a_accept_needs_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_valid |-> $past(iss_valid && iss_ready));

  a_skid_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    skid_count <= SKID_DEPTH);

endmodule
