Sign-off of both levels with the bridge's reset value
=====================================================

Both levels were laid out and judged again on the clean clone ``/var/cache/rrp-clean/clone``, pulled
to commit 2b59b26, after the bridge's reset value and the top's placement and repair changes of the
run record *Resets and error log* (runs T16 and T17). The clone reused its earlier builds: the
partition's synthesis, floorplan, placement and routed stages ran again on changed inputs and came
out byte for byte the same (its DEF equals the trial folder's and the earlier layout's), and the top
was laid out from synthesis; its DEF equals T17's.

Partition
---------

``make signoff_level SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` with the partition's folders, beside the
top's layout and own checks, 40 min 16 s from 13:12 UTC, 17.3 GB for the largest process. It ended::

    SIGNOFF OPEN rrp_reorder (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals the partition's run of the section below (clean clone of 6c75317): setup +6.6 ps
at SS and hold +9.8 ps at FF, drop 0.517% on VDD (3.617 mV), 56.39 mW, cell area 4,455.5 um2, wire
length 503,402 um, 26,755 synthesized cells, coverage 99.3% of lines and 99.2% of branches, bench 15
of 15 (1.4815 bursts per cycle, 22.03 cycles), and 29 of 30 mutants with 13 of 20 control mutants,
listed in ``signoff/pending``::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Top
---

After the partition's run, ``make signoff_level SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` with 8
threads, 84 min 50 s from 13:52 UTC, 13.1 GB for the largest process. The top's own checks had
passed on the clone before it (``make -k own_checks``), the four-state reset check on the RTL and the
netlists of both levels with no pending row. It ended::

    SIGNOFF OPEN rrp (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, faults, record
    fail rrp_reorder: build/signoff/rrp_reorder/report.json says OPEN [open: listed at the block's level]

.. list-table:: Top, the run of the section below against this one
   :header-rows: 1

   * - Figure
     - Clean clone at da824fc, layout of T14
     - Clean clone at 2b59b26, layout of T17
   * - setup at SS, hold at FF (sign-off's slack check, 57 items)
     - +13.6 ps, +3.1 ps
     - +17.0 ps, +2.3 ps
   * - electrical
     - 19 of 19
     - 19 of 19
   * - power
     - 271.9 mW
     - 273.3 mW
   * - drop VDD, VSS (limit 2%)
     - 1.75%, 1.50% (12.2 and 10.5 mV)
     - 1.84%, 1.69% (12.9 mV at ``clkmem_15354``, 250.4 / 51.6 um, beside channel 1's FIFO group;
       11.8 mV at ``clkbuf_5_3__f__026675_``, 46.4 / 55.6 um)
   * - drop at the partitions' pins (limit 1.2%, ``make partition_pin_drop``)
     - 0.566%, 0.176%
     - 0.567%, 0.177%
   * - coverage, mutants (all, control)
     - 99.1% / 97.8%, 29 of 30, 19 of 20
     - 99.1% / 97.8%, 29 of 30, 19 of 20
   * - bench
     - 18 of 18, 1.4815 bursts per cycle, 22.03 cycles
     - 18 of 18, 1.4815 bursts per cycle, 22.03 cycles
   * - crossings
     - 15 of 15
     - 15 of 15
   * - synthesized cells (sign-off's count), cell area, wire length
     - 88,866, 17,570 um2, 942,340 um
     - 88,742, 17,548 um2, 929,880 um

The levels check is the only open item: it reads the partition's OPEN. The DRC check ended 4,436 s
(74 min) into the run and the mutant check 4,926 s into it.


Sign-off of both levels of the mended RTL
=========================================

Both levels were laid out and judged again on the clean clone ``/var/cache/rrp-clean/clone`` after
the RTL change of the run record *Resets and error log*. The partition's layout comes from the flow of
commit 6c75317 and the top's is run T14, both byte for byte the layouts of the trial folders. The
clone was pulled to da824fc before the runs below, which adds the pending rows, the check runner's
pending rows and a bench test, and changes no layout input of the partition or the top (the top was
laid out again in the clone and its DEF equals T14's).

Partition
---------

``make signoff_level SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` with the partition's folders, 32 min 38 s
from 08:12 UTC, 17.5 GB for the largest process. It ended::

    SIGNOFF OPEN rrp_reorder (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Partition, the earlier signed-off run against this one
   :header-rows: 1

   * - Figure
     - Clean clone of 99682e9
     - Clean clone of 6c75317, pulled to da824fc
   * - setup at SS, hold at FF (sign-off's slack check)
     - +14.9 ps, +9.3 ps
     - +6.6 ps, +9.8 ps
   * - drop VDD, VSS (limit 0.8%)
     - 0.389%, 0.474%
     - 0.517%, 0.497%
   * - power
     - 56.20 mW
     - 56.39 mW
   * - cell area, wire length
     - 4,193.92 um2, 429,907 um
     - 4,455.53 um2, 503,402 um
   * - synthesized cells (sign-off's count)
     - 25,032
     - 26,755
   * - coverage, mutants (all, control)
     - 98.7% / 98.4%, 29 of 30, 15 of 20
     - 99.3% / 99.2%, 29 of 30, 13 of 20 (listed)
   * - bench
     - 15 of 15, 1.4815 bursts per cycle, 22.03 cycles
     - 15 of 15, 1.4815 bursts per cycle, 22.03 cycles

The control mutants missed 70% by one mutant (65%)::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Two of the seven survivors change no port by reasoning (97: another data read of the group turns the
slot issued; 98: a check read reserves every free slot, which then serve the next groups alike); the
others are listed in ``signoff/pending``. An earlier run on the same netlist, without the pending row,
gave the same 13 of 20 and SIGNOFF FAIL.

Top
---

After the partition's run, ``make signoff_level SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` with 8
threads, 80 min 18 s from 08:44 UTC with its own checks, 12.5 GB for the largest process. Its own
checks passed, the four-state reset check with its netlist miss listed. It ended::

    SIGNOFF OPEN rrp (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, faults, record
    fail rrp_reorder: build/signoff/rrp_reorder/report.json says OPEN [open: listed at the block's level]

.. list-table:: Top, the earlier signed-off run against this one
   :header-rows: 1

   * - Figure
     - Clean clone of 9c68c9a, layout of T12
     - Clean clone at da824fc, layout of T14
   * - setup at SS, hold at FF (sign-off's slack check, 57 items)
     - +11.5 ps, +5.3 ps
     - +13.6 ps, +3.1 ps
   * - electrical
     - 19 of 19
     - 19 of 19
   * - power
     - 275.7 mW
     - 271.9 mW
   * - drop VDD, VSS (limit 2%)
     - 1.98%, 1.53%
     - 1.75%, 1.50% (12.2 and 10.5 mV)
   * - drop at the partitions' pins (limit 1.2%)
     - 0.567%, 0.177%
     - 0.566%, 0.176%
   * - coverage, mutants (all, control)
     - 97.7% / 96.1%, 100%, 100%
     - 99.1% / 97.8%, 29 of 30, 19 of 20
   * - bench
     - 18 of 18
     - 18 of 18, 1.4815 bursts per cycle, 22.03 cycles
   * - crossings
     - passed
     - 15 of 15, with the reset pins' entries of the synchronous assertion
   * - synthesized cells (sign-off's count), cell area
     - 88,663, 17,644 um2
     - 88,866, 17,570 um2

The levels check is the only open item: it reads the partition's OPEN. The DRC check took 70 min of
the run.

Sign-off of both levels after the output repair
===============================================

Both levels were signed off again from the clean clone ``/var/cache/rrp-clean/clone`` at commit
99682e9 (later commits up to 9c68c9a add checks and records only; the flow, constraint and RTL inputs
are those of 99682e9). The partition's routed repair now reads ``repair_outputs.tcl`` and the top
has the held-tree stage, so the partition's GDS changed and its whole run came first. The clone's
existing builds were reused: the partition redid its routed repair onward and the top its whole flow,
since the partition's views changed. Both layouts equal the trial runs byte for byte (the partition
``build/rrp_reorder_p3``, the top T12 of ``runs/top.rst``).

Partition
---------

``partition.sh``: the partition's views (119 s), then ``make signoff_level SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` with 4 threads, 31 min 20 s from 17:19 UTC, 17.1 GB for the largest process.
It ended::

    SIGNOFF PASS rrp_reorder: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Partition, signed-off run against this one
   :header-rows: 1

   * - Figure
     - Clean clone of be1e842
     - Clean clone of 99682e9
   * - setup at SS, hold at FF (sign-off's slack check)
     - +16.8 ps, +9.7 ps
     - +14.9 ps, +9.3 ps
   * - drop VDD, VSS (limit 0.8%)
     - 0.390%, 0.474%
     - 0.389%, 0.474%
   * - power
     - 56.20 mW
     - 56.20 mW
   * - cell area, wire length
     - 4,193.98 um2, 429,922 um
     - 4,193.92 um2, 429,907 um
   * - coverage, mutants (all, control)
     - 98.7% / 98.4%, 29 of 30, 15 of 20
     - 98.7% / 98.4%, 29 of 30, 15 of 20

The four changed figures are written to ``runs/signoff.csv`` by ``--record``; the synthesized cell
count (25,032) and every bench figure are unchanged.

Top
---

``top.sh`` ran the top's flow on the clone at 99682e9 with 8 threads (12 min 49 s), since the
partition's views had changed; its synthesized netlist is the same file as T10's. The clone was then
pulled to 9c68c9a, which adds ``make partition_outputs`` to the top's own checks and the density row
to ``signoff/pending`` and changes no flow, constraint or RTL input. ``own.sh`` ran the own checks (all
pass, the floorplan check with the listed density miss), and ``release.sh`` ran ``make signoff_level
PARTITION_BUILD= SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record THREADS=8``. A first start of that run, at 18:01
UTC beside the test command's run and the views, was stopped by the kernel's out-of-memory killer
after 7 minutes, with 11.6 GB in sign-off's own process. It was started again at 18:59 UTC with only
the test command's run beside it: 72 min 58 s, 12.3 GB for the largest process. It ended::

    SIGNOFF PASS rrp: 29 passed; not applicable: lock, frozen, antenna, faults, record

.. list-table:: Whole run of the top, clean clone of commit 9c68c9a
   :header-rows: 1

   * - Check
     - Result
     - Ended (s from the run's start)
   * - rebuilt, size, structure, design, placement
     - pass (1, 2, 7, 14 and 4 items)
     - 0 to 206
   * - equiv, crossings, grid, lvs
     - pass (6, 15, 7 and 7 items)
     - 560 to 810
   * - bench
     - pass (18 items): rate 1.4815, latency 22.03 cycles
     - 1,452
   * - macros, parasitics, electrical, slack, corners
     - pass (11, 3, 19, 60 and 14 items): setup +11.5 ps at SS, hold +5.3 ps at FF, every pin within
       its slew and capacitance limits, port buffers included
     - 1,569 to 1,580
   * - power, coverage, rtl, ir
     - pass: 275.7 mW; lines 97.7%, branches 96.1%; drop 1.98% VDD (13.8 mV at ``clkmem_11870``,
       (250.4, 51.6) um, beside channel 1's FIFO group) and 1.53% VSS against 2.0%
     - 1,616 to 1,915
   * - routing, gatesim, drc, mutants
     - pass (6, 24, 3 and 2 items): 0 violations; mutants 100%, control 100%
     - 2,810 to 4,005
   * - clocks, constrained, exceptions, sdc
     - pass (27, 26, 3 and 35 items)
     - 4,339 to 4,340
   * - levels, goals
     - pass (1 and 3 items): the partition's whole run passes; die area 66,432 um2 against 67,500
     - 4,340
   * - lock, frozen, antenna, faults, record
     - not applicable (no locked copy beside the clone, nothing frozen, no antenna rules, no fault
       listed, the run writes the figures)
     -

``make partition_pin_drop`` followed on the run's drop map: 0.567% VDD and 0.177% VSS at the
partitions' supply pins against 1.2% (PASS).

.. list-table:: The top's whole runs
   :header-rows: 1

   * - Figure
     - Clean clone of bcf66be (T10)
     - Clean clone of 9c68c9a (T12)
   * - verdict
     - SIGNOFF OPEN, electrical open on one pin
     - SIGNOFF PASS
   * - electrical
     - 16 of 19 items, ``rebuffer5/A`` 0.323 ns against 0.32 ns
     - 19 of 19 items
   * - setup at SS, hold at FF
     - +9.1 ps, +4.5 ps
     - +11.5 ps, +5.3 ps
   * - power, drop VDD, VSS
     - 275.6 mW, 1.76%, 1.73%
     - 275.7 mW, 1.98%, 1.53%
   * - drop at the partitions' pins, VDD and VSS
     - 0.568%, 0.177%
     - 0.567%, 0.177%
   * - cell area, wire length
     - 17,524.7 um2, 927,917 um
     - 17,644.2 um2, 936,410 um
   * - flat timing of both levels (own check)
     - OPEN, -11.9 ps at SS
     - PASS, +13.6 ps setup at SS, +7.2 ps hold at FF
   * - time, largest process
     - 98 min 43 s, 12.6 GB
     - 72 min 58 s, 12.3 GB

The VDD drop rose by 0.22 points on the same grid and nearly the same power, at the same place
beside channel 1's FIFO group. The cause was not traced, and it leaves 0.02 points of the 2% limit. ``runs/signoff.csv`` holds
both levels' figures from these two runs.

Sign-off of the top
===================

The top's whole run was made on a clean clone of commit bcf66be (``/var/cache/rrp-clean/clone``,
``build`` a folder of the clone), in which the partition had been built and signed off whole first
(commit be1e842, below; no partition input changed between the two commits). ``make signoff_level
PARTITION_BUILD= SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record THREADS=8`` ran the top's flow from synthesis,
its own checks and the whole sign-off run, 98 min 43 s from 13:29 UTC, 12.6 GB for the largest
process. Its routed DEF equals that of run T10 (``runs/top.rst``) byte for byte. It ended::

    SIGNOFF OPEN rrp (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, faults, record

.. list-table:: Whole run of the top, clean clone of commit bcf66be
   :header-rows: 1

   * - Check
     - Result
     - Ended (s from the run's start)
   * - rebuilt, size, design, placement, structure, grid
     - pass (1, 2, 14, 4, 7 and 7 items)
     - 0 to 102
   * - equiv, lvs, crossings, rtl
     - pass (6, 7, 15 and 7 items)
     - 433 to 1,097
   * - macros, coverage, parasitics
     - pass (11, 3 and 3 items); lines 97.7%, branches 96.1%
     - 1,419 to 1,681
   * - electrical
     - open: 16 of 19 items pass; one pin, ``rebuffer5/A`` on the ``test_mode`` tree, 0.323 ns
       against 0.32 ns at SS in each mode, under the pending row; port buffers pass
     - 1,682
   * - slack, corners
     - pass (60 and 14 items): setup +9.1 ps at SS, hold +4.5 ps at FF
     - 1,687
   * - power, routing, bench, ir
     - pass: 275.6 mW; 0 violations; rate 1.4815, latency 22.03 cycles; drop 1.76% VDD
       (12.3 mV at (250.4, 51.6) um, beside channel 1's FIFO group) and 1.73% VSS against 2.0%
     - 1,994 to 2,259
   * - gatesim, drc, mutants
     - pass (24, 3 and 2 items): mutants 100%, control 100%
     - 3,230 to 4,357
   * - clocks, constrained, exceptions, sdc
     - pass (27, 26, 3 and 35 items)
     - 4,724 to 4,726
   * - levels, goals
     - pass (1 and 3 items): the partition's whole run passes on the same GDS and RTL; die area
       66,432 um2 against 67,500
     - 4,726
   * - lock, frozen, antenna, faults, record
     - not applicable (no locked copy beside the clone, nothing frozen, no antenna rules, no fault
       listed, the run writes the figures)
     -

``runs/signoff.csv`` holds the 17 figures the run recorded. ``make partition_pin_drop`` on its drop map
reads 0.568% VDD and 0.177% VSS at the partitions' supply pins against 1.2% (PASS). The project's own
checks in the same target passed, except flat timing of both levels, which reads OPEN on the two
outputs listed in ``signoff/pending`` (-11.9 and -6.8 ps at SS).

The top is not signed off. Its one open item, the slew on the ``test_mode`` tree, had two attempts:
the flow holding ``test_mode`` at the port (this run), and holding it at its loads (commit 6ac4c5e),
which changed synthesis and left the routed top 78.3 ps short of setup on the same clone before it
was taken back. A fix in the layout alone, which would leave synthesis as it is, was not tried.

Sign-off of the reorder partition
=================================

The partition is signed off. Its whole run was made on a clean clone of commit bd597c3
(``/tmp/cc_partition``, with ``build`` linked to its own folder): the flow from synthesis to the
views with 4 threads (6 min 6 s, 2.3 GB at most), then ``make signoff_level SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record``, which ran the partition's own checks (floorplan check, equivalence proof
and shift simulation, all PASS) and the whole sign-off run. That target took 31 min 43 s from
05:08:46 UTC and ended::

    SIGNOFF PASS rrp_reorder: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its layout equals that of the grid trial ``build/rrp_reorder_ir3`` file for file, apart from the
dates that the GDS writer stamps into each cell,
and ``runs/signoff.csv`` holds the 16 figures that the run recorded.

.. list-table:: Whole run, clean clone of commit bd597c3
   :header-rows: 1

   * - Check
     - Result
     - Ended (s from start)
     - Peak of its own tools (GB)
   * - placement, grid, size, structure, design
     - pass: 4, 7, 2, 7 and 14 items
     - 20, 25, 34, 39, 53
     - 1.0 at most
   * - lvs, equiv
     - pass: 7 and 6 items
     - 108, 215
     - within the sign-off process
   * - parasitics, electrical, slack, corners
     - pass: 3, 19, 54 and 14 items (setup +16.8 ps, hold +9.7 ps)
     - 597 to 599
     - 3.9 for the nine timing sessions together
   * - crossings
     - pass: 4 items
     - 740
     - 0.8
   * - routing
     - pass: 6 items, 0 router violations
     - 852
     - 4.4
   * - coverage
     - pass: 3 items
     - 1,004
     - 2.0
   * - rtl
     - pass: 6 items
     - 1,081
     - 8.0
   * - macros
     - pass: 15 items
     - 1,115
     - 0.1
   * - bench
     - pass: 15 items
     - 1,323
     - 1.7
   * - drc
     - pass: 3 items
     - 1,367
     - 1.4
   * - power
     - pass: 3 items, 56.2 mW
     - 1,398
     - 3.0 (workload run)
   * - ir
     - pass: VDD 0.390% (2.73 mV), VSS 0.474% (3.32 mV), limit 0.8%
     - 1,485
     - 0.7
   * - gatesim
     - pass: 24 items
     - 1,496
     - 2.4
   * - mutants
     - pass: 2 items
     - 1,811
     - 5.0
   * - clocks, exceptions, constrained, sdc
     - pass: 15, 3, 26 and 29 items
     - 1,847 to 1,849
     - in the timing sessions above

Sign-off prints when each check ended, not when it began, and several checks share tools, so the
time column is the end time. The memory was sampled every 3 s over the whole process tree, each
process counted under the check folder it worked in. The sign-off process itself peaked at 17.0 GB
(``/usr/bin/time`` gives 17.2 GB for the largest process), and the tree's resident sets summed to
25.6 GB at most, at 05:19:14 UTC (sign-off process 16.6 GB, mutants 4.7 GB, routing 4.3 GB). No
check timed out, so the configuration sets no ``patience``.

Not applicable: lock (the clone has no locked limits beside it to compare with), frozen, antenna (the kit has
no antenna rules), rebuilt, levels, goals, faults, and record, whose figures this run wrote rather
than compared.

The partition's build in the main tree (``build/rrp_reorder``) was then rebuilt from the tree at commit be0f066,
whose layout inputs are bd597c3's. Its synthesized netlist, routed DEF, netlist and parasitics,
abstract, timing views and chain list equal the clean clone's, and its routed gate, floorplan check,
equivalence proof and shift simulation passed. A whole run there (``make signoff_level
SIGNOFF_JOBS=4``, 31 min 57 s, 17.3 GB for the largest process) ended SIGNOFF PASS with 28 checks
passed, lock (2 of 2) and record (18 of 18, against ``runs/signoff.csv``) among them, so the top's
levels check finds a passing run of the partition on the GDS it reads.

The partition was run whole once more on the clean clone of commit be1e842
(``/var/cache/rrp-clean/clone``, ``build`` a folder of the clone), whose flow for the partition
changes only in names: its tree script moved to ``flow/cts_rrp_reorder.tcl`` unchanged, and the
shared setup gained the top's bump procedure. The flow to the views took 4 threads, then ``make
signoff_level SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` ran the partition's own checks (all PASS) and
the whole sign-off run, 36 min 31 s in all, 17.2 GB for the largest process::

    SIGNOFF PASS rrp_reorder: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its routed DEF equals the signed-off one byte for byte (the GDS differs only in the writer's date
stamps), and its 16 recorded figures equal those in ``runs/signoff.csv``: setup +16.8 ps, hold
+9.7 ps, 56.2 mW, 25,032 synthesized cells. The top's whole run below reads this partition build.

Earlier runs
------------

The first whole run (``signoff run signoff/rrp_reorder.toml -j 4``) ran on the layout of the flow
of commit cc72ab3 with the bench of commit 3c710f8 in the working tree. It took 33 min 18 s and
peaked at 17.4 GB resident, and ended SIGNOFF FAIL with 23 checks passed.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 38 s
         fail constant_output: 4 constant outputs not listed ...: events[0], events[1], events[2], events[7]
         fail unread_input: 44 unread inputs not listed ...: wb_meta[10], wb_meta[11], wb_meta[12], ...
   FAIL  crossings    4 of 5 items passed, 598 s
         fail other/*: *, scan_out: matches no crossing that an earlier entry has not taken
   FAIL  electrical   16 of 19 items passed, 812 s
         fail slew/func/SS: 17 pins over; worst rebuffer7/A 0.3988 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 1414 s
         fail drop/VDD: 0.95914 % (at most 0.3), 6.71 mV at clkbuf_1_0_0_clk (75.006, 64.53)
         fail drop/VSS: 1.0071 % (at most 0.3), 7.05 mV at _36149_ (75.006, 64.8)
   ERROR record       runs/signoff.csv has no row for rrp_reorder

Structure and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The partition's interface keeps bits that only the flat netlist could drop: the two low slot bits
of each bank write (given by the bank), the slot copy and channel bit of each bank write's metadata
word, and the event bits that other units raise. They are listed under ``[[allow]]`` with their
reasons. The partition has one clock in each mode, so the top's crossing entry for the chain
outputs matched nothing and was taken out. Rerun with ``--only structure,crossings`` on the
layout with the scan enable fix below (44 s): structure passed 7 of 7 items and crossings 4 of 4.

Slew
~~~~

The 17 pins lie on two nets of the scan enable's inverter tree (233 cells from ``scan_en`` to the
SE pins of the 3,738 scan flip-flops): ``net3``, driven by ``rebuffer3`` (INVx1) straight from the
port with six inverters as loads, and ``net2266``, driven by ``rebuffer2266`` (INVx1) with nine.
Every mode's constraints held ``scan_en`` by case analysis at the port, so the whole tree was
constant to the flow's timer in every mode that the flow loads. The repairs never saw it: the
routed repair reported one slew miss and then "pins at or over limits 0", and the timer read no
slew at ``rebuffer2266/Y`` in func, against 414 ps with ``scan_en`` free. Sign-off judges slew on
those pins in every mode all the same. The 40% margin of the routed repair therefore changed
nothing: its run rewrote ``5_route.odb`` byte for byte as the 20% run had left it, so final, GDS
and views had nothing to do, and ``--only slack,electrical`` on that layout (293 s) read the same
17 pins at up to 0.3988 ns, with slack passing at +10.7 ps setup and +9.5 ps hold.

The mode constraints now set the value on the scan flip-flops' SE pins and hold the port only
before the scan swap, so the tree switches in the timer. The register checks are the same as
before, the port now gets its input buffer, and every repair sizes the tree. The margin went back
to the top's 20%. With the port timed in func and capture, sign-off's sdc check asked for its
budget there (``--only sdc,constrained,exceptions,clocks``, 1,110 s)::

    fail input_delay/func: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 3.1] ns ...)

so the configuration gives it the shift budget in those modes as well. Constrained, exceptions
and clocks passed in that run. On the layout with the new constraints and the present grid (an earlier wording of the same
values, with the routed repair still at 40%), ``--only slack,electrical`` (280 s) passed every slew
item, with setup +12.6 ps and hold +9.6 ps.

Drop
~~~~

Four fifths of the drop lay in the M2 rails beside the east bank column, where the column's halo
removed the nearest M5 strap. One M5 pair in that strip and M5 every 2.7 um east of the banks took
sign-off's drop to 0.390% and 0.474% (run record *Partition floorplan*, section Supply grid, which
also gives the check of the feed points against the top's M8 landings).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First whole run (cc72ab3)
     - Whole run, clean clone (bd597c3)
   * - Verdict
     - FAIL, 23 passed
     - PASS, 26 passed
   * - Setup, hold
     - +10.7 ps, +9.5 ps
     - +16.8 ps, +9.7 ps
   * - Slew over 0.32 ns
     - 17 pins, worst 0.399 ns
     - none
   * - Drop VDD, VSS
     - 0.959%, 1.007%
     - 0.390%, 0.474%
   * - Power
     - 56.3 mW
     - 56.2 mW
   * - Cell area
     - 4,197 um2
     - 4,194 um2
   * - Wall time, largest process
     - 33 min 18 s, 17.4 GB
     - 31 min 43 s with the own checks, 17.2 GB

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The top has not been run on these views. Flat timing of both levels, which sign-off does not
  judge, was not repeated on this layout.
- The first slack and electrical run after the margin change read the committed constraints in
  eight of its nine sessions; the ninth (capture at FF) read the first edit of the scan enable
  constraints, which was made while it ran. All nine passed slack.

Sign-off of run 11
==================

Run 11 is the routed layout of the flow of commit 020016b, which the test command repeats (run 12).
Every sign-off check ran on it in these runs, each on a clean clone of main with the run 11 results
copied into ``build/rrp``. Before each run we remade every stage stamp of the flow and compared it
with the copied one: all matched, so no stage of the flow ran again, and only the equivalence
proof's stamp changed with the rename of its target.

Whole runs
----------

No whole run completed. The sign-off process runs the rtl check in its own memory, and while it
reads the check's netlist file (5.1 GB, written by the check's own synthesis of the RTL) it grows
from about 8 GB to more than 42 GB. The machine has 47 GB and no swap.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Ended
     - Checks passed before the end
   * - whole run 1
     - 3cf96b3
     - ``make signoff SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record``
     - after 35 minutes, process killed by the kernel at 36.7 GB resident (42.2 GB at its peak)
     - rebuilt, size, design, structure, equiv, placement
   * - whole run 2
     - 81c57dd
     - the same, with every process limited to 38 GB of address space
     - after 23 minutes, ``MemoryError`` in the rtl check's thread, then killed
     - rebuilt, size, design, structure, equiv

The kernel's lines for the two ends::

    Out of memory: Killed process 23028 (python3) total-vm:41102340kB, anon-rss:36719316kB
    Out of memory: Killed process 30448 (python3) total-vm:37109356kB, anon-rss:32924880kB

A whole run with one job would keep the other checks' tools small beside it, but the sign-off
process alone passed 42 GB, and at one job the run would take most of a day. The rtl check stays
open in ``signoff/pending`` as a ``tool:`` row, and the checks were run as below.

The rtl check alone
-------------------

``signoff run signoff/rrp.toml --only rtl -j 1`` on the same layout and RTL (commit bd7933f) passed
in 39 minutes with a peak of 30.4 GB::

    PASS  rtl          7 of 7 items passed, 2252 s
            note: not a full proof: 159 of 102561 compare points rest on 20000 random cycles
              (g_channel[0].u_dfi_front.crc_computed[0], ... and 156 more)

Every other check
-----------------

The other checks ran on the same clone at commit 81c57dd, first with two jobs
(``--only`` with every check but rtl, from 17:17), then, once memory was no longer the limit and
13 of 15 cores stood idle, the checks that had not ended were stopped at 19:06 and run again with
six jobs (``--only mutants,gatesim,routing,power,ir,drc,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,levels,goals,faults,record --record``). The seconds are those that
sign-off prints for each check, counted from its run's start.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seconds
     - Run
   * - rebuilt, size, design, structure
     - pass: 1, 2, 14 and 7 items
     - 0, 53, 93, 109
     - two jobs
   * - placement, equiv, lvs, grid
     - pass: 4, 6, 7 and 7 items
     - 570, 1,810, 1,899, 2,003
     - two jobs
   * - coverage, bench
     - pass: 3 and 18 items
     - 3,047, 3,118
     - two jobs
   * - crossings, macros
     - pass: 14 and 19 items
     - 5,581, 6,489
     - two jobs
   * - gatesim, drc, mutants
     - pass: 24, 3 and 2 items
     - 1,492, 2,330, 2,599
     - six jobs
   * - parasitics, electrical, slack, corners, power
     - pass: 3, 19, 60, 14 and 6 items
     - 3,528 to 3,740
     - six jobs
   * - lock, frozen, antenna
     - not applicable: the clone has no locked copy beside it (the function checks of commit
       10fb010 passed lock, 2 of 2), nothing is frozen, the kit has no antenna rules
     -
     -
   * - ir, routing, clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not ended when this record was written (20:50): the constraint audits of func and shift,
       one thread each, had run 43 and 40 minutes
     -
     - six jobs

Slack passed all 60 items, setup and hold in func, shift and capture at SS, TT and FF, and DRC
and LVS passed on the present grid. The drop was last judged by sign-off on run 11 with
``--only power,ir`` (``closing.rst``): VDD 1.57%, VSS 2.58% (``drop.rst``). ``runs/signoff.csv``
is not committed, since the run that writes it had not ended.

Trial whole run of the routed top
=================================

The top has no sign-off run from a clean checkout yet. To measure its checks, one whole run was made
on the routed top of run G (``runs/top.rst``) in the main tree at commit abbac52, with the signed-off
partition's build and views in ``build/rrp_reorder``:

.. code-block:: text

   signoff run signoff/rrp.toml -D results=rrp_g --out build/signoff/rrp_g_whole -j 3

It started at 07:51 UTC and was stopped at 09:12 UTC before its last checks ended, so it gave no
verdict. The machine's memory in use, sampled every 15 s, peaked at 28.9 GB at 08:17 (bench, macros
and power checks running, besides a crossings run of 2 jobs from 08:15).

.. list-table:: Trial whole run of the top, run G
   :header-rows: 1

   * - Check
     - Result
     - Ended (s from start)
   * - lock, rebuilt, size, structure, design
     - pass (2, 1, 2, 7 and 14 items)
     - 0 to 84
   * - grid, placement
     - pass (7 and 4 items)
     - 176, 189
   * - equiv
     - fail: 4 of 3,864 macro inputs (the partitions' scan inputs); mended in the configuration since
     - 362
   * - lvs
     - pass (7 items)
     - 525
   * - crossings
     - fail: 80 crossings from the partitions' tied outputs; mended in the configuration since
     - 712
   * - rtl
     - fail: the same macro inputs, 230 registers undecided; open
     - 715
   * - bench, macros, power
     - pass (18, 11 and 6 items; 283.6 mW)
     - 1,597, 1,636, 1,836
   * - coverage, parasitics, corners
     - pass (3, 3 and 14 items)
     - 2,045 to 2,153
   * - electrical
     - fail: 7 of 19 items (slew at SS and TT, port buffers)
     - 2,148
   * - slack
     - open: 56 of 60 items pass, the 4 setup items at SS are listed
     - 2,153
   * - ir
     - pass: 1.354% VDD, 1.475% VSS
     - 2,349
   * - routing, gatesim
     - pass (6 and 24 items)
     - 3,306, 3,340
   * - mutants, drc, clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not finished: the run was stopped at 09:12 UTC, after 81 minutes, to land the session's work
     - -
   * - frozen, antenna
     - not applicable (nothing frozen, no antenna rules in the kit)
     - -

Three failures come from the configuration and were mended in it after this run, each checked by
that check alone on the same layout:

- equiv failed on the partitions' four scan inputs, which the stitch drives from top segments where
  the RTL takes them from the scan pins. With those pins held at 0 under ``[[inserted]]`` (the
  partition reads them only while ``scan_en`` is high), equiv passes (6 of 6 items, 56 s).
- rtl failed on the same four macro inputs and left 230 registers undecided (the DFI fronts' CRC
  registers among them). It was not rerun after the change, so it stays open.
- crossings found 80 crossings from the partitions' tied outputs (``alloc_base`` bits 0 to 2,
  ``events`` bits 0, 1, 2 and 7), which have no arc in the partition's timing view. Listed as static,
  crossings passes (15 of 15 items, 242 s).

The other failures are the layout's:

- slack: setup -98.0 ps at ``g_channel[1].u_core_front.data_slot[4]`` (701 endpoints) and output
  setup -83.8 ps at ``sch_rpl_cmd[12]`` in func and capture at SS, listed in ``signoff/pending``
  from the routed gate's figures (-114.0 and -129.2 ps by the flow's own extraction); hold is met
  in every mode and corner.
- electrical: 268 pins over the 0.32 ns slew limit at SS, worst 0.499 ns at the write-back's
  ``wb_data`` scan-enable pins. As in the partition before its sign-off, every mode holds
  ``scan_en`` constant at the port, so the flow's timer sees no slew on its tree and no repair
  sizes it.
- electrical: the 550 return pins meet the partitions' output pins with no buffer between, which
  the floorplan chose on purpose (each ``ret_`` pin abuts its partition pin, and the partition
  buffers its outputs), and sign-off's port buffer rule does not accept.
