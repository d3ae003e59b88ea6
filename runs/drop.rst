Static drop
===========

Each rail may lose 2% of the supply from the bumps to any cell. The top's own cells and memories
take the whole 2%, which the top's sign-off drop check judges. A partition's cells are reached
through its M7 supply straps, so that path is split. The top must hold each partition's supply
pins within 1.2%, and the partition's own sign-off holds its cells within 0.8% of its pins.

Flat block, run 11
------------------

Sign-off's drop on run 11 (``--only power,ir``, 270 mW) was 1.57% on VDD and 2.58% on VSS::

    fail drop/VSS: 2.5787 % (at most 2), 18.1 mV at g_channel[0].u_fifo.g_bank[0].u_bank.u_ram

The worst places are the channel 0 FIFO memory at the west edge and the cells of the south-west
corner. This record finds where the current is and where the drop builds up, and then tries three
kinds of change. Figures marked *estimate* come from ``flow/drop_estimate.tcl`` on the sign-off
run's own layout and instance power (inputs by ``scripts/drop_inputs.py``), which read 17.9 mV on
VSS against sign-off's 18.1 mV.

Where the current is
~~~~~~~~~~~~~~~~~~~~

The VSS bumps of the stand-in array sit at y = 36.2 + 50j um, so the band south of y = 36.2 um has
no VSS bump. Its current all flows north to the first bump row. Summed from sign-off's
``power/instances.tsv`` with the macro adders, the band draws 103 mW of the block's 270 mW:

.. list-table:: Current south of the first VSS bump row (y < 36.2 um), run 11
   :header-rows: 1

   * - Group
     - Power (mW)
     - Instances
   * - FIFO memories (ten ``fakeregfile_64x64``, 8.0 mW each)
     - 80.1
     - 10
   * - core fronts
     - 6.9
     - 4,212
   * - clock tree
     - 4.4
     - 163
   * - DFI fronts and CRC
     - 3.7
     - 1,706
   * - hold delay cells (DFI inputs)
     - 1.6
     - 5,365
   * - FIFO logic
     - 1.3
     - 1,342
   * - lanes
     - 0.4
     - 204
   * - other cells
     - 4.5
     -

Of each FIFO memory's 8.0 mW, 6.3 mW is the internal power of its clock pins and 1.5 mW the
specification's adder. The FIFOs are written on every DFI burst and read at the same rate, so
gating their clocks would save little under the workload. In the south-west corner (x < 60 um,
y < 50 um) the memories draw 24.1 of 30.7 mW.

Channel 1's FIFO group spans x = 185.7 to 263.5 um, between the VSS bump columns at 194.7 and
244.7 um, and its memories read 9.5 to 12 mV. Channel 0's group was flush with the west edge
(x = 1.1 to 78.9 um), with only the column at 44.7 um over it, and its memories read 17.9, 15.4,
14.0, 12.9 and 12.0 mV from west to east.

Where the drop builds up
~~~~~~~~~~~~~~~~~~~~~~~~

We set the layers to a negligible resistance from the top down, one pair at a time, and read the
drop at the worst memory and at the worst cells (estimate). Each row is the fall from the row
before it, so the column adds up to the drop:

.. list-table:: Drop budget by layer, run 11, estimate
   :header-rows: 1

   * - Layers
     - At ``g_channel[0].u_fifo.g_bank[0]`` (mV)
     - At ``hold34113``, x = 14.4, y = 5.9 um (mV)
   * - M9 straps and V8
     - 10.95
     - 11.32
   * - M8 straps and V7
     - 3.45
     - 2.93
   * - M7 straps and V6
     - 0.45
     - 0.10
   * - M6 straps and V5
     - 0.56
     - 0.19
   * - M5 straps and V4
     - 1.70
     - 0.55
   * - M4 to M2 and their vias
     - 0.80
     - 1.41
   * - M1 rails
     - 0.00
     - 0.00
   * - total
     - 17.91
     - 16.49

Four fifths of the drop is in the top straps, which carry the band's current 25 to 35 um north
and 40 um east to the feed points of the nearest VSS pad. The M5 to M7 mesh and the rails take
little. The M8 and M9 straps are 2.0 um wide every 3.0 um, alternating VDD and VSS, which is the
kit's widest M8 and M9 (M9.W.5, 2.0 um) at its wide-metal spacing (M9.S.8, 1.0 um), so no more top
metal fits.

Attempts
~~~~~~~~

