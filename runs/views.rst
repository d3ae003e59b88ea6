Hand-off views
==============

The block is handed over in two levels. ``make views`` at the top writes the top's views and
places the partition's own netlist and parasitics beside them, and ``make views_check`` reads
them back. This record covers the views of the sign-off layouts and of the third outline's first
routed top, then those of run G,
the trial on the earlier outline, and last the views of the flat block (run 11).

Views of the sign-off layouts
-----------------------------

We built the views again on the clean clone of commit 9c68c9a, whose top is run T12 and whose
partition is the repaired one, both byte for byte (``runs/signoff.rst``, Sign-off of both levels after
the output repair). ``make THREADS=3 PARTITION_BUILD= views views_check`` ran beside the top's whole
sign-off run: 4 min 46 s, 2.5 GB for the largest process.

``make views_check`` passed 43 of its 44 checks and failed one::

    FAIL lib_timing_SS: 2678 port slacks compared, 1 of the model's above routed timing by more than 5 ps, worst sch_iss0_cmd[60] max by +5.47 ps

The top's SS timing model gives the input ``sch_iss0_cmd[60]`` 5.47 ps more setup slack than flat
timing of both levels does, against the check's tolerance of 5 ps. Its flat path ends at the top
register ``g_channel[0].u_core_front.data_slot[1]`` through a full adder, an AO32 and three hold
delay cells, with 46.17 ps of slack, so no partition is on it. The next port differs by 0.30 ps the
other way, and TT and FF pass. The cause inside the model was not traced, and the views are not
released with this miss open.

Views of the third outline
--------------------------

We built the views on the clean clone of commit bcf66be whose whole sign-off run is recorded in
``runs/signoff.rst``. Its routed top equals run T10 of ``runs/top.rst`` byte for byte in its final
DEF, and it reads the partition build of the same clone, whose whole run passed. The command was
``make THREADS=3 PARTITION_BUILD= views views_check``, run beside the top's sign-off run: 3 min 57 s
for both, 2.4 GB for the largest process.

``make views_check`` passed all 44 of its checks (``build/rrp/reports/views_check.txt``):

- GDS: one top cell ``rrp``, 325.458 x 204.120 um as in the LEF, both partitions placed with the
  255 cells of their own GDS, 1,407 pin labels on M4 and M5, no M1 to M4 shape in the keep-out;
- LEF: M1 to M7 blocked over the die outside the keep-out, which is open on M1 to M4;
- netlists and parasitics: both levels linked as one design with each level's SPEF at SS, TT and
  FF, no loaded net without parasitics;
- timing views: at SS, TT and FF, 2,678 port slacks compared with flat timing of both levels, none
  of the view's more than 5 ps above it;
- constraints: each mode's integration constraints read on each corner's view, and ``test_mode``
  and ``scan_en`` held as the chain description gives them (func 0 and 0, shift 1 and 1, capture 1
  and 0);
- chain description: 16 chains, each from its own scan input to its own scan output.

The views were not read by any tool outside this project, and the memories stay the kit's empty
abstracts in the GDS.

Views of run G
--------------

Run G is not a signed-off layout. It misses setup at SS by up to 129.2 ps and the core clock's
skew and insertion over both levels at SS, and no whole sign-off run of it has ended (run record
*Top in the 62% outline*). The views below show that the scripts build and read back the whole set
from a detail-routed top of two levels with the signed-off partition. They are not a hand-off, and
every figure in them changes with the final layout.

We built and checked them with the flow files of this record on run G (``build/rrp_g``) and the
signed-off partition (``build/rrp_reorder_signed``), with the mode constraints of commit fcdfa66,
which hold scan_en on the loads of its buffer tree::

   make DESIGN=rrp THREADS=3 RESULTS_DIR=build/rrp_g PARTITION_RESULTS=build/rrp_reorder_signed \
     PARTITION_BUILD= VIEWS_LAYOUT_BUILD= VIEWS_BUILD=build/views_g views views_check

``VIEWS_LAYOUT_BUILD=`` takes the routed layout in ``RESULTS_DIR`` as it stands and runs none of its
stages, so a reference run is only read. ``VIEWS_BUILD`` holds the views, their logs, stamps and
the read-back. Both default to the flow's own folders, where ``make views`` builds the layout first.
The machine shared its cores with a layout run and other sessions.

