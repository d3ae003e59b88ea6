Design plan
===========

``rrp`` is the read-return block of one 32-bit GDDR device. Two 16-bit channels at 16 Gb/s per
pin each deliver one 256-bit burst per ``dfi_clk`` cycle (1 GHz), with a CRC-8 per byte lane on
the error-detection pins. The block checks the CRC, crosses each channel into the core clock
(1.35 GHz), corrects every 32-byte sector with RS(36,32), has the scheduler reissue reads that
fail, and hands the sectors to the L2 crossbar in issue order per channel. The GPU carries
twelve copies, so the block is hardened in ASAP7 and handed to chip integration as GDS, LEF,
Liberty, netlist and constraints. It is hardened in two levels: the reorder buffer
``rrp_reorder`` is a partition placed twice, and the top ``rrp`` holds everything else. The ports, formats and registers
are specified in the interface specification. This note gives the structure, the protocol
rules the structure depends on, and the sizes and budgets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Clock
     - Job
   * - ``rrp_dfi_front``
     - 2
     - dfi
     - capture register, CRC-8 per lane, FIFO write register
   * - ``rrp_fifo``
     - 2
     - dfi, core
     - 64 x 290-bit two-clock FIFO in five 64x64 register files, gray pointers
   * - ``rrp_core_front``
     - 2
     - core
     - read-issue link, issue-order queue of 64 entries, pairing of bursts with reads, check
       registers, first-failure causes of the link
   * - ``rrp_dispatch``
     - 1
     - core
     - up to one sector per channel per cycle to a free lane
   * - ``rrp_decode_lane``
     - ``DECODE_LANES``
     - core
     - RS(36,32) decode, a sector every second cycle, 7 cycles
   * - ``rrp_writeback``
     - 1
     - core
     - one result queue per lane, write arbitration per bank
   * - ``rrp_reorder``
     - 2
     - core
     - slot state, data banks, tag memory and error log, command memory, release, one half of
       the return port
   * - ``rrp_replay``
     - 1
     - core
     - reissue requests of both channels
   * - ``rrp_regs``, ``rrp_apb_bridge``
     - 1
     - apb, core
     - registers and counters in the core domain, APB crossing
   * - ``rrp_occ``
     - 2
     - core or dfi, scan
     - on-chip clock controller at each fast clock root
   * - ``rrp_test_clock_mux``
     - 1
     - apb, scan
     - test clock selection for the APB domain

A FIFO entry holds the 256 data bits, the received and computed CRC of both lanes and one fail
flag per lane. The scheduler reads each group's check burst first. The core front end loads it
into the group register, tagged with the group number of its read, and attaches bytes ``4k`` to
``4k+3`` to the data burst of sector ``k``. A replay check burst loads a separate replay register,
tagged with its slot and generation, so a replay pair that lands inside another group leaves
that group's symbols alone. A data burst that finds no valid held check burst of its own group
or replay is a first failure and is not decoded. Either reset invalidates both registers.

SRAMs, clock gates, clock muxes and synchronizers are instantiated through the wrappers
``rrp_sram_*``, ``rrp_regfile_64x64``, ``rrp_clock_gate``, ``rrp_clock_mux``, ``rrp_sync``,
``rrp_sync_word`` and ``rrp_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Size (um)
     - Per channel
     - Total
   * - CDC FIFO, 64 x 290 of 320 bits
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 5
     - 10
   * - reorder data banks
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - 8
   * - tags and error log
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 2
   * - original read commands
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 2

The 22 macros cover 16,897 um2. Every macro has its pins on its left edge in M4, so it is
placed R0 (pins west) or MY (pins east), never rotated. Each has one Liberty view for every
corner (clock to output 218 ps, setup and hold 50 ps), so timing and power figures that rest on
them are estimates. The kit ships no usable simulation model for these macros, so the project
has its own in ``models/``, written from the LEF and Liberty pins.

A 1RW macro does one access per cycle. Per channel 0.66 data sectors arrive per core cycle.
Slot ``s`` lives in bank ``s mod 4``, row ``s div 4``, so each bank sees about 0.33 accesses per
cycle (a write and a read per sector). The tag memory holds the 16-bit tags of two slots per word,
written once both slots' data reads are accepted, which halves its write and read rates. An
even slot released before its partner's read is accepted takes its tag from the write-combining
register. Words 128 to 255 hold the channel's error log. The command memory is written at every
new data read and read only for reissues.

