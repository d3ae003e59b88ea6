Flat timing and clock report over both levels
=============================================

``make flat_timing`` links the top's routed netlist with the partition's, gives each reorder
instance (``g_channel[0].u_reorder`` and ``g_channel[1].u_reorder``) the partition's own SPEF under
its path and the top its SPEF, and reads the top's constraints. One session per mode (func, shift,
capture) and corner (SS, FF) reports worst setup and hold slack, their totals and failing endpoint
counts, the five worst paths into and out of each instance for setup and hold, and in shift the
worst hold through each instance's ``scan_in`` pins (design review P3). ``make clock_levels`` loads
both corners in func and measures ``core_clk`` and ``dfi_clk`` over every register and memory clock
pin of both levels, from the clock port with the controller included. For each partition it also
compares the mean arrival of its registers, counted from its clock pin, with its view's
``.arrival`` file.

Both sessions run in the layout tool's timer at 3 threads. A miss fails unless ``signoff/pending``
lists its key:

.. list-table::
   :header-rows: 1

   * - Key
     - Raised by
   * - ``rrp-flat:MODE:CORNER:setup`` and ``rrp-flat:MODE:CORNER:hold``
     - a flat setup or hold miss, in ``make flat_timing`` and, with ``--flat``, the routed gate
   * - ``rrp-clock-levels:CLOCK:CORNER:skew`` and ``rrp-clock-levels:CLOCK:CORNER:insertion``
     - skew over 60 ps or insertion over 380 ps in ``make clock_levels``

Everything else fails and cannot be made pending: a missing input, a session that stopped or left
an unparsed line, a boundary list with no path, loaded nets without parasitics, a clock pin with no
arrival, and a partition tree more than 15 ps off its view.

Trial input
-----------

No routed top of both levels exists yet. ``build/rrp_oldoutline`` holds the top in the earlier
outline placed, given its tree and globally routed (``5_1_grt``, written at 01:33 UTC on 25
December, -896.7 ps at func SS in its own report). The ``6_final`` files in that folder are the
flat layout of 24 December, from before the partitions, and hold no ``rrp_reorder`` instance, so
the sessions refuse them (``no instance of rrp_reorder in rrp``). We therefore timed the globally
routed top netlist with wires that the layout tool estimated from its global routes
(``estimate_parasitics -global_routing -spef_file``), against the routed partition of
``build/rrp_reorder_v1`` (``6_final.v`` and its extracted SPEF, views with 146.9 ps at SS and
98.8 ps at FF in ``.arrival``). Every figure below comes from that trial layout in the earlier
outline and is not a result. The scripts are those of commits c792786 and 19cd5eb, and the run
folder is ``build/levels_dev/record``.

.. code-block:: text

   make flat_timing LEVELS_DIR=build/levels_dev/record PARTITION_RESULTS=build/rrp_reorder_v1 \
     LEVELS_TOP_NETLIST=build/rrp_oldoutline/5_1_grt.v LEVELS_TOP_SPEF=build/levels_dev/top_grt/5_1_grt_SS.spef
   make clock_levels   (same settings)

Flat slack
----------

.. list-table:: Trial top in the earlier outline, global-route wires, in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Setup fails
     - Hold WNS
     - Hold TNS
     - Hold fails
   * - func
     - SS
     - -897.1
     - -2,433,094.0
     - 14,195
     - -54.4
     - -14,896.5
     - 549
   * - func
     - FF
     - -222.6
     - -5,774.7
     - 90
     - -84.8
     - -71,439.8
     - 2,436
   * - shift
     - SS
     - +374.6
     - 0
     - 0
     - -185.8
     - -3,900.6
     - 33
   * - shift
     - FF
     - +556.6
     - 0
     - 0
     - -230.2
     - -38,898.8
     - 1,722
   * - capture
     - SS
     - -897.1
     - -2,441,383.0
     - 14,248
     - -54.4
     - -14,896.5
     - 549
   * - capture
     - FF
     - -223.0
     - -5,755.8
     - 90
     - -84.8
     - -71,437.7
     - 2,436

Func setup at SS agrees with the top flow's own global-route report (-896.7 ps), which timed the
partitions through their Liberty views, and func hold at FF is 3.9 ps worse than its -80.9 ps.

Boundary paths in func at SS, against the partition's port budgets (design review P2):

.. code-block:: text

   setup g_channel[0].u_reorder into  -517.1  u_writeback.wb_data[460]$_DFF_P_/QN -> .../g_bank[1].u_bank.u_ram/wd_in[204]
   setup g_channel[1].u_reorder out   -897.1  g_channel[1].u_reorder/slot_ok$_SDFF_PP0_/QN -> sch_iss1_slot_ok
   setup g_channel[1].u_reorder out   -223.9  g_channel[1].u_reorder/log_rd_done$_SDFF_PP0_/QN -> u_regs.reg_rdata[25]$_DFFE_PP_/D
   hold  g_channel[1].u_reorder out    -54.4  g_channel[1].u_reorder/u_outbuf.head_mem[0][122]$_DFFE_PP_/QN -> ret_data[359]
   hold  g_channel[0].u_reorder into  +235.9  ret_ready -> g_channel[0].u_reorder/u_outbuf.head_full[1]$_SDFFE_PP0P_/D

The bank write data reaches the banks about 500 ps late on both channels, because the write-back
registers sit far from the partitions in this outline. The hold misses on ``ret_data`` reach
-84.8 ps at FF. The worst shift hold at FF (-230.2 ps) lies inside the top, since the worst
boundary hold in shift at FF is -60.6 ps. Shift hold through the partitions' scan inputs holds with
margin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Instance
     - Slack (ps)
     - Path
   * - FF
     - ``g_channel[0].u_reorder``
     - +288.7
     - ``scan_in[12]`` to ``state[188][0]`` SI
   * - FF
     - ``g_channel[1].u_reorder``
     - +231.5
     - ``scan_in[14]`` to ``state[188][0]`` SI

