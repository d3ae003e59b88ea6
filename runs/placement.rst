Placement and clock-tree trial
==============================

The flow was run at full size on the synthesized netlist: floorplan at 62% and 1.6:1, power grid,
scan swap and stitching, timing-driven placement, a clock-tree trial and the floorplan and scan
target check.

First placement (RTL 8c2751f, 149,518 cells)
--------------------------------------------

With only ``repair_design`` after global placement, core_clk missed by 55 to 143 ps at the slow
corner, on the reorder's slot-state update from the write-back slot decode (888 ps of arrival
against 709 required at synthesis). We added ``repair_timing -setup`` to the placement step, which
swaps threshold flavours and rebuilds cones. core_clk then reached -4.4 ps with an SLVT share of
about 14%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk WNS at SS after placement
     - -54.9 ps (repair_design only)
     - -4.4 ps
   * - hold at FF after placement
     - n/a
     - -9.8 ps

Die 315.7 x 198.5 um. Cell density per region: south 55.3%, middle 59.8%, north-west 56.3%, north
centre 56.5%, north-east 55.0%.

The clock-tree trial met both fast domains (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Domain
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - core_clk
     - SS with OCV
     - 350.1
     - 33.9
   * - core_clk
     - FF
     - 225.6
     - 32.5
   * - dfi_clk
     - SS with OCV
     - 280.6
     - 26.1
   * - dfi_clk
     - FF
     - 184.6
     - 22.4

Skew here is the spread of late arrivals. From the latest late to the earliest early arrival it
is 79.1 ps for core_clk and 64.3 ps for dfi_clk at SS, so OCV takes the skew over 60 ps.

CI placement (RTL 9dda164, 143,902 cells)
-----------------------------------------

core_clk WNS after placement is -11.8 ps at SS, on the error-log buffer of the reorder
(``u_log.buffer``), within the 37 ps aim. Hold at FF is -9.9 ps, into the bank write data pins.

What failed or went unchecked
-----------------------------

- The whole-design worst slack is -2,554 ps, on the scan ports in func mode: ``scan_out`` is
  timed against ``scan_clk`` from core flip-flops and ``scan_in`` reaches the SI pins under the
  740 ps bound. These paths need a func-mode exception with its reason in the constraints.
- Hold after the clock tree is -184 ps at FF on the DFI capture flip-flops, because DFI budgets
  count from the pin. The trial does no hold repair.
- No trunks were built on M6 and M7, and nothing was routed.
