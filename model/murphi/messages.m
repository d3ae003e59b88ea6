const
  SLOTS: 4;
  GROUP: 2;                        -- sectors per group
  CREDITS: 2;                      -- reads outstanding at the PHY
  GROUP_IDS: 2;
  SERIALS: 4;                      -- scheduler group numbers, kept across a core reset
  SHARED_CHECK_REG: 0;             -- 1: replay check shares the group register
  REPLAY_NEEDS_SLOT: 0;            -- 1: replay reads need a free slot to be accepted
  RESET_CLEARS_COUNT: 0;           -- 1: outstanding count cleared by a core reset
  REISSUE_BEFORE_CHECK: 1;         -- 0: scheduler may issue a new check while it holds a reissue

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  sector_t: 0..GROUP-1;
  gid_t: 0..GROUP_IDS-1;
  serial_t: 0..SERIALS-1;
  gen_t: 0..1;
  credit_t: 0..CREDITS;
  owed_t: 0..2*CREDITS;
  owed_index_t: 0..2*CREDITS-1;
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

  reissue_t: record
    slot: slot_t;
    gen: gen_t;
    id: data_id_t;
  end;

  slot_rec_t: record
    state: state_t;
    gen: gen_t;
    poisoned: boolean;
    owner: data_id_t;              -- address of the read that holds the slot
    data: data_id_t;               -- address of the data written to the bank
    own_check: boolean;            -- decoded with its own group's check symbols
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
  sch_held: boolean;
  sch_held_rq: reissue_t;
  sch_pair: boolean;

  -- PHY RETURN PATH
  phy_owed: array [owed_index_t] of burst_t;
  phy_n: owed_t;

  -- CORE FRONT
  blk_q: array [owed_index_t] of read_t;
  blk_n: owed_t;
  blk_out: credit_t;
  discard_owed: credit_t;
  after_reset: boolean;
  gcount: gid_t;
  open_gid: gid_t;
  gbase: slot_t;
  grp_reg: check_reg_t;
  rpl_reg: check_reg_t;

  -- REORDER BUFFER
  slots: array [slot_t] of slot_rec_t;
  head: slot_t;
  tail: slot_t;
  occupied: count_t;
  rq: array [slot_t] of reissue_t;
  rq_n: count_t;

  -- DRAIN PHASE: NO NEW GROUPS AND NO RESETS
  draining: boolean;

  -- RETURN ORDER SEEN BY THE CONSUMER
  expect: array [slot_t] of data_id_t;
  expect_n: count_t;

-- HELPERS

function ready(k: kind_t): boolean;
begin
  if discard_owed > 0 | blk_out >= CREDITS then
    return false;
  end;
  if REPLAY_NEEDS_SLOT = 1 & (k = RPL_CHECK | k = RPL_DATA) & occupied >= SLOTS then
    return false;
  end;
  return true;
end;

function slot_ok(): boolean;
begin
  return SLOTS - occupied >= GROUP;
end;

procedure push_read(kind: kind_t; slot: slot_t; gen: gen_t; gid: gid_t; discard: boolean;
                    check: boolean; serial: serial_t; sector: sector_t);
begin
  undefine blk_q[blk_n];
  blk_q[blk_n].kind := kind;
  blk_q[blk_n].discard := discard;
  if !discard then
    if kind != NEW_CHECK then
      blk_q[blk_n].slot := slot;
      blk_q[blk_n].gen := gen;
    end;
    if kind = NEW_CHECK | kind = NEW_DATA then
      blk_q[blk_n].gid := gid;
    end;
  end;
  blk_n := blk_n + 1;
  blk_out := blk_out + 1;
  undefine phy_owed[phy_n];
  phy_owed[phy_n].check := check;
  phy_owed[phy_n].id.serial := serial;
  if !check then
    phy_owed[phy_n].id.sector := sector;
  end;
  phy_n := phy_n + 1;
end;

procedure pop_phy();
begin
  for i: owed_index_t do
    if i + 1 < phy_n then
      phy_owed[i] := phy_owed[i + 1];
    end;
  end;
  phy_n := phy_n - 1;
  undefine phy_owed[phy_n];
end;

procedure pop_read();
begin
  for i: owed_index_t do
    if i + 1 < blk_n then
      blk_q[i] := blk_q[i + 1];
    end;
  end;
  blk_n := blk_n - 1;
  undefine blk_q[blk_n];
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].poisoned := false;
  undefine slots[s].owner;
  undefine slots[s].data;
  undefine slots[s].own_check;
end;

