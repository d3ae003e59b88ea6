Integration notes
=================

``rrp`` is the read-return block of one 32-bit GDDR device, so the GPU places twelve copies. It sits
between the PHY of its device on the south edge, the scheduler on the west edge and the L2 crossbar
on the north edge, and it is reached over APB and the test pins on the east edge. The block is
hardened in two levels (design plan, Levels). The reorder buffer ``rrp_reorder`` is a partition
placed twice, ``g_channel[0].u_reorder`` in R0 in the north-west and ``g_channel[1].u_reorder``
mirrored (MY) in the north-east, and the top ``rrp`` holds everything else. Ports, formats and
protocol rules are in the interface specification. These notes give what the team that places the
block must provide and what it can rely on.

The block is handed over as GDS, LEF, Liberty for the SS, TT and FF corners, the netlist and SPEF of
each level, constraints for the func, shift and capture modes, and the scan chain description, all
written by ``make views``. It contains 22 memory macros, the ten FIFO memories at the top and six in
each partition.

Neither level is signed off. On one clean clone the partition's whole run gave SIGNOFF OPEN with
its control mutants listed, and the top's gave SIGNOFF OPEN with all of its own checks passing and
only the levels check open, which reads the partition's verdict (run record *Sign-off of both levels
with the bridge's reset value*). The top's layout is trial run T17 (run record *Resets and error
log*), byte for byte, and the partition's is the partition of the same RTL, so every figure below
that names no other run comes from T17. The hand-off views of these layouts were built and read
back, and all 44 read-back checks passed.

Outline and pins
----------------

The die is 325.458 x 204.120 um around a core of 323.298 x 201.960 um (design plan, Floorplan). Each
partition is 140.832 x 114.48 um, as its signed-off LEF gives it. On T17 the partitions stand at
y = 84.768 um under a north strip of 14 rows, channel 0 with its origin at x = 1.104 um and channel 1
at x = 183.528 um, which leaves an opening of 41.592 um between them. The ten FIFO memories stand in
two groups in the south band, centred on the first VSS bump row (y = 39.56 um), so each channel's DFI
pins face its own front end.

.. list-table:: Pins on T17
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Along the edge (um)
     - Layer
   * - north
     - channel 0's half of ``ret_data``, ``ret_tag`` and ``ret_status``
     - 275
     - x = 3.4 to 139.7
     - M5
   * - north
     - ``core_clk``, ``core_rst_n``, ``ret_valid``, ``ret_sector_valid``, ``ret_ready``
     - 6
     - x = 154.8 to 170.7
     - M5
   * - north
     - channel 1's half of ``ret_data``, ``ret_tag`` and ``ret_status``
     - 275
     - x = 185.8 to 322.1
     - M5
   * - south
     - ``dfi_rd0_*``
     - 273
     - x = 24.3 to 101.8
     - M5
   * - south
     - ``dfi_rd1_*``
     - 273
     - x = 195.5 to 269.6
     - M5
   * - south
     - ``dfi_clk``, ``dfi_rst_n``
     - 2
     - x = 284.3 to 284.4, 6 um west of the keep-out
     - M5
   * - west
     - ``sch_iss0_*``, ``sch_iss1_*``, ``sch_rpl_*``
     - 184
     - y = 62.0 to 82.8
     - M4
   * - east
     - ``apb_*``, ``scan_*``, ``test_mode``
     - 119
     - y = 37.1 to 82.8
     - M4

Each return data, tag and status pin stands on the M5 track of the partition pin that drives it,
with no offset on any of the 550 on T17, so these pins follow the partition and stay put from one
top layout to the next. The other pins are placed by the pin placer within fixed stretches of their
edge, at least 2 um from each corner, and can move within them between layouts. The exact positions
are in the LEF.

Keep-out
~~~~~~~~