Views
~~~~~

``make views`` took 260 s with a peak of 2.6 GB, one session after another.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Wall time
     - Peak memory
   * - ``rrp.gds`` (284 MB)
     - ``scripts/merge_gds.py`` from the final DEF, each partition cell from the partition's GDS
     - 27.5 s
     - 1.62 GB
   * - ``rrp.lef`` (6.2 MB), ``rrp.v``, ``scan_chains.txt``
     - one session at SS, after the three mode sessions
     - 3.3 s
     - 1.13 GB
   * - ``rrp_{SS,TT,FF}.lib``, ``rrp_{SS,TT,FF}.spef``
     - one session a corner with only that corner's libraries and partition view, extraction, then
       the model from the func constraints without ``set_driving_cell``, then ``scripts/derate_lib.py``
       (671 arcs a side)
     - 34.9, 43.6 and 47.3 s
     - 1.79 to 1.81 GB
   * - ``rrp_{func,shift,capture}.sdc``
     - the mode read with SS, TT and FF loaded, then ``scripts/integration_sdc.py``
     - 29.9, 28.4 and 42.9 s
     - 2.49 to 2.61 GB
   * - ``rrp_reorder.v``, ``rrp_reorder_{SS,TT,FF}.spef``
     - copies of the partition's views
     - under 1 s
     - n/a

