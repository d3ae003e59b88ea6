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
