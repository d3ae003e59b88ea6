Scan chains through both levels
===============================

The block has 16 scan chains, each inside one clock domain and balanced within 10% of the others
of its domain (design plan, section Test). Each reorder partition stitches two whole core chains
of its own, 1,869 flops each, between its own scan ports. The top used to stitch its 12 ports on
its own and wire ports 12 to 15 straight to the partitions, so its ten core chains held 2,338 to
2,339 flops against the partitions' 1,869, 20.1% apart.

Chains
------

The top now stitches all 16 ports. For each partition scan input that a top port feeds, the
top's core flops nearest to that input form a segment ahead of the partition's chain, so that the
chain runs from the top's ``scan_in[k]`` through the segment into the partition and from the
partition's ``scan_out`` back to the top's ``scan_out[k]``. The partitions' chains stay whole and
keep the ports of the RTL (channel 0 on 12 and 13, channel 1 on 14 and 15).

The segment length follows from the flop counts. The top holds 23,389 core flops and the four
partition chains 7,476, so 14 core chains of 30,865 flops come to 2,204 or 2,205 each. Each
segment takes 2,204 - 1,869 = 335 top flops, and the remaining 22,049 go into ten chains of 2,204
to 2,205.
The partition chain lengths are read from the partition's hand-off chain list at placement.

The top's chain file lists every chain through both levels, with a partition's flops named
``INSTANCE/FLOP`` after the segment and ``partition=INSTANCE:CHAIN`` on the chain line, so the
chain description for integration can be written from it.

Trial
-----

We placed the top with the flow of commit 9995361 on the frozen outline (314.496 x 197.370 um)
against the frozen partition build ``rrp_reorder_v1``, with 2 threads, in the trial folder
``build/scan_dev``. ``SCAN_CHAINS=16`` was given on the command line, since the top's settings
still ask for 12. The scan shift, the floorplan check and the equivalence check ran on the placed
netlist and layout.

.. code-block:: text

   scan stitch: core 14 chains of 2204 to 2205 flops, 4 through partitions; dfi 1 chains of 1736
   to 1736 flops, 0 through partitions; apb 1 chains of 57 to 57 flops, 0 through partitions

.. list-table:: Core chains, before and after
   :header-rows: 1

   * - Layout
     - Top core chains
     - Partition chains
     - Spread
   * - the old outline's top (``build/rrp_oldoutline``), stitched before commit 5272f40
     - 10 of 2,338 to 2,339
     - 4 of 1,869, wired straight to ports 12 to 15
     - 20.1% (floorplan check fails)
   * - trial ``build/scan_dev``, commit 9995361
     - 10 of 2,204 to 2,205
     - 4 of 335 + 1,869 = 2,204
     - 0.05%

The segments' flops lie within 34.6 to 60.2 um of their partition's scan input, and the last flop
of each segment 17.6 to 47.1 um from it. The dfi chain (1,736) and the apb chain (57) are alone
in their domains.

.. list-table:: Runs on the trial
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory
     - Result
   * - floorplan, grid and placement
     - 1 min 44 s
     - 2.0 GB
     - as above
   * - scan shift, top placed netlist with the routed netlist of ``rrp_reorder_v1``
     - 9 s
     - 1.5 GB
     - pass, 16 chains, 8,820 shift edges, 0 mismatches
   * - scan shift, copy with ``g_channel[0].u_reorder`` scan input 0 fed from ``scan_in[12]``
     - 10 s
     - 1.6 GB
     - fail, chain 12 wrong from cell 336 (the first partition flop) at edge 2,204
   * - floorplan check with a hand-written regions file
     - 10 s
     - 0.6 GB
     - fails on utilization, density misses listed as pending
   * - equivalence of the placed top
     - 2 min 27 s
     - 2.9 GB
     - not equivalent at ``g_channel[0].u_reorder.scan_in[1]``
   * - equivalence of a copy with the partitions' scan inputs fed from their ports
     - 39 s
     - 2.8 GB
     - equivalent, 4,523 compare points

The equivalence check compares each partition at its pins. With the segments, a partition's scan
input is driven by a top flop where the RTL drives it from the port, so the check fails there
although ``scan_en`` is held low. Fed from the ports in a copy of the netlist, as the scan outputs
are already taken off, the same netlist is equivalent. The equivalence flow needs that step
before the top can pass.

Floorplan check
---------------

The starting utilization is read from the floorplan stage's layout, after the scan swap and
before any buffer, and must be within one point of the target. Each partition counts by its
cells and memories at its own floorplan. On the trial:

.. code-block:: text

   figure floorplan_cell_area_um2 16672.8 (scan flops and taps included)
   figure partition_content_um2 10731.9 per instance at its floorplan, 11169.1 placed
   figure utilization_pct 66.39 at the floorplan
   figure placed_utilization_pct 71.90
   FAIL utilization: 66.39% at the floorplan against 62% within 1 point

The old outline's own floorplan layout gives the same 66.39%. The 72.1% recorded for that outline
was read after placement, with the top's placement buffers (2,484 um2) and the partitions' placed
content. The partition reads 67.61% at its floorplan against its target of 64%, which the design
plan derives from the synthesized cells before the scan swap. On the partition's layout, targets
of 66.5 and 68.7 fail and targets of 67 and 68.6 pass.

Cell density is now taken per region from a regions file written by the floorplan. We tested it
with a hand-written file that repeats the old bands and adds a region of two overlapping boxes.
The old fixed bands gave the same figures on the same layout.

.. code-block:: text

   figure density_south_pct 88.9 (10528 of 11843 um2)
   figure density_middle_pct 60.5 (5978 of 9875 um2)
   figure density_north_centre_pct 75.5 (2650 of 3509 um2)
   figure density_opening_mouth_pct 67.7 (3124 of 4613 um2)

A missing, empty or malformed regions file, a box off the die and a missing floorplan layout
each failed the check. A chain file with 335 flops moved from chain 12 to chain 0 failed the
balance at a 26.4% spread.

Open items
----------

- At 62% after the scan swap and before buffering, the top's content of 40,477 um2 needs a core
  of about 65,300 um2. An outline sized from the placed figure of 72.1%, about 341 x 212 um,
  would read about 57% at the floorplan and fail the check. This is arithmetic, not a run.
- The partition's check fails its own utilization target (67.61% against 64%).
- The top's settings must ask for 16 chains and pass the floorplan layouts and the regions file to
  the check. Until then the top's placement stops at the stitch.
- The top's equivalence fails at the partition scan inputs, as above.
- The chain trace of the top's hand-off views, the routed top and the shift at speed were not run.
