Lane count and cell count
=========================

We synthesized the whole block at the slow corner with the register policy set to keep, once
for each allowed lane count, on the RTL of commit 8c2751f (func constraints, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Worst slack (ps)
   * - 2
     - 120,407
     - 27,238
     - -234
   * - 3
     - 135,415
     - 31,287
     - -180
   * - 4
     - 154,378
     - 35,328
     - -151
   * - 5
     - 170,558
     - 39,377
     - -187

No lane count comes near the planned 85,000 cells. A kept-hierarchy run at four lanes gave the
reasons: the lane write-back holds 33,491 cells (its queues and the 256-bit bank write
registers, with an inverter on most flip-flops because the kit's only allowed flip-flop has an
inverted output), each reorder buffer about 24,600 against 8,000 planned, each core front end
about 12,000 against 3,500, while each decode lane holds only 8,400 to 8,800 against 14,000.

Two lanes are nearest the planned size, but they carry one sector per cycle against the 1.32
offered, so they cannot meet the rate. We kept four lanes. The bench's sustained run at four
lanes gives ``burst_rate`` 1.4815 (sign-off bench run of commit 9dda164), at the goal of 1.48.
A three-lane block has a capacity of 1.5 sectors per cycle, only 14% above the offered load, and
it has not been simulated. It stays the first candidate when the size is taken up again.

Since this run the lane lost its two delay stages and the result queues one entry, which gave
143,902 cells at four lanes (commit 9dda164).

What is still open: the size is about 1.7 times the plan. The reorder buffer and the write-back
are where a smaller design must come from.