Records wait for the tag memory's port in a 32-entry buffer, up to four a cycle. An entry holds
the event, slot, generation and replay bit, and the sequence number is added as the record is
written, since it equals the record's index when no record is lost before the 128th. The log writes
in cycles that the tag pair writes and release reads leave free. With four records waiting its
write goes ahead of release reads and log reads, and with eight waiting ``slot_ok`` falls, so
that no new group adds tag pair writes. Records reach the buffer at most one per cycle on average,
since each comes from a sector that the core front passes on at most once per cycle, plus the few
that the write-back queues hold back. The reads lost to a dfi reset take the same path through the
core front. Once urgent the buffer drains one a cycle except in the tag pair writes still owed, at
most eight (the rest of the group in progress and one more group accepted as ``slot_ok`` falls). The
buffer can then hold at most about 23 records, so no record is lost before the 128th.

Slots, release and replay
-------------------------

Per channel there are 256 slots, each with a state (free, reserved, issued, replay pending,
replay sent, replay issued, ready), a generation bit and a status (corrected, replayed,
poisoned) in flip-flops.

- A new check read reserves the next eight slots in issue order. ``sch_issN_slot_ok`` is a
  registered flag that at least eight unreserved slots are free. The scheduler starts a group
  only while it is high.
- ``sch_issN_ready`` depends only on registered state: fewer than 64 reads accepted and not yet
  popped, and neither domain in reset or draining. It never depends on the command kind,
  because an input-to-output path would have only 58 ps at the scheduler's budgets. Replay
  reads need no slot, so a head slot waiting for its replay never blocks the replay, and the
  FIFO cannot overflow.
- A return is written only when its slot is issued or replay issued and the generations match.
  Any other return is dropped and counted.
- A first failure sets the slot to replay pending and flips its generation, and a reissue request
  is queued with the address from the command memory. A second failure releases the slot in
  order as poisoned, with the data as received.
- Release takes the head slot of a channel when it is ready, its generation matches, its bank is
  not written in this cycle and the output stage has room. The decision is one cycle, from
  flip-flops. Lane writes have priority over release reads on a bank.
- An output entry is held from the release decision to the handshake, three cycles, so each half
  has at least four entries, counting bank reads in flight, to release one sector per cycle.

Resets
------

Each reset pin is synchronized into every domain it clears, for its assertion as well as its
release, by two flip-flops that take the pin at their data input. Every flip-flop that a reset
clears, except the clock-select flip-flops, uses a synchronous reset, because ASAP7 has no scan
flip-flop with an asynchronous reset. Data registers that are loaded before use (the bridge's held
access and response among them) have no reset. Every reset value is a constant: no flip-flop takes
its reset value from a synchronizer output or from other state that has no reset, since that value
is unknown at power-up (the bridge's ``ack_toggle`` is cleared to 0, and takes the request level
once the reset is over). A reset therefore reaches a domain's logic and its ports only at clock edges.
This matters for the state that a reset keeps (the count of reads owed and the FIFO read pointer
at a core reset, the issue-order queue at a dfi reset) and for every port handshake, whose next
values are computed with the reset. An asynchronous assertion would let each of those flip-flops,
and the scheduler's own flip-flop on ``ready``, take the old or the new decision at the edge it
fell next to.

DFI bursts carry no tag, so a burst owed for a read accepted before a reset must never be paired
with a read accepted after it.

- A core reset forgets every read but keeps the count of reads accepted and not yet popped, and
  the FIFO read pointer, both of which only the dfi reset clears. The PHY still returns the bursts
  owed, so after the reset ``ready`` stays low until that many bursts have been popped and
  discarded. A core reset does not flush the FIFO, because the core learns of arrivals only
  through the synchronized write pointer, and a burst written just before a flush would stay
  counted as owed and hang the channel.
- The scheduler may still hold reissues accepted before a core reset and the rest of a group cut
  by it. Every read accepted after the reset and before the channel's first new check read is
  therefore queued as a discard, and its burst is dropped.
- A dfi reset also resets the PHY's read path, so no burst owed at the reset arrives later. It
  clears both sides of both FIFOs, and every read accepted and not yet popped becomes a first
  failure and is replayed, or poisoned if it was already a replay.
- An APB reset clears only the bridge. The registers are in the core domain, and an APB access
  to them waits while the core domain is in reset.
- The bridge's request word (``link``, ``req_toggle``) and acknowledge word (``link_ack``,
  ``ack_toggle``) each change two bits at once at a reset. Each crosses as one word through
  ``rrp_sync_word``, which passes a value only when two resolved samples agree, so the other side
  never acts on a mix of old and new bits. A word passes four edges of the receiving clock after
  the source changes (five after a metastable first sample). The APB side also takes a fall of
  ``link_ack`` as the core reset, since it can arrive before the synchronized core reset.

