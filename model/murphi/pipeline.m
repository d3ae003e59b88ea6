const
  SLOTS: 4;
  GROUP: 2;                        -- sectors per group
  CREDITS: 2;                      -- reads outstanding at the PHY
  GROUP_IDS: 2;
  SERIALS: 2;                      -- scheduler group numbers, kept across a core reset
  BANKS: 2;                        -- slot s is held in bank s mod BANKS
  LANES: 2;
  OUTBUF: 2;                       -- output buffer entries, bank reads in flight included
  DRAIN_BOUND: 8;                  -- drain cycles in a row without progress
  SHARED_CHECK_REG: 0;             -- 1: replay check shares the group register
  REPLAY_NEEDS_SLOT: 0;            -- 1: replay reads need a free slot to be accepted
  RESET_CLEARS_COUNT: 0;           -- 1: outstanding count cleared by a core reset
  REISSUE_BEFORE_CHECK: 1;         -- 0: scheduler may issue a new check while it holds a reissue
  CORE_RESETS: 1;                  -- 0: no core reset events

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  sector_t: 0..GROUP-1;
  gid_t: 0..GROUP_IDS-1;
  serial_t: 0..SERIALS-1;
  gen_t: 0..1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  credit_t: 0..CREDITS;
  owed_t: 0..2*CREDITS;
  owed_index_t: 0..2*CREDITS-1;
  out_t: 0..OUTBUF;
  out_index_t: 0..OUTBUF-1;
  kind_t: enum { NEW_CHECK, NEW_DATA, RPL_CHECK, RPL_DATA };
  state_t: enum { FREE, RESERVED, ISSUED, RPL_PENDING, RPL_SENT, RPL_ISSUED, READY };

  -- address of a read: scheduler group number and sector
  data_id_t: record
    serial: serial_t;
    sector: sector_t;
  end;

  read_t: record
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
    gid: gid_t;
    discard: boolean;
  end;

  burst_t: record
    check: boolean;
    id: data_id_t;
  end;

  fifo_entry_t: record
    burst: burst_t;
    crc_ok: boolean;
  end;

  reissue_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    id: data_id_t;
  end;

  sector_rec_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    replay: boolean;
    fail: boolean;                 -- link failure, passed through the lane
    failure: boolean;              -- link failure or uncorrectable
    burst: burst_t;                -- what the burst really was
    own: boolean;                  -- paired with its own group's check symbols
  end;

  lane_rec_t: record
    sector: sector_rec_t;
    timer: 0..2;
  end;

  acc_rec_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
    id: data_id_t;
  end;

  released_t: record
    owner: data_id_t;
    good: boolean;                 -- own data and own check symbols, or poisoned
  end;

  slot_rec_t: record
    state: state_t;
    gen: gen_t;
    owner: data_id_t;              -- address of the read that holds the slot
    good: boolean;                 -- bank holds own data and own check, or poisoned
  end;

  check_reg_t: record
    valid: boolean;
    gid: gid_t;
    slot: slot_t;
    gen: gen_t;
    crc_ok: boolean;
    is_check: boolean;             -- the held burst really is a check burst
    serial: serial_t;              -- group whose check symbols are held
  end;

var
  -- SCHEDULER
  sch_open: boolean;
  sch_next: sector_t;
  sch_serial: serial_t;
  sch_serial_next: serial_t;
  sch_held: reissue_t;
  sch_pair: boolean;

  -- PHY RETURN PATH AND FIFO, IN ISSUE ORDER
  phy: array [owed_index_t] of burst_t;
  phy_n: owed_t;

  -- CORE FRONT
  iss_ready: boolean;
  iss_ready_replay: boolean;
  q: array [owed_index_t] of read_t;
  q_n: owed_t;
  outstanding: credit_t;
  discard_owed: credit_t;
  after_reset: boolean;
  gcount: gid_t;
  open_gid: gid_t;
  gbase: slot_t;
  grp_reg: check_reg_t;
  rpl_reg: check_reg_t;
  sec: sector_rec_t;

  -- LANES AND WRITE-BACK
  lanes: array [lane_t] of lane_rec_t;
  wb: array [bank_t] of sector_rec_t;

  -- REORDER BUFFER
  acc: acc_rec_t;
  slots: array [slot_t] of slot_rec_t;
  head: slot_t;
  alloc_base: slot_t;
  occupied: count_t;
  slot_ok: boolean;
  rq: reissue_t;
  rd: released_t;
  rd_valid: boolean;
  ob: array [out_index_t] of released_t;
  ob_n: out_t;

  -- DRAIN PHASE: NO NEW GROUPS, NO RESETS, SCHEDULER AND RETURN PORT COOPERATE
  draining: boolean;
  drain_cycles: 0..DRAIN_BOUND;

  -- RETURN ORDER SEEN BY THE CONSUMER
  expect_valid: boolean;
  expect: data_id_t;

