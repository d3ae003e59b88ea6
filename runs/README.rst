Runs
====

Each row is one run of the flow or of the sign-off checks. Setup figures are at the slow corner
(SS) with 5% OCV in the func mode, for core_clk, with ideal clocks before the clock tree. Hold is
at the fast corner (FF). Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synthesis, lane count trial
     - 8c2751f
     - synthesis, 2 to 5 lanes
     - -151 (4 lanes)
     - -125,691
     - n/a
     - n/a
     - n/a
     - 120,407 to 170,558
     - n/a
   * - first placement
     - 8c2751f
     - placement and clock-tree trial
     - -4.4 after repair
     - n/a
     - -9.8
     - not routed
     - not routed
     - 149,518
     - 21,261
   * - CI flow, placement
     - 9dda164
     - placement and clock-tree trial
     - -11.8
     - see record
     - -9.9
     - not routed
     - not routed
     - 143,902
     - 37,176 (placed, with taps and buffers)
   * - routed run 2, func-only repair
     - ff6f773
     - GDS
     - +0.5
     - 0
     - +8.0
     - see record
     - 6 to 8
     - see record
     - n/a
   * - routed run 4
     - 3397ef1
     - GDS, whole sign-off run
     - -10.6 (sign-off -8.1)
     - -12.3
     - +7.3
     - 2,803 tracks over adjusted capacity
     - 0
     - 172,314
     - 42,587 (with taps)
   * - routed run 6, wide top straps
     - 3397ef1
     - GDS, sign-off power, drop, timing
     - -10.9
     - -218.3
     - +7.2
     - 2,025 tracks over adjusted capacity
     - 0
     - 171,457
     - 42,454 (with taps)
   * - routed run 7, return buffer head
     - cbebad3
     - GDS, sign-off macros, grid, routing, slack, power, drop, rtl
     - +10.7 (sign-off setup met)
     - 0
     - +7.1 (sign-off shift SS -7.5)
     - 1,403 tracks over adjusted capacity
     - 0
     - 173,835
     - 42,659 (with taps)
   * - run 8, macro grid, 4 threads
     - cbebad3
     - GDS, drop estimate
     - +12.1
     - 0
     - +7.4
     - 1,291 tracks over adjusted capacity
     - 0
     - not counted
     - 42,647 (with taps)
   * - run 9, M7 every 2.7 um, 4 threads
     - cbebad3
     - GDS, drop estimate
     - +10.8
     - 0
     - +7.8
     - 2,128 tracks over adjusted capacity
     - 0
     - not counted
     - 42,576 (with taps)
   * - run 11, M6 straps 0.544 um, 3 threads
     - cbebad3
     - GDS, drop estimate, sign-off power, drop, electrical
     - +15.5
     - 0
     - +7.9
     - 762 tracks over adjusted capacity
     - 0
     - 173,522
     - 42,490 (with taps)
   * - run 12, test command of commit 020016b
     - cbebad3
     - GDS, sign-off early, macros, grid, routing, slack
     - +15.5 (sign-off setup and hold met)
     - 0
     - +7.9
     - 762 tracks over adjusted capacity
     - 0
     - 173,522
     - 42,490 (with taps)
   * - run 11, routed gate and DFI margin
     - cbebad3
     - routed gate of the test command on the final layout
     - +15.5 (gate, func SS)
     - 0
     - +7.9
     - n/a
     - 0 (checker on the final layout)
     - 173,522
     - n/a
   * - run 11, sign-off checks
     - cbebad3
     - every check in two --only runs and the rtl check alone
     - slack 60 of 60 passed
     - 0
     - passed
     - n/a
     - 3 of 3 passed (deck)
     - 173,522
     - n/a
   * - run 13, FIFO placement trial
     - cbebad3
     - GDS, flow only (channel 0 FIFOs 34.56 um east)
     - -160.8
     - -7,626.5
     - +7.0
     - see ``drop.rst``
     - not checked
     - n/a
     - n/a
   * - partition trials 1 to 7
     - 36ddb22
     - global and detailed route of the partition
     - see ``partition.rst``
     - 
     - 
     - up to 244% at the bank channel
     - 0 to 20,982
     - 
     - 
   * - partition, flow of cc72ab3
     - 36ddb22
     - GDS, views, whole sign-off run
     - -2.8 (flow), +10.7 (sign-off)
     - -3.2
     - +10.0
     - 20% of the die over 115%
     - 0
     - 25,032 synthesized
     - 4,197 (sign-off)
   * - partition grid attempts 1 to 3
     - 36ddb22
     - global route; attempt 3 to views and the power checks
     - -139.8, -110.8 and -56.0 after repair
     - -1,479.9, -4,506.7 and -174.9
     - +7.7, +10.2 and +10.2
     - 2,652, 8,207 and 2,575 tracks over 115%
     - attempt 3: 0
     - 25,032 synthesized
     - n/a
   * - partition, signed off (clean clone of bd597c3)
     - 36ddb22
     - GDS, views, whole sign-off run: SIGNOFF PASS
     - +11.7 (flow), +16.8 (sign-off)
     - 0
     - +9.0 (flow), +9.7 (sign-off)
     - 20% of the die over 115% at global route
     - 0
     - 25,032 synthesized
     - 4,194 (sign-off)
   * - first top floorplan, trial
     - 36ddb22
     - global route, stopped
     - -682.7 after repair
     - -879,719
     - -63.2
     - overflow 109,589
     - not routed
     - 96,687 synthesized
     - 19,261 placed
   * - top in the 62% outline, floorplan trials 1 to 6
     - 36ddb22
     - placement, global route (trial 2)
     - -656.6 before repair (trial 2)
     - see record
     - n/a
     - 16 to 25% of the die over capacity, trial 6 none short
     - not routed
     - 96,687 synthesized
     - see record
   * - top runs A, B and S
     - 36ddb22
     - detailed route, stopped
     - -226.1, -513.3, -238.8 at global route
     - -34,555 (A)
     - -13.8 (A)
     - no gcell edge short of tracks
     - 10 (A, one short), 50 to 560 (B, S)
     - 96,687 synthesized
     - see record
   * - top run G, flow of d26e033
     - 36ddb22
     - routed, final
     - -114.0 (flow), -125.8 (flat)
     - -25,469 (flat)
     - +1.8 (shift FF); flat -3.0
     - none short
     - 0
     - 96,687 synthesized
     - 53,326 (design area)
   * - top, third outline, runs T4 and T6
     - 1bd0456
     - global route, stopped
     - -254.9 and -271.5 after repair
     - -53,460 (T4)
     - n/a
     - 12 to 15% of the die over what routing fills, 5 and 6 edges short
     - not routed
     - 94,620 synthesized
     - see record
   * - top, third outline, runs T7, T8, T10
     - 8764e30
     - routed, final
     - +10.8 (T10 flow), -11.9 (T10 flat)
     - -18.6 (T10 flat)
     - +7.7 (T10)
     - 139 to 246 edges over the adjusted capacity, none short
     - 0
     - 88,675 synthesized
     - 17,525 (sign-off)
   * - top, whole sign-off run (clean clone of bcf66be, layout of T10)
     - 8764e30
     - GDS, views, whole sign-off run: SIGNOFF OPEN (electrical, one listed pin)
     - +9.1 (sign-off)
     - 0
     - +4.5 (sign-off)
     - none short
     - 0
     - 88,663 synthesized, 104,249 placed
     - 17,525 (sign-off)
   * - partition, routed repair with the output budgets (trial ``build/rrp_reorder_p3``)
     - 8764e30
     - routed, final, views
     - +9.51 (routed gate)
     - 0
     - +8.77
     - as the signed-off run (same route)
     - 0
     - 25,032 synthesized, 34,852 routed
     - 4,194 (sign-off)
   * - top, runs T11, T12 and T13
     - 8764e30
     - routed, final
     - T11 +1.21 (routed gate), T12 +9.40 and flat +13.6, T13 flat -17.5
     - 0 (T12)
     - +7.7 (T11), +7.2 (T12), +7.4 (T13)
     - none short
     - 0
     - 88,675 synthesized, 104,922 routed (T12)
     - see record
   * - partition, whole sign-off run (clean clone of 99682e9)
     - 8764e30
     - GDS, views, whole sign-off run: SIGNOFF PASS
     - +14.9 (sign-off)
     - 0
     - +9.3 (sign-off)
     - none short
     - 0
     - 25,032 synthesized
     - 4,194 (sign-off)
   * - top, whole sign-off run (clean clone of 9c68c9a, layout of T12)
     - 8764e30
     - GDS, views, whole sign-off run: SIGNOFF PASS
     - +11.5 (sign-off)
     - 0
     - +5.3 (sign-off)
     - none short
     - 0
     - 88,663 synthesized, 104,922 routed
     - 17,644 (sign-off)
   * - partition of the mended RTL, seven placements
     - ada7d14, a3c3411
     - detailed route
     - +17.1 (first form, flow)
     - 0
     - +10.1 (first form)
     - 3,415 to 11,703 after the global route's repair
     - 0 in three, 3,519 to 9,147 in four (stopped)
     - 30,144, 27,898 and 26,761 synthesized
     - see record
   * - partition of the mended RTL, the layout that stands
     - a3c3411
     - GDS, views
     - +3.7 (flow), +6.6 (sign-off slack check)
     - 0
     - +10.1 (flow), +9.8 (sign-off)
     - 11,703 after the global route's repair
     - 0
     - 26,761 synthesized
     - see record
   * - top, run T14
     - a3c3411
     - routed, final
     - +12.36 (routed gate), flat +8.0
     - 0
     - +7.12 (routed gate), flat +7.1
     - 4,276 after the global route's repair
     - 0
     - 88,878 synthesized, 105,001 routed
     - see record
   * - top, run T15 (bridge's ack_toggle cleared in reset)
     - eba42a7
     - routed, final; own checks stopped at flat timing
     - -30.3 (routed repair), flat -31.9
     - -376.9
     - +7.4
     - not read
     - 0
     - see record
     - see record
   * - partition, whole sign-off run (clean clone, layout of 6c75317, at da824fc)
     - 6c75317
     - GDS, views, whole sign-off run: SIGNOFF OPEN (control mutants listed)
     - +6.6 (sign-off)
     - 0
     - +9.8 (sign-off)
     - none short
     - 0
     - 26,755 synthesized (sign-off's count)
     - 4,456 (sign-off)
   * - top, whole sign-off run (clean clone, layout of T14, at da824fc)
     - 6c75317
     - GDS, views, whole sign-off run: SIGNOFF OPEN (levels, from the partition)
     - +13.6 (sign-off)
     - 0
     - +3.1 (sign-off)
     - none short
     - 0
     - 88,866 synthesized (sign-off's count), 105,001 routed
     - 17,570 (sign-off)
   * - top, run T16 (bridge's ack_toggle cleared in reset, flow of e7ef084)
     - 5b13409
     - routed, final; routed gate failed
     - -30.3 (routed repair), flat -31.9
     - -376.9
     - +7.4
     - not read
     - 0
     - 88,754 synthesized
     - see record
   * - top, run T17 (slot_ok gates at their pins, repair of reachable ends, shift round pads no met end)
     - 5b13409
     - routed, final, own checks
     - +16.44 (routed gate), flat +10.7
     - 0
     - +6.42 (routed gate), flat +4.2
     - 4,981 after the global route's repair
     - 0
     - 88,754 synthesized, 104,796 routed
     - see record
   * - partition, whole sign-off run (clean clone at 2b59b26, layout of 6c75317)
     - 5b13409
     - GDS, views, whole sign-off run: SIGNOFF OPEN (control mutants listed)
     - +6.6 (sign-off)
     - 0
     - +9.8 (sign-off)
     - none short
     - 0
     - 26,755 synthesized (sign-off's count)
     - 4,456 (sign-off)
   * - top, whole sign-off run (clean clone at 2b59b26, layout of T17)
     - 5b13409
     - GDS, views, whole sign-off run: SIGNOFF OPEN (levels, from the partition)
     - +17.0 (sign-off)
     - 0
     - +2.3 (sign-off)
     - none short
     - 0
     - 88,742 synthesized (sign-off's count), 104,796 routed
     - 17,548 (sign-off)
   * - synthesis, cells per unit
     - cbebad3
     - synthesis, unit borders kept for grouping
     - -177 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 146,652
     - 20,896

Records
-------

- ``lanes.rst``: the cell count against the lane count, the choice of four lanes, and the cells per unit.
- ``placement.rst``: the first placements and the clock-tree trial.
- ``routing.rst``: clock-tree repair by mode, DFI hold, the routed runs and the power grid.
- ``ci.rst``: the routed gate that replaces the sign-off layout checks in the test command, its
  figures against sign-off, the DFI setup margin at SS, and the test command's time, last through
  both levels' detailed routing (29 min 12 s).
- ``closing.rst``: the return buffer head, routed shift hold, the memory and M7 grid, and the test command's time.
- ``drop.rst``: the static drop on VSS, its current by group and budget by layer, and three attempts.
- ``bench.rst``: the APB clock switch runs and why two write-back mutants survive.
- ``views.rst``: the hand-off views and how each was read back.
- ``signoff.rst``: both levels' whole sign-off runs with the bridge's reset value (T17) and of the mended RTL (T14), both levels' whole sign-off runs after the output repair (SIGNOFF PASS), the top's first whole sign-off run from a clean clone, the partition's whole sign-off runs, the first and the signed-off ones from clean clones, and the
  whole sign-off runs of run 11, with each check's time and result.
- ``partition.rst``: the partition's outline, bank channel and pins, over seven trials, and its supply grid
  with the feed points, the drop budget by layer and three grid attempts.
- ``top.rst``: the first top floorplan, tree and global route, then the top in the 62% outline:
  six floorplan trials, four routing runs and the routed top (run G), then the third outline: runs T4
  to T10, the write-back crossbar that set its congestion, and the routed top of T10; the held-tree
  stage (T11), the trace of the partition outputs' port budgets and their repair (T12), and a deeper
  north region (T13).
- ``resets_and_log.rst``: the three RTL faults mended in one change, the bench runs that showed each,
  the partition's seven placements of the mended RTL, the top's run T14, the bridge's reset value
  and the top's runs T16 and T17.
- ``levels.rst``: flat timing of both levels and the clock report over both levels, as tried on the
  earlier outline's globally routed top.
- ``scan.rst``: the chains through both levels and the floorplan check's rules.
