First top floorplan
===================

The top holds the DFI fronts, FIFOs, core fronts, dispatcher, four lanes, write-back, replay unit,
registers and clock controllers around the two reorder partitions (96,687 synthesized cells, the
partitions aside). This record covers its first floorplan, placed, given a clock tree and globally
routed against the partition's views (the 140.832 x 114.48 um partition, trial 3 of
``partition.rst``). It ran the flow of commit fcc3442 with 7 threads, in a trial folder, before the
partition's final views were written, so its partition timing comes from the partition's placed
layout with estimated wires. Nothing of it was routed in detail.

Floorplan
---------

Both partitions stand flush with the core's north edge, and every return data, tag and status pin
stands on the track of the partition pin that drives it (550 pins, offset 0.000 um by the floorplan
check). The centre opening is 30.6 um. Each FIFO group is centred on the first VSS bump row (row
centre 36.176 um against the bump row at 36.185 um).

.. list-table:: Floorplan check on the placed trial
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - utilization, each partition counted by its cells and memories
     - 72.07%
     - 62% plus at most 10 points (missed)
   * - utilization of the core outside the partitions
     - 75.20%
     -
   * - cell density, south band (below the FIFO top)
     - 89.0%
     - 65% (missed)
   * - cell density, middle band
     - 61.1%
     - 65%
   * - cell density, north centre opening
     - 76.6%
     - 65% (missed)
   * - top core chains against the partition's
     - 2,338 to 2,339 flops against 1,869
     - the same length (20.1% apart)

The outline is the frozen flat one (314.496 x 197.370 um). The flat block was 62% full at its
floorplan, but each partition keeps whitespace of its own (its content is 11,169 um2 of 16,122), so
the rest of the core now carries about 75%. The placer filled the opening with write-back and lane
cells, which the plan keeps for the clock controller, resets, registers and APB bridge.

Clock tree
----------

The tree joins each partition's clock pin to the tree net whose arrival at SS is the top's mean
register arrival less the partition's own mean insertion. With the partition's SLVT tree the top's
mean was 304.9 ps and the partition's 146.5 ps, so the target was 158.4 ps, but no tree net near the
opening arrives that late: the root net (82.2 and 87.1 ps, 27.9 and 5.9 um away) was the best. The
partition's registers then lead the top's by about 77 ps, over the 60 ps skew limit.

An LVT tree in the partition raised its mean insertion to 202.4 ps at SS, which the root net would
balance, but the partition then missed setup by 93.1 ps after its routed repair (against 1.0 ps
with the SLVT tree), so it was taken back.

Global route
------------

.. code-block:: text

   func SS setup wns_ps -369.5 tns_ps -160753.0   (before repair)
   u_writeback.wb_data[1518]$_DFF_P_/D  required 1018.72  actual 1388.20  slack -369.48
   global route: 13% of the die over capacity, up to 140% near (148.2, 79.8) um
   func SS setup wns_ps -682.7 tns_ps -879719.4   (after repair)
   global route after repair: overflow 109,589

The worst paths run from the lanes' result queues to the write-back's bank write registers, which
the partitions' bank write pins pull under the two partitions, up to 280 um apart. The crowding sits
at the mouth of the centre opening, where the write-back and lane cells placed in the opening meet
the middle band. The repair at global route buffered the long wires into the crowded band, and the
overflow and the slack both got worse, so the run was stopped there.

What follows
------------

- The write-back's bank write stage needs to be held under each partition's south edge and the
  opening kept clear, as the plan says (review finding P1), with fences or partial blockages.
- The skew between the levels needs the partition's insertion near 220 ps at SS without losing
  its setup, or a later tap of the top's tree near the opening.
- The density of the south band and of the opening follows from the frozen outline.

What was not checked
--------------------

- No detailed route, sign-off check, flat timing or drop analysis of the top was run.

Top in the 62% outline
======================

