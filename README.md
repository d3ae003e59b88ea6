# Strandline-RRP

`rrp` is the read-return ECC and replay block of a GPU memory controller, one per 32-bit GDDR
device. It takes read data from two 16-bit channels (one 256-bit burst per 1 GHz `dfi_clk`
cycle each), checks the link CRC-8 of every byte lane, crosses into the 1.35 GHz core clock,
corrects each 32-byte sector with RS(36,32) in four decode lanes, has the scheduler reissue
reads that fail, and returns the sectors to the L2 crossbar in issue order per channel. It is
hardened flat in ASAP7 with 22 SRAM macros and signed off in functional, scan shift and
at-speed capture modes.

![Routed block, cells coloured by module, memories pale blue, keep-out hatched in the south-east corner](doc/images/rrp_routed.png)

The picture is the routed layout of run 11 (the flow of commit 020016b, `make doc_picture`). Cells are
coloured by the module that owns most of the named cells around them: DFI fronts and FIFO logic orange,
core fronts yellow, decode lanes in two blues, dispatcher purple, reorder units green, write-back red,
registers and clock control brown. Grey is logic that keeps no module name. Pins are ticks outside the
die edge and the M9 straps are faint lines. The block is not signed off: the misses are listed below
and in `signoff/pending`.

## Status

