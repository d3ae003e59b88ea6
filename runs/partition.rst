Partition floorplan
===================

The reorder partition holds four 64x256 banks, the 256x32 tag memory, the 256x64 command memory and
about 25,000 synthesized cells (3,119 um2). Its first floorplans overflowed at the bank channel, so
we record how its outline, bank channel and pins were set. Every trial ran the flow of the time to
detailed routing with 7 or 8 threads on the RTL of commit 36ddb22, func at SS for setup and FF for
hold.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline (um)
     - Banks, channel
     - Pins
     - Global route
     - Detailed route
   * - 1
     - 139.104 x 114.48
     - flush south, 30 um
     - packed by the pin placer in groups
     - 29% of the die over capacity, up to 149% at the channel mouth (30.8, 3.4); setup -116.9 ps
       after repair
     - stopped
   * - 2
     - 139.104 x 114.48
     - flush north, 30 um
     - spread evenly, bank writes over 103 um
     - 36%, up to 244% at (63.8, 19.4); 3,060 gcell edges short
     - stopped
   * - 3
     - 140.832 x 114.48
     - flush north, 44 um, memories 2 um behind the east column, inner channel 10.7 um
     - bank data centred 5 um east of the channel centre over 80 um
     - 21%, up to 148%, no edge short; setup -135.0 ps after repair
     - 0 violations; ECO to +7.7 ps setup, +10.5 ps hold
   * - 4
     - 140.4 x 112.32
     - 40.2 um, inner channel 14.0 um
     - as trial 3
     - 24%, up to 148%; setup -154.5 ps
     - 20,982 violations
   * - 5
     - 142.128 x 114.48
     - 44 um, memories abutting the east column, inner channel 14.0 um
     - as trial 3
     - 21%, up to 142% at (77.5, 38.8); setup -112.9 ps
     - 2,892 violations after 64 iterations
   * - 6
     - 142.128 x 114.48
     - as trial 5
     - bank data over 52 um, centred
     - up to 145% at (77.5, 27.4)
     - 13,828 violations
   * - 7
     - 142.128 x 114.48
     - as trial 5
     - bank data over 64 um, centred
     - up to 143% at (77.5, 27.4)
     - 4,542 violations

Cause
-----

Each bank brings 521 pins to its pin edge (256 write data, 256 read data, address, enables and
clock), and all four banks face the one channel, so the channel carries about 2,100 signal pins
on two 95.6 um edges. In trial 1 the pin placer packed the 1,024 bank data pins into a few short
groups, and in trial 2 they spread over 103 um of the south edge, so that most of their wires ran
along the strip under the east column before turning up into the channel. Both crowded the
channel's mouth. In trials 3 to 7 the overflow sat at the east column's pin edge (x = 77.5 um),
20 to 40 um up, where the bank data wires from the south meet the lower bank's own pin field.

The router's violations of trials 5 to 7 lay within x = 70 to 90 um and y = 0 to 40 um, M6
(923 of 2,892 in trial 5), M4 and M2 first. Narrowing the spread of the data pins made it worse
(trials 6 and 7), and so did narrowing the channel (trial 4). A channel of 44 um with the data pins
over 80 um is the one setting that routed.

What was not checked
--------------------

- Trials 3 and 5 differ in the outline width, the gap behind the east column and the inner
  channel, and the router's result at this congestion may also depend on the thread count. We
  did not separate these causes.

Supply grid
===========

The partition is fed from the top over its M7 straps (0.544 um every 5.4 um for each rail, the whole
height of the die), which are its supply pins. Below them it has M1 and M2 rails, M5 straps of
0.12 um and M6 straps of 0.544 um every 5.4 um, and close M5 straps over each memory. The locked
limit on its static drop is 0.8% of the supply from its supply pins.

The first whole run (layout of the flow of commit cc72ab3, ``signoff.rst``) read 0.959% on VDD and
1.007% on VSS::

    fail drop/VDD: 0.95914 % (at most 0.3), 6.71 mV at clkbuf_1_0_0_clk (75.006, 64.53)
    fail drop/VSS: 1.0071 % (at most 0.3), 7.05 mV at _36149_ (75.006, 64.8)

Feed points
-----------