The minimum lengths in the interface specification cover the reset synchronizers (two stages),
one edge of every flip-flop of the domain, the two-stage pointer synchronizers that must settle
on the reset pointer values, and the handshakes of the APB bridge.

Latency and throughput
----------------------

.. list-table:: Error-free, uncontended burst
   :header-rows: 1

   * - Step
     - Cycles
     - Core cycles
   * - DFI capture, CRC check, FIFO write and gray pointer
     - 3 dfi
     - 4.1
   * - pointer synchronizer, with phase
     - 2 core + 1
     - 3
   * - FIFO read and its output register
     - 2
     - 2
   * - pairing, symbol attach, dispatch to a lane
     - 2
     - 2
   * - decode lane
     - 7
     - 7
   * - bank write, release decision, bank read to the output register
     - 3
     - 3
   * - total
     -
     - 21.1

The bound is 24 core cycles, measured from the ``dfi_clk`` edge that samples the burst to the
``core_clk`` edge that presents it on the return port. The margin of 2.9 cycles is kept because the
24-cycle bound and the one-cycle release decision keep deeper pipelining from hiding any path.

Both channels offer 2 bursts per ns, which is 1.48 bursts per core cycle, or 1.32 data sectors
per core cycle after the check bursts. A lane accepts a sector every second cycle, so four lanes
take 2.0 sectors per core cycle. Replays use DFI bursts, so they stay inside the 1.48. Two lane
results in one cycle can target one bank of one channel, so every lane has a result queue with
per-bank write arbitration, and the dispatcher uses a lane only when its queue has room. With four
lanes, channel 0 takes the lowest free lane and channel 1 the highest, and at most two lanes are
busy, so channel 0 uses lanes 0 and 1 and channel 1 lanes 2 and 3 (``make lane_proof``). Each bank's
arbiter therefore hears only its own channel's two lanes.
``DECODE_LANES`` may be 2 to 5. Two lanes (1.0 sector per cycle) would not carry the offered
1.32, so three is the smallest count that meets the rate, and four leaves room for replays and
bank conflicts.

Size
----

The requirements put the block at about 85,000 cells, with four decode lanes of about 14,000
cells each, and our first unit estimate came to about 88,000. The rate needs four lanes (see
above), and synthesis of the current RTL (commit cbebad3) at four lanes gives 146,652 cells,
of which 22 are the macros and 32,706 are flip-flops. This is the netlist that routed runs 7 to
12 start from. The planned size is therefore 147,000 cells at ``DECODE_LANES`` = 4, against the
requirements' 85,000. Nothing was added to reach it and nothing is left out of it.

The measured counts come from one synthesis run of the whole block in which the unit borders
are kept for grouping only (run record *Lane count and cell count*, section Cells per unit at
RTL cbebad3). Logic is optimized across the borders as in the flat run, each cell is then
assigned to the unit it came from, and the count of every cell type equals that of the flat
netlist. Cells that the grouping gives to no unit are listed on their own row.

.. list-table:: Cells per unit at four lanes, RTL cbebad3
   :header-rows: 1

   * - Unit
     - Copies
     - First estimate
     - Measured
     - Measured per copy
   * - ``rrp_dfi_front``
     - 2
     - 3,000 (FIFO included)
     - 3,616
     - 1,806 and 1,810
   * - ``rrp_fifo``
     - 2
     - in the DFI front
     - 2,076
     - 1,038, five macros included
   * - ``rrp_core_front``
     - 2
     - 7,000
     - 22,884
     - 11,369 and 11,515
   * - ``rrp_dispatch``
     - 1
     - 2,000
     - 2,671
     - 2,671
   * - ``rrp_decode_lane``
     - 4
     - 56,000
     - 29,642
     - 7,345 to 7,526
   * - ``rrp_writeback``
     - 1
     - none
     - 26,869
     - 26,869
   * - ``rrp_reorder``
     - 2
     - 16,000
     - 51,000
     - 25,393 and 25,607, six macros included
   * - ``rrp_replay``
     - 1
     - 1,600 (two copies planned)
     - 867
     - 867
   * - ``rrp_regs``, ``rrp_apb_bridge``
     - 1
     - 2,500
     - 3,811
     - 3,501 and 310
   * - ``rrp_occ``
     - 2
     - 200
     - 110
     - 54 and 56
   * - ``rrp_test_clock_mux``
     - 1
     - 20
     - 27
     - 27
   * - ``rrp_reset_sync``
     - 5
     - none
     - 15
     - 3
   * - between units
     -
     - none
     - 3,064
     -
   * - total
     -
     - 88,320 (requirements: 85,000)
     - 146,652
     -