.. list-table:: Changes against the drop, run 11 layout
   :header-rows: 1

   * - Attempt
     - Change
     - VSS
     - VDD
     - Result
   * - 1, bump landing (estimate)
     - under every 16 um pad, the other rail's M9 straps cut 1 um clear and given to the pad's rail,
       with vias to its M8
     - 2.61%
     - 1.51%
     - miss: the VDD pad at the south-west corner took the VSS straps where the VSS current flows
   * - 2, top tracks to VSS (estimate, bound)
     - M9 west of x = 56 um and M8 south of y = 46 um redrawn 3.4 um for VSS and 0.6 um for VDD
       (3.0 and 1.0 um west of x = 45 um and south of y = 36 um gave 2.22% on VSS)
     - 2.01%
     - 1.86%
     - miss, although the widths break the kit's rules, so a legal share of the tracks gives less
   * - 3, FIFO placement (run 13, estimate for the drop)
     - channel 0's FIFO group moved 34.56 um east, between the VSS bump columns at 44.7 and
       94.7 um as channel 1's is
     - 1.95%
     - 1.31%
     - not taken: setup missed by 160.8 ps

Attempt 3 is the only one that meets the limit, and it does so by current, not by metal: with the
two westmost memories idle, the run 11 layout already read 1.94%. Its worst place moves to the
DFI hold cells under the south-west VSS pad (x = 46, y = 11 um, 13.7 mV). Its drop estimate takes run 11's
instance power by name, so cells that the new run's repair added draw nothing in it. Its flow run, run 13 (the
floorplan's channel 0 FIFO origin at the core edge plus 34.56 um, 8 threads, 23 minutes from the
floorplan, a change of the channel 0 start in ``flow/floorplan.tcl`` that is not committed because
the layout is not taken) ended at -160.8 ps of setup at SS and 7.0 ps of hold at FF in the flow's
own report::

    g_channel[0].u_reorder.u_tag_mem.u_ram  ->  g_channel[0].u_reorder.held_tag[7]   -160.8 ps
      four HB4xp67 and one HB2xp67 hold cells, 510 ps, after the memory's 240 ps read
      capture leaf clkbuf_leaf_149__035587_ with 328 ps input slew, 98.5 ps of wire delay

The capture clock of that register arrives about 100 ps late through one badly placed leaf, so
hold repair strung delay cells on a memory read path that setup cannot afford. ``ret_ready`` to
the channel 1 return buffer head also missed, by 102.3 ps. Global routing's incremental pass
reported an overflow of 23,036 against 20,084 in run 11. Run 14 added ``repair_clock_nets`` after the tree and gave a byte-identical tree database, so the
50 um branch from ``clkbuf_5_7__f__035587_`` (x = 126.7 um) to three leaves at x = 77 um lies within
that command's wire limit. Fixing that branch in the tree builder's clustering and repeating the
routed checks is the next step for this layout,
which also needs sign-off's drop, DRC and LVS before it can replace run 11. Until then the row
``rrp:ir:drop/VSS`` stays in ``signoff/pending`` with sign-off's 2.58% on run 11.

The bump array stands for the package and is not changed. For the integration notes we also read
the drop with VSS pads added in the south row, between the VDD pads (estimate): one pad at x =
44.7, y = 11.2 um gave 1.92%, and a pad at every x = 44.7 + 50i um in that row gave 1.85%.

The estimates were run as below, each in about three minutes with 3.7 GB::

    scripts/drop_inputs.py --instances SIGNOFF_RUN/power/instances.tsv --out DIR [--pad VSS,44.748,11.185]
    DROP_ODB=SIGNOFF_RUN/layout/final.odb DROP_DIR=DIR DROP_NET=VSS openroad -exit flow/drop_estimate.tcl
      [DROP_ZERO="M9 V8 ..."] [DROP_LANDING="x y net ..."] [DROP_STRAPS="56 46 3.4 0.6"] [DROP_IDLE="..."]

Drop at the partitions' supply pins
-----------------------------------