The GDS has one top cell of 341.496 x 212.220 um with ``rrp_reorder`` placed at (1.104, 96.624)
in R0 and mirrored with its right edge at 340.392, every one of its 255 cells as in the partition's
own GDS. The mean clock arrivals that the integration constraints give are these (ps after the
clock pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 329.7
     - 250.9
     - 208.8
   * - apb_clk
     - 221.3
     - 173.1
     - 147.3
   * - scan_clk (func)
     - 462.1
     - 359.2
     - 302.6

Scan enable and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The mode constraints now hold scan_en on the eight loads of its tree (six SE pins and two
inverters at the port) rather than at the port. Each mode session therefore writes the values
that the timer holds at test_mode, at the SE pins of the 25,182 scan flip-flops and at both
partitions' scan_en pins. It takes every case value on the tree back to the port through the
tree's inverters, which must ask for one port value. It then sets that value on the port in their
place and stops unless every SE and scan_en pin holds what it held. Each integration SDC holds
test_mode and scan_en at their ports, with a comment that says why, and ``scan_chains.txt`` gives
the same values:

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

A partition's chain description still reads both values from its own constraints, which hold the
ports. The trace found all 16 chains as the flow lists them, 32,658 flops in all, each shifting on
the rising edge of scan_clk: ten core chains of 2,204 or 2,205 flops, 1,736 in dfi_clk's domain,
57 in apb_clk's, and four core chains of a 335-flop top segment ahead of one partition chain of
1,869 flops.

Read-back
~~~~~~~~~

``make views_check`` took 50 s with a peak of 1.21 GB and passed all 44 of its checks (report
``build/views_g/reports/views_check.txt``). KLayout read the LEF and the GDS, and the timer read
each netlist, SPEF and Liberty view. The timing view of each corner is linked under a wrapper and
compared with flat timing of both levels: ``scripts/flat_timing.tcl`` links ``rrp.v`` with
``rrp_reorder.v`` under both instances, each with its own SPEF of that corner, from the func
constraints without drivers. On both sides every budgeted port then gets a delay of 0 against its
own clock and the uncertainty goes to 0, so the slack at a port is its arc.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - ``rrp.lef``
     - 1,407 signal pins as in the netlist, each on an edge (548 bottom and 556 top on M5, 184 left
       and 119 right on M4), VDD and VSS, M1 to M7 blocked outside the keep-out, the keep-out
       (306.496, 0) to (341.496, 35) open on M1 to M4 and blocked on M5 to M7
   * - ``rrp.gds``
     - one top cell as the LEF, 517,702 fillers, no M1 to M4 shape in the keep-out, 1,407 pin
       labels, both partitions as above
   * - ``scan_chains.txt``
     - 16 chains from their own ports, every flop in the netlist of its level, segments adding up
       to each length, inversions of the length's parity, mode values as in each integration SDC
   * - netlists and SPEF
     - both levels linked as one design at each corner, with no loaded net left without parasitics
   * - ``rrp_{SS,TT,FF}.lib``
     - 2,678 port slacks a corner (698 inputs and 641 outputs, setup and hold), none of the model's
       above flat timing by more than 5 ps
   * - ``rrp_{func,shift,capture}.sdc``
     - read without error on every corner's timing view

Model slack minus flat slack (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS
     - -0.09 to +0.01
     - -0.02 to +0.01
     - -1.86 to -0.01
     - -0.65 to 0.00
   * - TT
     - -0.07 to +0.03
     - -0.03 to +0.01
     - -1.42 to -0.08
     - -0.54 to +0.01
   * - FF
     - -0.07 to +0.04
     - -0.06 to +0.01
     - -1.16 to -0.16
     - -0.39 to +0.02

A model slack more than 5 ps above flat timing fails, since it would hide a miss at the top. A
lower one only costs the top margin and is listed. The 5 ps are the hold margin that the layout's
repair keeps, the smallest margin of the flow, so a view optimistic by less can't turn a path that
the flow repaired into a miss. The largest optimism found was 0.04 ps. Ports that the comparison
leaves out are named in the report. These are the four clocks, the three resets (whose bound
ignores clock latency, which a model can't hold, so the model reads 134 to 288 ps above flat
timing) and 61 budgeted ports with no timed path on either side (scan_en, test_mode, the scan ports
and 27 bits of ``apb_pwdata`` with no path to a register).

Read on the timing views, ``rrp_func.sdc`` gives -458.9 ps of setup at SS. That is the block's
worst output miss (-129.2 ps) less the mean core_clk arrival of 329.7 ps, which the top must
supply as the comments say. The shift and capture copies give -3757 and -2783 ps on the func arcs,
as on the trial.

Bad inputs
~~~~~~~~~~

The first read-back of run G failed on a real fault. ``lef_obstructions`` found M4 and M6 open on
two strips of 140.8 x 0.3 um along the partitions' south edges::

   FAIL lef_obstructions: M1 to M7 blocked over the die outside the keep-out; open on ['M4', 'M6']

The abstract script opened every obstruction of the layout, and since run B these include the
strips that keep M4 and M6 clear under the partitions. A chip's router could have crossed the block
there. The script now opens only the obstructions in the keep-out's corner, and the check passed.

We then checked, at SS only, a folder that links every view but four: that first LEF, the FF
timing view as ``rrp_SS.lib``, ``rrp_func.sdc`` with scan_en held at 1, and ``scan_chains.txt``
with chain 12 one flop short. The check failed in 28 s and make stopped with exit 2::

   FAIL lef_obstructions: ... open on ['M4', 'M6']
   FAIL mode_ports: ... func scan_en 1 in rrp_func.sdc, 0 in scan_chains.txt
   FAIL chain_flops: length mismatch [12], 0 flops not in the netlist [], no clock on []
   FAIL lib_timing_SS: 2678 port slacks compared, 1387 of the model's above routed timing by more
     than 5 ps, worst apb_prdata[0] max by +429.06 ps

The chain's parity, segment and flush checks failed beside ``chain_flops``.

Repeats
~~~~~~~

The partition's own views, rebuilt with these scripts from ``build/rrp_reorder_signed`` into
``build/views_g/part`` (``make DESIGN=rrp_reorder ... VIEWS_LAYOUT_BUILD= partition_views``, 45 s,
0.60 GB), equal its signed-off views byte for byte but for the netlist's first line, the layout
tool's comment naming itself, which the signed-off copy has and the new one lacks.

From a clean checkout, the tree of commit 8573f60 with this record's flow files copied over ran
the same command in a folder of its own (``build/views_g/clean``), with every input named by an
absolute path. It took 301 s with a peak of 2.6 GB and passed the same 44 checks. Every view
equals the one above byte for byte except the GDS, whose library and cell dates differ while all
its other 31.7 million records are equal. A second ``make views`` does nothing (0.6 s).

Open items
~~~~~~~~~~

- Run G is not the final layout. The views must be built again on it, with ``RESULTS_DIR`` naming
  its folder and ``PARTITION_RESULTS`` the partition it read.
- The timing views hold func timing only, so the shift and capture copies give meaningless figures
  on them. Shift and capture at the top need views of their own or flat timing.
- The resets' latency-free bound is not in the model, so the top must bound the reset ports itself.
- The memories have no layout in the kit, so their cells in the GDS are empty, and the flow places
  filler cells but no metal fill.
- The GDS was not given a bad input on run G. The merge and the partition check were seen to fail
  on the trial only.
- The power pins of the abstract carry every grid shape down to M1, which makes the LEF 6.2 MB.

Two levels, trial on the earlier outline
----------------------------------------

This is a trial of the scripts, not a hand-off. No detail-routed top of two levels exists yet.
The files ``6_final.*`` in ``build/rrp_oldoutline`` are those of the flat run 11 (their netlist
has no ``rrp_reorder`` instance), and the two-level top of that outline only reached global
routing, with the partition of ``build/rrp_reorder_v1``. Its global route already warned that
29% of the die asks for more than detailed routing can fill. We tried to detail route it in
``build/views_dev_top`` with two threads and stopped the run after 29 minutes, during iteration 4,
which had started with 364,855 violations (peak 4.3 GB).

For the trial we therefore took the globally routed top (``5_1_grt.odb``), placed fillers and
wrote parasitics estimated from the global routes, with a stand-in script in that build folder
that is not part of the flow (4.2 s, 1.25 GB). ``VIEWS_PARASITICS`` names that SPEF in place of
extraction. The trial's GDS therefore has no top signal wiring, and its timing rests on estimated
top wires and the partition's extracted ones. Everything else ran as it will on the routed top::

   make DESIGN=rrp THREADS=2 RESULTS_DIR=build/views_dev VIEWS_ODB=build/views_dev_top/6_final.odb \
     VIEWS_CHAINS=build/views_dev_top/scan_chains.txt VIEWS_PARASITICS=build/views_dev_top/6_final.spef \
     PARTITION_VIEWS=build/rrp_reorder_v1/views PARTITION_RESULTS=build/rrp_reorder_v1 views views_check

The scripts are those of commit 47f2253. The machine was otherwise lightly loaded.

Views
~~~~~

A full ``make views`` took 228 s with a peak of 2.5 GB, one session after another. A second call
does nothing (0.4 s).

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Wall time
     - Peak memory
   * - ``rrp.gds`` (93 MB)
     - ``scripts/merge_gds.py``: the top's DEF with the kit's cells, each partition cell filled from
       the partition's own GDS
     - 13.2 s
     - 0.60 GB
   * - ``rrp.lef``, ``rrp.v``, ``scan_chains.txt``
     - one session at SS, as for the flat block, with the chains traced through the partitions
     - 3.8 s
     - 0.91 GB
   * - ``rrp_{SS,TT,FF}.lib``, ``rrp_{SS,TT,FF}.spef``
     - one session a corner, each with only that corner's libraries and the partition's view of
       that corner, from the func constraints without ``set_driving_cell``, then
       ``scripts/derate_lib.py`` (671 arcs a side)
     - 36.8, 36.3 and 35.8 s
     - 1.30 to 1.32 GB
   * - ``rrp_{func,shift,capture}.sdc``
     - the mode resolved with SS, TT and FF loaded, then ``scripts/integration_sdc.py``
     - 31.4, 28.1 and 33.1 s
     - 2.42 to 2.51 GB
   * - ``rrp_reorder.v``, ``rrp_reorder_{SS,TT,FF}.spef``
     - copies of the partition's views
     - under 1 s
     - n/a

The merge reads the partition's GDS under the name of its cell. Of its 257 cells, 241 (the kit's
cells and vias) were already read from the top, and the merge stops unless each has the same
shapes as the top's. It also stops on an empty cell other than the memories, which have no
layout in the kit.

``rrp.v`` holds the top alone, and ``rrp_reorder.v`` the partition, so that the two are read
together and linked as one design. Each corner has a SPEF for each level, and the partition's is
read under each of the two instances.

The integration SDCs keep the form of the flat block's. The drivers and loads now have a comment
that the block was timed with them. The mean clock arrivals in their comments are those of the
trial's estimated wires (``core_clk`` 429.3, 346.7 and 303.4 ps at SS, TT and FF in func), so they
are not figures to hand over.

Scan chains
~~~~~~~~~~~

The trace follows each chain from its ``scan_in`` port. At a partition's scan input it takes that
partition's chain as the partition's own views list it, with its inversion count, and goes on from
the partition's scan output. The chain line gives the order through the levels, and a partition's
flops are named ``INSTANCE/FLOP``. Chain files are read by the field names of their header line,
and any line that the reader does not know stops the trace.

On the trial top all 16 chains traced as the top's chain file lists them: 12 top chains (ten of
2,338 or 2,339 flops, 1,736 and 57) and four that run straight from a top port through one
partition chain of 1,869 flops. Every chain shifts on the rising edge of ``scan_clk``.