The outline was derived again from the two-level netlist (design plan, section Floorplan): a die of
341.496 x 212.220 um around a core of 339.336 x 210.060 um, the partitions flush north, channel 0's
FIFO group and DFI pins moved 27 um east with the ``dfi_clk`` pin, and the stand-in bump array at
seven columns a rail. The tree builder now balances each partition's clock pin as a sink with the
insertion delay of the partition's timing view, and the layout tool's buffering of nets over the
partitions against crosstalk, which no limit asks for, is turned off for the top (``tools/``). The
floorplan trials and runs A and B read the partition of the flow of commit cc72ab3
(``build/rrp_reorder_v1``), runs S and G the signed-off partition, and all ran with 4 to 8 threads.

Floorplan trials
----------------

Each trial set regions for the first global placement and was judged at global route, either in the
flow after the clock tree or by a global route of the placed layout (before the clock tree, so the
clock nets count unbuffered).

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Judged by
     - Result
   * - 1
     - opening: registers north, write-back queues and lane selection south; bank write band 14 um;
       lanes and dispatcher in a 38 um band
     - placement
     - dispatcher region 85% after global placement, so resized
   * - 2
     - as 1 with bank write band 10 um, lane band 40 um, dispatcher 48 um wide
     - flow, global route
     - 25% of the die over capacity, worst at the west partition's south-east corner; -656.6 ps
       before repair; repair added 7,119 buffers for slew; stopped
   * - 3
     - queues in the opening, bank write band 20 um, lanes in four columns, dispatcher between the core
       fronts in the south
     - placed layout
     - 16% over capacity, 7,269 gcell edges short of tracks
   * - 4
     - each lane with its own queue; lanes 1 and 2 also in the opening's south part
     - placed layout
     - 16% over capacity, 1,171 gcell edges short of tracks
   * - 5
     - queues in a band of their own between the bank write bands and the lanes
     - placed layout
     - 20% over capacity, 8,207 gcell edges short of tracks
   * - 6
     - only the bank write bands (12 um) and the opening's north part (22 um)
     - placed layout
     - 2,113 gcell edges over the adjusted capacity by 2,325 tracks, all with free tracks

