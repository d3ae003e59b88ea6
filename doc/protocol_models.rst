Protocol models
===============

The replay and ordering rules were model-checked in Murphi before the reorder and replay RTL
was written. ``make model`` builds both models with rumur, compiles the verifiers with
``cc -O2 -mcx16`` and runs them on four threads.

- ``messages.m`` models the scheduler, the PHY return path and the block as message-passing
  processes: read issue with credit and ``slot_ok``, bursts returned in issue order, CRC failures
  and uncorrectable results as free choices, reissue requests, the back-to-back replay pair, core
  resets and release in issue order. A message that a state does not expect is an error.
- ``pipeline.m`` models the core front end, the lanes, write-back, slot states, the reissue queue
  and the release cycle by cycle, with the issue-order queue, group numbers and both held check
  registers.

Both check ownership (no return is written into a slot it does not belong to), data (a released
sector is its own read's data or poisoned), order (release in issue order) and freedom from
deadlock (a cooperative drain must finish). They run at the smallest size at which requests
collide, with four slots, two FIFO credits and groups of two sectors.

Each faulty plan can be switched back on, and the verifier must then find the fault:

.. list-table:: Run of ``make model`` on this machine
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - messages
     - no error
     - 4,735,296
     - 140
   * - pipeline
     - no error
     - 18,454,518
     - 308
   * - messages, one held register for all check bursts (R1)
     - released data is not its own read's
     - 16,050
     - 0
   * - messages, replay reads need a slot (R2)
     - liveness property "queue drains" violated
     - 1,129,632
     - 32
   * - messages, owed count cleared by a core reset (R3)
     - burst with no read waiting for it
     - 16
     - 0
   * - messages, reissue held across a core reset not discarded (S1)
     - write for a slot that is not waiting for it
     - 1,342
     - 0
   * - pipeline, one held register (R1)
     - returned data is not its own read's
     - 129,643
     - 1
   * - pipeline, replay reads need a slot (R2)
     - cooperative drain did not finish within the bound
     - 1,312,245
     - 18
   * - pipeline, owed count cleared (R3)
     - burst with no read waiting for it
     - 24
     - 0
   * - pipeline, held reissue (S1)
     - write for a slot that is not waiting for it
     - 14,773
     - 0

The pipeline model ran 308 s, just past the five minutes we allow, so it must be cut down
before it grows. Deadlock freedom in the pipeline model rests on a bounded drain counter, not on
a liveness property. The models leave out the data values beyond a read identity, the DFI clock
domain and the FIFO's pointer synchronizers, dfi resets, the APB side and the error log. The
counterexamples are the directed cases of the testbench runs ``banks`` (R1), ``slots`` (R2) and
``core_reset`` (R3 and S1).
