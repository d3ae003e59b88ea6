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