In this netlist each partition chain starts at a top ``scan_in`` port. Commit 5272f40 puts top
flip-flops ahead of each partition chain, so the new top will give these paths a register start.

Port paths in the two timers
----------------------------

We timed func at SS once more in OpenSTA (``LEVELS_TIMER=sta``, ``build/levels_dev/sta_check``, 261
s and 2.95 GB against 10 s and 1.3 GB). Register-to-register boundary paths agree within 0.7 ps,
but for one hold path at 6.3 ps. Paths to output ports differ by about 41 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Layout tool (ps)
     - OpenSTA (ps)
   * - ``slot_ok`` to ``sch_iss1_slot_ok``, setup
     - -897.1
     - -856.5
   * - ``head_mem[0][122]`` to ``ret_data[359]``, hold
     - -54.4
     - -13.0

The output budgets count from a reference register near the mean clock arrival (sign-off's helper).
For hold the layout tool takes that register's late clock arrival (412.2 ps) and credits the
common path (16.3 ps), while OpenSTA takes its early arrival (355.4 ps) with no credit. Our flat
port figures are therefore the pessimistic ones, by about 41 ps at SS. Which of the two the
sign-off slack check follows was not looked at.

Clocks over both levels
-----------------------

.. list-table:: Trial top in the earlier outline, func, in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion
     - Skew
     - Top mean
     - Partition mean
   * - ``core_clk``
     - SS
     - 30,942
     - 570.2
     - 324.9
     - 460.4
     - 262.1 and 259.8
   * - ``core_clk``
     - FF
     - 30,942
     - 424.2
     - 273.9
     - 324.0
     - 164.2 and 161.8
   * - ``dfi_clk``
     - SS
     - 1,781
     - 463.2
     - 183.3
     - 396.5
     - none
   * - ``dfi_clk``
     - FF
     - 1,781
     - 340.8
     - 163.8
     - 279.9
     - none

The top's figures follow the wire estimate rather than the tree. The global routes of this top
detour around an overflow of 193,425, and the estimate prices the clock trunks along them. With
wires estimated from placement instead, the same session gave 348.9 ps insertion and 105.2 ps skew
for ``core_clk`` at SS and 317.0 ps and 44.2 ps for ``dfi_clk``. Either way the partitions'
registers lead the top's, as ``rrp-clock-balance`` already records.

The partitions' own figures do make sense. Each partition clock pin hangs on the net that the core
controller's output gate drives, beside the top's root buffer.

.. list-table:: Partition tree from its clock pin, mean of early and late arrival, in ps
   :header-rows: 1

   * - Corner
     - Pin arrival
     - Registers less pin
     - View ``.arrival``
     - Difference
   * - SS
     - 86.1 and 84.2
     - 156.0 and 155.9
     - 146.9
     - +9.1 and +9.0
   * - FF
     - 49.5 and 47.5
     - 102.9 and 102.7
     - 98.8
     - +4.1 and +3.9

The view is written with an ideal slew at the clock pin, and in the top the root buffer's input
sees 49.9 ps (``g_channel[0].u_reorder/clkbuf_0_clk/A`` at SS), which slows the root stage. The
tolerance of 15 ps leaves room for that and still catches a partition read without its own
parasitics.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - partition SPEF path that does not exist
     - both func sessions stop on ``missing input``, ``FLAT TIMING FAIL``, exit 2
   * - session reports with an extra field, a missing ``end`` line and a missing boundary row
     - one ``fail:`` line each, ``FLAT TIMING FAIL``
   * - the flat ``6_final`` of ``build/rrp_oldoutline`` as top
     - ``no instance of rrp_reorder in rrp``, ``FLAT TIMING FAIL``
   * - top SPEF estimated from placement, which lacks the tie cells' nets
     - 719 loaded nets without parasitics, failed
   * - ``.arrival`` of 120.0 ps at SS
     - both partitions 156 ps against 120.0 ps, ``CLOCK LEVELS FAIL``
   * - ``.arrival`` holding ``98.8 ps``
     - session error, ``CLOCK LEVELS FAIL``
   * - a copy of the pending list with the trial's flat misses
     - ``FLAT TIMING OPEN``, exit 0
   * - the same copy without ``dfi_clk`` insertion at SS
     - that row alone fails, ``CLOCK LEVELS FAIL``
   * - routed gate with ``--flat`` (partition's own reports, the trial's flat summary)
     - ten ``rrp-flat`` misses fail with the project's list and turn pending with the copy; a bad
       number and a missing summary fail as unreadable

Cost
----

.. list-table:: Sessions in ``build/levels_dev/record``, 3 threads
   :header-rows: 1

   * - Session
     - Wall (s)
     - Peak (GB)
   * - each flat session (six)
     - 9.5 to 10.6
     - 1.25 to 1.28
   * - clock report, both corners
     - 17.6
     - 2.04
   * - ``make flat_timing`` in all
     - 60.3
     - 1.28

Open
----

- There is no routed top of both levels, so nothing here is a result. The commands are ready for
  one: their defaults read ``6_final.v`` and ``6_final.spef`` of the top's and the partition's
  results folders.
- The routed gate reads the flat summary only once the top's ``routed_gate`` rule passes it
  ``--flat``, which the Makefile does not yet do. That rule was not run through make.
- Only func boundary paths go into the summary; the other modes' lists stay in the session reports.
- The pending list has no ``rrp-flat`` or ``rrp-clock-levels`` rows.