procedure clear_register(var r: check_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure write_back(s: slot_t; gen: gen_t; replay: boolean; failure: boolean; b: burst_t; own: boolean);
var st: state_t;
begin
  st := slots[s].state;
  if !((st = ISSUED & !replay | st = RPL_ISSUED & replay) & gen = slots[s].gen) then
    error "return for a slot that does not expect it";
  end;
  if b.check | b.id.serial != slots[s].owner.serial | b.id.sector != slots[s].owner.sector then
    error "return written into a slot it does not belong to";
  end;
  if !failure then
    slots[s].state := READY;
    slots[s].data := b.id;
    slots[s].own_check := own;
  elsif st = ISSUED then
    slots[s].state := RPL_PENDING;
    slots[s].gen := 1 - slots[s].gen;
  else
    slots[s].state := READY;
    slots[s].poisoned := true;
    slots[s].data := b.id;
    slots[s].own_check := own;
  end;
end;

-- START

startstate "power-up"
begin
  sch_open := false;
  undefine sch_next;
  undefine sch_serial;
  sch_serial_next := 0;
  sch_held := false;
  undefine sch_held_rq;
  sch_pair := false;
  undefine phy_owed;
  phy_n := 0;
  undefine blk_q;
  blk_n := 0;
  blk_out := 0;
  discard_owed := 0;
  after_reset := true;
  gcount := 0;
  undefine open_gid;
  undefine gbase;
  clear_register(grp_reg);
  clear_register(rpl_reg);
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].gen := 0;
    clear_slot(s);
  end;
  head := 0;
  tail := 0;
  occupied := 0;
  undefine rq;
  rq_n := 0;
  undefine expect;
  expect_n := 0;
  draining := false;
end;

-- READ ISSUE

rule "issue new check"
  !draining & !sch_open & !sch_pair & (REISSUE_BEFORE_CHECK = 0 | !sch_held) & slot_ok() & ready(NEW_CHECK)
==>
var s: slot_t;
begin
  sch_open := true;
  sch_next := 0;
  sch_serial := sch_serial_next;
  sch_serial_next := (sch_serial_next + 1) % SERIALS;
  after_reset := false;
  for i: sector_t do
    s := (tail + i) % SLOTS;
    if slots[s].state != FREE then
      error "group reserves a slot that is not free";
    end;
    slots[s].state := RESERVED;
  end;
  gbase := tail;
  tail := (tail + GROUP) % SLOTS;
  occupied := occupied + GROUP;
  open_gid := gcount;
  push_read(NEW_CHECK, 0, 0, gcount, false, true, sch_serial, 0);
  gcount := (gcount + 1) % GROUP_IDS;
end;

rule "issue new data"
  sch_open & !sch_pair & ready(NEW_DATA)
==>
var s: slot_t;
    id: data_id_t;
begin
  id.serial := sch_serial;
  id.sector := sch_next;
  if after_reset then
    push_read(NEW_DATA, 0, 0, 0, true, false, id.serial, id.sector);
  else
    s := (gbase + sch_next) % SLOTS;
    if slots[s].state != RESERVED then
      error "new data read for a slot that is not reserved";
    end;
    slots[s].state := ISSUED;
    slots[s].owner := id;
    push_read(NEW_DATA, s, slots[s].gen, open_gid, false, false, id.serial, id.sector);
    expect[expect_n] := id;
    expect_n := expect_n + 1;
  end;
  if sch_next = GROUP - 1 then
    sch_open := false;
    undefine sch_next;
    undefine sch_serial;
  else
    sch_next := sch_next + 1;
  end;
end;

rule "issue replay check"
  sch_held & !sch_pair & ready(RPL_CHECK)
==>
begin
  if !after_reset then
    if slots[sch_held_rq.slot].state != RPL_SENT | slots[sch_held_rq.slot].gen != sch_held_rq.gen then
      error "replay check for a slot that is not waiting for it";
    end;
  end;
  push_read(RPL_CHECK, sch_held_rq.slot, sch_held_rq.gen, 0, after_reset, true, sch_held_rq.id.serial, 0);
  sch_pair := true;
end;

rule "issue replay data"
  sch_pair & ready(RPL_DATA)
==>
var s: slot_t;
begin
  s := sch_held_rq.slot;
  if !after_reset then
    if slots[s].state != RPL_SENT | slots[s].gen != sch_held_rq.gen then
      error "replay data for a slot that is not waiting for it";
    end;
    slots[s].state := RPL_ISSUED;
  end;
  push_read(RPL_DATA, s, sch_held_rq.gen, 0, after_reset, false, sch_held_rq.id.serial, sch_held_rq.id.sector);
  sch_pair := false;
  sch_held := false;
  undefine sch_held_rq;
end;

-- REISSUE

ruleset s: slot_t do
  rule "send reissue"
    slots[s].state = RPL_PENDING & rq_n < SLOTS
  ==>
  begin
    rq[rq_n].slot := s;
    rq[rq_n].gen := slots[s].gen;
    rq[rq_n].id := slots[s].owner;
    rq_n := rq_n + 1;
    slots[s].state := RPL_SENT;
  end;
end;

rule "scheduler takes reissue"
  !sch_held & rq_n > 0
==>
begin
  sch_held := true;
  sch_held_rq := rq[0];
  for i: slot_t do
    if i + 1 < rq_n then
      rq[i] := rq[i + 1];
    end;
  end;
  rq_n := rq_n - 1;
  undefine rq[rq_n];
end;

-- BURST RETURN AND WRITE-BACK