Every fine-grained trial crowded the centre below the opening (x = 80 to 240 um, y = 30 to 105 um).
The write-back is a crossbar: each of the eight bank write groups takes all four lanes' queue heads,
so about 1,080 head bits cross the die's centre whatever the lanes' order. Held in narrow bands, the
lanes, queues and dispatcher left the router no room to spread these crossings, and the worst gcells
sat at the west partition's south-east corner, where wires from the opening turn west under the
partition. With only the two kinds of region the plan needs (P1 and the opening's north part), the
placer put the dispatcher between the two core fronts, the lanes above it, the queues in a band
under the bank write bands and partly in the opening, and the bank write registers under their
partitions, which is the plan's data flow from south to north.

Routing trials
--------------

Four layouts were taken past global route. Each global route after repair left no gcell edge
short of free tracks. Runs A, B and S read 5 to 6% of the die over what detailed routing fills with
ease, by the global router's own report; run G had no such warning.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route after repair (func SS)
     - Detailed route
   * - A
     - the bank write bands and the opening's north part, replay unit in the opening
     - -226.1 ps at ``sch_rpl_cmd[22]``, TNS -34,555 ps, hold -13.8 ps
     - 10 violations after 64 iterations and four rounds of rerouting the nets around them, all
       within 0.2 um of the partitions' south edges beside pins on adjacent M5 tracks, one of them
       a short, so extraction refused the layout
   * - B
     - as A, M4 and M6 kept clear for 0.3 um under the partitions' south edges, replay unit free
     - -513.3 ps into ``u_replay.rpl_cmd[31]`` (an unbuffered wire from ``sch_rpl_ready``), TNS
       -27,798 ps
     - 50 to 150 violations from the 15th iteration on, around the opening's south-west corner;
       stopped
   * - S
     - as B, with the signed-off partition's views
     - -238.8 ps at ``u_writeback.wb_data[1200]``, TNS -64,674 ps
     - 300 to 560 violations at the 24th iteration around the opening's south-west corner; stopped
   * - G
     - as B with the replay unit back in the opening's north part, and a soft blockage of 16 x 12 um
       under each partition's inner corner
     - -131.6 ps at ``wb_data``, TNS -27,901 ps, hold -6.8 ps; 259 gcell edges over the adjusted
       capacity before repair, all with free tracks
     - no violation after 109 s; the routed repair and the final stage followed

Run A's worst path shows why the repair at global route left so much: the replay unit's
``rpl_cmd`` register, next to the ``core_clk`` pin, is clocked 399 ps after the pin (six tree
levels, balanced to the far south corners), and its output crosses about 275 um to the west-edge
``sch_rpl_`` pins through an INVx2 that drives 55 fF with a 229 ps slew into a BUFx4 that takes
320 ps. The repair judged the target out of reach from its first steps (more than 10% of the period
missed, by its own log) and took fewer steps. The same applied to the write-back paths from a lane's
queue read pointer through the head multiplexer and the bank selection to ``wb_data``.

Run G is the routed top of this outline. Its blockages leave the corner's tracks to the
write-back's wires, which run A and B crowded there.

Routed top
----------

Run G read the signed-off partition (the clean clone of commit bd597c3, copied into
``build/rrp_reorder_signed``) and ran the flow of commit d26e033, whose flow files the later commits
leave unchanged, with 6 threads in ``build/rrp_g``:

.. code-block:: text

    make DESIGN=rrp PARTITION_RESULTS=build/rrp_reorder_signed PARTITION_BUILD= THREADS=6 \
     RESULTS_DIR=build/rrp_g ... SYNTH_DIR=build/rrp final

From floorplan to the final stage it took about 17 minutes (the final stage's log closed at
06:49:53 UTC), beside the test command's own run: placement 46 s, tree and repair 4 min 25 s, global
route 3 min 30 s, detailed route 1 min 49 s, routed repair 1 min 31 s, by the tool's own step times.
The final stage reports 53,326 um2 of design area at 75% utilization.

.. list-table:: Routed gate of run G (``make routed_gate``, 96 s, 1.4 GB)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Output setup (ps)
   * - func SS
     - -114.0 (1,088 endpoints)
     - +20.3
     - -129.2 (26 endpoints)
   * - func FF
     - +61.8
     - +7.5
     - +83.0
   * - shift SS, FF
     - +385.7, +560.9
     - +20.3, +1.8
     - met
   * - capture SS
     - -114.0
     - +20.3
     - -129.2
   * - capture FF
     - +61.8
     - +7.5
     - +83.0

No net is unrouted, and the router's checker finds no violation on the final layout
(``6_final_drc.rpt``).

Flat timing of both levels (``make flat_timing``, six sessions of 9 to 10 s, 1.3 GB each) links the
top's final netlist with the partition's for both instances, each with its own parasitics. It reads
-125.8 ps and 1,157 endpoints in func and capture at SS, met at FF, and one shift hold endpoint at
FF at -3.0 ps, which the top's own report reads at +1.8 ps. The worst boundary paths at SS are out
of the partitions (``slot_ok`` to ``sch_iss1_slot_ok``, -68.4 ps; ``alloc_group`` to the core front's
``entry``, -53.4 ps) and into them (``ret_ready`` to ``head_read``, -13.2 ps; ``wb_slot`` to the
event backlog, -12.9 ps). Every boundary hold path meets, by 14.4 ps at the least (``ret_data`` at
FF). Shift hold at FF through the partitions' scan inputs meets by 147.3 and 144.7 ps.

The worst setup paths at SS:

- the scheduler's reissue outputs from the replay unit in the opening's north part, about 275 um
  from the west-edge pins, launched from registers clocked 399 ps after the pin (-129.2 ps);
- the core front's slot state of channel 1 (``data_slot``, ``outstanding``, ``queue_count``), which
  takes the partition's ``alloc_group`` and ``slot_ok`` across the band under channel 1's partition
  (-114.0 ps);
- the lanes' queue read pointers through the head multiplexers and the bank selection to
  ``wb_data`` under the far partition.

.. list-table:: Clock report over both levels (``make clock_levels``, 19 s, 2.2 GB)
   :header-rows: 1

   * - Clock and corner
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - core_clk SS
     - 30,942
     - 385.8
     - 81.2
     - miss (380 and 60)
   * - core_clk FF
     - 30,942
     - 246.6
     - 56.5
     - met
   * - dfi_clk SS
     - 1,781
     - 329.8
     - 38.4
     - met
   * - dfi_clk FF
     - 1,781
     - 208.2
     - 25.5
     - met

At SS the partitions' registers arrive at 316.6 ps on average (pin 141.0 ps, own tree 152.5 ps
against the view's 147.1 ps) and the top's at 354.2 ps, and the latest sink is a FIFO memory's read
clock (385.8 ps), which the flow hangs on the leaf of its nearest register. The tree builder's own
report gave a latency of 170.8 to 357.0 ps right after the tree; where the partitions' branch lost
the difference by the routed layout was not traced. The partitions' own trees match their views
within 5.4 ps at SS and 2.7 ps at FF.

Where the insertion goes, from run A's clock path at SS to a replay register beside the ``core_clk``
pin (global-route estimates): 33 ps to the root buffer's output, 52 ps more through the controller's
gate and OR, then 36, 47, 69, 53, 54 and 52 ps through the six tree levels (BUFx16f, BUFx12, BUFx8,
BUFx12, BUFx12, BUFx8), 399 ps at the register. Every sink waits for the levels that the far south
corners need, so the register beside the pin is clocked as late as one 300 um away. The third level
(69 ps, 30.9 fF) is the longest stage. The tree's cells were not changed.

Other checks on run G:

- equivalence of the final netlist with the RTL, partitions as boxes: PASS (31 s, 2.9 GB);
- scan shift through all 16 chains on the routed netlists of both levels: PASS, 14 core chains of
  2,204 or 2,205 flip-flops (four of them 335 top flip-flops ahead of a partition chain of 1,869),
  one dfi_clk chain of 1,736 and one apb_clk chain of 57;
- four-state reset check and clock controller simulation: PASS;
- GDS with both partitions merged in from their own GDS (30 s, 1.6 GB);
- floorplan check on the placement: every item passes but the starting utilization, 56.83% at the
  floorplan against 62% within one point (design plan, Floorplan);
- sign-off's power and drop checks alone (``signoff run signoff/rrp.toml -D results=rrp_g --only
  power,ir -j 4``, 17 min): PASS, 283.6 mW with each partition drawing 56.27 mW at its pins, drop
  1.354% VDD (9.48 mV at (90.9, 59.7) um) and 1.475% VSS (10.3 mV at (97.9, 27.5) um) against 2.0%;
  ``make partition_pin_drop`` on that map reads 0.450% VDD and 0.315% VSS at the partitions' supply
  pins against 1.2% (PASS).

