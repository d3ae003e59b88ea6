Hand-off views
==============

The views of ``rrp`` are written by ``make views`` from the run 11 layout (flow of commit
020016b), copied into ``build/rrp/`` from a full routed run together with its stage stamps. The
stamps matched the committed flow files, so the target ran only its own sessions. We ran it with
``THREADS=4`` and read the views back with ``make views_check``. Another sign-off check shared the
machine (load average 10 to 30), so the times below are upper bounds.

Views
-----

Every view lies in ``build/rrp/views/``. The last ``make views``, with the scripts as they stand,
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
----------------------------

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
-----------------------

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
-----------

``scan_chains.txt`` keeps the flow's lines and adds the values of ``test_mode`` and ``scan_en``
in each mode and the shift clock, edge and inversion count of each chain. All 16 chains (14 in
core_clk's domain of 2,198 or 2,199 flops, one of 1,736 in dfi_clk's and one of 57 in apb_clk's,
32,572 in all) shift on the rising edge of scan_clk. The order traced from each ``scan_in`` to its
``scan_out`` in the routed database equals the flow's list. Buffering put 0 to 72 inverters into
the chains, always an even number.

Read-back
---------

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
---------

We ran the read-back at SS on a folder outside the repository that links every view but two: a
LEF without the pin ``sch_iss0_valid``, and the SS model as the layout tool wrote it, without
``derate_lib.py``. The check failed on both, and make stopped with exit 2::

    FAIL lef_pins: 1406 signal pins for 1407 netlist ports, missing ['sch_iss0_valid']
    FAIL lib_timing_SS: 2678 port slacks compared, 1282 of the model's above routed timing by
      more than 5 ps, worst sch_iss1_slot_ok max by +30.09 ps

The run took 169 s. The other checks of that run passed, as they should on the linked views.

Open items
----------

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
