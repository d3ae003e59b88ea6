# Strandline-RRP

`rrp` is the read-return ECC and replay block of a GPU memory controller, one per 32-bit GDDR
device. It takes read data from two 16-bit channels (one 256-bit burst per 1 GHz `dfi_clk`
cycle each), checks the link CRC-8 of every byte lane, crosses into the 1.35 GHz core clock,
corrects each 32-byte sector with RS(36,32) in four decode lanes, has the scheduler reissue
reads that fail, and returns the sectors to the L2 crossbar in issue order per channel. It is
hardened in ASAP7 in two levels: the reorder buffer `rrp_reorder` is a partition with six memories,
placed twice (R0 in the north-west, MY in the north-east), under the top `rrp`, which holds the
rest and the ten FIFO memories.

![Both levels: the top placed, each partition routed and drawn inside its instance](doc/images/rrp_levels.png)

The picture shows the top's placement (flow of commit cc72ab3) with the routed partition drawn inside
both instances (`make doc_picture DOC_PICTURE_STAGE=3_place`). Partition cells are green, DFI fronts
orange, core fronts yellow, lanes blue, dispatcher purple, write-back red, registers brown, memories
pale blue, the keep-out hatched. The block is not signed off.

## Status

The block is not signed off. The partition is routed and had one whole sign-off run, which
failed on its static drop, slew on two nets, its structure and crossing lists (both corrected in
its configuration since, not rerun) and the missing record row. The top is placed and globally
routed only: its global route overflowed after repair, so the top has no routed layout, no whole
sign-off run and no flat timing of both levels (`runs/top.rst`). Every open item stands in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | sign-off `bench` of both levels, commit 36ddb22 RTL |
| Latency, error-free burst | at most 24 core cycles | 22.03 | the same |
| Bench runs | all pass | top 18 of 18 items, partition 15 of 15 | sign-off `bench` with the bench of commit 3c710f8 |
| Coverage | 90% of lines and branches | top 97.7% / 96.1%, partition 98.7% / 98.4% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; partition 29 of 30 and 15 of 20 | sign-off `mutants` |
| Cells | top about 96,000, partition about 25,500 (plan) | top 96,687 synthesized; partition 25,032 (ceiling 52,000) | synthesis; partition sign-off `size` |
| Partition setup and hold, every mode, SS/TT/FF | no negative slack | met, 54 of 54 items, worst setup +10.7 ps, hold +9.5 ps | partition whole run, flow of cc72ab3 |
| Partition slew, capacitance, fanout | Liberty and SDC limits | **17 pins over 0.32 ns, worst 0.399 ns** | partition whole run |
| Partition static drop | at most 0.3% per rail | **0.96% VDD, 1.01% VSS** | partition whole run |
| Partition DRC, LVS, routing, grid, equivalence, rtl | clean, proven | pass | partition whole run |
| Partition floorplan and scan | plan | pass (two chains of 1,869) | `make DESIGN=rrp_reorder check_floorplan` |
| Top setup and hold | no negative slack | **not routed**; -682.7 ps at global route after repair | `runs/top.rst` |
| Top constraints | sdc, constrained, exceptions | pass with `--early` on the placed layout | `make early` |
| Skew over both levels | at most 60 ps | **about 77 ps between the levels' means at placement**, not measured routed | `runs/top.rst` |
| Top static drop | at most 1.7% per rail | not run | |
| Top utilization and density | 62% at the floorplan, about 60% a region | 71.9% (partitions by content, within 62% + 10), **89.0% in the south band, 75.7% in the opening** | top floorplan check, flow of cc72ab3 |
| Die area | at most 62,100 um2, frozen | 314.496 x 197.370 um, 62,072 um2 | floorplan report |
| Equivalence, top placed netlist | proven | proven, partitions compared at their pins | `make equivalence NETLIST=build/rrp/3_place.v` |
| Scan shift through all 16 chains | pass | pass on the placed top with the routed partition | `make checks` |

### Open items

- The top is not routed (review case P6): each partition keeps whitespace of its own, set by the
  routing of its bank channel, so the rest of the frozen outline carries 75% cells, and the global
  route overflowed once repair buffered the long write-back paths (review case P1).
- The partition's registers lead the top's by about 77 ps (review case P4).
- The partition's static drop (0.96% and 1.01% against 0.3%) and 17 slew pins.
- Two write-back mutants survive at the top. They act only when channel 1 uses lane 0 or channel 0
  lane 3, which a proof shows no input brings about (`make lane_proof`, `runs/bench.rst`); these
  selection paths are unreachable logic. Five partition mutants survive for reasons given there.
- The top's core chains are 2,338 flops long against the partition's 1,869.

### Release 1.0

Release 1.0 has not been made: neither level has a whole sign-off run that passes.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of both levels, the unit benches and the lane proof beside the flow; the partition at full size to GDS with `--early`, its floorplan check, routed gate, equivalence and views; then the top through global route with `--early`, its floorplan check, equivalence and scan shift on the placed netlist (the top has not yet routed); `build/ci/steps.txt` gives each step's time |
| `make gds`, `make DESIGN=rrp_reorder gds` | synthesis, floorplan, grid, scan, placement, clock trees, routing, ECO, fill and GDS of a level into `build/LEVEL/`; the top first makes the partition's views |
| `make signoff` | every level from the partition up: its layout, its own checks and its whole sign-off run (`build/signoff/LEVEL`) |
| `make views` | the hand-off views in `build/rrp/views/` (list below) |
| `make views_check` | reads the views back with KLayout and the timer and compares each corner's timing view with routed timing (`build/rrp/reports/views_check.txt`, about 11 minutes; outside the test command) |
| `make routed_gate` | the test command's routed gate alone |
| `make equivalence` | the equivalence proof of the layout netlist against synthesis |
| `make flat_timing`, `make clock_levels` | flat timing of both levels in every mode at SS and FF, and skew and insertion over both levels (need the routed top) |
| `make lane_proof` | the proof that channel 1 never takes lane 0 nor channel 0 lane 3 |
| `make clock_report` | insertion, mean arrival and skew of every clock at SS and FF, utilization and SLVT share |
| `make unit_counts`, `make lane_probe` | the cells per unit, and lane use per channel over the bench runs (records only) |
| `make model` | the two Murphi models of the replay and ordering protocol (outside CI; needs the Debian package `rumur`) |

`build/` holds every result and may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, KLayout, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and the steps they run.

## Hand-off views

The views below were built for the flat block. For the two levels, `make DESIGN=rrp_reorder
partition_views` writes the partition's abstract, netlist, SPEF and a timing view per corner (with
`scan_en` free, each corner in a session of its own); the top's views need the routed top, which
does not exist yet.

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