One cause runs through every unit. Every flip-flop that the flow may use (``DFFHQN`` and
``DFFASRHQN``) has an inverted output, and synthesis keeps every register at its RTL polarity, so
most flip-flops carry an inverter. The block holds 35,369 ``INVx1`` cells, about a quarter of its
count.

- Reorder buffers (about 25,500 each against 8,000). The slot table is in flip-flops, 256 slots
  of state, generation and three status bits (1,792 flip-flops), and each slot has its own
  next-state logic fed by the four bank write rules, the reservation, the accepted replay reads,
  the release and the reissue pick, which searches the 256 pending bits twice (from the head and
  from slot 0). The return buffer half holds four 275-bit entries in flip-flops (about 4,200 cells),
  the error-log buffer takes about 1,600, and the memory wrappers about 1,260, mostly an inverter
  on every write data bit of the banks. Each buffer has 3,739 flip-flops. The 32-entry log
  buffer, which holds 13 bits a record, takes the partition's synthesized netlist from 25,038 to
  26,761 cells and about 3,890 flip-flops.
- Write-back (26,869, no line in the first estimate). The result queues are there because two
  lane results in one cycle can target one bank (Latency and throughput). Each lane's queue holds
  five 256-bit results (5,120 flip-flops at four lanes), the eight bank write registers hold
  2,048 more, and the five-way read of every queue head and the four-way lane select of every
  bank are multiplexers 256 bits wide. It has 7,672 flip-flops. The lane count record gives
  33,491 for the RTL of commit 8c2751f, with six queue entries.
- Core front ends (about 11,400 each against 3,500). The issue-order queue of 64 entries of 21
  bits is in flip-flops with a 64-way read, the group and replay check registers each hold a
  whole 256-bit check burst, and the three-entry skid buffer ahead of the dispatcher holds a
  sector with its check symbols and metadata per entry. Each front has 3,381 flip-flops.
- DFI fronts and FIFOs (about 2,850 per channel against 1,500). The capture and CRC stages are
  two 256-bit registers (853 flip-flops) around the two CRC-8 computations over 128 bits each,
  and the FIFO logic and pointer synchronizers add about 1,000 cells.
- Dispatcher (2,671 against 2,000). The input registers of the four lanes hold a sector each
  (1,209 flip-flops).
- Registers and APB bridge (3,811 against 2,500). The sixteen saturating 32-bit event counters
  are 512 flip-flops with their incrementers.
- Decode lanes (7,345 to 7,526 each against 14,000) are well under their estimate. The lane holds
  1,548 flip-flops, most of them the sector carried along its stages, and its Galois-field logic
  came out smaller than planned. The lanes also lost two delay stages after the lane count run.
- Between units (3,064). These are cells on nets between units that the grouping assigns to no
  unit, 1,923 of them inverters.

Levels
------

The flat block synthesizes to 146,652 cells at four lanes. Sign-off's rtl check on it took
39 minutes and 30.4 GB alone, and a whole run was killed at 42 GB on this 47 GB machine (run
record *Sign-off of run 11*). Sign-off fits about 110,000 synthesized cells in one level, so the
block is hardened in two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module and instances
     - Contents
     - Synthesized cells
     - Macros
   * - ``rrp_reorder``
     - ``g_channel[0].u_reorder`` (R0, north-west), ``g_channel[1].u_reorder`` (MY, north-east)
     - slot table, four data banks, tag and command memories, release, one half of the return
       port's output buffer, error-log buffer
     - 24,965 a copy
     - 6 a copy
   * - ``rrp``
     - ``rrp``
     - DFI fronts, FIFOs, core fronts, dispatcher, four lanes, write-back, replay, registers,
       clock controllers, reset synchronizers, and the two partitions
     - 96,687, the partitions aside
     - 10 FIFO memories, 2 partitions

