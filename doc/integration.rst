Integration notes
=================

These notes describe the flat block of run 11. The block is now hardened in two levels (Design
plan, Levels), with the reorder buffer as a partition placed twice under the top. The partition is
routed, and the top has been placed and globally routed only, so the outline, pin regions, resets,
test modes and clock controllers below still hold, while the figures of the layout (cell counts,
clock arrivals, insertion and drop) are those of the flat run 11 and are not yet measured on the
two-level layout. ``make views`` needs the routed top, so no hand-off view of the two-level
block exists yet.

``rrp`` is one flat hard block per 32-bit GDDR device, so the GPU places twelve copies. It sits
between the PHY of its device on the south edge, the scheduler on the west edge and the L2
crossbar on the north edge, and it is reached over APB and the test pins on the east edge. It
is handed over as GDS, LEF, Liberty for the SS, TT and FF corners, netlist, SPEF, SDC for the
func, shift and capture modes, and the scan chain description (``make views``). These notes give
what the team that places the block must provide and what it can rely on. Ports, formats and
protocol rules are in the interface specification.

The block contains 146,652 cells after synthesis (Design plan, Size) and 173,522 after routing
without fill and taps, at 69.4% utilization (run 12). Its 22 memory macros have one
typical-only Liberty view for every corner, so every timing and power figure that rests on them
is an estimate.

Outline and pins
----------------

The die is 314.496 x 197.370 um around a core of 312.336 x 195.210 um (Design plan, RTL freeze).
It is frozen, so later RTL changes move no edge and no pin region. Pins are placed by
``flow/floorplan.tcl`` inside the regions below, at least 2 um from each corner. The exact pin
positions are in the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Along the edge (um)
     - Layer
   * - north
     - ``core_clk``, ``core_rst_n``
     - 2
     - x = 154.2 to 160.2 (centre)
     - M5
   * - north
     - ``ret_*``
     - 554
     - whole edge
     - M5
   * - south
     - ``dfi_rd0_*``
     - 273
     - x = 2.0 to 155.2
     - M5
   * - south
     - ``dfi_rd1_*``
     - 273
     - x = 159.2 to 263.5
     - M5
   * - south
     - ``dfi_clk``, ``dfi_rst_n``
     - 2
     - x = 269.5 to 273.5, beside the keep-out
     - M5
   * - west
     - ``sch_iss0_*``, ``sch_iss1_*``, ``sch_rpl_*``
     - 184
     - y = 31.1 to 98.7
     - M4
   * - east
     - ``apb_*``, ``scan_*``, ``test_mode``
     - 119
     - y = 37.0 to 98.7
     - M4

The south band holds the ten FIFO macros flush with the south edge, channel 0 in the west and
channel 1 in the east, so each channel's DFI pins face its own front end. The return pins run
along the north edge over the reorder banks and the return output stage.

Keep-out
~~~~~~~~

The south-east corner, x = 279.496 to 314.496 um and y = 0 to 35 um, is kept for the PHY's
process and temperature monitor. It has no rows, no cells and no taps, and the block draws a
placement blockage and routing obstructions on M1 to M4 there. The block's own grid straps on M5
to M9 run across it, and the router may take M5 to M7 through it. The monitor and its wiring can
therefore use M1 to M4 only, and they must reach the corner through its south or east edge. The
LEF obstructs M1 to M7 over the outline and leaves the corner open on M1 to M4, which the read-back
of the views confirmed on run 11 (run record *Hand-off views*). No M1 to M4 shape of the block lies
in the corner in the GDS.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The block uses every metal layer over its whole outline, so no chip wire may cross it on any
layer:

- M1 and M2 carry the cell rails, and M2 also carries signals.
- M3 carries signals, and M4 carries signals, clocks and the macros' pins and supply straps.
- M5 to M7 carry signals and clocks and the grid straps (M5 of 0.12 um and M6 of 0.544 um every
  5.4 um, M7 of 0.544 um every 2.7 um, and M5 straps every 1.08 um over each memory).
- M8 and M9 are the top straps, 2 um wide every 6 um per net with VDD and VSS centres 3 um
  apart, as set by ``flow/pdn.tcl``.

Power
-----

The chip connects to the block's M9 straps, which are its supply terminals. In the LEF the VDD
and VSS pins carry every shape of the grid, the M9 straps included. The sign-off run feeds the grid at a stand-in bump array, and every
drop figure below assumes it:

- VDD and VSS each have 24 pads of 16 um, on a 50 um grid of six columns and four rows, and the
  array is centred on the die.
- VDD pads are centred at x = 19.7 + 50i and y = 11.2 + 50j um (i = 0 to 5, j = 0 to 3). VSS pads
  are offset by half a pitch in both directions, at x = 44.7 + 50i and y = 36.2 + 50j um.
- Each pad feeds the M9 straps of its net that it covers, at three points 6 um apart along each
  strap, 192 points per net. ``flow/pdn.tcl`` writes the list that sign-off reads.

If the chip's bumps or its connections to the M9 straps are sparser than this, or farther from
the corners, the drop must be run again with the chip's bump map.

.. list-table:: Static drop, sign-off on run 11 (270 mW)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
   * - VDD
     - 1.57% (11.0 mV)
     - the cells between channel 1's FIFO memories at x = 239, y = 20 um
   * - VSS
     - 2.58% (18.1 mV), over the limit
     - the channel 0 FIFO memory at x = 5 um (``g_channel[0].u_fifo.g_bank[0]``), then the cells
       of the south-west corner at 16.7 mV

The grid cannot close the VSS drop alone: four fifths of it builds up in the M8 and M9 straps,
which are at the kit's widest and closest, because the south band draws 103 mW and has no VSS bump
(run record *Static drop on VSS*). With this grid the block needs a VSS bump in the south row. One
VSS pad at x = 44.7, y = 11.2 um, between the VDD pads at x = 19.7 and 69.7 um, brings VSS to 1.92%
by our drop estimate, and a VSS pad at every x = 44.7 + 50i um in that row to 1.85%. The estimate
reads 0.2 mV under sign-off on run 11.

The limit is 2% per rail, 14 mV at the typical 0.7 V that sign-off's power and drop use. The
drop is set by the distance to the bumps. Because the VSS array is offset by half a pitch, the
south-west corner, under the channel 0 DFI front and FIFO, lies 50 um from its nearest VSS bump
(run record *Return buffer, shift hold, power grid and test command time*, Power grid). The
power rests on the requirements' macro figures (55 mW of macros in all), so it is an estimate.

This block is signed off as one flat level, so it takes the whole 2% by itself. In the chip,
the drop of the package and the chip grid down to the M9 straps adds to the block's, and the 2%
must be shared out between the levels. The block's figures above were measured against the
whole 2%, so any share given to the chip is taken from what the block has.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Port budgets count from
   * - ``core_clk``
     - 1.35 GHz
     - partition clock generator
     - mean ``core_clk`` arrival at the block's registers
   * - ``dfi_clk``
     - 1.0 GHz
     - forwarded by the PHY with the data
     - the ``dfi_clk`` pin, with no latency
   * - ``apb_clk``
     - 200 MHz
     - chip
     - mean ``apb_clk`` arrival at the block's registers
   * - ``scan_clk``
     - 100 MHz
     - test pins
     - mean ``scan_clk`` arrival at the block's registers

Each fast clock enters through its own clock controller, which is fenced into a box of 12 x 6 um
on the core edge at its pin and puts two cells (a clock gate and an OR) in the clock path. The
clocks are asynchronous to each other, and every crossing inside the block goes through a
synchronizer or is held under a synchronized handshake.

Scheduler and return port
~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler budget (330 ps on the ``sch_*`` inputs and outputs) and the return port budget
(400 ps on the ``ret_*`` inputs and outputs) count from the mean arrival of ``core_clk`` at the
block's registers, at each corner. The constraints take the register nearest that mean as the
reference. The chip must therefore give the scheduler's and the crossbar's clocks the same
insertion as that mean at each corner. Without it the return port would leave 740.7 - 22.2 -
400 = 318.5 ps for clock insertion, clock to output and the output buffer, which is less than
the insertion alone (Design plan, Clock reference per interface).

.. list-table:: Mean ``core_clk`` arrival at the block's registers
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Late arrivals over flip-flop and macro clock pins
   * - SS with 5% OCV
     - 311.2 ps
     - 299.6 to 343.4 ps
   * - FF
     - 195.9 ps
     - 185.3 to 222.6 ps

The APB and test port budgets (2.5 ns and 3.0 ns) count from the mean arrival of their own
clocks in the same way.

DFI inputs
~~~~~~~~~~

