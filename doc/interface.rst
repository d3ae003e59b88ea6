Interface specification
=======================

The block ``rrp`` sits between the PHY of one 32-bit GDDR device (two 16-bit channels), the
memory scheduler and the L2 crossbar. It checks the link CRC of every returned burst, corrects
each 32-byte sector with RS(36,32), has the scheduler reissue reads that fail, and returns
sectors to the crossbar in issue order per channel. This note gives what is seen at the ports
and in the registers. The internal structure is in the design plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.35 GHz (740.7 ps), from the partition clock generator
   * - ``core_rst_n``
     - in
     - Core domain reset, active low
   * - ``dfi_clk``
     - in
     - DFI read clock, 1.0 GHz, forwarded by the PHY with the data, asynchronous to ``core_clk``
   * - ``dfi_rst_n``
     - in
     - DFI domain reset, active low; it also resets the PHY read path
   * - ``apb_clk``
     - in
     - APB clock, 200 MHz, asynchronous to both
   * - ``apb_rst_n``
     - in
     - APB domain reset, active low
   * - ``scan_clk``
     - in
     - Scan clock from the test pins, 100 MHz, used in test mode only
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``test_mode``
     - in
     - High in scan shift and capture, low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chain inputs and outputs, one bit per chain

Every input other than a clock or a reset is sampled on the rising edge of its interface clock.
The reset pins may change at any time (see Resets). Every output changes only after a rising edge
of its clock, also at a reset, because every output is driven from a flip-flop or from an AND or OR
of flip-flops of its domain.

DFI read data
-------------

One interface per channel, prefix ``dfi_rd0_`` for channel 0 and ``dfi_rd1_`` for channel 1,
on ``dfi_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``dfi_rdN_valid``
     - 1
     - A burst is present in this cycle
   * - ``dfi_rdN_data``
     - 256
     - The burst. Beat ``b`` (0 to 15) of pin ``p`` (0 to 15) is bit ``16*b + p``
   * - ``dfi_rdN_edc``
     - 16
     - Received CRC-8 of byte lane 0 in bits 7:0 and of byte lane 1 in bits 15:8

There is no back-pressure. The PHY returns exactly one burst for every read that the block
accepted on the channel, in the order of acceptance. Byte lane ``L`` consists of pins
``8L`` to ``8L+7``. Its CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0,
no reflection and no final XOR, computed over the lane's 128 bits in the order
``data[16*b + 8*L + i]`` for ``b`` = 0 to 15 and, within a beat, ``i`` = 0 to 7. A lane fails when
the computed value differs from the received one. A burst fails its CRC when either lane fails.

Sectors and check bursts
~~~~~~~~~~~~~~~~~~~~~~~~

A data burst holds one sector, 32 bytes, with byte ``j`` in bits ``8j+7`` to ``8j``. A check burst
holds the four RS check symbols of each of the eight sectors of its group, with check symbol
``i`` (0 to 3) of sector ``k`` in byte ``4k+i``.

The code is RS(36,32) over GF(2^8) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
primitive element alpha = 0x02. The generator is g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3).
The codeword of a sector is

    c(x) = D0 x^35 + D1 x^34 + ... + D31 x^4 + P0 x^3 + P1 x^2 + P2 x + P3

where ``Dj`` is data byte ``j`` and ``Pi`` is check symbol ``i``, and P(x) is the remainder of
D(x) x^4 divided by g(x). The block decodes to the unique codeword within two symbols of the
received word, if one exists (bounded-distance decoding over the 36 positions). The sector is
then returned with the codeword's data bytes, and marked corrected when any symbol was changed.
When no codeword lies within two symbols, the result is uncorrectable. Note that a received word
with three or more symbol errors can lie within two symbols of another codeword, and it is then
returned as corrected with that codeword's data, as the code's distance of 5 allows.

Read issue
----------

One link per channel, prefix ``sch_iss0_`` or ``sch_iss1_``, on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sch_issN_valid``
     - in
     - 1
     - The scheduler offers a read
   * - ``sch_issN_cmd``
     - in
     - 64
     - Read command
   * - ``sch_issN_ready``
     - out
     - 1
     - The block accepts a read in this cycle
   * - ``sch_issN_slot_ok``
     - out
     - 1
     - At least eight unreserved slots are free and the channel's error log is not backed up
       (see Error log), so a new group may start