-- SCHEDULER CHOICES

function group_read_possible(): boolean;
begin
  if sch_pair | !iss_ready then
    return false;
  end;
  if sch_open then
    return true;
  end;
  return !draining & slot_ok & (REISSUE_BEFORE_CHECK = 0 | !sch_held.valid);
end;

function replay_read_possible(): boolean;
begin
  return (sch_pair | sch_held.valid) & iss_ready & (REPLAY_NEEDS_SLOT = 0 | iss_ready_replay);
end;

function lane_free(): boolean;
begin
  return exists l: lane_t do isundefined(lanes[l].timer) end;
end;

function wb_conflict(): boolean;
begin
  return !isundefined(lanes[0].timer) & !isundefined(lanes[1].timer)
         & lanes[0].timer = 0 & lanes[1].timer = 0
         & lanes[0].sector.slot % BANKS = lanes[1].sector.slot % BANKS;
end;

-- QUEUES

procedure clear_sector(var r: sector_rec_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_reissue(var r: reissue_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_register(var r: check_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s].owner;
  undefine slots[s].good;
end;

procedure pop_phy();
begin
  for i: owed_index_t do
    if i + 1 < phy_n then
      phy[i] := phy[i + 1];
    end;
  end;
  phy_n := phy_n - 1;
  undefine phy[phy_n];
end;

procedure pop_read();
begin
  for i: owed_index_t do
    if i + 1 < q_n then
      q[i] := q[i + 1];
    end;
  end;
  q_n := q_n - 1;
  undefine q[q_n];
end;

-- New-data reads are issued group by group and sector by sector, so the
-- consumer expects the next sector of the same group, then sector 0 of the
-- next group.
procedure consume(r: released_t);
begin
  if !expect_valid then
    error "return with no read waiting for it";
  end;
  if expect.serial != r.owner.serial | expect.sector != r.owner.sector then
    error "returned out of issue order";
  end;
  if !r.good then
    error "returned data is not its own read's";
  end;
  if expect.sector = GROUP - 1 then
    expect.sector := 0;
    expect.serial := (expect.serial + 1) % SERIALS;
  else
    expect.sector := expect.sector + 1;
  end;
end;

-- WRITE-BACK RULE

procedure write_back(r: sector_rec_t);
var s: slot_t;
    st: state_t;
begin
  s := r.slot;
  st := slots[s].state;
  if !((st = ISSUED & !r.replay | st = RPL_ISSUED & r.replay) & r.gen = slots[s].gen) then
    error "return for a slot that does not expect it";
  end;
  if r.burst.check | r.burst.id.serial != slots[s].owner.serial | r.burst.id.sector != slots[s].owner.sector then
    error "return written into a slot it does not belong to";
  end;
  if !r.failure then
    slots[s].state := READY;
    slots[s].good := r.own;
  elsif st = ISSUED then
    slots[s].state := RPL_PENDING;
    slots[s].gen := 1 - slots[s].gen;
  else
    slots[s].state := READY;
    slots[s].good := true;
  end;
end;

-- CORE FRONT PAIRING

procedure pair_burst(f: fifo_entry_t);
var e: read_t;
    r: check_reg_t;
    fail: boolean;
begin
  if discard_owed > 0 then
    discard_owed := discard_owed - 1;
    outstanding := outstanding - 1;
    return;
  end;
  if q_n = 0 then
    error "burst with no read waiting for it";
  end;
  e := q[0];
  pop_read();
  outstanding := outstanding - 1;
  if e.discard then
    return;
  end;
  if e.kind = NEW_CHECK | (e.kind = RPL_CHECK & SHARED_CHECK_REG = 1) then
    if e.kind = NEW_CHECK then
      grp_reg.gid := e.gid;
    elsif !grp_reg.valid then
      grp_reg.gid := open_gid;
    end;
    grp_reg.valid := true;
    grp_reg.crc_ok := f.crc_ok;
    grp_reg.is_check := f.burst.check;
    grp_reg.serial := f.burst.id.serial;
  elsif e.kind = RPL_CHECK then
    rpl_reg.valid := true;
    rpl_reg.slot := e.slot;
    rpl_reg.gen := e.gen;
    rpl_reg.crc_ok := f.crc_ok;
    rpl_reg.is_check := f.burst.check;
    rpl_reg.serial := f.burst.id.serial;
  else
    if e.kind = NEW_DATA | SHARED_CHECK_REG = 1 then
      r := grp_reg;
      fail := !(r.valid & r.crc_ok & (e.kind = RPL_DATA | r.gid = e.gid));
    else
      r := rpl_reg;
      fail := !(r.valid & r.crc_ok & r.slot = e.slot & r.gen = e.gen);
      clear_register(rpl_reg);
    end;
    fail := fail | !f.crc_ok;
    sec.valid := true;
    sec.slot := e.slot;
    sec.gen := e.gen;
    sec.replay := e.kind = RPL_DATA;
    sec.fail := fail;
    sec.burst := f.burst;
    sec.own := !fail & r.is_check & !f.burst.check & r.serial = f.burst.id.serial;
  end;
end;

-- START

procedure reset_core();
begin
  iss_ready := false;
  iss_ready_replay := false;
  undefine q;
  q_n := 0;
  if RESET_CLEARS_COUNT = 1 then
    outstanding := 0;
    discard_owed := 0;
  else
    discard_owed := outstanding;
  end;
  after_reset := true;
  gcount := 0;
  undefine open_gid;
  undefine gbase;
  clear_register(grp_reg);
  clear_register(rpl_reg);
  clear_sector(sec);
  for l: lane_t do
    undefine lanes[l];
  end;
  for b: bank_t do
    clear_sector(wb[b]);
  end;
  undefine acc;
  acc.valid := false;
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].gen := 0;
    clear_slot(s);
  end;
  head := 0;
  alloc_base := 0;
  occupied := 0;
  slot_ok := false;
  clear_reissue(rq);
  undefine rd;
  rd_valid := false;
  undefine ob;
  ob_n := 0;
  undefine expect;
  expect_valid := false;
end;

startstate "power-up"
begin
  sch_open := false;
  undefine sch_next;
  undefine sch_serial;
  sch_serial_next := 0;
  clear_reissue(sch_held);
  sch_pair := false;
  undefine phy;
  phy_n := 0;
  outstanding := 0;
  reset_core();
  draining := false;
  drain_cycles := 0;
end;

function drained(): boolean;
begin
  return phy_n = 0 & q_n = 0 & !sec.valid & !acc.valid
         & !rq.valid & !sch_held.valid & !sch_pair & !sch_open & !rd_valid & ob_n = 0
         & (forall l: lane_t do isundefined(lanes[l].timer) end)
         & (forall b: bank_t do !wb[b].valid end)
         & (forall s: slot_t do slots[s].state = FREE end);
end;

-- CORE CLOCK CYCLE

-- pick: 0 no read, 1 group read, 2 replay read
-- arrive: 0 no burst popped, 1 burst with good CRC, 2 burst with a failed CRC
-- wb_first: lane served first when both finished lanes target one bank
ruleset pick: 0..2; arrive: 0..2; decode_ok: boolean; wb_first: lane_t; ret_ready: boolean do
  rule "core cycle"
    (pick != 1 | group_read_possible())
    & (pick != 2 | replay_read_possible())
    & (pick != 0 | !(sch_open & group_read_possible()) & !(draining & replay_read_possible()))
    & (arrive = 0 | phy_n > 0 & !sec.valid | phy_n > 0 & lane_free())
    & (arrive != 0 | !draining | phy_n = 0 | sec.valid & !lane_free())
    & (decode_ok | sec.valid & lane_free() & !sec.fail)
    & (wb_first = 0 | wb_conflict())
    & (!ret_ready | ob_n > 0)
    & (ret_ready | !draining | ob_n = 0)
  ==>
  var release: boolean;
      old_wb: array [bank_t] of sector_rec_t;
      old_lanes: array [lane_t] of lane_rec_t;
      old_acc: acc_rec_t;
      old_rq: reissue_t;
      old_held: boolean;
      old_ready: boolean;
      old_sec_valid: boolean;
      dispatched: boolean;
      pend: boolean;
      s: slot_t;
      l: lane_t;
      e: fifo_entry_t;
      id: data_id_t;
  begin
    old_wb := wb;
    old_lanes := lanes;
    old_acc := acc;
    old_rq := rq;
    old_held := sch_held.valid;
    old_ready := iss_ready;
    old_sec_valid := sec.valid;

    -- RELEASE DECISION FROM REGISTERS
    release := slots[head].state = READY & !old_wb[head % BANKS].valid
               & ob_n + (rd_valid ? 1 : 0) < OUTBUF;

    -- OUTPUT BUFFER
    if ret_ready then
      consume(ob[0]);
      for i: out_index_t do
        if i + 1 < ob_n then
          ob[i] := ob[i + 1];
        end;
      end;
      ob_n := ob_n - 1;
      undefine ob[ob_n];
    end;
    if rd_valid then
      ob[ob_n] := rd;
      ob_n := ob_n + 1;
    end;
    undefine rd;
    rd_valid := false;
    if release then
      rd.owner := slots[head].owner;
      rd.good := slots[head].good;
      rd_valid := true;
      slots[head].state := FREE;
      slots[head].gen := 1 - slots[head].gen;
      clear_slot(head);
      head := (head + 1) % SLOTS;
      occupied := occupied - 1;
    end;

    -- WRITE-BACK INTO THE BANKS
    for b: bank_t do
      if old_wb[b].valid then
        write_back(old_wb[b]);
      end;
    end;

    -- ACCEPTED READS
    if old_acc.valid then
      switch old_acc.kind
      case NEW_CHECK:
        for i: sector_t do
          s := (alloc_base + i) % SLOTS;
          if slots[s].state != FREE then
            error "group reserves a slot that is not free";
          end;
          slots[s].state := RESERVED;
        end;
        alloc_base := (alloc_base + GROUP) % SLOTS;
        occupied := occupied + GROUP;
      case NEW_DATA:
        s := old_acc.slot;
        if slots[s].state != RESERVED then
          error "new data read for a slot that is not reserved";
        end;
        slots[s].state := ISSUED;
        slots[s].owner := old_acc.id;
      case RPL_CHECK:
        s := old_acc.slot;
        if slots[s].state != RPL_SENT | slots[s].gen != old_acc.gen then
          error "replay check for a slot that is not waiting for it";
        end;
      case RPL_DATA:
        s := old_acc.slot;
        if slots[s].state != RPL_SENT | slots[s].gen != old_acc.gen then
          error "replay data for a slot that is not waiting for it";
        end;
        slots[s].state := RPL_ISSUED;
      end;
    end;
    undefine acc;
    acc.valid := false;

    -- REISSUE PATH
    if old_rq.valid & !old_held then
      sch_held := old_rq;
      slots[old_rq.slot].state := RPL_SENT;
      clear_reissue(rq);
    end;
    if !old_rq.valid then
      pend := false;
      for i: slot_t do
        s := (head + i) % SLOTS;
        if !pend & slots[s].state = RPL_PENDING then
          pend := true;
          rq.valid := true;
          rq.slot := s;
          rq.gen := slots[s].gen;
          rq.id := slots[s].owner;
        end;
      end;
    end;

    -- LANES TO WRITE-BACK
    for b: bank_t do
      clear_sector(wb[b]);
    end;
    for i: lane_t do
      l := (wb_first + i) % LANES;
      if !isundefined(old_lanes[l].timer) then
        if old_lanes[l].timer = 0 then
          if !wb[old_lanes[l].sector.slot % BANKS].valid then
            wb[old_lanes[l].sector.slot % BANKS] := old_lanes[l].sector;
            undefine lanes[l];
          end;
        else
          lanes[l].timer := old_lanes[l].timer - 1;
        end;
      end;
    end;

    -- DISPATCH INTO A LANE
    dispatched := false;
    if old_sec_valid then
      for i: lane_t do
        if !dispatched & isundefined(old_lanes[i].timer) then
          dispatched := true;
          lanes[i].sector := sec;
          lanes[i].sector.failure := sec.fail | !decode_ok;
          lanes[i].timer := i = 0 ? 1 : 2;
        end;
      end;
      if dispatched then
        clear_sector(sec);
      end;
    end;

    -- FIFO POP AND PAIRING
    if arrive > 0 then
      e.burst := phy[0];
      e.crc_ok := arrive = 1;
      pop_phy();
      pair_burst(e);
    end;

    -- READ ISSUE
    if pick > 0 then
      undefine q[q_n];
      undefine phy[phy_n];
      if pick = 1 & !sch_open then
        if after_reset then
          expect_valid := true;
          expect.serial := sch_serial_next;
          expect.sector := 0;
        end;
        after_reset := false;
        gbase := alloc_base;
        open_gid := gcount;
        q[q_n].kind := NEW_CHECK;
        q[q_n].gid := gcount;
        q[q_n].discard := false;
        gcount := (gcount + 1) % GROUP_IDS;
        acc.valid := true;
        acc.kind := NEW_CHECK;
        sch_open := true;
        sch_next := 0;
        sch_serial := sch_serial_next;
        sch_serial_next := (sch_serial_next + 1) % SERIALS;
        phy[phy_n].check := true;
        phy[phy_n].id.serial := sch_serial;
      elsif pick = 1 then
        id.serial := sch_serial;
        id.sector := sch_next;
        q[q_n].kind := NEW_DATA;
        q[q_n].discard := after_reset;
        if !after_reset then
          s := (gbase + sch_next) % SLOTS;
          q[q_n].slot := s;
          q[q_n].gen := slots[s].gen;
          q[q_n].gid := open_gid;
          acc.valid := true;
          acc.kind := NEW_DATA;
          acc.slot := s;
          acc.id := id;
        end;
        phy[phy_n].check := false;
        phy[phy_n].id := id;
        if sch_next = GROUP - 1 then
          sch_open := false;
          undefine sch_next;
          undefine sch_serial;
        else
          sch_next := sch_next + 1;
        end;
      else
        q[q_n].kind := sch_pair ? RPL_DATA : RPL_CHECK;
        q[q_n].discard := after_reset;
        if !after_reset then
          q[q_n].slot := sch_held.slot;
          q[q_n].gen := sch_held.gen;
          acc.valid := true;
          acc.kind := q[q_n].kind;
          acc.slot := sch_held.slot;
          acc.gen := sch_held.gen;
        end;
        phy[phy_n].check := !sch_pair;
        phy[phy_n].id.serial := sch_held.id.serial;
        if sch_pair then
          phy[phy_n].id.sector := sch_held.id.sector;
          sch_pair := false;
          clear_reissue(sch_held);
        else
          sch_pair := true;
        end;
      end;
      q_n := q_n + 1;
      phy_n := phy_n + 1;
      outstanding := outstanding + 1;
    end;

    -- DRAIN PROGRESS
    -- Progress is a read issued, a burst popped, a sector moved or a slot released.
    -- Each of these can happen only finitely often once new groups stop, so a drain
    -- that keeps making progress ends.
    if draining then
      if drained() | pick > 0 | arrive > 0 | release | dispatched | ret_ready
         | (exists b: bank_t do old_wb[b].valid end)
         | (exists i: lane_t do !isundefined(old_lanes[i].timer) & isundefined(lanes[i].timer) end) then
        drain_cycles := 0;
      elsif drain_cycles = DRAIN_BOUND then
        error "cooperative drain made no progress within the bound";
      else
        drain_cycles := drain_cycles + 1;
      end;
    end;

    -- REGISTERED OUTPUTS
    slot_ok := SLOTS - occupied >= GROUP;
    iss_ready := outstanding < CREDITS & discard_owed = 0;
    iss_ready_replay := occupied < SLOTS;
  end;
end;

-- CORE RESET

rule "core reset"
  CORE_RESETS = 1 & !draining
==>
begin
  reset_core();
end;

-- DRAIN

-- Every state has a copy in the drain phase. There the scheduler issues every
-- read it can except new checks, a burst is popped whenever the core front can
-- take one and ret_ready is high, and no more than DRAIN_BOUND cycles in a row
-- may pass without progress. Resets are excluded because a reset always empties the buffer and
-- would hide a deadlock.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

-- PROPERTIES

function live_reads(s: slot_t): 0..2*CREDITS+LANES+BANKS+1;
var n: 0..2*CREDITS+LANES+BANKS+1;
begin
  n := 0;
  for i: owed_index_t do
    if i < q_n then
      if !q[i].discard & (q[i].kind = NEW_DATA | q[i].kind = RPL_DATA) & q[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if sec.valid then
    if sec.slot = s then
      n := n + 1;
    end;
  end;
  for l: lane_t do
    if !isundefined(lanes[l].timer) then
      if lanes[l].sector.slot = s then
        n := n + 1;
      end;
    end;
  end;
  for b: bank_t do
    if wb[b].valid then
      if wb[b].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "a slot has at most one read in flight"
  forall s: slot_t do live_reads(s) <= 1 end;

invariant "a read in flight finds its slot waiting for it"
  forall s: slot_t do
    live_reads(s) = 1 -> (slots[s].state = ISSUED | slots[s].state = RPL_ISSUED
                          | acc.valid & acc.kind != NEW_CHECK & acc.slot = s)
  end;