The south-east corner, x = 290.458 to 325.458 um and y = 0 to 35 um, is kept for the PHY's process
and temperature monitor. It has no rows, no cells and no taps, and the block draws a placement
blockage and routing obstructions on M1 to M4 over it. The floorplan check of T17 found no instance
and no M1 to M4 shape of the block inside. Nothing else is kept out of the corner, so the block's
grid straps on M5 to M9 and its signal wires on M5 to M7 may cross it. The monitor and its wiring can
therefore use M1 to M4 only, and they must reach the corner through its south or east edge. On run G
the LEF obstructed M1 to M7 over the outline and left the corner open on M1 to M4, and the read-back
of the views checks this.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

Both levels route signals on M1 to M7 and the supply on M8 and M9, and the floorplan check of T17
found no signal wire or pin above M7. The block uses every metal layer over its whole outline, so no
chip wire may cross it on any layer:

- M1 and M2 carry the cell rails, and M1 to M7 carry signals and clocks.
- At the top, M5 to M7 form a mesh over the top's cells (M5 of 0.12 um and M6 of 0.544 um every
  5.4 um, M7 of 0.544 um every 2.7 um), with M5 straps every 1.08 um over each FIFO memory.
- In each partition, M5 and M6 form a mesh, and M7 straps of 0.544 um every 5.4 um per rail are its
  supply pins.
- M8 and M9 are the top straps, 2 um wide every 6 um per net over the whole die, joined to the
  partitions' M7 straps by vias.

Port buffers
------------

Every switching port has a buffer of its own beside its pin, so the chip sees one small cell behind
each pin, 647 inputs and 657 outputs. Repair may resize them: on T17 the DFI inputs' buffers are
mostly delay cells, which their hold needs, and 555 output buffers are BUFx3 (SLVT). The 553
buffers of the return outputs stand in the north strip, each between its pin and the partition pin
that drives it, and the layout keeps them as placed. Hold repair had turned 411 of them into delay
cells on run T8 (run record *Third outline*), which cost setup at SS. The other port buffers may be
resized by repair.

The constraints time the block with a BUFx4 driving every input and 5 fF on every output. A chip
wire that loads an output with more, or an input driven by a weaker cell, is not covered by the port
budgets below.

Power
-----

The chip connects to the block's M9 straps, which are its supply terminals. The grid was analysed
with power fed at a stand-in bump array, and every drop figure below assumes it:

- VDD and VSS each have 16 um pads on a 50 um grid. The columns of both rails interleave at 25 um,
  VSS on both outer ones, and the array is centred on the die.
- VSS pads are centred at x = 12.73 + 50i um (i = 0 to 6) and y = 39.56 + 50j um (j = 0 to 3), 28
  pads.
- VDD pads are centred at x = 37.73 + 50i um (i = 0 to 5) and y = 14.56 + 50j um (j = 0 to 3), 24
  pads.
- Each pad feeds the M9 straps of its net that it covers, at points 6 um apart along each strap,
  176 points on VDD and 216 on VSS. ``make power_sources`` writes the list that sign-off reads, and
  the list of T17 equals the committed one.

If the chip's bumps or their connections to the M9 straps are sparser than this or stand elsewhere,
the drop must be run again with the chip's bump map.

The limit is 2% per rail, 14 mV at the typical 0.7 V that power and drop use. The drops of the two
levels add along the path from a bump into a partition, so that path shares the 2%. The top may
drop at most 1.2% up to each partition's supply pins, and the partition at most 0.8% from its pins.
The top's own cells and memories take the whole 2%. In the chip, the drop of the package and the
chip grid down to the M9 straps adds to all of these, so any share given to the chip is taken from
the block's.

The top's figures come from the drop check of its whole sign-off run (273.3 mW), and
``make partition_pin_drop`` on that run's map; the partition's come from its own sign-off. The
estimate of the floorplan before layout (``make drop_estimate`` on run T4) is kept for comparison.

.. list-table:: Static drop against each level's share
   :header-rows: 1

   * - Level and place
     - Share
     - VDD
     - VSS
     - Run
   * - partition, worst cell from its supply pins
     - 0.8%
     - 0.517% (3.62 mV)
     - 0.497% (3.48 mV)
     - partition sign-off, clean clone at commit 2b59b26
   * - top, at the partitions' supply pins
     - 1.2%
     - 0.567% (3.97 mV), channel 1
     - 0.177% (1.24 mV), channel 1
     - top's whole run (clean clone at 2b59b26); estimate 0.576% and 0.179% (T4)
   * - top, worst point
     - 2%
     - 1.84% (12.9 mV) at (250.4, 51.6) um
     - 1.69% (11.8 mV) at (46.4, 55.6) um
     - top's whole run (clean clone at 2b59b26); estimate 1.236% and 1.325% (T4)