RTL is frozen at commit 3397ef1 (die 314.496 x 197.370 um, 62,072 um2), with one later change
(commit cbebad3, the return buffer head, for a setup miss in the sign-off slack report). Layout
figures come from the flow of commit 020016b with 8 threads, run by the test command on a clean
clone (run 12 in `runs/closing.rst`), and from sign-off checks on the same flow run with 3 threads
(run 11, which the flow repeats: runs 9 and 10, with 4 and 8 threads, gave equal layouts). The last
whole sign-off run was on routed run 4 (RTL 3397ef1, `runs/routing.rst`); since then the checks
named in the Run column were run, and the others were not rerun.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | sign-off `bench`, `test=workload` |
| Latency, error-free burst | at most 24 core cycles | 22.03 | sign-off `bench`, `test=latency` |
| Bench runs | all 12 pass | 12 pass | sign-off `bench` |
| Coverage | 90% of lines and branches | 97.6% / 95.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (27 by the design's own bench), 20 of 20 | sign-off `mutants` |
| Cells | 147,000 planned at four lanes (design plan, Size), against the requirements' estimate of about 85,000 | 146,652 synthesized, 173,522 routed without fill and taps | synthesis report, `make unit_counts`, `make clock_report` |
| Setup and hold, every mode and corner | no negative slack | met: 60 of 60 items, setup and hold in func, shift and capture at SS, TT and FF | sign-off `slack`, run 12 |
| Slew, capacitance, fanout | Liberty and SDC limits | met in every mode and corner (10 pins over at SS on run 4, before the repair's slew margin) | sign-off `electrical`, run 11 |
| Skew, core_clk / dfi_clk | at most 60 ps | 43.8 / 30.9 ps at SS, 37.2 / 24.3 ps at FF | `make clock_report`, run 12 |
| Insertion, core_clk / dfi_clk | at most 380 ps | 343.4 / 273.7 ps at SS | `make clock_report`, run 12 |
| Utilization | 62% at the floorplan | 61.98% at the floorplan, 69.4% routed | floorplan report, `make clock_report` |
| Aspect ratio | about 1.6:1 | 314.5 x 197.4 um (1.59:1) | floorplan report |
| SLVT share | at most 35% of cells | 6.5% | `make clock_report`, run 12 |
| Static IR drop | at most 2% per rail | 1.57% VDD (11.0 mV), 2.58% VSS (18.1 mV, south-west corner) | sign-off `power,ir`, run 11 |
| Router violations, opens, shorts | none | 0 router violations, no opens or shorts | sign-off `routing`, run 12 |
| DRC and LVS | no error beyond a stock block's, clean | pass on run 4; not run on the grid of commit 020016b | sign-off `drc,lvs` in the whole run on run 4 |
| Equivalence, layout netlist to RTL | proven | proven, 4,455 points | `make equivalence`, run 12 |
| rtl check, final netlist to RTL | pass | pass, 159 of 102,561 points by 20,000 random cycles | sign-off `rtl` alone on run 7 |
| Scan shift, reset X check, clock controllers | pass | pass | `make checks`, run 12 |
| Floorplan and scan targets | pass | pass | `make check_floorplan`, run 12 |
| Constraints (sdc, constrained, exceptions) | pass | pass | `--early` on the placed layout, run 12 |

This is one flat level, so there is no hierarchy to time flat.

Open items (the drop miss stands in `signoff/pending` with its figure):

- Static drop on VSS is 2.58% against 2% (run 11), at the channel 0 FIFO memory and the cells of
  the south-west corner, 50 um from the nearest VSS bump of the stand-in array. VDD is 1.57%. The
  block draws 271 mW on 0.062 mm2 (`runs/closing.rst`).
- DRC and LVS have not been run on the grid of commit 020016b (memory straps on M5, M6 and M7
  straps of 0.544 um); they passed on run 4.
- Two mutants survive in the write-back. They act only when channel 1 uses lane 0 or channel 0
  uses lane 3, which no input brings about (`runs/bench.rst`).
- The whole sign-off run has not been repeated since routed run 4. With two jobs it lost the rtl
  check to memory once; the check passes alone.
- The routed layout's constraint checks are not in the test command: on a routed layout they
  did not finish in 85 minutes. The test command runs them with `--early` on the placed layout.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off function checks (lock, design, bench, coverage, mutants) and the unit benches beside the flow at full size to GDS, `--early` and the floorplan and scan target check on the placed layout, then the routed gate (slack in every mode at SS and FF, router violations and unrouted nets, from the flow's own reports; a miss fails unless `signoff/pending` lists it) beside the GDS, the equivalence proof, the simulation checks and the clock report; `build/ci/steps.txt` gives each step's time |
| `make gds` | synthesis, floorplan, grid, scan, placement, clock trees, routing, ECO, fill and GDS into `build/rrp/` |
| `make signoff` | the whole sign-off run, the routed layout's sign-off checks among them, and the project's own checks |
| `make views` | the hand-off views in `build/rrp/views/` (list below) |
| `make views_check` | reads the views back with KLayout and the timer and compares each corner's timing view with routed timing (`build/rrp/reports/views_check.txt`, about 11 minutes; outside the test command) |
| `make routed_gate` | the test command's routed gate alone |
| `make equivalence` | the equivalence proof of the layout netlist against synthesis |
| `make clock_report` | insertion, mean arrival and skew of every clock at SS and FF, utilization and SLVT share |
| `make unit_counts`, `make lane_probe` | the cells per unit, and lane use per channel over the bench runs (records only) |
| `make model` | the two Murphi models of the replay and ordering protocol (outside CI; needs the Debian package `rumur`) |

`build/` holds every result and may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, KLayout, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and the steps they run.

## Hand-off views

`make views` builds them from a clean checkout into `build/rrp/views/`. None is committed.

| file | contents |
|---|---|
| `rrp.gds` | the final layout with filler cells (the memories are the kit's empty abstracts) |
| `rrp.lef` | abstract: outline, every pin with its edge, layer and shape, M1 to M7 obstructed, the keep-out open on M1 to M4, VDD and VSS with the grid |
| `rrp.v` | the final netlist without filler, tap and decap cells |
| `rrp_SS.lib`, `rrp_TT.lib`, `rrp_FF.lib` | func timing models, one corner a session, from the routed layout, arcs against the clock pins |
| `rrp_SS.spef`, `rrp_TT.spef`, `rrp_FF.spef` | parasitics of the final layout per corner |
| `rrp_func.sdc`, `rrp_shift.sdc`, `rrp_capture.sdc` | constraints per mode as integration reads them, with the block's assumptions about the outside in comments |
| `scan_chains.txt` | each chain with its domain, length, ports, flip-flop order, shift clock and edge, and test_mode and scan_en per mode |

## Documents

- `doc/integration.rst`: integration notes, with pins, keep-out, power feed and drop, clocks, resets and test
- `doc/plan.rst`: the design plan, with data flow, budgets, clocking, floorplan and the RTL freeze
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/design_review.rst`: the review cases and what covers each
- `doc/protocol_models.rst`: the Murphi models
- `runs/`: the table of runs and a record of each run that decided something