The reorder is the largest unit, is the same for both channels and holds 12 of the 22 macros. Its
RTL takes no parameter, so one hardened block serves both channels, and the top adds the channel
bit to its reissue request. Its scan ports stand in its RTL with the outputs tied low, so that its
RTL, abstract and timing view agree. Each level is signed off by its own whole run, the
partition first.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 142.128 x 114.48 um (16,271 um2), a multiple of 0.432 um wide (sites and M5
tracks) and of 2.16 um high (rows and M4 tracks), with 7,278 um2 of memories and 3,119 um2 of
synthesized cells, 64% at the floorplan. The 32-entry log buffer adds 232 um2 of synthesized cells,
so the outline, kept for the top's floorplan, holds the netlist of the mended RTL at 69.15% at the
floorplan stage after the scan swap and taps (run record *Resets and error log*). Inside it the
banks stand in two columns of two, flush
with the north edge, the west column mirrored so that both pin edges face a 44 um channel. Each
bank brings 770 pins to that edge, so the channel width is set by routing. At 30 um the global
route overflowed by up to 244% at the channel's mouth, and at 40 um the router left 20,982 shorts,
while 44 um routed (run record *Partition floorplan*). The command and tag memories abut the back
of the east column, pins facing a 14 um inner channel along the inner edge, and a strip of 17.7 um
runs under the banks for the bank write inputs.

Pins go on the edge that faces the top-level unit they serve, in that unit's bit order, one pin
to an M5 or M4 track at most.

- South edge: the core front's ports (accepted reads, slot base, ``slot_ok``, slot generations)
  on the outer stretch, the 1,024 bank data pins centred under the bank channel, and the bank
  write slot and status bits east of them.
- North edge: return data, tag and status, which the top's ``ret_`` pins meet straight above.
- Inner edge: clock, ``ret_ready``, ``half_valid``, reset, reissue, log and scan ports, the clock
  pin nearest the top's clock controller.

The mirrored copy keeps its pins on the M5 tracks only if its origin is half a pitch (0.024 um)
off the track grid, which the top's floorplan script sets.

Port budgets
~~~~~~~~~~~~

The partition's port budgets count from the mean clock arrival at its registers at every corner,
through sign-off's reference-pin helper, never from its clock pin. Counted from the pin, an
output with 300 ps inside and 380 ps outside would see the partition's own insertion as extra
delay and could not pass alone. Each budget comes from the flat layout's paths across the
partition's edge (run 11, func at SS): the outside gets its flat delay and a share of the slack,
and the two sides with uncertainty sum to the period at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Budget
     - Flat path (run 11)
   * - ``wb_valid``, ``wb_slot``, ``wb_meta``, ``wb_corrected``, ``wb_uncorrectable``
     - bank write registers under the south edge: clock to output and a short route
     - input 120 ps
     - ``u_writeback.wb_slot`` to the event backlog, +11.5 ps, with the slot lookup inside
   * - ``wb_data``
     - the same registers
     - input 180 ps
     - straight to the bank pins, setup 50 ps
   * - ``acc_*``, ``rst_n``, ``rq_ready``, ``log_*`` inputs
     - core front, reset synchronizer, replay unit and registers, each a register and a long route
     - input 250 ps
     - met with margin
   * - ``ret_ready``
     - 400 ps at the top's pin and its port buffer
     - input 440 ps
     - ``ret_ready`` to the output buffer's enables, +10.5 ps
   * - ``half_data``, ``half_tag``, ``half_status``, ``half_valid``
     - 400 ps at the top's pins, met straight above or through one gate
     - output 440 ps
     - output buffer to ``ret_data``, +66.7 ps
   * - slot generations, slot base, ``slot_ok``, reissue request, log and event outputs
     - selected among by the core fronts, the replay unit and the registers before their registers
     - output 360 ps
     - met with margin
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - the top's scan pins, 3 ns on ``scan_clk``
     - 3.1 ns in shift
     - shift only

Minimum delays are 0. The partition keeps a hold margin of 10 ps against the top's 5 ps, because
hold inside a block reads 4 to 6 ps worse in flat timing than alone. The project's flat timing of
both levels together is the final judge of every boundary path.

Three outputs need more time than these budgets leave for the top, because the partition is placed
twice and one copy is mirrored. Channel 1's ``slot_ok`` leaves at x = 318 um and crosses the die to the
west-edge ``sch_iss1_slot_ok`` pin, 206 ps of top wire, buffers and the reset gate, and ``half_valid``
and ``alloc_base`` feed a gate and a far register at the top. The partition's routed repair is asked
for ``slot_ok`` by 540 ps before the next edge, ``half_valid`` by 500 ps and ``alloc_base`` by 400 ps
(``constraints/rrp_reorder/repair_outputs.tcl``). Sign-off keeps the budgets of the table, so the
partition is judged as before, and the top gets the time. Synthesis, placement and the tree of the
partition do not read these budgets (run record *Partition outputs*).

Views
~~~~~

