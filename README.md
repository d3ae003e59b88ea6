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

The block is not signed off. Two items stay open in `signoff/pending`: the static drop on VSS
(2.58% against 2%), and the rtl check as a `tool:` row, because no whole sign-off run completes
on this machine (the sign-off process passes 42 GB during that check, `runs/signoff.rst`).

RTL is frozen at commit 3397ef1 (die 314.496 x 197.370 um, 62,072 um2), with one later change
(commit cbebad3, the return buffer head). The layout is run 11, the flow of commit 020016b, which
the test command repeats (run 12). Its sign-off figures come from the rtl check alone (commit
bd7933f, same RTL and layout) and from every other check in two `--only` runs of one clean clone
at commit 81c57dd (`runs/signoff.rst`). The bench figures come from the function checks of commit 10fb010
(`runs/bench.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | sign-off `bench`, `test=workload`, 10fb010 |
| Latency, error-free burst | at most 24 core cycles | 22.03 | sign-off `bench`, `test=latency`, 10fb010 |
| Bench runs | all pass | 12 runs and 3 extra runs pass (18 of 18 items) | sign-off `bench` |
| Coverage | 90% of lines and branches | 97.7% / 96.1% | sign-off `coverage`, 10fb010 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (27 by the design's own bench), 20 of 20 | sign-off `mutants`, 10fb010; passed again on run 11 |
| Cells | 147,000 planned at four lanes (design plan, Size), against the requirements' estimate of about 85,000 | 146,652 synthesized, 173,522 routed without fill and taps | synthesis report, `make unit_counts`, `make clock_report` |
| Setup and hold, every mode and corner | no negative slack | met: 60 of 60 items in func, shift and capture at SS, TT and FF | sign-off `slack`; routed gate +15.5 ps setup (SS), +7.9 ps hold (FF) |
| Slew, capacitance, fanout | Liberty and SDC limits | met, 19 of 19 items | sign-off `electrical` |
| Skew, core_clk / dfi_clk | at most 60 ps | 43.8 / 30.9 ps at SS, 37.2 / 24.3 ps at FF | `make clock_report` |
| Insertion, core_clk / dfi_clk | at most 380 ps | 343.4 / 273.7 ps at SS, 222.6 / 177.4 ps at FF | `make clock_report` |
| DFI setup margin at SS | no negative slack | worst +15.5 ps (`dfi_rd0_data[170]`), spread 212 ps | `make dfi_margin`, `runs/ci.rst` |
| Utilization | 62% at the floorplan | 61.98% at the floorplan, 69.4% routed | floorplan report, `make clock_report` |
| Die area | at most 62,100 um2, frozen | 314.496 x 197.370 um, 62,072 um2 (1.59:1) | floorplan report |
| SLVT share | at most 35% of cells | 6.5% | `make clock_report` |
| Static IR drop | at most 2% per rail | 1.57% VDD (11.0 mV), **2.58% VSS** (18.1 mV, south-west corner) | sign-off `power,ir` on run 11 |
| Router violations, opens, shorts | none | 0 router violations, no unrouted net | routed gate; sign-off `routing` passed on run 12, not ended in this run |
| DRC and LVS | no error beyond a stock block's, clean | pass, 3 of 3 and 7 of 7 items | sign-off `drc`, `lvs` |
| Equivalence, layout netlist | proven | proven, 4,455 points | `make equivalence` |
| rtl check, final netlist to RTL | pass | pass alone, 7 of 7 items, 159 of 102,561 points by 20,000 random cycles; cannot run in a whole run here | sign-off `rtl` alone, `runs/signoff.rst` |
| Gate-level simulation, crossings, macros, grid, corners, parasitics | pass | pass | sign-off |
| Constraints (sdc, constrained, exceptions), clocks | pass | pass with `--early` on the placed layout (run 12); not ended on the routed layout | sign-off |

This is one flat level, so there is no hierarchy to time flat.

### Exit criteria

| Exit criterion | Measured | Run |
|---|---|---|
| All three modes closed at both corners, skew and insertion met for both fast domains | slack 60 of 60 items at SS, TT and FF; core_clk 43.8 ps skew and 343.4 ps insertion, dfi_clk 30.9 and 273.7 ps at SS | sign-off `slack`, `make clock_report` |
| One launch and capture pair per capture at the functional frequency, no glitch entering or leaving scan | 30 capture windows per controller with two pulses each, launch 8.2 to 8.9 ns (core) and 11.0 to 12.0 ns (dfi) after the fall of scan_en, 0 errors on exit from every start | `make checks` (clock controller simulation) |
| Latency bound and sustained rate with replays, by the testbench | 22.03 core cycles (at most 24), 1.4815 bursts per core cycle with replays in flight (at least 1.48) | sign-off `bench` |

### Open items

- Static drop on VSS is 2.58% against 2% at the channel 0 FIFO memory in the south-west corner,
  where the band south of the first VSS bump row draws 103 mW. Four fifths of the drop is in the
  M8 and M9 straps, which are at the kit's widest. Bump landing (2.61%) and more top tracks for
  VSS (2.01%, a bound) missed. Moving channel 0's FIFOs between the VSS bumps reads 1.95% but
  missed setup by 160.8 ps in its first run (run 13, `runs/drop.rst`). With this grid a VSS bump
  at x = 44.7, y = 11.2 um would give 1.92% (`doc/integration.rst`).
- No whole sign-off run completes on this machine (the rtl check row above). The rtl check passes
  alone (7 of 7 items, 2,252 s, 30.4 GB).
- Two mutants survive in the write-back. They act only when channel 1 uses lane 0 or channel 0
  uses lane 3, which no input brings about (`runs/bench.rst`).
- The hand-off timing views hold func timing only (`runs/views.rst`).

### Release 1.0

Release 1.0 has not been made. Its whole sign-off run cannot complete here, and the VSS drop is
open. The candidate is run 11 with the sign-off configuration of commit 81c57dd, whose checks are
above.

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
