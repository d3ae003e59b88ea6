Replay and ordering protocol models
===================================

Each channel of the block holds 256 slots. A read group reserves eight slots at its
new-check accept, the eight new-data reads take them in sector order, and the slots
are released to the return port strictly in slot order, which is issue order. A
sector that fails (data CRC, check burst, dfi reset or uncorrectable) is reissued
once through the scheduler as a back-to-back replay pair on the same slot with the
generation flipped. A second failure releases the sector as received with the
poisoned status. We checked this protocol with two explicit-state models in Murphi
before writing the reorder buffer and the replay unit. Both run under rumur, and
``model/murphi/run.sh`` builds and runs them (``make model``).

Models
------

The message model (``model/murphi/messages.m``) treats the scheduler, the PHY return
path and the block as processes that exchange messages, one message per step:

- the scheduler issues reads against the block's credit and ``slot_ok``, holds one
  accepted reissue and sends it as a replay check followed at once by its replay data;
- the PHY returns bursts in issue order, and each burst may fail its CRC;
- the block pairs bursts with its issue-order queue, loads the group or replay check
  register, applies the write-back rule, raises reissues and releases the head slot;
- a decode of a data burst may report uncorrectable, also when it used the wrong
  check symbols, and otherwise counts as a miscorrection;
- a core reset can happen at any step. It clears the block but not the scheduler, the
  PHY or the outstanding count.

Every handler has an explicit case for each state it can meet, and any other
message is an error. For example, a burst with no read waiting for it, a replay read
for a slot that is not in replay sent, or a return that the write-back rule would
drop are all errors.

The pipeline model (``model/murphi/pipeline.m``) steps the same design one core cycle
at a time. It holds the issue-order queue with group numbers, the group and replay
check registers, the sector register towards dispatch, two decode lanes with fixed
delays of one and two cycles (so a later sector can overtake an earlier one), the
registered write-back per bank, the registered accept into the reorder, the slot
table with generation and poison bit, ``alloc_base``, ``slot_ok``, the reissue
request register, the release decision, the bank read in flight and the output
buffer. It has only the stalls and bypasses of the unit contract:

- ``iss_ready`` is registered from the outstanding count after the cycle;
- a burst is popped only when the sector register is free after the cycle;
- a lane takes a sector only when it is empty at the start of the cycle;
- a lane result waits when its bank is taken by the other lane;
- the release needs a ready head, no write-back on its bank in the same cycle and
  room in the output buffer counting the read in flight.

Idle fields are undefined in both models, so equal states compare equal.

Sizes
~~~~~

=========================  =========  ==========
Parameter                  messages   pipeline
=========================  =========  ==========
Slots                      4          4
Sectors per group          2          2
Reads outstanding          2          2
Generation                 1 bit      1 bit
Group numbers              2          2
Banks                      n/a        2
Lanes                      n/a        2
Output buffer entries      n/a        2
=========================  =========  ==========

Four slots and groups of two give two groups in flight, which is the smallest size
at which a replay pair can land inside another group and at which every slot can be
taken while the head waits. The scheduler's group numbers, carried with every burst
as its true address, run modulo 4 in the message model and modulo 2 in the pipeline
model. Modulo 2 is enough there because only two groups can hold slots at a time.

Properties
----------

- Ownership. A slot has at most one data read in flight whose generation and kind
  the write-back rule would accept (invariant), and a return is only ever accepted into
  the slot whose read it answers (checked at every write-back).
- Data. A released sector is the data of its own read decoded with its own group's
  check symbols, or it carries the poisoned status (checked at every release).
- Order. Sectors leave in issue order per channel (checked against the consumer's
  expected sequence).
- Deadlock freedom. Every reachable state has a copy in a drain phase, in which no
  new group starts and no core reset happens. The message model proves the rumur
  ``liveness`` property that every such state reaches the empty state. The pipeline
  model was too large for rumur's liveness pass (7.3 million constraints left after
  five minutes). It instead forces cooperation in the drain phase, with the scheduler
  issuing every read it can, a burst popped whenever the core front can take one and
  ``ret_ready`` high. A progress counter invariant then allows at most 8 cycles in a
  row without progress. Progress can happen only finitely often without new groups,
  so this bounded check implies that the drain finishes.

Results
-------

The verifiers were compiled with ``cc -O2 -mcx16`` and run with 4 threads and
``--deadlock-detection off``. Rumur's own deadlock check is off because the empty
drained state has no successor. The correct configuration runs to the end with no
error. Each hazard configuration restores one faulty rule and must stop with the
listed error.

=======================  ============  ============  ========  ===========================================
Configuration            Model         States        Time      Result
=======================  ============  ============  ========  ===========================================
Correct plan             messages      4,735,296     119 s     no error, liveness proved
Correct plan             pipeline      12,662,556    211 s     no error
Shared check register    messages      24,243        0 s       released data is not its own read's
Replay needs a slot      messages      1,129,632     27 s      liveness "queue drains" violated
Reset clears the count   messages      16            0 s       burst with no read waiting for it
Held reissue first       messages      332           0 s       replay check for a slot not waiting for it
Shared check register    pipeline      166,697       2 s       returned data is not its own read's
Replay needs a slot      pipeline      42,834        0 s       drain made no progress within the bound
Reset clears the count   pipeline      24            0 s       burst with no read waiting for it
Held reissue first       pipeline      8,015         0 s       replay check for a slot not waiting for it
=======================  ============  ============  ========  ===========================================

