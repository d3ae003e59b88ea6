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

The picture shows the routed top of run T17 (`runs/resets_and_log.rst`, the sign-off layout) with the
partition of the same RTL drawn inside both instances. Partition cells are green, DFI fronts orange,
core fronts yellow, lanes blue, dispatcher and replay unit purple, write-back red, registers brown,
memories pale blue, the keep-out and the two corner blockages hatched.

## Status

The RTL of the head commit is that of commit 5b13409: the mends of three faults (the error log lost
records in a run of failures, a reset's asynchronous assertion reached state that the reset keeps and
the read-issue handshake, and an APB reset could perform the last register write again), and the APB
bridge's reset value that left `apb_pready` unknown after power-up in the synthesized netlist
(`runs/resets_and_log.rst`). The top's layout is run T17, with the flow of commit 2b59b26, and the
partition's layout is that of the same RTL, each byte for byte the same in the trial folders and in
the clean clone that ran the sign-off, so figures below from T17 are those of the sign-off layouts.
Neither level is signed off. On that clone the partition's whole run gave SIGNOFF OPEN, with its
control mutants listed in `signoff/pending` (13 of 20 against 14), and the top's gave SIGNOFF OPEN
with every one of its own 28 checks passing and only the levels check open, because it reads the
partition's OPEN.