The partition's timing views carry no power, so in the top's sign-off the partition draws only the
power that the configuration adds to each of its instances. We set it to the partition's first
whole sign-off run (layout of the flow of commit cc72ab3, channel 0's workload at TT), 56.27 mW a
copy. Of that, 13.30 mW is the partition's cells and 42.97 mW its six memories with their adders.
Both copies draw the same, since the run measured channel 0 alone. Sign-off's drop check sets this
power on the partition instance, and the analysis draws it at the instance's supply pins.

``scripts/partition_pin_drop.py`` (``make partition_pin_drop``) reads the drop maps of the top's
whole sign-off run (``VDD.voltage.csv`` and ``VSS.voltage.csv`` in its ``ir`` folder), the top's
final DEF and the partition's LEF. It reports the worst drop of each partition instance and rail in
mV and in % of the supply against 1.2%. The supply is read from the analysis report beside the map
(0.700 V), never assumed. A miss fails unless ``signoff/pending`` lists ``rrp-partition-pin-drop``.
A missing map, report or pin, a row that cannot be parsed and a pin without a node all fail.

Nodes are matched to pins as follows.

- The LEF gives each supply pin's shapes (26 M7 straps a rail, 78 rectangles), and the DEF places
  them with the instance's origin and orientation (R0 is ``N`` and MY is ``FN`` in DEF).
- A map row counts for a pin when it names the partition instance and the pin, and its node lies
  within 1 um of one of the pin's placed shapes or of the centre of their bounding box.
- The analysis joins every shape of a block's supply pin in one terminal node at that centre, so
  the map holds exactly one node per instance and pin. A node elsewhere means that the map and the
  DEF are of different layouts, and the script stops.

Note that this terminal node ties the 26 straps of a rail together. The figure is therefore the
same for every strap, and the top's grid, not the partition's cells, decides how the current
divides among the straps. A strap far from the bumps can sit lower than the figure.

No routed top exists, so the check has not run on a sign-off map of the top, and ``make
partition_pin_drop`` fails with ``build/signoff/rrp/ir: no drop map folder``. It was tested on the
inputs below, all built in ``build/drop_dev0`` (test folders are named ``test_*``). The synthetic
top maps come from ``flow/drop_estimate.tcl`` on the placed top of the earlier outline
(``build/rrp_oldoutline/3_place.def``), with the power of the estimate below.

.. list-table:: Tests of the pin check (commit c161c47)
   :header-rows: 1

   * - Input
     - Result
     - Exit
   * - synthetic top map, earlier outline
     - pass, worst 0.581% on VDD (channel 1) and 0.220% on VSS (channel 0)
     - 0
   * - the same with channel 0's VDD node set to 0.690 V
     - fail, 10.00 mV, 1.429%
     - 1
   * - the same, key listed in a test pending file
     - open
     - 0
   * - key listed, nothing missing
     - fail, the row must go
     - 1
   * - the same map read with the new outline's DEF (partitions 14.8 um higher)
     - fail, node 2.428 um from the nearest strap and 14.832 um from the centre
     - 2
   * - no map folder, no VDD report, a garbled row, no node for channel 1's VSS pin, a LEF with no
       power pin
     - fail, each naming its cause
     - 2
   * - the partition's own sign-off map, its four bank memories standing for partitions
     - pass, 0.185% worst
     - 0
   * - the same at a limit of 0.18%
     - fail
     - 1

Estimate for the new outline
----------------------------

The top is being moved to a die of 341.496 x 212.22 um (core margin 1.08 um). Before its layout
run we estimated its drop with ``make drop_estimate`` (commit d1a17e1), which places the cells of a
floorplan plainly and runs the layout tool's grid analysis on each rail.

Its inputs were these.

- Floorplan and grid from the flow's scripts at commit 2837fb0 with ``CORE_SIZE = 339.336 210.06``,
  on a top netlist synthesized from the RTL of that commit (identical to ``build/rrp/1_synth.v``)
  and the partition views in ``build/rrp_reorder_v1``. The partitions (140.832 x 114.48 um) are
  flush with the core's north edge, channel 0 R0 at x = 1.104 um and channel 1 MY at x =
  199.560 um. The FIFO rows span y = 29.6 to 57.6 um, centred on the first VSS bump row (43.61 um),
  channel 0 at x = 1.1 to 78.9 um and channel 1 at 212.7 to 290.5 um.
- Stand-in bumps of 16 um, seven columns and four rows a rail, VDD at x = 8.248 + 50i and y =
  18.61 + 50j um and VSS 25 um further in both. The grid script's list gave 216 VDD and 228 VSS
  feed points on the M9 straps.
- 96,673 cells placed at a density of 0.60 without timing, so no repair buffers, clock tree or
  hold cells.
- Power of 269.9 mW. Each partition draws 56.3 mW at its pins, each FIFO memory 8.0 mW (run 11),
  and the top's cells share 77.3 mW by cell area. The cells' share is run 11's 270 mW less the
  FIFO memories (80.1 mW) and the two partitions (112.6 mW).
- Sign-off's layer resistances.

.. list-table:: Estimated drop of the new outline (commit d1a17e1, ``build/drop_dev4``)
   :header-rows: 1

   * - Where
     - VDD
     - VSS
     - Limit
   * - the top's own instances, memories included
     - 1.389% (9.72 mV), channel 0 FIFO bank 1 at (31.6, 43.5) um
     - 1.248% (8.74 mV), channel 0 FIFO bank 0 at (5.3, 43.5) um
     - 2.0%
   * - the top's standard cells
     - 1.162% (8.13 mV), ``g_lane[0].u_lane.stage1_data[109]`` at (257.3, 59.7) um
     - 0.815% (5.71 mV), ``g_channel[0].u_fifo.rdata[49]`` at (36.1, 27.5) um
     - 2.0%
   * - partition supply pins, channel 0
     - 0.433% (3.03 mV)
     - 0.315% (2.20 mV)
     - 1.2%
   * - partition supply pins, channel 1
     - 0.447% (3.13 mV)
     - 0.269% (1.89 mV)
     - 1.2%

Every figure is within its limit. The FIFO memories still set the worst drop on both rails.

- On VDD, centring the FIFO groups on the VSS row puts them midway between VDD rows. Channel 0's bank
  1 lies about 35 um from each of its four nearest VDD pads, which is the farthest a point gets
  from VDD, so VDD now sets the top's worst figure.
- On VSS, channel 0's bank 0 stands at the west edge, 28 um west of the VSS column at x = 33.2 um, with
  no VSS pad beyond it.
- The worst VDD cells lie in the first row above channel 1's FIFO group, over its bank 1. The
  worst VSS cells are channel 0's FIFO read registers under the group.
- The partitions lie under two VDD and two VSS bump rows each, so their pins see a quarter to a
  third of the FIFOs' drop.

Added to the partition's own drop from its pins (0.959% on VDD and 1.007% on VSS in its whole
run, which miss its 0.8%), the path to its worst cell comes to about 1.41% on VDD and 1.32% on VSS.