The whole script took about six minutes. The pipeline model is the longest at
211 s. With packed states it took 236 s, and an earlier version with a drain bound
on total cycles took 308 s, which is over the five-minute limit and was cut down.

Design rules
------------

Writing the models forced the following decisions. Each is now a rule of the design.

- A replay read never needs a slot. It reuses the slot of the read it replaces, and
  ``iss_ready`` does not depend on the read kind. Only a new-check read waits for
  ``slot_ok``.
- A replay check burst loads only the replay register. The replay data takes its check
  symbols only from that register, matched on slot and generation, and the register
  is invalidated when used. The group register is loaded only by new-check bursts
  and matched on the group number.
- The outstanding count and the FIFO read pointer survive a core reset. Bursts owed
  at the reset are popped and dropped before ``iss_ready`` rises again, and reads
  accepted after the reset and before the first new-check read are discarded.
- The scheduler must issue every accepted reissue before its next new-check read.
  A reissue it still holds at a core reset then falls into the discard window above.
  This rule binds the scheduler and is not in the unit contract yet.
- The write-back rule accepts a return only when the slot is issued with the replay
  bit clear, or replay issued with the replay bit set, and the generation matches.
  Every other return is dropped and counted.
- The generation flips at the first failure and again at release, so every read of
  a slot has the opposite generation to the read before it.
- The reissue request leaves the reorder one at a time, lowest pending slot first.
  A slot waits only for the other pending slots, which are finite because a slot fails
  at most once per occupancy before it is poisoned.

Counterexamples and directed tests
----------------------------------

Shared check register (R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Group A (slots 0 and 1) is issued and slot 0 fails. Group B's new check is accepted,
and the reissue for slot 0 then goes out as a replay pair between B's check and B's
first new-data read. With one shared check register the replay check burst (A's check
symbols) overwrites B's check symbols. B's sector 0 is then decoded against A's
symbols, is miscorrected, and is released as clean data.

Directed test (core front and reorder together): issue group A and fail one of its
sectors on the data CRC. Issue group B's new-check read, then the replay pair for A's
sector, then B's eight new-data reads. Return B's check burst with a check word
chosen so that a decode against A's check word would miscorrect. Every B sector must
be released clean with B's data, and A's sector must be released with the replayed
flag. The reorder bench covers the reorder half of this case. Its replay pairs go
out between group reads at random (376 to 471 pairs inside another group per seed),
and every release is compared with its own read's data.

Every slot taken while the head waits (R2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two groups fill the four slots, and the head slot's first return fails. If the replay
read needs a free slot, the scheduler can never issue it. The head then never becomes
ready, no slot is released, and the buffer stops. The message model shows it as a
liveness violation and the pipeline model as a drain without progress.

Directed test: issue one group whose eight sectors all fail, then 31 groups that
return clean, so all 256 slots are taken and ``slot_ok`` is low. Hold ``sch_rpl_ready``
low until then. Check that nothing is released and ``slot_ok`` stays low, then raise
``sch_rpl_ready``, issue the replay pairs and return them clean. Every slot must be
released in order, the first eight with the replayed flag. This is the "all slots
taken" case of the reorder bench.

Bursts owed at a core reset (R3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new-check read is accepted and a core reset follows before its burst returns. If
the reset clears the outstanding count, the owed burst arrives with no read waiting
for it. When a new read has been accepted first, the burst pairs with that read
instead.

Directed test (core front): accept reads until 2 to 64 bursts are owed, some of them
already in the FIFO. Reset the core, then issue a new group at once. Check that
``iss_ready`` stays low until every owed burst has been popped and dropped
(``events[2]`` once per burst), and that the new group's sectors carry their own data.
The reorder bench adds the reorder side, where returns that arrive for freed slots
after a core reset are dropped and counted.

Held reissue at a core reset (S1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reissue for slot 0 is accepted by the scheduler, and a core reset follows. After
the reset the scheduler issues a new-check read first, which closes the discard
window, and then the held replay pair. The replay pair reaches a slot that now belongs
to a new read. If that slot happens to be in replay sent with the same generation,
its data is taken from the old address.

Directed test (system level): accept a reissue, reset the core, then issue a new
group and the held replay pair in both orders. With the pair first it must be
discarded. With the new check first the scheduler is in breach of the rule above, so
the test belongs to the scheduler's own bench. The reorder bench checks what the
reorder alone can check. A replay pair for a slot that is issued for a new read is
ignored, and its returns (either generation, replay bit set) are dropped and counted.

What the models leave out
-------------------------

- The dfi reset is not modelled as an event. A read lost to it returns as a failed
  sector, which is the same abstract behaviour as a CRC failure on that read.
- One channel only, so the round-robin between channels in the replay unit and the
  sharing of lanes between channels are not covered.
- The core front's two accept stages (take and accept) are one stage in the pipeline
  model, and the FIFO read latency is folded into the pop.
- The tag memory, the tag write combining, the error log and the event counters are
  not modelled. They are covered by the reorder bench only.
- In the pipeline model an open group's reads go out back to back, with only replay
  pairs between them. A scheduler that pauses inside a group is covered by the message
  model only.
- The reissue path is one register between the reorder and the scheduler in the
  pipeline model, without the replay unit's queue.
- Duplicate returns are never produced by the modelled system. Both models treat any
  return that the write-back rule drops as an error. The drop path itself is covered
  by the reorder bench.
- The deadlock result of the pipeline model rests on the progress bound and on
  forced cooperation, not on rumur's liveness check.
