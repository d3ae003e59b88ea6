# Strandline-RRP

`rrp` is the read-return ECC and replay block of a GPU memory controller, one per 32-bit GDDR
device. It takes read data from two 16-bit channels (one 256-bit burst per 1 GHz `dfi_clk`
cycle each), checks the link CRC-8 of every byte lane, crosses into the 1.35 GHz core clock,
corrects each 32-byte sector with RS(36,32) in four decode lanes, has the scheduler reissue
reads that fail, and returns the sectors to the L2 crossbar in issue order per channel. It is
hardened in ASAP7 in two levels: the reorder buffer `rrp_reorder` is a partition with six memories,
placed twice (R0 in the north-west, MY in the north-east), under the top `rrp`, which holds the
rest and the ten FIFO memories.

![Both levels: the top routed, each partition routed and drawn inside its instance](doc/images/rrp_levels.png)

The picture shows the routed top in the third outline (run T12 of `runs/top.rst`, the sign-off layout)
with the signed-off partition drawn inside both instances. Partition cells are green, DFI fronts orange,
core fronts yellow, lanes blue, dispatcher and replay unit purple, write-back red, registers brown,
memories pale blue, the keep-out and the two corner blockages hatched.

## Status

Both levels are signed off, from one clean clone (`runs/signoff.rst`, Sign-off of both levels after
the output repair): the partition `rrp_reorder` at commit 99682e9 and the top `rrp` after a pull to
9c68c9a, which adds the partition output check and the pending row of the density miss and changes
no flow, constraint or RTL input. Both whole runs gave SIGNOFF PASS, the top's own checks passed with
the one listed density miss, and the top's levels check read the partition's PASS. Release 1.0 has
not yet been made (below).

The top's layout is run T12 of `runs/top.rst` and the partition's is the trial `build/rrp_reorder_p3`,
both byte for byte, so figures below from run T12 are those of the sign-off layouts;
`runs/signoff.csv` holds both levels' recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | sign-off `bench` in the partition's whole run and in the top's (clean clone of 99682e9) |
| Latency, error-free burst | at most 24 core cycles | 22.03 | the same |
| Bench runs | all pass | partition 15 of 15 items, top 18 of 18 | the same |
| Coverage | 90% of lines and branches | partition 98.7% / 98.4%, top 97.7% / 96.1% | sign-off `coverage` in the two whole runs |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and 15 of 20; top 100% and 100% of control mutants killed | sign-off `mutants` in the two whole runs |
| Partition, whole sign-off run | SIGNOFF PASS | **PASS**, 26 checks, setup +14.9 ps, hold +9.3 ps, drop 0.389% VDD and 0.474% VSS (limit 0.8%), 56.2 mW | clean clone of 99682e9 |
| Top whole sign-off run | SIGNOFF PASS | **PASS**, 29 checks, 72 min 58 s, 12.3 GB at most | clean clone of 99682e9 |
| Top slack by sign-off | every item | 60 of 60 items pass, setup +11.5 ps at SS, hold +5.3 ps at FF | the same |
| Top setup and hold, every mode, SS/FF | no negative slack | setup +9.40 ps at SS, output setup +19.62 ps, hold +7.21 ps at FF | routed gate of run T12 |
| Flat timing of both levels | no negative slack | setup +13.6 ps at SS, hold +7.2 ps at FF, every mode | `make flat_timing` on run T12 |
| Partition outputs at the top's ports | 5 ps in flat timing and against the views | worst `sch_iss1_slot_ok` +17.03 ps flat and +51.62 ps against the views, of 554 pins | `make partition_outputs` on run T12 (`runs/partition_outputs.tsv`) |
| Skew over both levels | at most 60 ps | core_clk 40.8 ps at SS, 34.2 ps at FF; dfi_clk 26.2 / 15.4 ps | `make clock_levels` on run T12 |
| Insertion from the pin, controller included | at most 380 ps | core_clk 339.9 ps at SS, 217.8 ps at FF; dfi_clk 298.9 / 187.8 ps | the same |
| DFI read inputs | setup at SS, hold at FF | every input meets: setup +148.34 ps worst (`dfi_rd1_edc[13]`), hold +9.2 ps | `make dfi_margin` and the DFI stage's report on run T12 |
| Electrical rules | sign-off's electrical check | pass, 19 of 19 items, port buffers included; the held-tree stage left no pin of the `test_mode` and `scan_en` trees over its target | top's whole run; held-tree stage of run T12 |
| Top routing | no violation, no unrouted net | 0 and 0 | routed gate of run T12 |
| Top equivalence | proven | proven, partitions compared at their pins | `make equivalence` on run T12 |
| Scan shift through all 16 chains | pass | pass; 14 core chains of 2,203 to 2,204 flip-flops | `make checks` on run T12 |
| Reset check, clock controller simulation | pass | pass | the same |
| Starting utilization | 62% within one point | 61.33% after the scan swap and before buffering | floorplan check on run T12 |
| Region density (the floorplan check's own limit) | at most 65% | **65.0% in the opening's north region**, listed in `signoff/pending`; 40.2 to 40.6% in the others | the same |
| Die area, aspect ratio | at most 67,500 um2, about 1.6:1 | 325.458 x 204.120 um, 66,432 um2, 1.594:1 | the same |
| Keep-out | 35 x 35 um south-east corner, no cell, no M1 to M4 | 0 cells and 0 M1 to M4 shapes inside, blockages cover it | the same |
| Pin edges | plan's edges, `ret_` over its partition pin | 1,407 pins on their edges; 550 return pins within one track of their partition pin | the same |
| Signal and power layers | signal M1 to M7, power M8 and M9 | no signal wire or pin above M7; M8 and M9 straps of the grid | the same |
| SLVT share | at most 35% of cells | top 11.1% of 104,922 routed cells, partition 31.5% of 34,852, both levels 19.2% | final netlists of run T12 and the repaired partition |
| Cell count | about 147,000 at four lanes (plan) | 138,739 synthesized (top 88,675, partitions 2 x 25,032); 174,626 routed without fill and taps | synthesis of commit 8764e30, run T12 |
| Memories | 22 | 22: ten FIFO memories at the top, six in each partition | floorplan check on run T12 |
| Top static drop | at most 2.0% per rail, 1.2% at the partitions' pins | 1.98% VDD (13.8 mV at a memory clock leaf driver beside channel 1's FIFO group), 1.53% VSS (275.7 mW); 0.567% VDD and 0.177% VSS at the partitions' pins | sign-off `ir` in the top's whole run, then `make partition_pin_drop` |