The stitch that puts a segment of top flops ahead of each partition chain came in during the
trial. We traced it on the placed top of ``build/scan_dev`` (3.0 s), and the trace again matched
that top's chain file::

   chain 12 core 2204 scan_in[12] scan_out[12] clock=scan_clk edge=rise inversions=2420 segments=top:335,g_channel\[0\].u_reorder:0:1869

Read-back
~~~~~~~~~

``make views_check`` took 49 s with a peak of 1.27 GB and passed. The timing view of each corner
is linked under a wrapper and compared with the project's flat timing of both levels:
``scripts/flat_timing.tcl`` links ``rrp.v`` with ``rrp_reorder.v`` and both SPEF files of the
corner, from the func constraints without drivers, and stops before its own reports. Every
budgeted port then gets a delay of 0 against its own clock and the uncertainty goes to 0 on both
sides, so the slack at a port is its arc. A model slack more than 5 ps above flat timing fails.
Both sides run on the timer of the flat timing, which also writes the models. Each flat session
took 12.6 to 14.0 s and 1.24 to 1.27 GB.

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``rrp.lef``
     - KLayout, own parse
     - pass: 1,407 signal pins as in the netlist, each on an edge (548 bottom and 556 top on M5, 184
       left and 119 right on M4), VDD and VSS, M1 to M7 blocked outside the keep-out, the keep-out
       open on M1 to M4 and blocked on M5 to M7
   * - ``rrp.gds``
     - KLayout
     - pass: one top cell of 314.496 x 197.370 um, 75,797 fillers, no M1 to M4 shape in the
       keep-out, 1,407 pin labels, ``rrp_reorder`` placed twice (R0 at 1.104, 81.792 and MY with its
       right edge at 313.416) with every one of its 257 cells as in the partition's GDS
   * - ``scan_chains.txt``
     - own parse and ``scripts/scan_chain_args.py``
     - pass: 16 chains and 32,658 flops, each in the netlist of its level, segments adding up to
       each length
   * - ``rrp_{SS,TT,FF}.lib`` with both netlists and SPEF files
     - the timer, both levels linked
     - pass at each corner: 2,678 port slacks compared, no loaded net without parasitics under
       either instance
   * - ``rrp_{func,shift,capture}.sdc``
     - the timer on each corner's timing view
     - read without error (func setup at SS -1269.7 ps on the trial)