The worst VDD point lies beside channel 1's FIFO group, at a memory clock leaf driver.

The estimate places the top's cells plainly, without the clock tree, repair buffers or hold cells,
and draws 269.9 mW. Each partition draws its whole run's 56.3 mW at its pins, each FIFO memory
8.0 mW as on run 11, and the top's cells share 77.3 mW by area. On run G of the second outline the
same estimate read VSS 0.23 points under sign-off's drop, with 270 mW against the routed top's
283.6 mW (run record *Static drop*, Routed top in the 62% outline). The power rests on the memories'
single-corner views (see below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Setup uncertainty
     - Source
     - Pin on T17
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - 22.2 ps
     - partition clock generator
     - north, x = 170.7 um
   * - ``dfi_clk``
     - 1000 ps
     - 30 ps
     - forwarded by the PHY with the data
     - south, x = 284.4 um
   * - ``apb_clk``
     - 5 ns
     - 150 ps
     - chip
     - east, y = 75.1 um
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - test pins
     - east, y = 73.0 um

Hold uncertainty is 8 ps for every clock. The constraints derate cells and wires by 5% early and
late, and the memories by 10%. The clocks are asynchronous to each other, and every crossing inside
the block goes through a synchronizer or is held under a synchronized handshake.

Each fast clock enters through its own clock controller, which puts at most two cells in the clock
path. The ``dfi_clk`` controller is fenced into a box of 12 x 6 um at its pin on the south edge. The
``core_clk`` controller stands with the registers and the APB bridge in the north part of the
opening, beside its pin. ``apb_clk`` passes through a test clock switch, which takes ``scan_clk`` in
shift and capture. The partitions have no controller of their own.

Arrival over both levels
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's clock pin takes a branch of its own from the top's tree. The branch is chosen so
that at SS the pin's arrival plus the partition's own tree, as its timing view gives it, matches the
top's mean register arrival, both taken as means of early and late arrival. ``make clock_levels`` links both levels with their own parasitics and reads every flip-flop
and memory clock pin of both. Insertion is the latest arrival from the block's clock pin, controller
included, and skew the spread of late arrivals over the domain. The limits are 380 ps and 60 ps for
``core_clk`` and ``dfi_clk`` at every corner (design plan, Clock tree budgets).

.. list-table:: Clock report over both levels, T17, func
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Mean at the top's registers (ps)
     - Mean at the partitions' registers, channel 0 and 1 (ps)
     - At the partitions' clock pins, channel 0 and 1 (ps)
   * - ``core_clk`` SS
     - 31,230
     - 361.2
     - 53.7
     - 347.4
     - 316.7, 330.2
     - 134.6, 147.0
   * - ``core_clk`` FF
     - 31,230
     - 225.8
     - 36.1
     - 217.0
     - 197.6, 209.0
     - 79.0, 89.5
   * - ``dfi_clk`` SS
     - 1,781
     - 291.5
     - 38.1
     - 274.4
     - none
     - none
   * - ``dfi_clk`` FF
     - 1,781
     - 178.7
     - 24.9
     - 170.8
     - none
     - none

The means are of late arrivals, and the arrival at a partition's pin is the mean of its early and
late arrival. Each partition's own tree takes 159.2 to 159.4 ps at SS and 105.2 to 105.3 ps at FF
from its pin, against the 156.0 and 103.7 ps of its view. ``dfi_clk`` does not reach the partitions.
No figure over both levels exists yet for ``apb_clk`` and ``scan_clk`` on T17, because the clock
report covers ``core_clk`` and ``dfi_clk`` only.

The Liberty views are written with the propagated trees, so their arcs count from the clock pins and
include the insertion. On run G they held func timing only. The shift and capture modes at the top
therefore need flat timing or views of their own, and the top must bound the reset ports itself,
because the model holds no latency-free bound for them (run record *Hand-off views*).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Maximum delay outside, in and out
     - Minimum
   * - ``sch_iss0_*``, ``sch_iss1_*``, ``sch_rpl_*``
     - mean ``core_clk`` arrival at the block's registers
     - 330 ps
     - 0
   * - ``ret_*``
     - mean ``core_clk`` arrival at the block's registers
     - 400 ps
     - 0
   * - ``dfi_rd0_*``, ``dfi_rd1_*`` (inputs)
     - the ``dfi_clk`` pin, with no latency
     - 350 ps
     - 0
   * - ``apb_*``
     - mean ``apb_clk`` arrival at the block's registers
     - 2.5 ns
     - 0
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - mean ``scan_clk`` arrival at the block's registers
     - 3.0 ns
     - 0
   * - ``core_rst_n``, ``dfi_rst_n``, ``apb_rst_n``
     - the reset's own clock pin, clock latency ignored
     - 740 ps to the synchronizers
     - no hold check

Besides the drivers and loads given under Port buffers, the budgets assume what the two sections
below set out.

Scheduler and return port
~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler and the crossbar run on the partition clock generator's core clock. Their budgets
count from the mean arrival of ``core_clk`` at the block's registers at each corner, and the
constraints take the register nearest that mean as the reference. The chip must therefore give the
scheduler's and the crossbar's clocks the same insertion as that mean at each corner. Without it the
return port would leave 740.7 - 22.2 - 400 = 318.5 ps for clock insertion, clock to output and the
output buffer, which is less than the insertion alone (design plan, Clock reference per interface).

The integration constraints state the mean they assume in their comments. On T17 the clock report
puts the top's registers at 347.4 ps at SS and 217.0 ps at FF and the partitions' registers at 316.7
to 330.2 ps at SS and 197.6 to 209.0 ps at FF (late arrivals, table above). The APB and test port
budgets count from the mean arrival of their own clocks in the same way.

Timers differ in how they take the reference register. The layout tool's timer, which flat timing of
both levels uses, takes its early arrival for the capture of an output and credits back the clock path
it shares with the launch. Sign-off's timer takes its late arrival and credits nothing, which on T10 put
the required time of ``sch_iss1_slot_ok`` 34 ps later than the flat reading, and 23.5 ps after the
mean arrival that defines the budget (run record *Partition outputs*). Integration should rely on the
flat reading. ``make partition_outputs`` lists every partition output that reaches a port with its
margin in both readings, and fails under 5 ps in either. On T17 the worst is ``ret_sector_valid[1]``
from channel 1's ``half_valid`` with 22.63 ps flat and 58.15 ps against the views, then
``sch_iss1_slot_ok`` with 22.85 ps flat, and every other output has 33 ps or more flat
(``runs/partition_outputs.tsv``).

DFI inputs
~~~~~~~~~~

The PHY forwards ``dfi_clk`` with the data, and the data may change 0 ps after the clock edge at the
pin. The ``dfi_rd*`` inputs are therefore timed from the ``dfi_clk`` pin with no credit for the
block's tree. At the block's pins the data must be valid at most 350 ps after the ``dfi_clk`` edge,
and it may change 0 ps after it. The chip routing between the PHY and the block must keep
``dfi_clk`` and the 546 data, CRC and valid inputs matched, because any skew between them is taken
from the PHY's window.

Hold on these inputs is met inside the block with delay cells, 3,422 of them on T17 after the DFI
hold stage, which left 8.5 ps of hold at FF at the least. On T17 every DFI input meets setup at SS
with 305.37 ps to spare at the least (``dfi_rd0_data[41]``, ``make dfi_margin``).

Resets
------

The three resets are active low. Each pin enters a two-flop synchronizer in every domain it
resets, at the data input, so both its assertion and its release reach the domain on the second
rising edge of the domain's clock after the pin changes (the third when it changes inside the first
flip-flop's setup window). ``core_rst_n`` is synchronized into the core and APB domains,
``dfi_rst_n`` into the dfi and core domains, and ``apb_rst_n`` into the APB domain. The flip-flops
behind them use synchronous reset, so every clock must run while a reset is held.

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
     - clears the dfi domain and both FIFOs, and turns every read accepted and not yet taken from its
       FIFO into a first failure (or a poisoned sector if it was a replay)
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - 20 ns
     - clears the APB bridge only, abandoning an access in progress

The interface specification (Resets) gives the full effect of each. For integration:

- At power-up all three resets must be asserted together, with every clock running and with
  ``test_mode`` and ``scan_clk`` low. The reset also forces each clock switch to its functional
  clock, so it is what lets the functional clocks into the block at power-up.
- After power-up each reset may be asserted alone, and the specification sets no order between the
  releases.
- ``dfi_rst_n`` must also reset the PHY's read path, so that no burst owed at the reset arrives after
  it.
- The reset pins are bounded at 740 ps to the synchronizers and have no hold check. In test mode the
  synchronizers are bypassed, and the resets must be held steady through shift and capture.
- The scheduler needs no reset of its own to stay in step with the block. Every port changes only
  after a rising edge of its clock, also when a reset pin falls between edges, so a read is
  accepted exactly at the edges where the scheduler saw ``valid`` and ``ready`` high. A read
  accepted before a core reset takes effect is owed its burst, which the block discards after the
  reset, and one accepted before a dfi reset takes effect becomes a first failure and is reissued.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - While in reset
   * - ``sch_issN_ready``
     - low while the core or the dfi domain is in reset, and after the release until the bursts owed
       (core reset) or the failed reads (dfi reset) are handled
   * - ``sch_issN_slot_ok``, ``sch_rpl_valid``
     - low while the core domain is in reset
   * - ``ret_valid``, ``ret_sector_valid``
     - low while the core domain is in reset, and ``ret_data``, ``ret_tag`` and ``ret_status`` then
       carry no meaning
   * - ``dfi_rdN_valid``
     - ignored while the dfi domain is in reset
   * - ``apb_pready``
     - low from the first ``apb_clk`` edge in reset, at which a completion registered at the edge
       before is still seen. An access that starts while the core domain is in reset waits with
       ``pready`` low. The interface specification (APB) gives the end of an access in progress.
   * - ``apb_irq``
     - falls after a core reset, which clears ``IRQ_STATUS``

The core-domain outputs (``sch_issN_ready``, ``sch_issN_slot_ok``, ``sch_rpl_valid``, ``ret_valid``
and ``ret_sector_valid``) fall just after the ``core_clk`` edge at which the domain enters reset,
two or three edges after the pin falls. A transfer at that edge or before it completes normally.

Test
----

``test_mode`` selects test operation and ``scan_en`` selects shift within it: func with both low,
shift with both high, and capture with ``test_mode`` high and ``scan_en`` low (design plan, Clocks
and modes). In shift every domain runs on ``scan_clk`` at 10 ns. In capture the controllers of
``core_clk`` and ``dfi_clk`` each pass two pulses of their functional clock, and the APB domain takes
``scan_clk``. Crossings between the domains are not timed at speed in capture. The integration
constraints hold ``test_mode`` and ``scan_en`` at their ports in each mode.

Scan chains
~~~~~~~~~~~

There are 16 chains, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock
domain, so no chain needs a lock-up latch. They are stitched in the order of the first global
placement, so the flip-flop order changes with every layout, and the chain description must come
from the same release as the netlists. Each partition holds two chains of 1,944 flip-flops, and each
of chains 12 to 15 runs through a segment of 280 top flip-flops into one whole partition chain.

.. list-table:: Scan chains on T17
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops per chain
   * - 0 to 9
     - ``core_clk``
     - 2,225 or 2,226, all at the top
   * - 10
     - ``dfi_clk``
     - 1,736
   * - 11
     - ``apb_clk``
     - 57
   * - 12 and 13
     - ``core_clk``
     - 2,224, of which 1,944 in channel 0's partition
   * - 14 and 15
     - ``core_clk``
     - 2,224, of which 1,944 in channel 1's partition

The chains hold 32,942 scan flip-flops, 25,166 at the top and 3,888 in each partition. The
synchronizers, the reset synchronizers included, and the flip-flops of the clock controllers and
clock switches are not scanned (142 at the top of T17). Scanning them would break shift or the pulse
count, and those with an asynchronous reset have no scan flip-flop in the kit. The memories are not
scanned. Every stage inverts (the scan flip-flop drives the inverse of its scan input on ``QN``),
which the chain description states. The longest chain sets a load of 2,226 shifts, or 22.3 us at
100 MHz.

Capture and the clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controllers take ``scan_en`` through a two-flop synchronizer in their own clock. After the fall
of ``scan_en`` the launch pulse comes 11 to 12 functional periods later and the capture pulse one
period after it, so ``scan_en`` must stay low for at least 14 ns. In the controller simulation of
T17 the launch pulse came 8.177 to 8.864 ns after the fall on ``core_clk`` and 11.021 to 11.963 ns
after it on ``dfi_clk``. One ``scan_clk`` pulse while ``scan_en`` is low is the APB domain's capture.
The capture pulses are the functional clocks themselves, so the partition clock generator must run
``core_clk``, and the PHY must forward ``dfi_clk``, at speed while the block is in test mode.

Entering and leaving scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock switch passes its busy flags between the functional side and the ``scan_clk`` side
through two-flop synchronizers, and the ``scan_clk`` side advances only on ``scan_clk`` edges. The
tester must therefore give these edges (interface specification, Test mode):

- Entering, ``test_mode`` rises while ``scan_clk`` is low. At least four edges of every functional
  clock (20 ns, set by ``apb_clk``) must pass before the first ``scan_clk`` rise. The first three
  ``scan_clk`` pulses open the switches and reach no clock output, so shifting starts with the
  fourth.
- ``scan_en`` changes only while ``scan_clk`` is low.
- Leaving, ``test_mode`` falls while ``scan_clk`` and ``scan_en`` are low, and four more
  ``scan_clk`` pulses follow to close the scan side. Instead of the pulses, the three resets can be
  asserted together with the fall of ``test_mode``.
- No ``scan_clk`` edge is needed at power-up for the functional clocks to start.

The controller simulation checks 30 capture windows per controller and the exit from test mode by
the pins and by reset, and it passed in the checks of T17. The shift simulation of all 16 chains
through the routed netlists of both levels passed on T17.

Memories
--------

The kit gives each of the 22 memory macros one Liberty view for every corner (clock to output
218 ps, setup and hold 50 ps) and no layout. The following rest on those views and are estimates:

- every timing path into or out of a memory at SS and FF, in the top's reports, in flat timing of
  both levels and in the partition's sign-off, which the constraints derate by 10% instead of 5% for
  that reason
- the power of the block and so every drop figure above, since the FIFO memories' 8.0 mW each come
  from run 11, and 42.97 mW of the 56.27 mW that a partition drew in its first whole run are its six
  memories with their adders (run record *Static drop*, Drop at the partitions' supply pins)
- the GDS, in which the memories are the kit's empty abstracts, so no layout check sees inside them
- the simulation models of the memories, which the project wrote from the LEF and Liberty pins
  (design plan, Memories)

What stays open
---------------

The top's whole run passed every check of its own. Its slack check passed every item in func, shift
and capture at SS, TT and FF, with 17.0 ps of setup at SS and 2.3 ps of hold at FF at the least, and
its electrical check passed every pin. Its power check read 273.3 mW and its drop check 1.84% VDD and
1.69% VSS, with 0.567% and 0.177% at the partitions' supply pins. What stays open:

- The partition's whole run caught 13 of its 20 control mutants against 14 (listed in
  ``signoff/pending``), so both levels read SIGNOFF OPEN.

Checks that passed on T17: the routed gate (107,331 nets, none unrouted, no router violation), the
floorplan check at 62.09% starting utilization, equivalence of the final netlist with the RTL with
the partitions and memories as boxes (4,523 compare points), the clock report over both levels, flat
timing of both levels in every mode, the partition outputs at the ports, the shift simulation of all
16 chains, the four-state reset check on the RTL and on the synthesized netlists of both levels, and
the clock controller simulation.