### Exit criteria

| Criterion of the requirements | Result | Run and commit |
|---|---|---|
| All three modes closed at both corners, with skew and insertion met for both fast domains | met: sign-off slack passes 60 of 60 items at the top and 54 of 54 in the partition (func, shift, capture at SS, TT and FF); skew 40.8 / 34.2 ps and insertion 339.9 / 217.8 ps for core_clk, 26.2 / 15.4 ps and 298.9 / 187.8 ps for dfi_clk at SS / FF; flat timing of both levels passes | sign-off `slack` in both whole runs (clean clone of 99682e9); `make clock_levels` and `make flat_timing` on run T12 |
| Each controller issues exactly one launch-capture pair at functional frequency per capture, with no glitch entering or leaving scan | met: 30 capture windows per controller, 5,477 core, 4,304 dfi and 1,632 apb pulses checked, exit from test mode by the pins and by reset | controller simulation (`make checks`) on run T12, commit 99682e9 |
| The testbench measures the latency bound and the sustained rate with replays | met: 22.03 cycles against 24, 1.4815 bursts per core cycle against 1.48 | sign-off `bench` in both whole runs, commit 99682e9 |

### Open items

- The floorplan check's own region density limit of 65% is missed by the opening's north region on
  run T12 (65.0%, 595 of 915 um2), listed in `signoff/pending`. A 24 um region (run T13) cured it
  but left `sch_iss1_slot_ok` 17.5 ps short in flat timing.
- `make views_check` on the sign-off layouts passes 43 of 44 checks: the top's SS timing model gives
  the input `sch_iss0_cmd[60]` 5.47 ps more setup slack than flat timing, against a 5 ps tolerance
  (`runs/views.rst`). The cause inside the model was not traced.
- The top's VDD drop is 1.98% against the 2.0% limit, so little is left for any error in the
  stand-in bump array; the chip's own bump map must be run again (`doc/integration.rst`, Power).
- The unit bench `rrp_lane_path_tb` is a listed miss (`tests/unit/misses.txt`): it was written for
  the write-back's earlier contract. `rrp_lane_path_own_tb` checks the present one and passes
  (design plan, RTL freeze, which also lists three weaknesses of the present write-back that it
  showed).