No ECO script or patch was retired with this layout: the DFI hold stage, the routed repair (which also
puts back a lost port buffer, none on T17) and the held-tree stage are stages of the flow and ran on
it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | sign-off `bench` in the partition's whole run and in the top's (clean clone) |
| Latency, error-free burst | at most 24 core cycles | 22.03 | the same |
| Bench runs | all pass | partition 15 of 15 items, top 18 of 18 | the same |
| Coverage | 90% of lines and branches | partition 99.3% / 99.2%, top 99.1% / 97.8% | sign-off `coverage` in the two whole runs |
| Mutants | 26 of 30, 14 of 20 in control | partition 29 of 30 and **13 of 20** (listed in `signoff/pending`); top 29 of 30 and 19 of 20 | sign-off `mutants` in the two whole runs |
| Partition, whole sign-off run | SIGNOFF PASS | **OPEN** (mutants listed), 25 checks pass, setup +6.6 ps, hold +9.8 ps, drop 0.517% VDD and 0.497% VSS (limit 0.8%), 56.4 mW, 40 min 16 s | clean clone at 2b59b26 (the partition's layout of 6c75317, byte for byte) |
| Top whole sign-off run | SIGNOFF PASS | **OPEN** (levels, from the partition's OPEN), 28 checks pass, 84 min 50 s with its own checks, 13.1 GB at most | the same clone, layout of T17 |
| Top slack by sign-off | every item | 57 of 57 items pass, setup +17.0 ps at SS, hold +2.3 ps at FF | the same |
| Top setup and hold, every mode, SS/FF | no negative slack | setup +16.44 ps at SS, output setup +28.04 ps, hold +6.42 ps at FF | routed gate of run T17 |
| Flat timing of both levels | no negative slack | setup +10.7 ps at SS, hold +4.2 ps at FF (shift; +6.4 ps in func and capture), every mode | `make flat_timing` on run T17 |
| Partition outputs at the top's ports | 5 ps in flat timing and against the views | worst `ret_sector_valid[1]` from channel 1's `half_valid`, +22.63 ps flat and +58.15 ps against the views, of 554 pins | `make partition_outputs` on run T17 (`runs/partition_outputs.tsv`) |
| Skew over both levels | at most 60 ps | core_clk 53.7 ps at SS, 36.1 ps at FF; dfi_clk 38.1 / 24.9 ps | `make clock_levels` on run T17 |
| Insertion from the pin, controller included | at most 380 ps | core_clk 361.2 ps at SS, 225.8 ps at FF; dfi_clk 291.5 / 178.7 ps | the same |
| DFI read inputs | setup at SS, hold at FF | every input meets: setup +305.37 ps worst (`dfi_rd0_data[41]`), hold +8.5 ps | `make dfi_margin` and the DFI stage's report on run T17 |
| Electrical rules | sign-off's electrical check | partition 19 of 19; top 19 of 19, port buffers included; no port buffer put back at the top, one in the partition | the two whole runs; routed repair of both layouts |
| Top routing | no violation, no unrouted net | 0 and 0 | routed gate of run T17 |
| Top equivalence | proven | proven, partitions compared at their pins | `make equivalence` on run T17 |
| Scan shift through all 16 chains | pass | pass; 10 core chains of 2,225 to 2,226 flip-flops, 4 of 2,224 through the partitions | `make checks` on run T17 |
| Reset check, four states | no control output unknown after reset | pass on the RTL and on the synthesized netlists of both levels; every APB read completes | `make checks` on run T17 |
| Clock controller simulation | one launch and capture pair per capture | pass | `make checks` on run T17 |
| Starting utilization | 62% within one point | 62.09% at the floorplan | floorplan check on run T17 |
| Region density (the floorplan check's own limit) | at most 65% | 64.9% in the opening's north region, 37.9 to 40.6% in the others | the same |
| Die area, aspect ratio | at most 67,500 um2, about 1.6:1 | 325.458 x 204.120 um, 66,432 um2, 1.594:1 | the same |
| Keep-out | 35 x 35 um south-east corner, no cell, no M1 to M4 | 0 cells and 0 M1 to M4 shapes inside, blockages cover it | the same |
| Pin edges | plan's edges, `ret_` over its partition pin | 1,407 pins on their edges; 550 return pins within one track of their partition pin | the same |
| Signal and power layers | signal M1 to M7, power M8 and M9 | no signal wire or pin above M7; M8 and M9 straps of the grid | the same |
| SLVT share | at most 35% of cells | top 7.4% of 104,796 routed cells, partition 31.2% of 36,781, both levels 17.2% | final netlists of run T17 and the partition |
| Cell count | about 147,000 at four lanes (plan) | 142,276 synthesized (top 88,754, partitions 2 x 26,761); 178,358 routed without fill and taps | synthesis of commit 5b13409, run T17 |
| Memories | 22 | 22: ten FIFO memories at the top, six in each partition | floorplan check on run T17 |
| Top static drop | at most 2.0% per rail, 1.2% at the partitions' pins | 1.84% VDD (12.9 mV at a memory clock leaf driver beside channel 1's FIFO group), 1.69% VSS (273.3 mW); 0.567% VDD and 0.177% VSS at the partitions' pins | sign-off `ir` in the top's whole run, then `make partition_pin_drop` |
| Hand-off views | every view read back | 44 of 44 read-back checks pass | `make views views_check` on run T17 (working folder, same layouts as the clean clone's) |

### Exit criteria

| Criterion of the requirements | Result | Run and commit |
|---|---|---|
| All three modes closed at both corners, with skew and insertion met for both fast domains | met at both levels: sign-off slack passes 57 of 57 items at the top and 54 of 54 in the partition (func, shift, capture at SS, TT and FF); skew 53.7 / 36.1 ps and insertion 361.2 / 225.8 ps for core_clk, 38.1 / 24.9 ps and 291.5 / 178.7 ps for dfi_clk at SS / FF; flat timing of both levels passes | sign-off `slack` in both whole runs; `make clock_levels` and `make flat_timing` on run T17 |
| Each controller issues exactly one launch-capture pair at functional frequency per capture, with no glitch entering or leaving scan | met: 30 capture windows per controller, 5,477 core, 4,304 dfi and 1,632 apb pulses checked, exit from test mode by the pins and by reset | controller simulation (`make checks`) on run T17 |
| The testbench measures the latency bound and the sustained rate with replays | met: 22.03 cycles against 24, 1.4815 bursts per core cycle against 1.48 | sign-off `bench` in both whole runs |

### Open items

- The partition's whole run caught 13 of 20 control mutants against the 14 it needs (listed in
  `signoff/pending`). Two survivors change no port by reasoning; a bench test added for the slot
  state's reset mutants did not catch them (`runs/signoff.rst`).
- The top's power and drop checks take 56.27 mW for each partition copy, the figure of the
  partition's first whole run, where its present run reads 56.39 mW.
- Flat timing of both levels reads 4.2 ps of hold in shift at FF, under the top's 5 ps hold margin
  (its limit is 0; the top's own shift reading is +6.42 ps).
- The error log's buffer depth rests on an occupancy bound derived by reasoning (design plan,
  Memories) and on bench runs that check every record; no proof covers it.
- The unit bench `rrp_lane_path_tb` is a listed miss (`tests/unit/misses.txt`): it was written for
  the write-back's earlier contract. `rrp_lane_path_own_tb` checks the present one and passes
  (design plan, RTL freeze, which also lists three weaknesses of the present write-back that it
  showed).

### Release 1.0

Release 1.0 has not been made. The release run (`make signoff` with sign-off's release bars, from a
clean checkout beside the locked limits, then `make views`) needs both levels signed off with nothing
pending, and no release bars were run. No tag is set.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of both levels, the unit benches and the lane proof beside the flow; each level at full size through detailed routing, partition first, with `--early`, its floorplan and scan check, the routed gate (at the top with flat timing of both levels), the equivalence proof and GDS; then the top's scan shift through all 16 chains, reset check and clock report over both levels; `build/ci/steps.txt` gives each step's time; 37 min 23 s on a fresh clone of commit 8e7e1c3 with an empty `HOME` (`runs/ci.rst`) |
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
| `make bench_internal` | the block bench's dfi_reset, resets and apb runs with the checks that reach inside the design (the next values of the core front's kept state, forced skews of the bridge's synchronizer stages), which the sign-off bench may not hold; part of the test command |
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
