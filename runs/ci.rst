Routed gate of the test command
===============================

The test command of commit 020016b took 79 minutes (run 12 in ``closing.rst``), 54 of them in the
sign-off checks of the routed layout (macros, grid, routing, slack). The requirements ask less of
CI on the routed layout: no unrouted net, no router violation and no negative slack that
``signoff/pending`` does not list, then the equivalence proof. We replaced those sign-off checks
in ``make ci`` by a gate that reads the flow's own reports. The sign-off layout checks stay in
``make signoff``. The early run, the floorplan check and the equivalence proof are unchanged.

The gate
--------

``make routed_gate`` makes seven reports of ``6_final`` in ``build/rrp/reports`` and judges them
with ``scripts/routed_gate.py``:

- ``6_report_MODE_CORNER.txt``, one session for each of func, shift and capture at SS and FF.
  Each session reads that corner's Liberty, the final layout, its own SPEF and the mode's SDC, with
  clocks propagated. It gives the worst slack of each kind of check and lists every endpoint below
  zero.
- ``6_report_routing.txt``, the signal nets with two or more pins and no wire, and the count of
  the router's checker run again on the final layout (``6_final_drc.rpt``), fill included.
- ``5_2_route_drc.rpt``, the detailed route's own report.

Each miss gets a key in sign-off's form, such as ``rrp:slack:setup/func/SS``,
``rrp:routing:rules/Short/M2`` or ``rrp:routing:opens``, and fails unless a row of
``signoff/pending`` matches it (``NAME:CHECK`` or ``NAME:CHECK:ITEM``, with ``*`` in the name and
item). A report that is missing, has no closing ``end`` line, lacks the setup or hold section,
holds a line the gate cannot parse, or disagrees with itself fails the gate as well. The checker
must look at the whole layout as one area, because a checker that works in tiles can report false
markers at their edges, and the gate would count them.

Note that the gate leaves out what only sign-off judges: the trace for opens and shorts, pins
outside the die, pulse width and minimum period, the TT corner, the macro and grid checks and the
fresh extraction. ``make signoff`` still runs them.

Run 11
------

We copied the routed layout of run 11 and checked that every stage stamp matched, so that only the
reports were made. ``make THREADS=4 routed_reports`` took 64 s for the seven sessions (1.6 GB at
most), and the gate 2 s. It passed::

    slack func     SS  hold 21.74  output_hold 109.46  output_setup 16.26  recovery 524.62  setup 15.46
    slack func     FF  hold 7.86  output_hold 50.39  output_setup 149.80  recovery 619.80  setup 163.38
    slack shift    SS  hold 21.74  output_setup 6017.94  setup 380.28
    slack shift    FF  hold 7.86  output_setup 6313.48  setup 556.83
    slack capture  SS  hold 21.74  output_hold 109.46  output_setup 14.57  recovery 662.74  setup 15.46
    slack capture  FF  hold 7.86  output_hold 50.39  output_setup 150.59  recovery 694.79  setup 163.38
    unrouted nets: 0
    router violations: 0 in build/rrp/reports/5_2_route_drc.rpt
    router violations: 0 in build/rrp/reports/6_final_drc.rpt

The worst setup is ``dfi_rd0_data[170]`` into ``g_channel[0].u_dfi_front.capture_data[170]``, and
the worst hold ``g_lane[1].u_lane.stage2_syndrome[0]`` at its scan input. The routing session
counted 177,013 nets and took 7 s.

Against sign-off
----------------

``closing.rst`` records that sign-off's slack check passed all 60 items on this layout (run 12),
but not its figures. At SS and FF the difference can therefore only be stated as a verdict: the
gate and sign-off both find no negative slack in any mode. The gate's func figures equal the
flow's own final report of run 11 (+15.5 ps setup at SS, +7.9 ps hold at FF) to the rounding.

An unfinished whole sign-off run on the run 11 layout had written its func timing at TT, so we
ran the gate's timing session once at TT (``REPORT_CORNER=TT``) to compare like with like:

.. list-table::
   :header-rows: 1

   * - func at TT, run 11
     - Gate session (ps)
     - Sign-off (ps)
     - Gate minus sign-off (ps)
   * - setup, ``g_channel[1].u_core_front.queue_count[5]``
     - +113.19
     - +115.60
     - -2.4
   * - hold, ``g_channel[0].u_reorder.pick_any_q[1]`` (scan input)
     - +13.47
     - +13.31
     - +0.2
   * - output setup, worst scheduler output
     - +103.72
     - +129.04
     - -25.3
   * - output hold, ``apb_irq``
     - +74.24
     - +73.56
     - +0.7
   * - recovery, ``u_core_occ.u_clock_mux.clk0_busy``
     - +587.00
     - +588.36
     - -1.4

