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

Cells per unit at RTL cbebad3
-----------------------------

The flat netlist keeps unit names on its registers and macros only, and 113,915 of its 146,652
cells carry none. To count the cells per unit we synthesized the RTL of commit cbebad3 once more
with the synthesis script and one added setting, which keeps every unit's border for grouping
only: logic is still optimized across the borders, and each cell is then put into the unit it
came from. The run (``make unit_counts``, four threads, 29 s, results in ``build/units``) gave the flat run's
counts exactly, 146,652 cells and 32,706 registers, with the same count of every cell type.
Counts are summed over each top-level unit with the units below it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``g_channel[0].u_reorder``, ``g_channel[1].u_reorder``
     - 25,393, 25,607
     - 3,739 each
   * - ``u_writeback``
     - 26,869
     - 7,672
   * - ``g_channel[0].u_core_front``, ``g_channel[1].u_core_front``
     - 11,369, 11,515
     - 3,381 each
   * - ``g_lane[0]`` to ``g_lane[3]``
     - 7,373, 7,345, 7,398, 7,526
     - 1,548 each
   * - ``u_dispatch``
     - 2,671
     - 1,209
   * - ``g_channel[0].u_dfi_front``, ``g_channel[1].u_dfi_front``
     - 1,810, 1,806
     - 853 each
   * - ``g_channel[0].u_fifo``, ``g_channel[1].u_fifo``
     - 1,038 each
     - 327 each
   * - ``u_regs``, ``u_apb_bridge``
     - 3,501, 310
     - 593, 122
   * - ``u_replay``
     - 867
     - 254
   * - ``u_core_occ``, ``u_dfi_occ``, ``u_apb_clock_mux``
     - 54, 56, 27
     - 21, 21, 12
   * - five reset synchronizers
     - 15
     - 10
   * - top level, between units
     - 3,064
     - 0

Inside a reorder buffer the return buffer half takes 4,179 to 4,204 cells (1,108 registers), the
error-log buffer 1,574 to 1,622, and the memory wrappers 1,258 to 1,261, mostly inverters on the
bank write data. Of the 3,064 cells at the top level, 1,923 are inverters.

What is still open: the size is about 1.7 times the requirements' estimate of 85,000, and the
design plan now takes 147,000 at four lanes (section Size). The reorder buffer and the write-back
are where a smaller design must come from.