ruleset crc_ok: boolean; decode_ok: boolean do
  rule "burst returns"
    phy_n > 0
  ==>
  var b: burst_t;
      e: read_t;
      r: check_reg_t;
      fail: boolean;
      own: boolean;
  begin
    b := phy_owed[0];
    pop_phy();
    if discard_owed > 0 then
      discard_owed := discard_owed - 1;
      blk_out := blk_out - 1;
    elsif blk_n = 0 then
      error "burst with no read waiting for it";
    else
      e := blk_q[0];
      pop_read();
      blk_out := blk_out - 1;
      if e.discard then
        -- burst dropped after a core reset
      elsif e.kind = NEW_CHECK | (e.kind = RPL_CHECK & SHARED_CHECK_REG = 1) then
        if e.kind = NEW_CHECK then
          grp_reg.gid := e.gid;
        elsif !grp_reg.valid then
          grp_reg.gid := open_gid;
        end;
        grp_reg.valid := true;
        grp_reg.crc_ok := crc_ok;
        grp_reg.is_check := b.check;
        grp_reg.serial := b.id.serial;
      elsif e.kind = RPL_CHECK then
        rpl_reg.valid := true;
        rpl_reg.slot := e.slot;
        rpl_reg.gen := e.gen;
        rpl_reg.crc_ok := crc_ok;
        rpl_reg.is_check := b.check;
        rpl_reg.serial := b.id.serial;
      else
        if e.kind = NEW_DATA | SHARED_CHECK_REG = 1 then
          r := grp_reg;
          fail := !(r.valid & r.crc_ok & (e.kind = RPL_DATA | r.gid = e.gid));
        else
          r := rpl_reg;
          fail := !(r.valid & r.crc_ok & r.slot = e.slot & r.gen = e.gen);
          clear_register(rpl_reg);
        end;
        fail := fail | !crc_ok;
        own := !fail & r.is_check & !b.check & r.serial = b.id.serial;
        -- a wrong check word can decode as uncorrectable or be miscorrected
        write_back(e.slot, e.gen, e.kind = RPL_DATA, fail | !decode_ok, b, own);
      end;
    end;
  end;
end;

-- RELEASE

rule "release head"
  slots[head].state = READY
==>
begin
  if expect_n = 0 then
    error "release with no read waiting for it";
  end;
  if expect[0].serial != slots[head].owner.serial | expect[0].sector != slots[head].owner.sector then
    error "released out of issue order";
  end;
  if !slots[head].poisoned & !(slots[head].own_check
      & slots[head].data.serial = slots[head].owner.serial
      & slots[head].data.sector = slots[head].owner.sector) then
    error "released data is not its own read's";
  end;
  for i: slot_t do
    if i + 1 < expect_n then
      expect[i] := expect[i + 1];
    end;
  end;
  expect_n := expect_n - 1;
  undefine expect[expect_n];
  slots[head].state := FREE;
  slots[head].gen := 1 - slots[head].gen;
  clear_slot(head);
  head := (head + 1) % SLOTS;
  occupied := occupied - 1;
end;

-- CORE RESET

rule "core reset"
  !draining
==>
begin
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].gen := 0;
    clear_slot(s);
  end;
  head := 0;
  tail := 0;
  occupied := 0;
  gcount := 0;
  undefine open_gid;
  undefine gbase;
  undefine blk_q;
  blk_n := 0;
  if RESET_CLEARS_COUNT = 1 then
    blk_out := 0;
    discard_owed := 0;
  else
    discard_owed := blk_out;
  end;
  after_reset := true;
  clear_register(grp_reg);
  clear_register(rpl_reg);
  undefine rq;
  rq_n := 0;
  undefine expect;
  expect_n := 0;
end;

-- DRAIN

-- Every state has a copy in the drain phase, from which the liveness property
-- below must be reached without a core reset, because a reset always empties
-- the buffer and would otherwise hide a deadlock.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

-- PROPERTIES

invariant "a slot has at most one read in flight"
  forall s: slot_t do
    (forall i: owed_index_t do
       (i < blk_n & !blk_q[i].discard & (blk_q[i].kind = NEW_DATA | blk_q[i].kind = RPL_DATA)
        & blk_q[i].slot = s)
       ->
       (blk_q[i].gen = slots[s].gen
        & (blk_q[i].kind = NEW_DATA & slots[s].state = ISSUED
           | blk_q[i].kind = RPL_DATA & slots[s].state = RPL_ISSUED)
        & forall j: owed_index_t do
            (j < blk_n & j != i & !blk_q[j].discard
             & (blk_q[j].kind = NEW_DATA | blk_q[j].kind = RPL_DATA)) -> blk_q[j].slot != s
          end)
     end)
  end;

invariant "slot count matches the ring"
  occupied = (forall s: slot_t do slots[s].state = FREE end ? 0 :
              (tail = head ? SLOTS : (tail + SLOTS - head) % SLOTS));

liveness "queue drains"
  draining & phy_n = 0 & rq_n = 0 & !sch_held & !sch_pair & !sch_open
  & forall s: slot_t do slots[s].state = FREE end;