The DFI read inputs miss setup at SS on both channels (``make dfi_margin``: 459 of 546 inputs,
worst -45.7 ps at ``dfi_rd0_data[25]``, -44.5 ps on channel 1). Their paths carry delay chains of
HB4xp67 cells that take 244.2 ps at FF, while hold needs 115.4 ps in func and 188.8 ps in capture at
FF, so each input keeps 127 to 129 ps of hold slack at FF that costs 892 ps of chain at SS. The
chains were sized by the hold repair before routing and no later step took them back.

One trim was tried on run G's routed layout with a script kept in ``build/rrp_t`` and not in the flow:
it followed each DFI input's chain of delay cells and took cells out while the hold slack at FF in
func and capture stayed 20 ps above zero by the cells' nominal delays, then rerouted the touched nets.
It took out 973 delay cells from 353 chains, rerouted with no violation, and brought the total
negative slack at SS from -25,618 to -19,722 ps, but the worst DFI input stayed at -44.9 ps (its chain
was held by a hold slack near zero in capture at FF) and hold at FF fell to -16.4 ps. It was not
taken into the flow.

What was not run
----------------

- No whole sign-off run of the top: its DRC, LVS, slack, electrical and constraint checks by sign-off
  were not run on run G.
- The routed repair's three rounds ended short of the target, by its own log; more rounds were not
  tried on the flow's database.