The partition's timing views are written per corner, each in a session with only that corner
loaded, from constraints without driving cells (the model would count the driver into every arc)
and with ``scan_en`` free, so that one view holds the functional arcs for func and capture and the
scan arcs for shift. They carry no derate of their own, because the top's constraints derate the
partition's arcs as they do every cell's.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - ``core_clk``
     - partition clock generator, north pin
     - 740.7 ps
     - 22.2 ps
   * - ``dfi_clk``
     - forwarded by the PHY, south pin beside the keep-out
     - 1000 ps
     - 30 ps
   * - ``apb_clk``
     - east pin
     - 5000 ps
     - 150 ps
   * - ``scan_clk``
     - test pin, east
     - 10000 ps
     - 300 ps

Hold uncertainty is 8 ps for every clock. Each fast domain has an ``rrp_occ`` beside its clock
pin. In func it passes the functional clock, in shift it passes ``scan_clk``, and in capture it
waits for the fall of ``scan_en``, synchronized into the fast clock, passes exactly two pulses of
the functional clock and then blocks until ``scan_en`` rises again. Every switch between sources
is glitch-free. The clock-select flip-flops have an asynchronous reset from the domain's raw
reset pin that forces the functional clock while ``test_mode`` is low, because a select
flip-flop clocked by an idle ``scan_clk`` could otherwise power up blocking the functional clock
with no edge to clear it. The APB domain is clocked by ``scan_clk`` in shift and capture through
``rrp_test_clock_mux``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - func
     - 0
     - 0
     - every domain at speed, crossings bounded by ``set_max_delay -ignore_clock_latency`` of at
       most 0.74 ns with ``set_false_path -hold``
   * - shift
     - 1
     - 1
     - every domain on ``scan_clk`` at 10 ns
   * - capture
     - 1
     - 0
     - core and dfi at speed through the controllers, the APB domain on ``scan_clk``; crossings
       are not timed at speed, each exception with its reason

Clock reference per interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler and the crossbar run on the partition's core clock. Their budgets (330 ps and
400 ps) count from the mean arrival of ``core_clk`` at our port registers, which assumes that
chip integration gives the scheduler's and the crossbar's clocks the same latency as our
registers' mean at each corner. Without that latency the return port would leave 740.7 - 22.2 -
400 = 318.5 ps for clock insertion, clock to output and the output buffer, less than the planned
insertion alone. The integration notes hand this figure over with the Liberty views.

``dfi_clk`` is forwarded by the PHY with the data, and the data may change 0 ps after the clock
edge at the pin. DFI input budgets are therefore referenced to the ``dfi_clk`` pin, with no
latency credit, so hold on the 546 DFI inputs is met with delay cells in the layout.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

Skew must stay within 60 ps and insertion delay within 380 ps from the pin, controller included,
for ``core_clk`` and ``dfi_clk``, over every flip-flop and macro clock pin of the domain at every
corner. RVT clock cells cannot meet 380 ps over the 300 um from the ``core_clk`` pin to the far
corner at the slow corner, so the tree uses LVT or SLVT buffers, each controller puts at most two
cells in the clock path, and trunks run on M6 and M7. At the slow corner with OCV the budget is
80 ps for the controller, 110 ps for the trunk and 170 ps for the tree below it, 360 ps in all.
SRAM clock pins are taken off the tree builder's macro tree and balanced with the registers.

Floorplan
---------

The die is a landscape rectangle of about 1.6:1 at 62% starting utilization. The floorplan check
reads that figure after the scan swap and before any buffering: the cells, taps and memories of the
top at its floorplan stage, and each partition by its own cells, taps and memories at its floorplan
stage, over the core. The second outline (341.496 x 212.220 um) was sized from a placed figure that
held the placement's buffering, so on the check's own rule it read 56.8% (40,507 um2 of content on
run G, run record *Top in the 62% outline*). The third outline is derived from that figure:
40,507 / 0.62 = 65,300 um2 of core at 1.6:1, on the site and row grid.

.. list-table:: Third outline
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 325.458 x 204.120 um (66,432 um2, within the 67,500 um2 limit)
   * - core
     - 323.298 x 201.960 um (5,987 sites by 748 rows, 65,293 um2), 1.60:1
   * - starting utilization by the floorplan check
     - 62.02% before the write-back change (the first trial's floorplan), 61.33% after it (run
       T10), 62.11% with the 32-entry log buffer (run T14), 62.09% with the bridge's reset value (run
       T17); the check allows 61 to 63%
   * - north strip
     - 14 rows (3.78 um) between the core's north edge and the partitions
   * - opening between the partitions
     - 41.592 um
   * - band under the partitions
     - 83.7 um (partition bottom at y = 84.78 um)