Model slack minus flat slack (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS
     - -0.13 to +0.02
     - -0.04 to +0.01
     - -1.68 to +0.02
     - -0.90 to +0.01
   * - TT
     - -0.10 to +0.02
     - -0.04 to +1.20
     - -1.52 to -0.08
     - -0.63 to +0.02
   * - FF
     - -0.09 to +0.03
     - -0.04 to +3.12
     - -1.03 to -0.03
     - -0.52 to +0.02

The largest optimistic figure is the hold of ``sch_iss1_cmd[61]`` at FF, 3.12 ps above flat
timing and inside the 5 ps tolerance. The resets are noted but not compared, as for the flat
block.

We also ran the comparison with OpenSTA (``sta``) on both sides. It passed too, but took 765 s and
2.9 GB, and read the model up to 19.1 ps under flat timing at the inputs (hold of
``sch_iss1_cmd[18]`` at SS), with 259 port slacks more than 5 ps lower at SS. We did not find
why the two timers differ there. The check now runs on the flat timing's timer.

Bad inputs
~~~~~~~~~~

We gave the check a folder that links every trial view but two, at SS only: the FF timing view
copied in as ``rrp_SS.lib``, and a GDS whose ``rrp_reorder`` cell we emptied. It failed in 22 s and
make stopped with exit 2::

   FAIL gds_top: top cells ['rrp', 'AND2x6_ASAP7_75t_R', ...
   FAIL gds_rrp_reorder: 2 placements for 2 instances in the netlist, cell -2.000 x -2.000 um against its LEF 140.832 x 114.48, ...
   FAIL lib_timing_SS: 2678 port slacks compared, 1419 of the model's above routed timing by more than 5 ps, worst sch_iss1_slot_ok max by +788.89 ps

The emptied cell left its former children as top cells, so ``gds_top`` failed beside the
partition check. The first read-back, before the session command was mended, ran no timer
session at all, and every timing check failed on it rather than passing.

The merge and the trace were also seen to fail:

- ``merge_gds.py`` with a partition GDS in which one kit cell (``INVx1_ASAP7_75t_R``) has an extra
  box stopped with "cell INVx1_ASAP7_75t_R differs from the one of the same name in the top", and
  without the partition's GDS with "cell rrp_reorder is empty".
- The trace on the ``build/scan_dev`` top stopped on a chain file with two partition flops of chain
  12 swapped ("chain 12 in the layout differs") and on one with an unknown line ("line not
  understood").

Partition views unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``partition_views``, run with these scripts from the routed partition of
``build/rrp_reorder_v1`` into ``build/views_dev_part`` (43 s, 0.61 GB), wrote all 13 files byte
for byte as the partition's own views, its chain file included.

Open items
~~~~~~~~~~

- No view of a detail-routed two-level top exists. The trial's GDS lacks the top's signal wires,
  and its SPEF, arrivals and port slacks rest on estimates. ``make views`` and ``make
  views_check`` must be run on the routed top of the new outline, without ``VIEWS_PARASITICS``.
- The timing views hold func timing only, as for the flat block. The shift and capture SDCs are
  read on the views, but not on the netlists of both levels.
- The resets' latency-free bound is not in the model, so the top must bound the reset ports
  itself.
- Flat timing links one partition, so a top with a second kind of partition would need it
  extended. The check refuses such a top rather than passing it.
- The integration notes still describe the flat block.

Flat block (run 11)
-------------------

The flat block's views were written by ``make views`` from the run 11 layout (flow of commit
020016b), copied into ``build/rrp/`` from a full routed run together with its stage stamps. The
stamps matched the committed flow files, so the target ran only its own sessions. We ran it with
``THREADS=4`` and read the views back with ``make views_check``. Another sign-off check shared the
machine (load average 10 to 30), so the times below are upper bounds.

Views
~~~~~

Every view lies in ``build/rrp/views/``. The last ``make views``, with the scripts of that time,
took 197 s with a peak of 3.1 GB and wrote the same files, byte for byte, as the two runs before
it (the first took 603 s, of which the capture session took 405 s at a load average of 30). A
further call did nothing in 1.7 s.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Wall time
     - Peak memory
   * - ``rrp.gds`` (275 MB)
     - copy of the flow's merged GDS, filler cells included
     - under 1 s
     - n/a
   * - ``rrp.lef``, ``rrp.v``, ``scan_chains.txt``
     - one session: ``write_abstract_lef -bloat_occupied_layers`` with the keep-out opened on M1 to
       M4, ``write_verilog`` without filler, decap and tap cells, chains traced in the database
     - 4.9 s
     - 1.36 GB
   * - ``rrp_SS.lib``, ``rrp_SS.spef``
     - one session at SS: extraction, then ``write_timing_model`` from the func constraints
       without ``set_driving_cell``, then ``scripts/derate_lib.py``
     - 26.5 s
     - 1.90 GB
   * - ``rrp_TT.lib``, ``rrp_TT.spef``
     - the same at TT
     - 23.6 s
     - 1.92 GB
   * - ``rrp_FF.lib``, ``rrp_FF.spef``
     - the same at FF
     - 24.8 s
     - 1.94 GB
   * - ``rrp_func.sdc``
     - the mode's constraints resolved on the routed layout with SS, TT and FF loaded, then
       ``scripts/integration_sdc.py``
     - 39.4 s
     - 3.11 GB
   * - ``rrp_shift.sdc``
     - the same for shift
     - 33.9 s
     - 3.10 GB
   * - ``rrp_capture.sdc``
     - the same for capture
     - 39.9 s
     - 3.11 GB

The extraction rules of ASAP7 have one model, so the three SPEF files differ only in rounding
(660 lines between SS and the flow's ``6_final.spef``), and the FF file equals the flow's. Via
resistances come from the database, which holds the platform's values because the flow sources
``setRC.tcl`` (vias of 17.2 ohm on V1 to V3 appear in the SPEF).

Derates in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first comparison with routed timing found every output optimistic in the model, by 14 to 30
ps at SS for setup and 7 to 27 ps for hold, while the inputs gave the figures they give now. A
model written at SS from constraints without the derates had the same clock-to-output and
combinational tables to the last digit, while its setup and hold arcs moved by 16 to 54 ps. The
layout tool's ``write_timing_model`` puts the derates into the checks only.

``scripts/derate_lib.py`` now puts the constraints' global derates (0.95 early, 1.05 late) on the
clock-to-output, combinational and clock tree arcs. The model gives each such arc an early and a
late table, and the tool marks the early one with an ``sdf_cond``. The script stops if the cell
and net derates of a side differ, since one factor must serve both. The memories' 10% derate is
not carried separately, which would leave a path from a memory to a port a few ps optimistic.
No port slack in the comparison came out more than 0.1 ps above routed timing.

Model slack minus routed slack at SS, with every port delay and uncertainty at 0 (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Model as written
     - With the derates
   * - 641 outputs, setup
     - +14.07 to +30.09
     - -6.00 to +0.08
   * - 641 outputs, hold
     - +6.63 to +27.29
     - -15.40 to +0.06
   * - 698 inputs, setup
     - -18.90 to +0.07
     - -18.90 to +0.07
   * - 698 inputs, hold
     - -24.88 to +0.30
     - -24.88 to +0.30

The integration constraints say that the timing views carry the block's derates in every arc, so
the top must leave the block's instance out of its own derates.

Integration constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each mode's integration SDC holds ports and clocks only. The budgets keep the block's figures,
and a comment above each group says where they count from. The scheduler, return, APB and test
ports count from the mean clock arrival at the block's registers, which the comments give at each
corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Mean arrival after the clock pin, SS / TT / FF (ps)
   * - func, capture
     - core_clk
     - 288.6 / 219.4 / 182.5
   * - func
     - apb_clk
     - 149.4 / 111.5 / 91.3
   * - func
     - scan_clk
     - 397.5 / 314.5 / 269.7
   * - shift
     - scan_clk
     - 388.4 / 297.3 / 248.0
   * - capture
     - scan_clk (APB and test ports)
     - 395.0 / 307.6 / 260.0

The DFI inputs count from the dfi_clk pin with no latency credit, because the PHY forwards
dfi_clk with the data, and the resets count from their clock pin. The block's inner case values
on three clock gate enables are left out with a comment, and so are its derates. The driver
(BUFx4_ASAP7_75t_R), the 5 fF load and the exceptions on ports and between clocks stay.

Read on the timing view as written, ``rrp_func.sdc`` gives -269 ps of setup at SS on
``sch_iss1_ready``. The top reads the 330 ps budget from the core_clk pin, while the block met it
counted from the mean arrival 288.6 ps later. An integration run must move the reference as the
comments say, or take the difference off the budget. On the flat netlist the same output reads
-236 ps, since the copy has no derates. The flat worst path (-2060 ps, ``apb_penable`` to
``u_apb_bridge.apb_state[0]``) exists only there: without the block's inner case values the APB
registers are also clocked by scan_clk, and the apb_clk to scan_clk bound of 740 ps meets the
2500 ps input budget. The integration copies are for the timing views, not for flat timing.

Scan chains
~~~~~~~~~~~

``scan_chains.txt`` keeps the flow's lines and adds the values of ``test_mode`` and ``scan_en``
in each mode and the shift clock, edge and inversion count of each chain. All 16 chains (14 in
core_clk's domain of 2,198 or 2,199 flops, one of 1,736 in dfi_clk's and one of 57 in apb_clk's,
32,572 in all) shift on the rising edge of scan_clk. The order traced from each ``scan_in`` to its
``scan_out`` in the routed database equals the flow's list. Buffering put 0 to 72 inverters into
the chains, always an even number.

Read-back
~~~~~~~~~

``scripts/views_check.py`` reads the LEF (after the kit's technology LEF) and the GDS with
KLayout's Python module and parses the pins and obstructions itself. For each corner it runs
OpenSTA (``sta``) four times on the timing view, linked under a wrapper with the block's ports:
once with each mode's integration SDC, and once with the func copy less its drivers for the
comparison. A fifth session links ``rrp.v`` with the corner's SPEF and the block's func
constraints without drivers, and at SS three more read each integration SDC on ``rrp.v``. In the
two comparison sessions every budgeted port gets a delay of
0 against its own clock and the uncertainty is 0, so the worst setup and hold slack at a port is
its arc. A model slack more than 5 ps above the routed one fails, because it would hide a miss at
the top. Lower ones are listed. The whole read-back took 676 s with a peak of 2.8 GB.

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
     - Differences
   * - ``rrp.lef``
     - KLayout, own parse
     - pass
     - 1,407 signal pins as in the netlist, each on an edge (548 bottom and 556 top on M5, 184
       left and 119 right on M4), VDD and VSS. M1 to M7 blocked outside the keep-out, the keep-out
       (279.496, 0) to (314.496, 35) open on M1 to M4 and blocked on M5 to M7
   * - ``rrp.gds``
     - KLayout
     - pass
     - one top cell of 314.496 x 197.370 um as the LEF, 523,671 filler instances, no M1 to M4 shape
       in the keep-out, 1,407 pin labels
   * - ``scan_chains.txt``
     - own parse and ``scripts/scan_chain_args.py``
     - pass
     - every flop in the netlist, inversion count of the length's parity
   * - ``rrp_{SS,TT,FF}.lib`` with ``rrp.v`` and ``rrp_{SS,TT,FF}.spef``
     - OpenSTA
     - pass at each corner
     - 2,678 port slacks a corner, none of the model's above routed timing by more than 5 ps (see
       below)
   * - ``rrp_{func,shift,capture}.sdc``
     - OpenSTA on each corner's timing view, and on ``rrp.v`` with ``rrp_SS.spef``
     - read without error
     - worst setup at SS on the timing view -269 (func), -3221 (shift), -2105 (capture) ps, on
       the netlist -2060, -2869 and -2060 ps, see below

Model slack minus routed slack at each corner (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Lower by over 5 ps
   * - SS
     - -18.90 to +0.07
     - -24.88 to +0.30
     - -6.00 to +0.08
     - -15.40 to +0.06
     - 271
   * - TT
     - -14.61 to +0.02
     - -18.68 to +0.20
     - -4.18 to -0.01
     - -10.14 to +0.10
     - 234
   * - FF
     - -13.24 to +0.03
     - -14.46 to +0.11
     - -3.72 to -0.01
     - -9.07 to +0.05
     - 232

Most of the lower slacks are on the ``sch_iss*_cmd`` inputs, and the largest output one is the
hold of ``ret_sector_valid[1]``. The three resets are not compared. The block bounds them with
``set_max_delay -ignore_clock_latency``, which a model can't hold, since its recovery arcs already
count the capture latency. The model reads them 87 to 248 ps better than routed timing (SS:
``dfi_rst_n`` 379.8 against 131.6 ps).

Bad input
~~~~~~~~~

We ran the read-back at SS on a folder outside the repository that links every view but two: a
LEF without the pin ``sch_iss0_valid``, and the SS model as the layout tool wrote it, without
``derate_lib.py``. The check failed on both, and make stopped with exit 2::

    FAIL lef_pins: 1406 signal pins for 1407 netlist ports, missing ['sch_iss0_valid']
    FAIL lib_timing_SS: 2678 port slacks compared, 1282 of the model's above routed timing by
      more than 5 ps, worst sch_iss1_slot_ok max by +30.09 ps

The run took 169 s. The other checks of that run passed, as they should on the linked views.

Open items
~~~~~~~~~~

- The timing views hold func timing only. Read with the shift and capture integration SDCs they
  give meaningless figures (shift: ``scan_out[4]`` at -3221 ps at SS, from func arcs against
  core_clk under a crossing bound). Shift and capture at the top need views of their own or flat
  timing.
- The resets' latency-free bound is not in the model, so the top must bound the reset ports
  itself.
- The model is up to 25 ps pessimistic at some ``sch_iss*_cmd`` inputs. We did not find why.
- The integration SDCs were read on the flat netlist at SS only, where they lack the block's inner
  case values (see above).
- The memories have no layout in the kit, so their cells in the GDS are empty. The flow places
  filler cells but no metal fill.
- The power pins of the abstract carry every grid shape down to M1, which makes the LEF 8.8 MB.