### Release 1.0

Release 1.0 has not been made. The release run (`make signoff` with sign-off's release bars, from a
clean checkout beside the locked limits, then `make views`) must compare each level with the figures
that the runs above recorded in `runs/signoff.csv`, so it can only start from a commit that holds
them, and it takes about three hours. No release bars were run, and no tag is set.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of both levels, the unit benches and the lane proof beside the flow; each level at full size through detailed routing, partition first, with `--early`, its floorplan and scan check, the routed gate (at the top with flat timing of both levels), the equivalence proof and GDS; then the top's scan shift through all 16 chains, reset check and clock report over both levels; `build/ci/steps.txt` gives each step's time; 23 min on a clean clone of commit 62a7859 (`runs/ci.rst`) |
| `make gds`, `make DESIGN=rrp_reorder gds` | synthesis, floorplan, grid, scan, placement, clock trees, routing, ECO, fill and GDS of a level into `build/LEVEL/`; the top first makes the partition's views |
| `make signoff` | every level from the partition up: its layout, its own checks and its whole sign-off run (`build/signoff/LEVEL`) |
| `make views` | the hand-off views in `build/rrp/views/` (list below) |
| `make views_check` | reads the views back with KLayout and the timer and compares each corner's timing view with routed timing (`build/rrp/reports/views_check.txt`, about 11 minutes; outside the test command) |
| `make routed_gate` | the test command's routed gate alone |
| `make equivalence` | the equivalence proof of the layout netlist against synthesis |
| `make flat_timing`, `make clock_levels` | flat timing of both levels in every mode at SS and FF, and skew and insertion over both levels (need the routed top) |
| `make partition_outputs` | every partition output that reaches a top port with its setup margin at SS in flat timing and against the partitions' views, failing under 5 ps |
| `make dfi_margin` | the setup slack of every DFI read input at SS on the final layout (records only) |
| `make drop_estimate`, `make partition_pin_drop` | the drop estimate of a floorplan before layout, and the top's drop at each partition's supply pins read from the top's sign-off drop map (needs the top's whole run) |
| `make lane_proof` | the proof that channel 0 uses only lanes 0 and 1 and channel 1 only lanes 2 and 3, on which the write-back relies |
| `make clock_report` | insertion, mean arrival and skew of every clock at SS and FF, utilization and SLVT share |
| `make unit_counts`, `make lane_probe` | the cells per unit, and lane use per channel over the bench runs (records only) |
| `make model` | the two Murphi models of the replay and ordering protocol (outside CI; needs the Debian package `rumur`) |

`build/` holds every result and may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, KLayout, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and the steps they run.

## Hand-off views

`make views` builds the views of the top as integration places it into `build/rrp/views/`, and
`make views_check` reads each back and compares every port's slack in the timing views with flat
timing of both levels (`runs/views.rst`). Both ran on the clean clone whose layouts are the sign-off
layouts, and the check passed 43 of its 44 items; the SS timing model is 5.47 ps optimistic at one
input against a 5 ps tolerance. None is committed.

| file | contents |
|---|---|
| `rrp.gds` | the final layout with both partitions merged in from their own GDS (the memories are the kit's empty abstracts) |
| `rrp.lef` | abstract: outline, every pin with its edge, layer and shape, M1 to M7 obstructed, the keep-out open on M1 to M4, VDD and VSS |
| `rrp.v`, `rrp_reorder.v` | the final netlists of both levels, linked as one design |
| `rrp_SS.lib`, `rrp_TT.lib`, `rrp_FF.lib` | timing models of the top, one corner a session, from an SDC without driving cells |
| `rrp_CORNER.spef`, `rrp_reorder_CORNER.spef` | parasitics of each level per corner |
| `rrp_func.sdc`, `rrp_shift.sdc`, `rrp_capture.sdc` | constraints per mode as integration reads them, with the block's assumptions about the outside in comments |
| `scan_chains.txt` | each chain with its domain, length, ports, order through the partitions, shift clock and edge, and test_mode and scan_en per mode |

## Documents

- `doc/integration.rst`: integration notes, with pins, keep-out, power feed and drop, clocks, resets and test
- `doc/plan.rst`: the design plan, with data flow, budgets, clocking, floorplan and the RTL freeze
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/design_review.rst`: the review cases and what covers each
- `doc/protocol_models.rst`: the Murphi models
- `runs/`: the table of runs and a record of each run that decided something
