Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete
cases through it. A second set of cases (S1 to S4) came from another reading of the plan and the
requirements, and was checked against the design as it stood. When the plan was changed to harden
the reorder buffer as a partition, the changed plan was reviewed the same way (P1 to P5), the
first top floorplan added one more case (P6), and the outline derived again after it was reviewed
against the trial's records and the limits (O1 to O4). The third outline, derived from the floorplan
check's own figure on run G, was reviewed against run G's records and the pending list (T1 to T5). After
RTL freeze the plan was changed to synchronize each reset's assertion, to cross the APB bridge's
handshake words as whole words and to size the error-log buffer for the worst run of records, and the
changed plan was reviewed the same way, against the requirements alone (M1 to M9). Each row gives the
failing case, the fix, and the test or run that covers it. Each covering run says whether it passes on
the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group A's sector 3 is uncorrectable and its replay pair lands between B4 and B5. If
       symbols come from the latest check burst, B5 to B7 decode against A's symbols.
     - high
     - Every queue entry and held check burst carries a group number. A replay check burst
       loads its own register. A data burst with no matching held check is a first failure.
     - bench run ``test=banks`` (39 pairs between sectors 4 and 5, passes), both Murphi models
   * - R2
     - With the return port stalled, all 256 slots fill. The head waits for its replay, whose
       reads wait behind new reads that need a slot, and the channel hangs.
     - high
     - ``ready`` depends only on FIFO credit and reset. A registered ``slot_ok`` gates new
       groups. Replay reads need no slot. Accepted reissues go before the next new group.
     - bench run ``test=slots`` (passes), both Murphi models with the faulty plan switched on
       and off
   * - R3
     - A core reset with 40 reads owed lets old bursts arrive after it, and the first new read is
       paired with an old burst.
     - high
     - The owed count survives a core reset and that many bursts are discarded before the queue
       is used again. A dfi reset also resets the PHY read path.
     - bench run ``test=core_reset`` (0, 1, 9, 16 and 63 reads in flight, passes), both Murphi
       models
   * - R4
     - As scan flip-flops, the controllers' counter and select bits load chain data, so a counter
       left at 2 passes no capture pulse and a select bit can switch clocks in mid-shift.
     - high
     - Controllers and clock muxes are left out of scan. The pulse counter is held clear while
       ``scan_en`` is high.
     - clock controller simulation after shifting ones, zeros and random data; scan target check
   * - R5
     - A FIFO row kept 14 um off the edge leaves 41 um for the lanes, about 91% full.
     - high
     - FIFO row flush with the south edge, core fronts beside the FIFOs, lane band about 55 um.
     - placement run: every region at most 59.8% cells by the floorplan check
   * - R6
     - A two-entry output buffer serves one sector every three cycles per entry, 0.667 sectors
       per cycle against 0.658 offered, and a long stall takes thousands of cycles to drain.
     - medium
     - At least four output entries per half, counting bank reads in flight.
     - bench run ``test=workload`` (``burst_rate`` 1.4815 with ``ret_ready`` stalls, passes)
   * - R7
     - A dfi reset inside group H flushes its check burst, and H4 to H7 take the previous group's
       symbols.
     - medium
     - Group numbers as in R1. Either reset invalidates both held check registers.
     - bench run ``test=dfi_reset`` (a reset after each position of a group, passes)
   * - R8
     - A duplicate of a clean replay arrives with a CRC error and the same generation, and the
       finished slot is poisoned.
     - medium
     - A return is written only when its slot is issued or replay issued with the same
       generation. Every other return is dropped and counted.
     - reorder unit bench (duplicate return), bench run ``test=stale`` (passes)
   * - R9
     - From the north-centre pin to sinks 300 um away, RVT clock cells give about 550 ps of
       insertion at the slow corner.
     - medium
     - LVT or SLVT clock cells, at most two cells in each controller's clock path, trunks on M6
       and M7, budget 80 + 110 + 170 ps.
     - clock-tree trial after placement: insertion 328.6 ps and 291.1 ps at SS
   * - S1
     - After a core reset the scheduler still holds an accepted reissue for slot 5. Its pair is
       issued after the reset, before a new group takes slots 0 to 7 with generation 0, and the
       old data would be written into the new slot 5 with good status.
     - high
     - Every read accepted after a core reset and before the channel's first new check read is
       queued as a discard and its burst dropped.
     - both Murphi models (held reissue, found when the discard is removed); bench run
       ``test=core_reset`` (passes)
   * - S2
     - The return port leaves 318.5 ps for insertion, clock to output and the output buffer, less
       than the planned insertion. DFI data may change 0 ps after the forwarded clock edge, so
       a latency credit on DFI inputs would hide hold misses.
     - high
     - Scheduler and return-port budgets count from the mean clock arrival, which integration
       must match with the partners' clock latency (stated in the plan and the integration
       notes). DFI budgets are referenced to the ``dfi_clk`` pin.
     - sign-off slack of the flat layout, every mode at SS, TT and FF (60 of 60 items, run 11), and
       the DFI setup margin at SS (worst +15.5 ps)
   * - S3
     - A core reset flushes the FIFO while the owed count is kept, so bursts already in the FIFO
       are lost and ``ready`` never rises. Counting arrivals through the synchronized pointer
       loses bursts written just before the flush.
     - high
     - A core reset keeps the FIFO pointers and the count of reads accepted and not popped. Only
       a dfi reset flushes the FIFO.
     - FIFO and core front unit benches (pass), bench run ``test=resets`` (passes)
   * - S4
     - A clock-select flip-flop on ``scan_clk`` powers up selecting scan while ``scan_clk`` is
       idle, so the functional clock never opens and the domain's own reset cannot act.
     - high
     - Clock-select flip-flops have an asynchronous reset from the domain's raw reset pin that
       forces the functional clock while ``test_mode`` is low.
     - clock controller simulation from random power-up states with ``scan_clk`` idle, and bench
       runs ``apb_clock_zeros``, ``apb_clock_ones`` and ``apb_clock_random`` (pass)
   * - P1
     - The write-back's bank write side sits in the north centre while the partitions take bank
       writes on their south edges, so about 2,120 signals cross the 34.5 um opening twice, 4,240
       crossings against about 2,216 vertical tracks on M3, M5 and M7.
     - high
     - Each channel's bank write stage sits under its own partition's south edge, and the north
       centre keeps the clock controller, reset synchronizers, registers and APB bridge.
     - the routed top in the 62% outline (run record *Top in the 62% outline*): the bank write
       registers are held in a 12 um band under each partition, and the global route leaves no
       crowded gcell edge without free tracks; passes (run G, 0 router violations)
   * - P2
     - An output with 300 ps inside and 380 ps outside, budgeted from the partition's clock pin,
       gets 399.25 ps of output delay and sees 430 ps against 319.2 ps alone (-110.8 ps).
     - high
     - The partition's budgets count from the mean clock arrival at its registers at every corner,
       through sign-off's reference-pin helper, never from its clock pin.
     - the partition's whole run on a clean clone (SIGNOFF PASS) and the flat timing of both levels
       on the routed top, five worst boundary paths each way at SS and FF (``make flat_timing``,
       run record *Top in the 62% outline*): the partition passes alone; flat, the worst boundary
       paths at SS miss by 68.4 ps out of a partition (``slot_ok`` to ``sch_iss1_slot_ok``) and 13.2
       ps into one (``ret_ready``), and every boundary path meets at FF and every boundary hold path
       meets. On run T10 of the third outline the top's own timing and sign-off's slack check meet
       every boundary path; flat timing misses two outputs of a partition at SS (-11.9 ps at
       ``sch_iss1_slot_ok``, -6.8 ps at ``ret_valid``). The trace (run record *Partition outputs*)
       puts the difference in how the timers take the budget's reference register, early with the
       shared clock path credited in flat timing and late in sign-off's timer; against the mean
       arrival itself the port also missed. The partition's routed repair now gets tighter budgets
       for ``slot_ok``, ``half_valid`` and ``alloc_base``, and on run T12 flat timing meets every
       boundary path (+13.6 ps at SS) and ``make partition_outputs`` reads 17.03 ps flat at the
       worst of 554 outputs; passes
   * - P3
     - A partition view written with ``scan_en`` held has either no scan arcs or no functional
       arcs, which hides shift hold at FF at the partitions' scan inputs from the top.
     - medium
     - One view per corner, each in a session of its own, with ``scan_en`` free, so that it holds
       both kinds of arcs.
     - flat timing of both levels on the routed top, shift hold at FF through the partitions' scan
       inputs: meets by 147.3 and 144.7 ps at FF (run G); passes
   * - P4
     - A partition clock pin beside the controller with 170 ps budgeted outside and 130 ps inside
       leaves the top to pad a route of a few tens of um, while the partition's tree needs about
       190 ps.
     - medium
     - The tree builder balances each partition's clock pin as a sink with the insertion delay of
       the partition's timing view, with ordinary tree buffers on the branch and no hand-picked tap.
     - clock report over both levels on the routed top (``make clock_levels``): core_clk over both
       levels at SS 81.2 ps of skew and 385.8 ps of insertion (run G), with the partitions' registers
       37.6 ps before the top's on average; met at FF (56.5 ps, 246.6 ps). With the scripted branch
       step and a leaf driver for each memory clock pin, run T10 reads 335.3 ps and 42.8 ps at SS and
       221.8 ps and 41.5 ps at FF for core_clk, 278.9 ps and 21.3 ps for dfi_clk at SS; passes
   * - P5
     - A FIFO memory is 28 um tall and the first VDD and VSS bump rows are 25 um apart, so the FIFO
       row cannot lie between them, and most of the south band's 103 mW stays south of the first
       VSS row against a top limit of 1.7%.
     - medium
     - Each FIFO group is centred on the first VSS row, beside a VSS pad column, with the DFI logic
       beneath it.
     - floorplan check of the new outline: FIFO row centre at 43.616 um against the VSS row at
       43.610 um; sign-off's drop check on the routed top of run G reads 1.354% VDD and 1.475% VSS
       against 2.0% (worst VSS at (97.9, 27.5) um, south of channel 0's FIFO group); passes
   * - P6
     - Each partition keeps 7,000 um2 of whitespace of its own (content 11,169 of 16,122 um2,
       the bank channel set by routing), so the rest of the frozen outline carries 75% cells,
       89% in the south band and 77% in the opening, against about 60%.
     - high
     - The outline is derived again at 62% of the two-level netlist, 341.496 x 212.220 um.
     - the routed top in the new outline: 56.8% of the core at the floorplan and 59.3% placed, routed
       with no violation (run G); the starting utilization missed 62% within one point on the check's
       rule. The third outline (325.458 x 204.120 um) reads 61.33% at the floorplan on run T10, routed
       with no violation; passes
   * - O1
     - With the opening kept for clock, reset and register logic only, the band below the
       partitions starts at 67%.
     - high
     - The plan put the write-back's queues and lane selection into the opening's south part. On
       the trials, regions for the queues, lanes and dispatcher crowded the centre below the
       opening, so only the bank write bands and the opening's north part are regions, and the
       placer spreads the queues under the bank write bands and into the opening.
     - floorplan check on the placed top of run G (``runs/top.rst``): 59.3% of the core after
       placement, regions at 58.3% (opening, north part), 45.0% and 41.1% (bank write bands); its
       global route had no gcell edge short of tracks and it routed with no violation; passes
   * - O2
     - The wider die moves the ``dfi_clk`` pin east, and the DFI inputs' setup at SS falls with
       the insertion at FF.
     - high
     - Channel 0's DFI pins, capture logic and FIFO group start 270.4 um west of the ``dfi_clk``
       pin, as on run 11.
     - DFI input slack on the routed top: DFI input setup at SS on run G (``make dfi_margin``): 459 of
       546 DFI read inputs miss, worst -45.7 ps on channel 0 and -44.5 ps on channel 1, with dfi_clk
       insertion 329.8 ps at SS and 208.2 ps at FF against run 11's +15.5 ps; both channels carry hold
       chains of 244 ps at FF where capture needs 189 ps and func 115 ps, so the cause is the chains'
       length, not the pin distance. With the chains sized on extracted routed timing (review case T3)
       every DFI input meets setup at SS on run T10 (worst +157.1 ps); passes
   * - O3
     - The centred bump array keeps six columns on a die under 341 um, and no fixed split of the
       drop held at both levels.
     - high
     - A die of 341.496 x 212.220 um with seven columns a rail, the partition held to 0.8% from its
       supply pins and the top to 1.2% at those pins and 2.0% over its own cells.
     - the partition's whole run (0.390% VDD, 0.474% VSS against 0.8%, SIGNOFF PASS); sign-off's
       power and drop checks on the routed top of run G (1.354% VDD, 1.475% VSS against 2.0%) and
       ``make partition_pin_drop`` on its drop map (0.450% VDD, 0.315% VSS at the partitions' pins
       against 1.2%); passes
   * - O4
     - The limits still bounded the die at 62,100 um2 while the plan gave 72,500 um2.
     - medium
     - The fourth version of the limits bounds it at 72,500 um2.
     - floorplan report: 341.496 x 212.220 um, 72,472 um2. The fifth version of the limits bounds the
       die at 67,500 um2 for the third outline, whose die is 66,432 um2 (run T10); the top's sign-off
       goal on die area is in its whole run (``runs/signoff.rst``)
   * - T1
     - Aligning the partitions' registers with the top's costs every path out of a partition about
       37.6 ps, which run G's ranking of the failing classes did not count.
     - high
     - The failing classes are ranked by flat timing of both levels with the partitions' intended
       arrival applied as a latency (``LEVELS_PARTITION_SHIFT_SS`` and ``_FF``), and the arrival is
       chosen within the 60 ps skew from it.
     - flat timing of run G at shifts of 0 to +45 ps (run record *Third outline*): the skew limit
       needs at least +21.2 ps at SS; out of the partitions gets about 1 ps worse per ps, into them
       better; the branch step aims at the top's mean. On run T10 the partitions' registers arrive
       13 to 16 ps before the top's at SS and the clock report passes (42.8 ps); flat timing misses by
       11.9 ps at ``sch_iss1_slot_ok`` and 6.8 ps at ``ret_valid``, both out of a partition. Moving the
       partitions 20 ps earlier would close them but read about 63 ps of skew, so the outputs were
       closed in the partition's repair instead (P2); on run T12 the clock report reads 40.8 ps and
       flat timing passes; passes
   * - T2
     - A branch target of the top's mean less the partition's own insertion lands the partitions
       about 23 ps late and near the 380 ps limit.
     - high
     - The 23 ps is traced, and a scripted step after the tree sets each partition branch from the
       measured means over both levels, the view's insertion and the slew at the pin.
     - trace on run G: the tree builder balanced the view's latest register, not its mean, and the
       23 ps was the late half of the on-chip variation on both sides of the pin, plus 5.5 ps for the
       pin's slew that the view takes as ideal. Branch step on run T10: partitions at -7.5 and -0.2
       ps against the top's mean after the tree, -13 to -16 ps after routing; clock report over both
       levels 335.3 ps insertion and 42.8 ps skew at SS; passes
   * - T3
     - Taking the early end of dfi_clk's tree cannot close the worst DFI input while the chains are
       HB4xp67 cells.
     - high
     - Chains of LVT delay cells, sized on extracted routed timing by a scripted stage to the hold
       need of every mode at FF with a 10 ps margin, before the routed repair; the capture registers
       take leaves of their own at the early end of dfi_clk.
     - the difference between capture's and func's hold need on run G was not found: both modes need
       195.5 ps at the worst input at FF on the same clock path, and the 115.4 ps figure did not
       reproduce; the DFI stage on run T10: every DFI input meets setup at SS (worst +157.1 ps at
       ``dfi_rd0_edc[7]``, ``make dfi_margin``) and hold at FF; passes
   * - T4
     - Six centred bump columns leave the south-west corner 64 um from a VSS bump.
     - high
     - Thirteen interleaved columns at 25 um, VSS on the outer ones, and the drop estimated against
       both shares before the layout.
     - drop estimate of the third outline (``make drop_estimate``, run T4): 1.236% VDD and 1.325% VSS
       at the FIFO memories, 0.576% and 0.179% at the partitions' pins; sign-off's drop check on the
       routed top is in the whole run of the top (``runs/signoff.rst``)
   * - T5
     - The smaller die leaves the write-back crossbar fewer tracks, and moving the whole replay unit
       west adds a second request bus at the corner where the router failed.
     - medium
     - The third outline is judged at global route against run G before any detailed route.
     - global route of runs T4 and T6: 12 to 15% of the die over capacity at the partitions' inner
       corners, set by the crossbar, not the replay buses; after the write-back change (each bank's
       arbiter hears only its own channel's two lanes, which the lane proof shows are the only lanes
       that channel uses), runs T7 to T10 had 139 to 246 gcell edges over the adjusted capacity against
       run G's 259, and routed with no violation with the replay unit whole at the west edge; passes
   * - M1
     - ``dfi_rst_n`` falls and the core domain, on a faster clock than its synchronizer's first
       edge allows for, still accepts a read at its second edge while the PHY is in reset. If
       the PHY returned that burst later, every later read of the channel would get the burst of
       the read before it.
     - medium
     - The specification's dfi reset row says that no burst arrives later for a read issued before
       the pin rises (the PHY's read path is reset with the pin), and that every read accepted up to
       the edge at which the reset takes effect in the core domain becomes a first failure.
     - bench run ``test=resets`` (dfi reset at six phases, the model takes the reset at the third
       ``core_clk`` edge; passes)
   * - M2
     - At power-up the synchronizer flip-flops start at random values, so the outputs are unknown
       for the first two edges of each clock while the resets are already low.
     - low
     - The specification says that the outputs are undefined until each domain has entered reset.
       The bench judges the outputs, and switches on the design's assertions, only once the
       power-up reset holds.
     - bench runs ``test=apb_clock`` from all-zero, all-one and random start states (pass); reset
       check of the four-state simulation (``make checks``), which judges the outputs after reset
   * - M3
     - A read that is being discarded after a core reset and is lost to a dfi reset could be read as
       a first failure, which would poison the slot that a later group took.
     - low
     - The design drops such reads with no record, count or reissue. The dfi reset row says so.
     - no test of its own: the bench does not arrange a dfi reset while discarded reads are owed
   * - M4
     - The APB domain takes a core reset up to three ``apb_clk`` edges after the pin, long after the
       core domain. An access that starts in between reaches a core domain in reset.
     - medium
     - The APB side ends such an access with ``pslverr`` as soon as it sees ``link_ack`` fall, and
       the specification (APB) names the access by the APB domain's own view of the core reset.
     - bench run ``test=apb`` (core reset in a LOG read at several delays, with each acknowledge bit
       held one cycle under ``make bench_internal``; passes)
   * - M5
     - If the core-side response register were cleared by the core reset after its acknowledge
       left, an access would end normally with read data 0.
     - medium
     - No fault in the design: the response and the held access are data registers without reset,
       loaded before each acknowledge. The plan (Resets) now says which registers have no reset.
     - no test of its own: a read that ends at the first edges of an APB reset returns its normal
       data in bench run ``test=apb`` (passes), but no read is cut by a core reset after its
       acknowledge
   * - M6
     - The minimum reset lengths give no derivation of the bridge's word synchronizer latency, and
       "24 core_clk cycles and 3 apb_clk cycles" could be read as a sum.
     - low
     - The plan (Resets) gives the word synchronizer's latency (four edges, five after a metastable
       sample). Both counts must hold, and the longer one rules.
     - bench runs ``test=resets`` and ``test=apb`` at the minimum lengths (pass)
   * - M7
     - At a dfi reset the lost reads were taken to reach the log beside the sectors already in the
       lanes, two records a cycle for about 12 cycles, over the 32 entries.
     - medium
     - No fault in the design: the lost reads leave the core front through the same output as every
       sector, one a cycle, so the records still reach the log at most one a cycle on average. The
       plan (Memories) now says so.
     - bench run ``test=dfi_reset`` (a dfi reset with about 60 reads of each channel owed, every
       record checked; passes); unit bench ``rrp_reorder_tb`` (records at the write-back's rate
       with the tag memory busy; passes)
   * - M8
     - ``slot_ok`` is a register, so in the cycle that the eighth record starts to wait it is still
       high.
     - low
     - The specification (Error log) says that ``slot_ok`` falls from the cycle after.
     - no test of its own: the bench's scheduler keeps to ``slot_ok`` but does not time its fall
   * - M9
     - Whether ``LOG_COUNT`` counts a record when it enters the buffer or when it is written is not
       stated.
     - low
     - It counts on the write, and the specification says so.
     - no test of its own: the bench reads ``LOG_COUNT`` only once the records have been written