Third outline
=============

The third outline (design plan, Floorplan) is 325.458 x 204.120 um, derived from the floorplan check's
own content figure on run G. Its runs read the signed-off partition (``build/rrp_reorder_signed``,
the clean clone of commit bd597c3) and ran in trial folders with 8 threads. Each was judged at global
route against run G (259 gcell edges over the adjusted capacity before repair, 1,505 after, no
warning of a crowded die) before any detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, netlist
     - Global route
     - Result
   * - T4
     - commit 8573f60: the outline, north strip, thirteen bump columns, replay unit at the west edge;
       the builder's own tree; the netlist of run G
     - 15,987 gcell edges over the adjusted capacity before repair; 12% of the die over what detailed
       routing fills, up to 138% at (143.6, 83.2) um, the west partition's inner corner; after repair
       15%, 5 edges short of tracks, -254.9 ps
     - stopped; the placer had already swelled cells in crowded places unasked (target density 0.86),
       and a placement with the routability flag was identical
   * - T6
     - commit dec25d2: the tree with partition branches, memory leaf drivers and the DFI capture
       registers early; a netlist synthesized with the constraints that hold scan_en at its loads
     - 13% of the die over before repair, 15% and 6 edges short of tracks after, -271.5 ps; the
       placer's estimate at 1.875 of the horizontal capacity in its worst 5%
     - stopped; the crowded nets were the write-back crossbar's, from every lane's queue head to all
       eight bank write groups across the die
   * - T7
     - the write-back change of commit 8764e30 (each bank's arbiter hears only its own channel's two
       lanes); 88,675 synthesized cells against 94,620
     - 246 edges over before repair, 208 after, no crowded-die warning; -30.0 ps after repair;
       placer's estimate 1.258 of the horizontal capacity, wire 837,397 um against 1,153,351 um
     - detailed route 0 violations in 14 s; shift timing then showed core_clk paths into
       ``scan_out[12]`` (-2,841.6 ps): the branch step had hung channel 0's partition on the raw
       ``core_clk`` before the controller, and two FIFO write clocks on the raw ``dfi_clk``
   * - T8
     - commit be1e842: branches only below each pin's own root net
     - 139 edges over before repair, 142 after; -45.0 ps after repair
     - routed with 0 violations; top's own setup +19.5 ps at SS, output setup +39.4 ps, shift hold
       -0.82 ps at one scan input; flat timing -5.6 ps (35 return outputs), shift hold -3.9 ps;
       clock report over both levels passes; floorplan check passes at 61.33%
   * - T10
     - commit de50870: return port buffers kept as placed, DFI stage before the routed repair,
       scan_en held through the inverters of its tree
     - 246 edges over before repair; routed with 0 violations
     - top's own setup +10.8 ps at SS, output setup +44.7 ps, hold +7.7 ps at FF in every mode; flat
       timing -11.9 ps at ``sch_iss1_slot_ok`` and -6.8 ps at ``ret_valid``, met otherwise; clock
       report over both levels passes; sign-off's slack check passes every item (setup +9.1 ps, hold
       +4.5 ps), its electrical check one pin over the slew limit (0.323 ns against 0.32 ns) on the
       ``test_mode`` tree, which every mode held at the port

The write-back crossbar set the third outline's congestion. Each of the eight bank write multiplexers
took all four lanes' queue heads, so about 1,080 head bits crossed the die's centre and turned at the
partitions' inner corners into the bank write bands, in a band 12% shorter than run G's. The lane
proof (``runs/bench.rst``) shows that channel 0 uses only lanes 0 and 1 and channel 1 only lanes 2
and 3, so the crossings to the far channel never carry a result. With each arbiter hearing only its
own channel's lanes the crossings are gone, and synthesis drops 5,945 cells (410 um2).

T8 showed two more faults, both fixed for the next run:

- The return port's buffers in the north strip had become delay cells (411 of 550, 123 ps for an
  HB3xp67 at SS). The flow loads SS and FF together, so the port budgets count from a mean arrival
  that mixes them, and hold at FF on the return outputs read 12.6 ps short at global route against
  over 200 ps spare in the one-corner reports; hold repair then resized the port buffers. The buffers
  are now kept as placed (commit 262abec).