The PHY forwards ``dfi_clk`` with the data, and the data may change 0 ps after the clock edge at
the pin. The ``dfi_rd*`` inputs are therefore timed from the ``dfi_clk`` pin, with no credit for
the block's tree: at the block's pins the data must be valid at most 350 ps after the
``dfi_clk`` edge, and it may change 0 ps after it. The chip routing between the PHY and the block
must keep ``dfi_clk`` and the 546 data, CRC and valid inputs matched, because any skew between
them is taken from the PHY's window. Hold on these inputs is met inside the block with delay
cells (5,053 to 5,124 of them, run record *Clock trees, routing and the routed ECO*, DFI input
hold).

Insertion and skew per clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is the latest arrival from the pin, controller included, and skew the spread of late
arrivals over the domain's flip-flop and macro clock pins. The limits are 380 ps and 60 ps for
``core_clk`` and ``dfi_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
   * - ``core_clk``
     - 343.4 ps
     - 43.8 ps
     - 222.6 ps
     - 37.2 ps
   * - ``dfi_clk``
     - 273.7 ps
     - 30.9 ps
     - 177.4 ps
     - 24.3 ps
   * - ``apb_clk``
     - 168.4 ps
     - 7.5 ps
     - 104.7 ps
     - 8.0 ps
   * - ``scan_clk``, shift
     - 447.2 ps
     - 43.8 ps
     - 293.6 ps
     - 40.5 ps

These figures and the mean arrivals above are from the clock report (``make clock_report``) on the
run 11 layout with its final parasitics, which run 12 repeats. The mean ``dfi_clk`` arrival is
251.9 ps at SS and 161.6 ps at FF, and the mean ``apb_clk`` arrival 161.6 ps and 98.3 ps.

The Liberty views are written with the propagated trees, so their arcs count from the clock
pins and include the tree insertion. They hold func timing only. The shift and capture modes at
the top need flat timing or views of their own, and the top must bound the reset ports itself,
because the model holds no latency-free bound for them (run record *Hand-off views*).

Resets
------

The three resets are active low. Each pin asserts its domain's reset at once, through the clear
of its two-flop synchronizers, and is released inside the block on the second rising edge of
each clock it reaches after the pin rises. ``core_rst_n`` is synchronized into the core and APB
domains, ``dfi_rst_n`` into the dfi and core domains, and ``apb_rst_n`` into the APB domain. The
flip-flops behind them use synchronous reset, so every clock must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the nominal clocks
     - What it does alone
   * - ``core_rst_n``
     - 24 ``core_clk`` and 3 ``apb_clk`` cycles
     - 17.8 ns
     - clears the core domain and the registers, keeps the count of bursts owed by the PHY, and
       discards those bursts after the release
   * - ``dfi_rst_n``
     - 8 ``dfi_clk`` and 8 ``core_clk`` cycles
     - 8 ns
     - clears the dfi domain and both FIFOs, and turns every read accepted and not yet taken
       from its FIFO into a first failure (or a poisoned sector if it was a replay)
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - 20 ns
     - clears the APB bridge only, abandoning an access in progress

The interface specification (Resets) gives the full effect of each. For integration:

- At power-up all three resets must be asserted together, with every clock running and with
  ``test_mode`` and ``scan_clk`` low. The reset also forces each clock switch to its functional
  clock, so it is what lets the functional clocks into the block at power-up.
- After power-up each reset may be asserted alone, and the specification sets no order between
  the releases.
- ``dfi_rst_n`` must also reset the PHY's read path, so that no burst owed at the reset arrives
  after it.
- The reset pins are bounded at 740 ps to the synchronizers and have no hold check. In test mode
  the synchronizers are bypassed, and the resets must be held steady through shift and capture.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - While in reset
   * - ``sch_issN_ready``
     - low while the core or the dfi domain is in reset, and after the release until the
       bursts owed (core reset) or the failed reads (dfi reset) are handled
   * - ``sch_issN_slot_ok``, ``sch_rpl_valid``
     - low while the core domain is in reset
   * - ``ret_valid``, ``ret_sector_valid``
     - low while the core domain is in reset, and ``ret_data``, ``ret_tag`` and ``ret_status``
       then carry no meaning
   * - ``dfi_rdN_valid``
     - ignored while the dfi domain is in reset
   * - ``apb_pready``
     - low while the APB bridge is in reset. An access that starts while the core domain is in
       reset waits with ``pready`` low, and one already passed to the core domain when the core
       reset arrives completes with ``pslverr`` high and read data 0.
   * - ``apb_irq``
     - falls after a core reset, which clears ``IRQ_STATUS``