A read is accepted in a cycle where ``valid`` and ``ready`` are both high. ``ready`` depends
only on the block's own registered state and never on ``valid`` or on the command. It is high
while fewer than 64 accepted reads of the channel have not yet been taken from its FIFO, and
neither domain of the channel is in reset or draining after a reset. The scheduler issues the
read to the memory in the cycle it is accepted.

.. list-table:: Read command fields
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 63:62
     - kind: 0 new check, 1 new data, 2 replay check, 3 replay data
     - all
   * - 61:59
     - sector, the position 0 to 7 in the group
     - new data, replay check, replay data
   * - 58:51
     - slot
     - replay check, replay data
   * - 50
     - generation
     - replay check, replay data
   * - 49:34
     - requester tag, returned with the sector
     - new data
   * - 33:0
     - sector address, stored and returned in a reissue
     - new data

Fields that a kind does not use are ignored. The scheduler must keep these rules:

- A new group is a new check read followed by the eight new data reads of the group, with
  sectors 0 to 7 in that order. The check read may be issued only in a cycle where
  ``sch_issN_slot_ok`` is high.
- Replay reads come in pairs: a replay check read and then its replay data read, in the next
  accepted reads of the channel, both carrying the slot, generation and sector of the reissue
  request. A pair may stand between the reads of a new group.
- An accepted reissue request is issued as its pair before the channel's next new check read.
- After a core reset the scheduler may still issue pairs for reissues that it accepted before
  the reset, and the rest of a group cut by the reset. The block discards these (see Resets).

The block reserves the next eight slots of the channel, in issue order, when it accepts a new
check read. The new data read of sector ``k`` then takes slot ``base + k``. Replay reads take no
slot. There are 256 slots per channel.

Reissue
-------

Prefix ``sch_rpl_``, on ``core_clk``, shared by both channels.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sch_rpl_valid``
     - out
     - 1
     - A reissue request is offered
   * - ``sch_rpl_cmd``
     - out
     - 48
     - Reissue request
   * - ``sch_rpl_ready``
     - in
     - 1
     - The scheduler takes the request

.. list-table:: Reissue fields
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - channel
   * - 46:39
     - slot
   * - 38
     - new generation of the slot
   * - 37:35
     - sector position in the group
   * - 34
     - cause: 1 link failure (CRC, check burst or dfi reset), 0 uncorrectable
   * - 33:0
     - sector address from the original read command

Once ``sch_rpl_valid`` is high, it and ``sch_rpl_cmd`` hold until ``sch_rpl_ready`` is high.
Requests of one channel are offered in the order of their first failures. Between the channels
the order is free.

Return port
-----------

Prefix ``ret_``, on ``core_clk``. Channel 0 is the low half of each field and channel 1 the
high half.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ret_valid``
     - out
     - 1
     - At least one half holds a sector
   * - ``ret_sector_valid``
     - out
     - 2
     - Bit ``N`` is high when the half of channel ``N`` holds a sector
   * - ``ret_data``
     - out
     - 512
     - Sector data, channel 0 in 255:0 and channel 1 in 511:256
   * - ``ret_tag``
     - out
     - 32
     - Requester tag of each half's new data read
   * - ``ret_status``
     - out
     - 6
     - Three status bits per half: 0 corrected, 1 replayed, 2 poisoned
   * - ``ret_ready``
     - in
     - 1
     - The crossbar takes the transfer

A transfer happens in a cycle where ``ret_valid`` and ``ret_ready`` are high, and it takes every
half whose ``ret_sector_valid`` bit is high. An offered half holds its values until the transfer.
The other half may be offered meanwhile (``ret_sector_valid`` from 01 or 10 to 11 while
``ret_ready`` is low), and the transfer then takes both. Each channel
returns its sectors exactly once each, in the order in which their new data reads were accepted.
The order between the channels is free. A sector with the corrected bit set carries corrected
data. The replayed bit is set when the sector was reissued at least once. A poisoned sector
failed twice. Its data is the data of the last failed attempt as it was received, or zeros when
that attempt was lost to a dfi reset.

Replay and poison
-----------------

A first failure of a sector is any of these:

- the data burst failed its CRC,
- the check burst of its group (or of its replay pair) failed its CRC,
- no valid check burst with the group number of the read is held (for example after a dfi reset
  inside the group),
- the decode is uncorrectable,
- the read was accepted and its burst was lost to a dfi reset.

The block then flips the slot's generation and offers a reissue request. A failure of the
replayed read is a second failure, and the sector is released in order as poisoned. A return
whose slot is not waiting for it with the same generation (a stale or duplicate return) is
dropped and counted.