To judge the cell power spread by area, we ran the same method on the flat layout kept in
``build/flat11``, whose grid is run 7's (M6 straps of 0.288 um, M7 straps every 10.8 um). The
memories drew their run figures (8.0 mW a FIFO memory, 7.85 mW a bank, 5.78 and 5.77 mW for the tag
and command memories) and the cells the remaining 104.1 mW. It read 19.26 mV on VDD at
``g_channel[1].u_fifo.g_bank[4]`` and 32.35 mV on VSS at ``g_channel[0].u_fifo.g_bank[2]``, where
sign-off's run 7 read 19.5 and 32.6 mV at the same memories.

The estimate was run as below. The layout folder ``build/drop_dev1`` came from the flow's
synthesis, floorplan and grid steps (1 min 26 s with its failed placement, 1.9 GB). The two
analysis sessions took 118 and 81 s, 2.4 GB at most, with two threads::

    make -o build/drop_dev1/2_floorplan.odb -f Makefile -f flow/drop.mk RESULTS_DIR=build/drop_dev1 \
      SYNTH_DIR=build/drop_dev1 SYNTH_NETLIST=build/drop_dev1/1_synth.v PARTITION_BUILD= \
      PARTITION_RESULTS=build/rrp_reorder_v1 CORE_SIZE="339.336 210.06" SCAN_CHAINS=16 THREADS=2 \
      DROP_ESTIMATE_DIR=build/drop_dev4 drop_estimate

What failed or was not checked:

- The flow's placement step stopped at scan stitching on this netlist
  (``scan: g_channel\[0\].u_reorder/scan_out[0] drives {}, not scan_out[12]``, with
  ``SCAN_CHAINS = 16``, and at the top's own setting of 12 it stopped on the count of scan inputs).
  So the estimate uses the plain placement.
- The cells' power is spread evenly by area, without the clock tree, repair buffers or DFI hold
  cells, which run 11 placed in the south band.
- The drop along single partition straps is not seen (see above).
- No sign-off power or drop run of the top was made, because the top is not routed.

Routed top in the 62% outline
-----------------------------

Sign-off's power and drop checks ran alone on the routed top of run G (``runs/top.rst``; flow of
commit d26e033 with the signed-off partition), with ``-D results=rrp_g --only power,ir -j 4``: power
passed in 511 s at 283.6 mW, each partition drawing 56.27 mW at its pins, and the drop passed in
822 s.

.. list-table::
   :header-rows: 1

   * - Where
     - VDD
     - VSS
     - Limit
     - Estimate before layout
   * - top, worst point
     - 1.354% (9.48 mV at (90.9, 59.7) um)
     - 1.475% (10.3 mV at (97.9, 27.5) um)
     - 2.0%
     - 1.389%, 1.248%
   * - partitions' supply pins (``make partition_pin_drop``)
     - 0.450% (channel 1)
     - 0.315% (channel 0)
     - 1.2%
     - 0.447%, 0.315%

The worst VSS point lies just south of channel 0's FIFO group, 16 um below the first VSS bump row.
The estimate read VSS 0.23 points lower; it assumed 270 mW in all against the routed top's 284 mW,
and plain placement without the clock tree or repair. Each partition's own 0.8% comes on top at its
pins.
