Bench runs for the surviving mutants
====================================

The sign-off mutant check caught 27 of 30 mutants and 20 of 20 in control logic, with three
survivors. Two are in the write-back (``rtl/rrp_writeback.sv``) and one drops the reset of a
flip-flop in the APB clock switch. We added a bench test for the clock switch and looked at why
the write-back mutants survive. The RTL is unchanged.

APB clock switch
----------------

Survivor 15 leaves ``u_apb_clock_mux.u_clock_mux.clk0_on`` without its asynchronous reset. If that
flip-flop is low when the APB reset asserts and ``scan_clk`` is idle, the APB clock stays shut for
the whole reset and the bridge keeps whatever it held. The mutant check starts every run from all ones,
which sets the flip-flop to its reset value and hid the mutant.

The new test ``apb_clock`` holds ``scan_clk`` low from time zero, so the start state alone sets
the switch at power-up. It runs these steps:

- power-up, then reads and a write of ``ID``, ``CTRL`` and ``IRQ_STATUS`` in the first cycles
  after the release,
- an APB reset alone, after which ``CTRL`` must keep its value,
- 24 entries into test mode during an APB read, at 1 ns steps, each left by asserting the three
  resets with the fall of ``test_mode`` and followed at once by a read of ``ID``,
- a switch of the APB domain to ``scan_clk``, which is then stopped, left by the resets,
- two groups per channel of error-free traffic, with the counters checked.

When a read has just ended as the APB clock stops, ``apb_pready`` stays high, and only the APB
reset can clear it. A check that runs in every test fails if ``apb_pready`` is high at the second
``apb_clk`` edge of an APB reset or later. The test counts the entries that stopped with
``apb_pready`` high (3 of 24) and fails if there are none, so the case is known to be reached.

Because the entries do not depend on the start state, each of the three runs catches the mutant.
They differ only in the start (``+verilator+rand+reset+0``, ``+1`` and ``+2`` with seed 3) and
stand under ``[[extra_bench]]`` in ``signoff/rrp.toml``, because ``design.json`` already holds
the twelve runs that the bench may have. Note that runs of an extra bench do not count at a
release.

Our first version left test mode on an ``apb_clk`` rising edge. The checker then counted that edge
as the first of the reset, although the shut switch had not passed it, and it failed on the
unchanged RTL. The exit now waits for a falling edge.

Write-back survivors
--------------------

Survivor 6 holds bit 0 of lane 0's fail cause at 0 where lane 0 writes bank 0 of channel 1.
Survivor 24 writes the round-robin pointer of channel 0, bank 3, into that of bank 2 when lane 3
wins bank 3. Both act only when channel 1 uses lane 0 or channel 0 uses lane 3. No input of the block brings this about, so no bench test can catch them.

- The lanes have a fixed latency, and each channel dispatches at most one sector per cycle, so
  two queue heads of one channel never ask for a bank in the same cycle.
- Every result is therefore written in the cycle after it leaves its lane, a result queue holds at
  most one result, and no lane runs out of room.
- A lane given a sector is busy for one cycle only, so at most two lanes are busy and the
  dispatcher always has two free lanes. Channel 0 takes the lowest and channel 1 the highest, so
  channel 0 uses lanes 0 and 1, and channel 1 lanes 2 and 3.
- Back-pressure on the return port does not reach the lanes, because lane writes have priority
  over release reads on a bank and the write-back has no ready input.

We confirmed this with a probe bound into the dispatcher and the write-back. The sign-off bench
may not reach inside the design, so the probe stands apart from it (``tests/probes/lane_use.sv``,
run by ``make lane_probe`` over ``tests/cases/lane_use_runs.txt``). Over the fifteen
runs and two runs with a slower core clock (the FIFO then delivers a sector on nearly every cycle)
it counted:

.. list-table::
   :header-rows: 1

   * - Run
     - Channel 0, lanes 0 / 1 / 2 / 3
     - Channel 1, lanes 0 / 1 / 2 / 3
     - Lane out of room (cycles)
     - Bank requests in conflict
   * - ``test=workload``
     - 1409 / 729 / 0 / 0
     - 0 / 0 / 717 / 1410
     - 0
     - 0
   * - ``test=backpressure``
     - 1459 / 722 / 0 / 0
     - 0 / 0 / 721 / 1461
     - 0
     - 0
   * - ``test=backpressure``, core period 1.2 ns
     - 1205 / 1007 / 0 / 0
     - 0 / 0 / 1012 / 1201
     - 0
     - 0
   * - ``test=workload``, core period 2.0 ns
     - 673 / 656 / 0 / 0
     - 0 / 0 / 646 / 672
     - 0
     - 0

The other thirteen runs gave the same pattern, with zero in every far lane and never more than
one result queued in a lane. The mutant figure stays above its bar without these two (28 of 30
with the extra bench, 27 of 30 by the design's own bench, against 26).

Results
-------

The function checks ran with ``signoff run signoff/rrp.toml --only
lock,design,bench,coverage,mutants --out build/signoff/function -j 4``, beside a sign-off rtl check
of another run, which slowed the bench and coverage checks to 813 s and 824 s, against 242 s and
251 s in an earlier run of the same checks. The whole command took 16 min 52 s. Each
``apb_clock`` run takes 0.15 s.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Mutants caught, before
     - Mutants caught, after
     - Run folder
     - Time
   * - ``apb_clock_zeros``, ``apb_clock_ones``, ``apb_clock_random``
     - ``apb_pready`` low from the second ``apb_clk`` edge of every APB reset, from any start
       state and after test-mode entries that stop the APB clock, and accesses in the first
       cycles after each reset
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivor 15 caught)
     - ``build/signoff/function``
     - mutants 1,010 s
   * - none for lane 0 on channel 1
     - no input reaches it
     - survivors 6 and 24
     - survivors 6 and 24
     - ``build/signoff/function``
     -

The bench figures did not move: burst rate 1.4815, latency 22.03 cycles, slot peak 200. Coverage
with the extra runs is 97.7% of lines and 96.1% of branches (97.6% and 95.7% by the design's own
bench).

What failed or went unchecked
-----------------------------

- Survivors 6 and 24 remain, for the reason above.
- The check's proofs on the survivors (equivalence, and differences that no output uses) were
  stopped by the kernel (yosys exited with -9), so the survivors were not tried there.
- Each new check was seen to fail once. The three runs fail on survivor 15 (3, 3 and 4 errors),
  and with the core clock at 5 ns, outside the specification, the count of entries was 0 and the
  test failed.
- The gate-level check was not run, because this build holds no netlist. Its runs come from
  ``design.json`` and include the pready check.