- The routed shift hold miss came after the DFI stage rerouted about 1,500 nets behind the shift
  round. The DFI stage now runs before both routed repair rounds (commit 8233ca1).

Sign-off's timer stopped on the scan_en constraint (``get_nets -of_objects`` on a port), which the
layout tool had taken, and the constraint's walk stopped at the first inverter that repair had put in
the tree, which left the rest of the tree constant. Both are fixed in commit de50870, which the
netlist does not depend on (synthesis gave the same netlist byte for byte).

Held trees
==========

Sign-off's electrical check read one pin over the slew limit on run T10, ``rebuffer5/A`` at 0.323 ns
against 0.32 ns at SS, on the ``test_mode`` tree. Every mode holds ``test_mode`` at its port by case
analysis, so the layout tool's timer treats the tree as a constant and no repair stage reads its slew.
The second attempt held it at its loads instead, in the constraints that synthesis also reads (commit
6ac4c5e). Synthesis then changed by 189 cells, and the routed top lost 78.3 ps of setup. That run was
made on the clean clone, whose reports the next run on the same clone replaced, so the path class that
moved is no longer at hand; only the summary figure is.

The third attempt leaves synthesis and placement alone. A last routed stage (``flow/held_eco.tcl``,
``5_6_held``) reads the routed database with extracted wires, lifts the case analysis at the port and
at every pin of each held tree (``test_mode`` and ``scan_en``, traced through buffers and inverters),
and reads each pin's slew and capacitance against its limit. A driver over the slew target (the
Liberty limit less the 20% slew margin of the other repairs, 256 ps) or over its capacitance limit is
given the next stronger cell of the same function and threshold voltage, one step at a time, until
every pin meets its target. Resized cells are legalized and their nets routed again incrementally.
The resets are not held in any mode, so their trees are timed and repaired like any other net.

The routed report (``flow/report.tcl``) now lifts the same trees and lists every pin over its Liberty
limit, and the routed gate fails on any it finds. The report also reads each partition's timing view
of its corner, so the paths across the partitions' pins are in the routed figures. Before this change
they were not timed there, and the gate's output setup (44.7 ps on T10) came from other ports.

Run T11 is the flow of commit da578a2 on T10's netlist (``build/rrp_syn3``, 88,675 cells, the same
file byte for byte) and the signed-off partition. Every stage up to ``5_5_shift`` gave the same DEF as
T10, placement included, and the new stage reported::

    tree test_mode: 64 pins
    tree scan_en: 30164 pins
    slew limit 320.0 ps, target 256.0 ps
    before: 2 pins over target
      max_slew            335.7  _097726_/Y
      max_slew            341.7  rebuffer5/A
      step 1: _097726_ INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
    1 cells sized, 0 moved, 2 nets routed again
    after: 0 pins over target

The routed report with the trees lifted, on each final layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - T10 setup, output setup, hold (ps)
     - T11 setup, output setup, hold (ps)
     - T10 pins over a limit
     - T11 pins over a limit
   * - func SS
     - 1.22, -9.39, 22.01
     - 1.21, -9.33, 22.01
     - 2 (``rebuffer5/A`` 341.72 ps, ``_097726_/Y`` 335.75 ps)
     - 0
   * - func FF
     - 138.59, 134.01, 7.71
     - 138.40, 133.81, 7.71
     - 0
     - 0
   * - capture SS
     - 1.22, -9.39, 22.01
     - 1.21, -9.33, 22.01
     - 2
     - 0
   * - capture FF
     - 138.59, 134.01, 7.71
     - 138.40, 133.81, 7.71
     - 0
     - 0
   * - shift SS
     - 387.99, 5,965.49, 22.01
     - 387.99, 5,966.34, 22.01
     - 2
     - 0
   * - shift FF
     - 561.92, 6,348.31, 7.71
     - 561.92, 6,348.75, 7.71
     - 0
     - 0

