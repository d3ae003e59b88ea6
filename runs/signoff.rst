Sign-off of the reorder partition
=================================

The first whole run of the partition (``signoff run signoff/rrp_reorder.toml -j 4``) ran on its
layout from the flow of commit cc72ab3 with the bench of commit 3c710f8 in the working tree. It took
33 min 18 s and peaked at 17.4 GB resident, so the partition fits with four jobs and needs no
``patience``. It ended SIGNOFF FAIL with 23 checks passed.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 38 s
         fail constant_output: 4 constant outputs not listed ...: events[0], events[1], events[2], events[7]
         fail unread_input: 44 unread inputs not listed ...: wb_meta[10], wb_meta[11], wb_meta[12], ...
   FAIL  crossings    4 of 5 items passed, 598 s
         fail other/*: *, scan_out: matches no crossing that an earlier entry has not taken
   FAIL  electrical   16 of 19 items passed, 812 s
         fail slew/func/SS: 17 pins over; worst rebuffer7/A 0.3988 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 813 s
   FAIL  ir           0 of 2 items passed, 1414 s
         fail drop/VDD: 0.95914 % (at most 0.3), 6.71 mV at clkbuf_1_0_0_clk (75.006, 64.53)
         fail drop/VSS: 1.0071 % (at most 0.3), 7.05 mV at _36149_ (75.006, 64.8)
   PASS  rtl          6 of 6 items passed, 1451 s
   ERROR record       runs/signoff.csv has no row for rrp_reorder

Passed: lock, placement, grid, size, design, lvs, routing, equiv, parasitics, slack (setup
+10.7 ps, hold +9.5 ps), corners, power (56.3 mW on channel 0's workload), bench, coverage,
macros, rtl, drc, gatesim, mutants, exceptions, clocks, constrained, sdc.

- Structure: the partition's interface keeps bits that only the flat netlist could drop: the two
  low slot bits of each bank write (given by the bank), the slot copy and channel bit of each bank
  write's metadata word, and the event bits that other units raise. They are now listed under
  ``[[allow]]`` with their reasons. Not rerun.
- Crossings: the partition has one clock, so the top's entry for the chain outputs matched
  nothing. It is taken out. Not rerun.
- Slew: two nets driven by single-drive inverters. The partition's routed repair now keeps a 40%
  slew margin. Not yet run to a layout.
- Drop: the worst points lie in the bank channel, where the mesh below M7 (M5 0.12 um and M6
  0.544 um every 5.4 um) carries the current to the cells. No grid change has been tried yet.
- Record: no row is written until the run passes or leaves only rows that three attempts missed.

No whole run of the top was made, because the top is not routed (``top.rst``).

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