Sign-off extracts the layout again and reads its own copy of the sequential Liberty. Register to
register the two agree within 2.4 ps, and hold within 0.2 ps, the gate reading less slack in setup
and slightly more in hold. The scheduler outputs read 25 ps worse in the gate. Both sessions take
the port budget from about the same mean arrival of ``core_clk`` (219.4 ps in the gate, 217.8 ps in
sign-off), so the gap lies in the delays of the path from ``u_dfi_rst_core_sync.second`` to the
port, from the extraction or from sign-off's copy of the sequential Liberty. We did not separate
the two. On earlier layouts the flow's own timing was also the more pessimistic, with -10.6 ps of
setup against sign-off's -8.1 ps on run 4 and -14.3 ps of shift hold against -7.5 ps at SS in run
7. Note that a hold miss of a fraction of a picosecond could pass the gate and fail ``make
signoff``.

Bad inputs
----------

We judged doctored copies of the run 11 reports (``build/gate_bad``), one fault a case, and
``make routed_gate`` once with the func SS report changed in place:

.. list-table::
   :header-rows: 1

   * - Case
     - Exit
     - Gate's line
   * - reports as made
     - 0
     - ``PASS``
   * - setup -4.54 ps in func at SS
     - 1
     - ``FAIL rrp:slack:setup/func/SS: -4.54 ps at ...capture_data[170]$_DFF_P_/D``
   * - the same, with a pending row ``rrp:slack:setup/func/SS``
     - 0
     - ``pending rrp:slack:setup/func/SS: ...``
   * - one short on M2 in ``6_final_drc.rpt``, counted 1
     - 1
     - ``FAIL rrp:routing:rules/Short/M2: 1 in 6_final_drc.rpt``
   * - the same short, counted 0 by the checker
     - 1
     - ``FAIL unreadable: ... 1 violations read, but the checker counted 0``
   * - one unrouted net
     - 1
     - ``FAIL rrp:routing:opens: 1 unrouted nets, first _150810_``
   * - hold section taken out of func FF
     - 1
     - ``FAIL unreadable: ... no hold check``
   * - a line the gate does not know, in a timing and a router report
     - 1
     - ``FAIL unreadable: ... unparsed row 'slack summary follows'``
   * - capture FF report missing
     - 1
     - ``FAIL unreadable: [Errno 2] No such file or directory``
   * - shift SS report without its end line
     - 1
     - ``FAIL unreadable: ... no end line, so the session did not finish``
   * - router report that cannot be read (a folder)
     - 1
     - ``FAIL unreadable: [Errno 21] Is a directory``
   * - ``make routed_gate`` with setup -4.54 ps in func SS
     - 2 (make)
     - ``FAIL rrp:slack:setup/func/SS``

DFI setup margin at SS
----------------------

The DFI inputs are timed from the ``dfi_clk`` pin (350 ps of the 1,000 ps period outside), and
their hold at FF is met with chains of delay cells. ``make dfi_margin`` reports the worst setup
slack from each ``dfi_rd*`` input in func at SS on the final layout with its SPEF
(``6_ports_dfi_SS.txt``, 12 s). On run 11:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Count
     - Worst (ps)
     - Best (ps)
   * - ``dfi_rd0_data``
     - 256
     - +15.46 (bit 170)
     - +227.81
   * - ``dfi_rd1_data``
     - 256
     - +21.68 (bit 40)
     - +221.86
   * - ``dfi_rd0_edc``
     - 16
     - +21.88 (bit 15)
     - +151.30
   * - ``dfi_rd1_edc``
     - 16
     - +25.84 (bit 1)
     - +52.37
   * - ``dfi_rd0_valid``, ``dfi_rd1_valid``
     - 2
     - +45.37, +62.67
     -
   * - all
     - 546
     - +15.46
     - +227.81

The spread over the 546 inputs is 212.35 ps. The median is +45.4 ps, a tenth of the inputs are
under +27.4 ps and 32 are under +25 ps. The worst DFI input is also the worst setup endpoint of the
block at SS, so the hold chains, not the core logic, set the setup margin there.

Test command time
-----------------