The core-domain outputs (``sch_issN_ready``, ``sch_issN_slot_ok``, ``sch_rpl_valid``,
``ret_valid`` and ``ret_sector_valid``) fall as soon as the reset pin is asserted, through the
synchronizers' clear, not on a ``core_clk`` edge. The block takes no read in the cycle of the
assertion, but the scheduler may see ``ready`` fall at any point of that cycle. The scheduler
should therefore be reset with the block, or take no transfer in that cycle.

Test
----

``test_mode`` selects test operation and ``scan_en`` selects shift within it: func with both low,
shift with both high, and capture with ``test_mode`` high and ``scan_en`` low (Design plan, Clocks
and modes). In shift every domain runs on ``scan_clk`` at 10 ns. In capture the controllers of
``core_clk`` and ``dfi_clk`` each pass exactly two pulses of their functional clock, and the APB
domain takes ``scan_clk``. Crossings between the domains are not timed at speed in capture.

Scan chains
~~~~~~~~~~~

There are 16 chains, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock
domain, so no chain needs a lock-up latch. They are stitched by ``flow/scan.tcl`` in the order of
the first global placement, so the flip-flop order can change with every layout, and the chain
description must come from the same release as the netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops per chain
   * - 0 to 13
     - ``core_clk``
     - 2,198 or 2,199 (30,779 in all)
   * - 14
     - ``dfi_clk``
     - 1,736
   * - 15
     - ``apb_clk``
     - 57

These counts are from the chain description of the flow on RTL cbebad3. They depend only on the
netlist and the chain count, so they are the same in runs 7 to 12. The chains hold 32,572 scan
flip-flops. The synchronizers, the reset synchronizers included, and the flip-flops of the clock
controllers and clock switches (134 in all) are not scanned. Scanning them would break shift or
the pulse count, and those with an asynchronous reset have no scan flip-flop in the kit. The
macros are not scanned. Every stage inverts (the scan flip-flop drives the inverse of its scan
input on ``QN``), which the chain description states. The longest chain sets a load of 2,199
shifts, or 22.0 us at 100 MHz.

Capture and the clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controllers take ``scan_en`` through a two-flop synchronizer in their own clock. After the
fall of ``scan_en`` the launch pulse comes 11 to 12 functional periods later and the capture
pulse one period after it, so ``scan_en`` must stay low for at least 14 ns. One ``scan_clk``
pulse while ``scan_en`` is low is the APB domain's capture. The capture pulses are the functional
clocks themselves, so the partition clock generator must run ``core_clk``, and the PHY must
forward ``dfi_clk``, at speed while the block is in test mode.

Entering and leaving scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock switch passes its busy flags between the functional side and the ``scan_clk`` side
through two-flop synchronizers, and the ``scan_clk`` side advances only on ``scan_clk`` edges.
The tester must therefore give these edges (interface specification, Test mode):

- Entering: ``test_mode`` rises while ``scan_clk`` is low. At least four edges of every
  functional clock (20 ns, set by ``apb_clk``) must pass before the first ``scan_clk`` rise. The
  first three ``scan_clk`` pulses open the switches and reach no clock output, so shifting starts
  with the fourth.
- ``scan_en`` changes only while ``scan_clk`` is low.
- Leaving: ``test_mode`` falls while ``scan_clk`` and ``scan_en`` are low, and four more
  ``scan_clk`` pulses follow to close the scan side. Instead of the pulses, the three resets can
  be asserted together with the fall of ``test_mode``.
- No ``scan_clk`` edge is needed at power-up for the functional clocks to start.

The clock controller simulation checks these sequences, with two pulses per capture and no
glitch entering or leaving, and it passed on run 12.

What is not signed off
----------------------

The block is not signed off. What stands open, with its figure and cause:

- Static drop on VSS is 2.58% (18.1 mV) against 2% (sign-off on run 11), at the channel 0 FIFO
  memory and the cells of the south-west corner. The cause and the bump that would close it are
  given under Power. VDD is within the limit at 1.57%.
- No whole sign-off run completes on the build machine, because the sign-off process passes 42 GB
  during its rtl check. That check passes alone, and every other check passed in separate runs,
  except the routed constraint, clock and routing checks, which had not ended when this was
  written (run record *Sign-off of run 11*).
- Two mutants of the write-back survive. They act only when channel 1 uses lane 0 or channel 0
  uses lane 3, which no input brings about (run record *Bench runs for the surviving mutants*).
- The timing views hold func timing only (see Clocks).