Sign-off feeds each rail over its 78 pin shapes on M7 (three shapes on each of the 26 straps, one of
them the strap's whole length). We read where the top's grid lands on them in the top's floorplan
database in ``build/rrp`` (die 341.5 x 212.2 um, both partitions flush with the core's top edge).
In both copies every M7 strap of the partition meets the top's M8 straps of its rail, 2 um wide every
6 um, with one via array at each crossing: 520 VDD and 494 VSS arrays a copy, at the partition's
strap positions (x = 4.132 + 5.4k um for VDD and 1.432 + 5.4k um for VSS, mirrored in the MY copy).
The top therefore feeds each strap over a third of its length, at y = 4.456 + 6k to 6.456 + 6k um
(VDD) and 1.456 + 6k to 3.456 + 6k um (VSS) in the partition's frame. Fed at those bands alone, the
estimate below read 6.79 mV on VDD and 7.13 mV on VSS on the first run's layout, against 6.71 and
7.05 mV when fed over the whole straps, as sign-off does. The difference is 0.01 points of the limit,
so sign-off's own feed is kept.

Where the drop builds up
------------------------

The estimate is ``flow/drop_estimate.tcl`` on the sign-off run's layout and instance power (inputs by
``scripts/drop_inputs.py`` with the partition's limits), fed at points every 0.5 um along each M7
strap. On the first run's layout it read exactly sign-off's 6.71 and 7.05 mV. We made the layers
nearly ideal from the top down and read the drop at the worst cell:

.. list-table:: Drop budget at ``clkbuf_1_0_0_clk`` (75.0, 64.5 um), first run, estimate
   :header-rows: 1

   * - Layers
     - VDD (mV)
     - VSS (mV)
   * - M7 straps and V6
     - 0.02
     - 0.02
   * - M6 straps and V5
     - 0.25
     - 0.17
   * - M5 straps and V4
     - 0.65
     - 0.66
   * - V2 and V3 with their M3 and M4 pads
     - 0.81
     - 0.81
   * - M2 rails and V1
     - 4.99
     - 5.39
   * - M1 rails
     - 0.00
     - 0.00
   * - total
     - 6.71
     - 7.05

Four fifths of the drop lies in the 0.018 um M2 rails, which carry each cell's current sideways to
the nearest M2 to M5 via stack, one at each M5 strap. Against the flat block's 3.5 mV from M7 to
its worst memory (``drop.rst``), the mesh here takes under 1 mV and the rails take 5 mV. The worst
cells stand on the channel's east side, beside the lower east bank's top corner. The east column's
2 um halo removes the core M5 strap that would stand at x = 76.3 um, so the last M5 straps before
the column are at x = 70.9 (VSS) and 71.1 um (VDD), and the cells up to the halo at 75.7 um draw
over up to 4.6 um of rail with no stack at their east end. The rest of the channel read under 4.4 mV, and the
logic east of the banks (x = 111 to 140 um) up to 5.3 mV.

Attempts
--------

Each change was first put into a copy of the grid script, whose grid commands were run again on
the first run's routed DEF after its supply wires were removed (a short session kept with the
trials in ``build/rrp_reorder_ir0``, not committed), and the estimate above then ranked it with the
instance power unchanged. The same session with the committed grid script gave back the first
run's 6.71 and 7.05 mV. Each was then run
in its own folder (``build/rrp_reorder_irN``, from the flow with the scan enable constraints of this
record's commit, 2 threads for attempts 1 and 2, 4 for attempt 3) to global route and judged there
against the same flow with the present grid (``build/rrp_reorder``): before repair, the share of the
die over capacity and the tracks over 115%; after repair, the same and setup at SS.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Estimate VDD, VSS
     - Global route before repair
     - Global route after repair
     - Sign-off drop
   * - present grid
     - none
     - 0.96%, 1.01%
     - 18%, up to 143%, 493 tracks over 115%
     - 19%, up to 147%, 752 tracks; setup -20.2 ps
     - 0.959%, 1.007% (first run)
   * - 1
     - core M5 straps every 2.7 um
     - 0.42%, 0.50%
     - 21%, up to 145%, 1,611 tracks
     - 22%, up to 150%, 2,652 tracks; setup -139.8 ps
     - not routed
   * - 2
     - M2 rails 0.090 um wide (the kit's next M2 width after 0.018 um)
     - 0.45%, 0.51%
     - 22%, up to 149%, 5,057 tracks
     - 24%, up to 151%, 8,207 tracks; setup -110.8 ps
     - not routed
   * - 3
     - one M5 pair halfway along the channel's last span before the east column (x = 73.6 and 73.8 um),
       and M5 every 2.7 um east of the banks
     - 0.43%, 0.58%
     - 19%, up to 139%, 490 tracks
     - 20%, up to 141%, 2,575 tracks; setup -56.0 ps
     - 0.390%, 0.474%

Attempts 1 and 2 spend M5 and M2 tracks over the whole bank channel, whose bank data wires already
fill it, and both tripled or more the tracks over 115% before any repair. They were stopped at
global route. Attempt 3 adds one M5 pair inside the channel and halves the pitch only east of the
banks, where no bank data passes. Its congestion before repair matched the present grid's, and the
routed repair took setup from -56.0 ps at global route to +10.2 ps. We chose attempt 3.

Its run (``build/rrp_reorder_ir3``, to views, 0 router violations, routed gate PASS) was judged by
sign-off's power checks alone (``--only power,ir,grid``, 271 s, 56.2 mW)::

    pass drop/VDD: 0.39029 % (at most 0.8), 2.73 mV at clkbuf_3_0__f_clk (57.78, 14.85)
    pass drop/VSS: 0.47443 % (at most 0.8), 3.32 mV at clkbuf_3_0__f_clk (57.78, 15.12)

That run still ended FAIL, on the two pending drop rows under which nothing failed any more, and
the rows were then removed.

The estimate on that run's own layout and power read the same 2.73 and 3.32 mV. Slack and
electrical on the same layout passed (setup +16.8 ps, hold +9.7 ps). The worst place moved to the
clock buffers of the south strip, which the top's M8 straps reach as elsewhere.

The whole run on a clean clone of commit bd597c3, whose layout equals this trial's, read the same
drop and passed DRC and LVS with the new grid (run record *Sign-off of the reorder partition*).

What was not checked
--------------------

- The estimates of attempts 1 and 2 keep the first run's placement and power, and their layouts were
  not routed, so their sign-off drop is not known.
- The top was not rerun on the new views. The partition's M7 supply pins, outline and signal pins
  are unchanged, so the top's grid lands on it as before.