The output setup of -9.39 ps is ``sch_iss1_slot_ok``, which the report now times through channel 1's
partition view (section Partition outputs). The slew fix moved no slack by more than 0.2 ps. The
layout tool reads the tree 19 ps slower than sign-off did (341.7 against 323 ps), so a pin that it
passes passes sign-off's reading too.

Partition outputs
=================

On T10, flat timing of both levels (``make flat_timing``) read -11.9 ps at ``sch_iss1_slot_ok`` and
-6.8 ps at ``ret_valid`` at SS, both launched in channel 1's partition, while sign-off's slack check of
the top passed them. We timed the one output in four sessions on T10's final layout at SS in func,
each reading the same constraints, which count the port budget from the register nearest the mean
``core_clk`` arrival (``signoff help timing``).

.. list-table::
   :header-rows: 1

   * - Session
     - Registers in the mean
     - Mean early, late, midway (ps)
     - Reference register
     - Its arrival as used (ps)
     - Pessimism removal (ps)
     - Required, arrival, slack (ps)
   * - flat, both levels' netlists and parasitics, layout tool's timer
     - 30,926 (7,488 in the partitions)
     - 270.44, 316.48, 293.46
     - ``u_writeback.wb_slot[58]``
     - 270.57, early
     - 15.68
     - 674.72, 686.57, -11.85
   * - top against the partition views, layout tool's timer
     - 23,438
     - midway 296.64
     - ``g_lane[3].u_lane.stage2_data[218]``
     - 273.53, early
     - 15.68
     - 677.69, 687.07, -9.39
   * - top against the partition views, sign-off's timer on the flow's parasitics
     - 23,438
     - 273.35, 320.00, 296.68
     - ``g_lane[0].u_lane.stage3_data[87]``
     - 320.21, late
     - 0
     - 708.68, 687.04, +21.64
   * - sign-off's whole run (its own extraction)
     - 23,438
     - not printed
     - ``g_channel[1].u_core_front.replay_data[95]``
     - not printed
     - not printed
     - slack +21.03

The data arrival is the same within 0.5 ps in every session. The 34.0 ps between the flat reading and
sign-off's timer lie in the required time and split as follows:

- the mean and its register: the flat mean counts the partitions' registers, whose midway arrival is
  283.5 ps against the top's 296.6, so the flat mean is 3.2 ps earlier;
- the reference register's arrival: the layout tool takes its early arrival for the capture of an
  output (22.9 ps below its midway), sign-off's timer its late arrival (23.5 ps above), 46.4 ps in all;
- pessimism removal: the layout tool credits back 15.7 ps for the clock path that the launch and the
  reference register share, sign-off's timer credits nothing, as it takes the late arrival.

The 56 ps that the earlier record gave compared the flat -11.9 ps with the routed gate's output setup
of 44.7 ps, which came from another port, because the routed report then did not time the partitions
(section Held trees). Against the mean arrival itself, which is how the budget is defined, the port
read -4.6 ps in the flat session and -1.9 ps in the top's, and ``ret_valid`` +0.5 and +3.4 ps. The
flat script is not wrong, and the port missed in every reading but the one that takes the reference
register late. Integration relies on the flat reading, the lowest, which times both levels' registers
and takes the reference early with the shared clock path credited back (``doc/integration.rst``).

The cause is the distance. Channel 1's partition is placed mirrored in the north-east, so its
``slot_ok`` pin stands at x = 318 um, and the top wire runs to the west-edge pin at x = 0 through the
reset gate at x = 145 um, 205.7 ps from the partition pin to the port. ``half_valid`` leaves the
partition 223 ps after its launching register's clock through an AO22x1 (61 ps) and a BUFx2 output
buffer (36 ps). The partition's own constraints gave those outputs 360 and 440 ps of budget, so its
repair left them slow. Two trials on the layout did not help:

- Routing 13 top nets of the two ports' paths on M6 and M7 (a layer range on each net, then an incremental
  route) made ``sch_iss1_slot_ok`` read -14.3 ps against -7.9 ps before in the layout tool's two-corner
  session, because the via stacks and longer wires added more load than the faster layers saved.