- North strip: the 14 rows above the partitions hold one port buffer for each ``ret_`` output (550),
  under its pin, which stands on the track of the partition pin that drives it. The strip is as tall
  as it is so that both rails of the last M6 and M8 straps land on it (section Power), and its lowest
  row stays empty, since the rail on the partitions' edge gets no vias up to the grid. The tap cell
  rule cuts rows within 2 um of a macro, so the strip's rows are laid again after the taps and get
  taps of their own at the same spacing.
- North-west and north-east: the two partitions under the strip, channel 0 (R0) flush with the west
  edge and channel 1 (MY) flush with the east edge. The top keeps M4 and M6 clear for 0.3 um under
  each south edge for the pins' access vias, and a soft blockage of 16 x 12 um under each inner
  corner keeps cells out where the write-back's wires turn.
- Opening, north part (22 um): the ``core_clk`` pin and its controller, the core reset
  synchronizers, the registers and the APB bridge, beside the partitions' clock pins. On run T17 the
  region holds 64.9% cells against the 65% that the floorplan check allows (64.6% on T14, 65.0% on
  T12). A 24 um
  region (run T13) held 59.3%, but that placement left ``sch_iss1_slot_ok`` 17.5 ps short in flat
  timing, so the 22 um region stands.
- West edge under channel 0's bank write band: the replay unit in a region 24 um wide and 18 um
  tall, with the ``sch_rpl_`` pins beside it, so that the reissue port stage stands at its pins.
- Bank write band (12 um) under each partition: that channel's bank write registers and their
  arbitration state.
- Below the bank write bands: the lanes' result queues, the four lanes and the dispatcher between
  the two core fronts, placed by the placer from the data flow.
- South band: the ten FIFO memories in two groups centred on the first VSS bump row (y = 39.56 um),
  with the core fronts, the DFI capture and CRC logic and the FIFO control around them. Channel 1's
  group ends 16 um short of the keep-out, where ``dfi_clk`` enters. Channel 0's group starts 14 um
  from the core's west edge, 8.8 um east of where the 270.4 um reach from the ``dfi_clk`` pin would
  put it, because rows narrower than 14 um beside a macro get no taps.
- Keep-out: the 35 x 35 um south-east corner, with a hard placement blockage and routing blockages
  on M1 to M4.

Only the bank write bands, the opening's north part and the west-edge region are regions, and
only during the first global placement. Registers are matched by their RTL path, and each logic
cell of the flat netlist joins the region of most of its neighbours. The regions are removed
before any buffering. Finer regions for the lanes, their queues and the dispatcher overflowed the
router in the centre on the second outline (run record *Top in the 62% outline*).

The two ``sch_issN_slot_ok`` outputs leave through an AND gate with the synchronized core reset. The
gate's ``slot_ok`` input has the least time of any partition output at the top, its reset input over
100 ps to spare, so each gate is held at the core's west edge beside its pin through the first global
placement, and legalized there (run record *Resets and error log*, run T17).

Power
-----

Signal routing uses M1 to M7 at both levels, and power M8 and M9. Power is fed at a stand-in bump
array, VDD and VSS each on a 50 um grid under 16 um pads, VSS offset by half a pitch in both
directions, which the top's sign-off run takes as its power sources (``signoff/power_sources.toml``,
written by ``make power_sources``). The columns of both rails interleave at 25 um, as many as the die
holds with VSS on both outer ones, and the array is centred on the die. On the third outline that is
thirteen columns, VSS at x = 12.73 + 50i um (seven) and VDD at x = 37.73 + 50i um (six), with four
rows a rail, VDD at y = 14.56 + 50j um and VSS 25 um higher. Six centred columns a rail would have
left the south-west corner 64 um from a VSS bump, farther than on the flat run 11, which dropped
2.58% there. Static drop is judged with 4 mW per 64x256, 2 mW per 256x32 or 256x64 and 1.5 mW per
64x64 memory.

The drops of the two levels add along the path from a bump into a partition, so the 2% per rail is
shared on that path: at most 0.8% inside a partition, from its supply pins, and at most 1.2% at the
top at each partition's supply pins, which ``make partition_pin_drop`` reads from the top's drop map.
The top's own cells have no level beneath them and take the whole 2%. Each partition draws its own
whole run's power (56.3 mW) at its pins in the top's analysis.

- Partition: rails on M1 and M2, a mesh on M5 and M6, M5 straps over the memories, and M7 straps that
  are its supply pins.
- Top: rails and an M5 to M7 mesh over its own cells (M5 0.12 um and M6 0.544 um every 5.4 um, M7
  0.544 um every 2.7 um), M5 straps every 1.08 um over each FIFO memory, and M8 and M9 straps of 2 um
  every 6 um over the whole die, joined to the partitions' M7 pins by vias. The last pair of M6 and
  of M8 straps is laid 0.2 um inside the core's north edge, so that both rails of each land on the
  north strip.