We started the test command on a clean clone of this work with an empty home folder and
``THREADS=8``. The machine was shared with a sign-off rtl check (22 GB) and the function checks of
another branch. Within ten minutes the kernel killed two synthesis processes of its mutant check
for memory, so the bench step would have failed whatever the layout, and the load reached 30 on 15
cores. We stopped the run after 615 s, with placement done (170 s, against 132 s in run 12), the
early run past its placement check and the flow in the tree repair. The test command's time is
therefore not measured. From run 12's steps and the gate's own time, the new order should take
about 28 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 12 (s)
     - Estimate (s)
     - Ends at (s)
   * - place
     - 132
     - 132
     - 132
   * - bench, beside the flow
     - 911
     - 911
     - 911
   * - early and floorplan check, from placement
     - 1,539
     - 1,539
     - 1,671
   * - route to ``6_final`` (run 12 made ``6_final`` in its gds step)
     - 1,295
     - about 1,320
     - about 1,450
   * - routed gate (78 s measured with 8 threads on run 11)
     -
     - 78
     - about 1,530
   * - GDS, equivalence proof, simulation checks, clock report, beside the gate
     - 118
     - 118
     - about 1,570
   * - layout checks
     - 3,241
     - removed
     -
   * - whole test command
     - 4,716
     - about 1,680
     -

The early run on the placed layout is then the longest path, so it decides whether the 30-minute
aim holds.

Both levels through detailed routing
====================================

The test command now takes both levels at full size through detailed routing, partition first:
each level's flow to the final stage with ``--early`` and the floorplan and scan check on its
placement, then the GDS, the equivalence proof and the routed gate (at the top with flat timing of
both levels), and at the top the scan shift through all 16 chains, the four-state reset check, the
clock controller simulation and the clock report over both levels. The function checks of both
levels, the unit benches and the lane proof run beside the flow.

We ran ``.ci/run`` on a clean clone of commit 101a34d with an empty ``HOME`` and ``build`` a folder of
the clone, on this 15-core machine, with two layout trials of 6 threads on the routed top beside it
for part of the time. It passed
in 29 min 12 s of wall time (``scripts/ci.sh`` counted 1,750 s); its largest process held 10.4 GB.

.. list-table:: Steps of the test command, commit 101a34d
   :header-rows: 1

   * - Step
     - Time (s)
     - Started at (s)
   * - partition place (synthesis, floorplan, grid, placement)
     - 21
     - 0
   * - partition route (tree to final stage)
     - 295
     - 21
   * - partition early, floorplan check
     - 188, 2
     - 21, 209
   * - partition GDS, routed gate, equivalence, views, scan shift
     - 8, 9, 8, 33, 3
     - 316 to 365
   * - partition function checks, unit benches, lane proof
     - 539, 4, 134
     - 0, 539, 543
   * - top function checks
     - 1,039
     - 0
   * - top place (synthesis, floorplan, grid, placement)
     - 463
     - 365
   * - top route (tree to final stage)
     - 792
     - 828
   * - top early
     - 859
     - 828
   * - top GDS, equivalence, floorplan check
     - 31, 31, 11
     - 1,620 to 1,687
   * - top routed gate (seven report sessions and flat timing)
     - 97
     - 1,620
   * - top checks (scan shift, reset check, controller simulation), clock report
     - 14, 19
     - 1,717, 1,731

The top's routed layout in CI equals run G of ``top.rst`` figure for figure (setup -113.98 ps,
output setup -129.16 ps, flat -125.8 ps, core_clk skew 81.2 ps and insertion 385.8 ps at SS), with
8 threads in CI against 6 in run G. The routed gate and the clock report pass because
``signoff/pending`` lists each of these misses. The top's early run is the longest step, and the
aim of 30 minutes was met with under a minute to spare; on a machine with fewer cores the function
checks and the two early runs would set the time.

Third outline
=============

We ran ``.ci/run`` on a clean clone of commit bcf66be with a new empty ``HOME``, ``build`` a folder of
the clone, while the top's whole sign-off run of another clean clone ran its first checks beside it.
It passed in 30 min 17 s of wall time, 10.4 GB for the largest process. Its top layout is the third
outline's, which routes in about half the time of the second's.