- The partitions' clocks 20 ps earlier at SS and 13 ps at FF (flat timing's trial shift) gave +3.8 ps
  at the worst output, but would put the partitions' registers 33 ps before the top's mean, and the
  clock report over both levels would then read about 63 ps of skew against its 60 ps limit.

The fix is in the partition's routed repair. ``constraints/rrp_reorder/repair_outputs.tcl`` asks it for
``slot_ok`` by 540 ps before the next edge, ``half_valid`` by 500 ps and ``alloc_base`` by 400 ps, in
func and capture, and sign-off keeps the partition's own budgets. Synthesis, placement, the tree and
detailed route of the partition are unchanged (the same files as the signed-off run's, byte for byte).
A first trial that put the tighter budgets in the partition's constraints changed its synthesis by 405
cells and left detailed route with 1,315 faults that extraction refused, so it was dropped.

The partition's run with the repair budgets (trial folder ``build/rrp_reorder_p3``, flow of commit
0794475, 4 threads) gave the signed-off run's files byte for byte up to ``5_2_route``. The routed repair
then started from -25.8 ps at ``slot_ok`` against the tighter budget and ended at +5.2 ps at SS over
the partition's worst endpoint. Its routed gate passes with its own budgets: setup +9.51 ps at SS and
hold +8.77 ps at FF (+11.65 and +9.02 ps on the signed-off layout), no router violation.

Run T12 is the top's flow of the same commit with that partition's views, on T10's netlist. Run T11's
top with the repaired partition linked in read +2.5 ps in flat timing already; T12's own repair, which
now sees the faster arcs in the views, left more.

.. list-table::
   :header-rows: 1

   * - Check
     - T10 (signed-off partition)
     - T12 (repaired partition)
   * - flat timing, setup at SS, func and capture
     - -11.9 ps (``sch_iss1_slot_ok``), -6.8 ps (``ret_valid``)
     - +13.6 ps (channel 1's ``log_rd_done`` into ``u_regs``)
   * - flat timing, hold at FF, every mode
     - +7.7 ps
     - +7.2 ps
   * - worst partition output at a port, flat and views readings (``make partition_outputs``)
     - -11.85 and +21.64 ps, and ``ret_valid`` -6.76 / +26.90 and -5.14 / +28.56 ps
     - +17.03 and +51.62 ps at ``sch_iss1_slot_ok``; the next is +29.06 ps (``ret_status[1]``)
   * - routed gate: setup, output setup at SS; hold at FF
     - +1.22, -9.39 ps; +7.71 ps
     - +9.40, +19.62 ps; +7.21 ps
   * - pins over a slew or capacitance limit, trees lifted
     - 2
     - 0 (the held-tree stage found none over its target)
   * - clock report over both levels, core_clk SS and FF (insertion, skew)
     - 335.3 / 42.8 ps, 221.8 / 41.5 ps
     - 339.9 / 40.8 ps, 217.8 / 34.2 ps
   * - clock report, dfi_clk SS and FF
     - 278.9 / 21.3 ps, 180.3 / 18.1 ps
     - 298.9 / 26.2 ps, 187.8 / 15.4 ps
   * - DFI inputs, worst setup at SS
     - +157.1 ps
     - +148.34 ps (``dfi_rd1_edc[13]``)

The floorplan check, equivalence (checker exit code 0), the shift simulation of all 16 chains, the
reset check and the clock controller simulation pass on T12. ``make partition_outputs`` was seen to
fail on T10's layout, on the three outputs above.

The floorplan check then read 65.0% cells in the opening's north region on T12 (595 of 915 um2),
against its own limit of 65% and 64.8% on T10, because the faster views moved the placement a little.
Run T13 is T12 with a 24 um region in place of 22 um: the region held 59.3%, but the new placement
left ``sch_iss1_slot_ok`` at -14.36 ps in the routed gate and -17.5 ps in flat timing at SS, the top
path from channel 1's pin having moved. T12 stands, and the density miss is listed in
``signoff/pending``.