APB
---

Prefix ``apb_``, on ``apb_clk``. An APB3 slave with a 12-bit byte address. An access takes several
``apb_clk`` cycles, because it is performed in the core domain, and ``pready`` marks its end.
An address with ``paddr[1:0]`` not zero completes with ``pslverr`` high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
   * - ``apb_irq``
     - out
     - 1

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52525001
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] log enable, [1] interrupt on uncorrectable, [2] interrupt on poisoned, [3] interrupt on
       CRC failure, [4] interrupt on FIFO overflow. Bits 31:5 read 0 and ignore writes.
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] uncorrectable first decode seen (the events of ``COUNT_N_4``; an uncorrectable replay
       poisons the sector and sets [1]), [1] poisoned seen, [2] CRC failure seen, [3] FIFO
       overflow of channel 0, [4] FIFO overflow of channel 1
   * - 0x00C
     - reserved
     - RO
     - 0
     - Reads 0
   * - 0x010 + 0x20 * N + 4 * k
     - ``COUNT_N_k``
     - RO, write clears
     - 0
     - Event counter ``k`` of channel ``N``, 32 bits, saturating
   * - 0x050, 0x054
     - ``LOG_COUNT_0``, ``LOG_COUNT_1``
     - RO
     - 0
     - Number of records written into the channel's error log, 0 to 128
   * - 0x400 + 4 * i
     - ``LOG_0[i]``
     - RO
     - none
     - Error-log record ``i`` (0 to 127) of channel 0
   * - 0x600 + 4 * i
     - ``LOG_1[i]``
     - RO
     - none
     - Error-log record ``i`` of channel 1

A write to a read-only address is ignored and completes without error. Any other address
completes with ``pslverr`` high and read data 0. ``apb_irq`` is high while any ``IRQ_STATUS`` bit
is set together with its enable in ``CTRL``.

.. list-table:: Event counters
   :header-rows: 1

   * - k
     - Event
   * - 0
     - a burst taken from the FIFO with a CRC failure (data or check), dropped (k = 1) and
       discarded (k = 2) bursts included. It also sets ``IRQ_STATUS[2]``.
   * - 1
     - a burst with no read waiting for it, dropped
   * - 2
     - a burst discarded after a core reset
   * - 3
     - a sector corrected, counted when its corrected result is stored in the reorder buffer,
       before its return
   * - 4
     - an uncorrectable first decode
   * - 5
     - a sector poisoned, counted at its second failure, before its return
   * - 6
     - a stale or duplicate return dropped
   * - 7
     - a reissue request taken by the scheduler

Each event counts once per cycle and channel, one cycle after it happens. A write to a counter
in the same cycle as a counted event clears it, and the event is lost. An ``IRQ_STATUS`` bit that
is set in the same cycle as a write that clears it stays set.

At a core reset or an APB reset an access in progress ends as follows.

- An access whose completion is registered before the reset takes effect in the APB domain
  completes normally at the next ``apb_clk`` edge, with its result from before the reset. This is
  the only APB access that completes while the APB bridge is in reset.
- At a core reset, an access that started before the core reset takes effect in the APB domain
  and has not completed completes with ``pslverr`` high and read data 0, and it may or may not
  have taken effect. The APB domain takes the reset up to three ``apb_clk`` edges after the pin
  falls, later than the core domain.
- An access that starts while the APB domain sees the core reset waits and then runs normally.

Error log
~~~~~~~~~

Each channel keeps the first 128 records after the log was enabled. Further records are
dropped until ``CTRL[0]`` is cleared, which empties the log, and set again. Records are in
event order. A first failure writes one record with its cause (events 1 to 4), a second failure
one record with event 5, and a dropped return one record with event 6. A data CRC failure is
recorded as event 1 even when its check burst also failed or is missing.

Records wait in a buffer for the tag memory's port, and ``LOG_COUNT`` counts a record once it is
written. From the cycle after eight or more records of a channel wait, the channel's
``sch_issN_slot_ok`` is low, so that no new group takes the port from the log, and no record is
lost before the 128th.

.. list-table:: Error-log record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - event: 1 data CRC failure, 2 check burst failed or missing, 3 lost to a dfi reset,
       4 uncorrectable, 5 poisoned, 6 stale or duplicate return dropped
   * - 28:21
     - slot
   * - 20
     - generation carried by the return
   * - 19:17
     - sector position
   * - 16
     - the return was a replay
   * - 15:0
     - sequence number, counted per channel from 0 when the log is enabled

