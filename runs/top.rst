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
   GRT-9012: 13% of the die asks for more than detailed routing can fill, up to 140% near (148.2, 79.8) um
   func SS setup wns_ps -682.7 tns_ps -879719.4   (after repair)
   GRT-0752: incremental routing left an overflow of 109589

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
insertion delay of the partition's timing view, and the top's noise cures (buffers on nets over the
partitions, which no limit asks for) are turned off. All runs below read the partition of the flow
of commit cc72ab3 (``build/rrp_reorder_v1``) and ran with 4 to 8 threads.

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