.. list-table:: Steps of the test command, commit bcf66be
   :header-rows: 1

   * - Step
     - Time (s)
     - Started at (s)
   * - partition place, early, floorplan check
     - 23, 194, 3
     - 0, 23, 217
   * - partition route
     - 307
     - 23
   * - partition GDS, routed gate, equivalence, views, scan shift
     - 8, 12, 8, 42, 2
     - 330 to 388
   * - partition function checks, unit benches, lane proof
     - 601, 51, 134
     - 0, 601, 652
   * - top function checks
     - 1,051
     - 0
   * - top place, route, early
     - 515, 774, 816
     - 388, 903, 903
   * - top GDS, equivalence, floorplan check, routed gate
     - 25, 23, 11, 99
     - 1,677 to 1,719
   * - top checks, clock report over both levels
     - 15, 23
     - 1,776, 1,791

The unit benches pass with one listed miss (``tests/unit/misses.txt``): the lane path bench, whose
delayed half the write-back no longer serves. An earlier attempt on commit 6ac4c5e, before
the unit runner cut its logs, filled the disk with a 37 GB log of that bench and was stopped.


Test command after the output repair
------------------------------------

``.ci/run`` on a clean clone of commit 62a7859 (``/var/cache/rrp-ci/clone``, ``HOME`` an empty
folder) passed in 22 min 59 s, from 18:41 UTC, beside the top's whole sign-off run in another clone.
Both levels went through detailed routing, and their final DEFs equal the sign-off layouts (the
repaired partition and run T12) byte for byte.

Two faults of the test command showed on the way. The top's make passes its own folders down in the
environment, so the partition's steps had built into ``build/rrp`` and the top's make then built the
partition a second time in ``build/rrp_reorder``; the partition's steps now name its folders as the
top's make does, and the top finds the partition built. The partition also inherited the top's held
ports, and its routed report stopped on ``no net test_mode``; the partition now clears them.

.. list-table:: Steps, clean clone of 62a7859
   :header-rows: 1

   * - Step
     - Time (s)
     - Started at (s)
   * - partition place, early, floorplan check
     - 22, 197, 2
     - 0, 22, 219
   * - partition route
     - 273
     - 22
   * - partition GDS, routed gate, equivalence, views, scan shift
     - 9, 10, 10, 37, 2
     - 295 to 351
   * - partition function checks, unit benches, lane proof
     - 530, 44, 120
     - 0, 530, 574
   * - top function checks
     - 925
     - 0
   * - top place, route, early
     - 143, 702, 835
     - 351, 494, 494
   * - top GDS, equivalence, routed gate, floorplan check
     - 27, 22, 100, 12
     - 1,196 to 1,329
   * - top checks, clock report over both levels
     - 16, 20
     - 1,341, 1,357

The unit benches pass with their one listed miss, the lane path bench of the earlier write-back
contract, and ``rrp_lane_path_own_tb`` passes on seeds 1 to 3. The floorplan check passes with the
density miss that ``signoff/pending`` lists. The routed gate reads flat timing of both levels at
+13.6 ps setup at SS and +7.2 ps hold at FF.

Test command with the bridge's reset value
------------------------------------------

``make ci`` on a fresh clone of commit 8e7e1c3 (``/var/cache/rrp-ci``, ``HOME`` an empty folder,
``TMPDIR=/tmp``, nothing else running; the system package step of ``.ci/run`` was left out) passed in
2,243 s (37 min 23 s), 10.5 GB for the largest process. The steps (``build/ci/steps.txt``):

.. list-table:: Steps, fresh clone of 8e7e1c3
   :header-rows: 1

   * - Steps
     - Time (s)
     - Started at (s)
   * - partition place, early, floorplan check
     - 31, 228, 3
     - 0, 31, 259
   * - partition route
     - 658
     - 31
   * - partition GDS, routed gate, equivalence, views, scan shift
     - 7, 8, 8, 36, 2
     - 689 to 740
   * - partition function checks, unit benches, bench internal checks, lane proof
     - 671, 38, 3, 119
     - 0, 671, 709, 712
   * - top function checks
     - 1,084
     - 0
   * - top place, route, early
     - 166, 1,210, 832
     - 740, 906, 906
   * - top GDS, equivalence, routed gate, floorplan check
     - 29, 22, 97, 12
     - 1,738 to 2,145
   * - top checks, clock report over both levels
     - 13, 16
     - 2,213, 2,226

Against the 23 min of 62a7859, the top's route took 1,210 s where it took 702 s: the top's setup
repair now closes every end within reach (run record *Resets and error log*, run T17). The
partition's route took 658 s against 273 s; its layout has changed since 62a7859 (the RTL mend and
the placement at 0.55), and the split of that time was not looked into. The top's checks include the
four-state reset check on the netlists of both levels, which passes with no pending row.