Reading a record index at or above ``LOG_COUNT`` returns 0.

Performance
-----------

With four decode lanes the block carries both channels at the full DFI rate, one burst per
``dfi_clk`` cycle on each channel (2 bursts per ns, or 1.48 bursts per ``core_clk`` cycle),
including replays in flight, with ``ret_ready`` low on a few percent of cycles and under any
pattern of slots and banks. An error-free burst on an otherwise idle block reaches the return
port within 24 ``core_clk`` cycles, counted from the ``dfi_clk`` edge that samples it to the
``core_clk`` edge after which it is offered on ``ret_valid``.

Resets
------

Each reset pin may be asserted and released at any time. The block takes it into each domain that
it resets through a two-flop synchronizer, so a domain enters reset just after the second rising
edge of its clock after the pin falls, or the third when the pin falls within a setup time of the
first edge, and it leaves reset the same way after the pin rises. ``core_rst_n`` reaches the core
and APB domains, ``dfi_rst_n`` the dfi and core domains, and ``apb_rst_n`` the APB domain. Up to
that edge the domain runs normally, and a transfer at that edge or before it completes as usual.
Each reset must be held low for the length below.

No port accepts a transfer while the logic behind it is in reset. From the first ``core_clk``
edge with the core domain in reset, ``sch_issN_ready``, ``sch_issN_slot_ok``, ``sch_rpl_valid``
and ``ret_valid`` are low, and so is ``sch_issN_ready`` with the dfi reset in the core domain.
An APB access waits with ``pready`` low while the APB bridge or the core domain is in reset
(see APB for an access in progress).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles and 3 ``apb_clk`` cycles
     - Clears the core domain: slots, the issue-order queues, the check registers, the reissue
       queue, the return port and the registers. The count of reads owed by the PHY and the
       FIFO read pointer are kept. ``ready`` stays low after the reset until that many bursts
       have arrived and been discarded. Every read accepted after that and before the next new
       check read of the channel is discarded with its burst. The first group after the reset
       takes slots 0 to 7.
   * - ``dfi_rst_n``
     - 8 ``dfi_clk`` cycles and 8 ``core_clk`` cycles
     - Clears the DFI domain and both sides of both FIFOs, and invalidates the held check
       bursts. The PHY read path is reset with it, so no burst arrives later for a read issued
       before the pin rises. Every read accepted and not yet taken from the FIFO, up to the edge
       at which the reset takes effect in the core domain, becomes a first failure (or a second
       failure if it was a replay), except reads being discarded after a core reset, which are
       dropped without a record. ``ready`` is low until those are handled.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - Clears the APB bridge only. An access in progress is abandoned, and it may or may not
       have taken effect, as at a core reset. The registers are in the core domain and keep
       their values.

At power-up all three resets must be asserted together, with every clock running. The outputs are
undefined until each domain has entered reset.

Test mode
---------

With ``test_mode`` low the functional clocks run the block. With ``test_mode`` high and
``scan_en`` high, every domain is clocked by ``scan_clk`` and the 16 chains shift one bit per
``scan_clk`` edge. With ``test_mode`` high and ``scan_en`` low, the fall of ``scan_en`` makes
the clock controller of ``core_clk`` and of ``dfi_clk`` each pass exactly two pulses of its
functional clock (launch and capture), and the APB domain takes ``scan_clk``. The chain
description is handed over with the layout.

The tester keeps these rules:

- At power-up ``test_mode`` and ``scan_clk`` are low while the resets are asserted. No
  ``scan_clk`` edge is needed for the functional clocks to start.
- ``test_mode`` rises while ``scan_clk`` is low, followed by at least four edges of every
  functional clock (20 ns, set by ``apb_clk``) before the first ``scan_clk`` rise. The first three
  ``scan_clk`` pulses open the switches and reach no clock output.
- ``scan_en`` changes only while ``scan_clk`` is low. After ``scan_en`` falls, the launch pulse
  comes 11 to 12 functional periods later and the capture pulse one period after it, so
  ``scan_en`` stays low for at least 14 ns.
- To leave test mode, ``test_mode`` falls while ``scan_clk`` is low and ``scan_en`` is low, and
  four more ``scan_clk`` pulses follow, or the domain resets are asserted together with the fall
  of ``test_mode``.
