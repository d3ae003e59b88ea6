Static drop on VSS
==================

Sign-off's drop on run 11 (``--only power,ir``, 270 mW) was 1.57% on VDD and 2.58% on VSS::

    fail drop/VSS: 2.5787 % (at most 2), 18.1 mV at g_channel[0].u_fifo.g_bank[0].u_bank.u_ram

The worst places are the channel 0 FIFO memory at the west edge and the cells of the south-west
corner. This record finds where the current is and where the drop builds up, and then tries three
kinds of change. Figures marked *estimate* come from ``flow/drop_estimate.tcl`` on the sign-off
run's own layout and instance power (inputs by ``scripts/drop_inputs.py``), which read 17.9 mV on
VSS against sign-off's 18.1 mV.

Where the current is
--------------------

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
------------------------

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
--------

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