The estimate of the third outline's floorplan (``make drop_estimate``, run record *Third outline*)
gives 1.24% VDD and 1.33% VSS at the FIFO memories, 1.02% at the worst cells, and 0.58% at the
partitions' supply pins, against 2.0% and 1.2%.

Test
----

Every flip-flop but the synchronizers' and the clock controllers' and clock muxes' flip-flops is
a scan flip-flop. Those run on the raw fast clocks and select the clock, so scanning them would
break shift and the pulse count. The controller's pulse counter is held clear while ``scan_en``
is high. There are 16 chains, each inside one clock domain and balanced within 10% of the others
of its domain, stitched by location after the first global placement. Clock gates take
``scan_en`` on their test enable. The macros are not scanned.

RTL freeze
----------

The RTL is frozen at commit 3397ef1. The floorplan at 62% utilization of that netlist gives a
die of 314.496 x 197.370 um (62,072 um2) around a core of 312.336 x 195.210 um (60,971 um2),
1.59:1. After the freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message, and the floorplan keeps this core whatever the netlist
area.

Commit cbebad3 changed the return buffer after the freeze, because the sign-off slack report
missed setup from ``ret_ready`` to the buffer's count by 4 to 12 ps on three routed layouts. The
buffer's ports, capacity and cycle timing are unchanged.

The two-level outline of 341.496 x 212.220 um (section Floorplan) replaced the freeze's outline
once the first top floorplan showed that the partitions' whitespace left the rest of the core at
75%. The RTL is unchanged by it.

The third outline of 325.458 x 204.120 um (section Floorplan) replaced the second, whose content
read 56.8% on the floorplan check's own rule.

Commit 8764e30 changed the write-back after the freeze. On the third outline's first layout run
with the new tree (run record *Third outline*, run T6), the global route left 13% of the die over
what detailed routing fills before repair and 15% after it, worst at the partitions' inner corners,
with 6 gcell edges short of free tracks, and setup at -271.5 ps after the repair. The worst paths
and crowded nets were the write-back crossbar's: every bank write multiplexer took all four lanes'
queue heads, so each head crossed the die to the far channel's bank write registers, which the
second outline's routed top had also missed (-114 ps class). The lane proof shows that channel 0
uses only lanes 0 and 1 and channel 1 only lanes 2 and 3, so each bank's arbiter now hears only its
own channel's two lanes. The ports, the latency and the cycle behaviour are unchanged for every
input the proof allows, and the proof's tasks pass on the changed RTL. The sign-off bench gives the
same rate (1.4815 bursts per core cycle) and latency (22.03 cycles) as before. Synthesis gives 88,675
cells against 94,620, and the starting utilization falls from 62.02% to 61.33% (run T10). The unit
bench of the lane path held lane results back for up to 12 cycles, which sends a channel to the other
half's lanes; the write-back no longer serves that case, so the bench stays in as a listed miss.

We keep two unit benches on the lane path:

- ``rrp_lane_path_tb`` checks the earlier contract, in which every bank's arbiter heard all four
  lanes. It holds lane results back at random, so result queues fill and a channel moves onto the
  other half's lanes. It fails on the present RTL and is listed in ``tests/unit/misses.txt``.
- ``rrp_lane_path_own_tb`` checks the present contract. Each channel is dispatched only to its own
  half, ``sec_ready`` and ``lane_room`` never fall, and every sector reaches its bank write port
  exactly 8 cycles after its handshake with its data, meta, flags and slot scored. Each seed runs
  20,000 sectors, half with both channels at full rate and half with random gaps and changing ECC
  error mixes. Four mutants of a copied RTL (slot bits swapped, corrected flag dropped, channel 0 in
  lane 2, a one-cycle hold on lane 0) each make it fail.

Writing the second bench showed these weaknesses of the present RTL, which stay as they are:

- The result queues (five entries a lane), the round-robin arbiters and the dispatcher's choice of a
  lane with queue room are never exercised, since every result is written in the cycle after its
  lane. The queues hold most of the write-back's flip-flops.
- A lane result for the other channel's bank is dropped by the arbiter mask without a trace. The
  result then stays at its queue head, the queue fills, ``lane_room`` falls and the dispatcher stalls
  until reset, with the write-back's assertion firing in every cycle.
- The half rule holds only at four lanes, and only when the channel bit in ``sec_meta`` matches the
  dispatcher port. The dispatcher does not check that bit.
