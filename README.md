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

The picture shows the routed top in the two-level outline (run G of `runs/top.rst`, flow of commit d26e033) with the signed-off partition
drawn inside both instances. Partition cells are green, DFI fronts orange, core fronts yellow, lanes
blue, dispatcher and replay unit purple, write-back red, registers brown, memories pale blue, the
keep-out and the two corner blockages hatched.

## Status

The partition `rrp_reorder` is signed off: its whole run on a clean clone of commit bd597c3 gave
SIGNOFF PASS, and `runs/signoff.csv` holds its recorded figures (`runs/signoff.rst`). The top `rrp`
is routed in the 62% outline with no router violation or unrouted net (run G), but it misses
setup at SS by 114 to 129 ps and the core clock's skew and insertion over both levels at SS, and it
has no whole sign-off run yet. The block as a whole is not signed off. Every open item stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | sign-off `bench` of both levels in the test command of commit 101a34d |
| Latency, error-free burst | at most 24 core cycles | 22.03 | the same |
| Bench runs | all pass | top 18 of 18 items, partition 15 of 15 | the same |
| Coverage | 90% of lines and branches | top 97.7% / 96.1%, partition 98.7% / 98.4% | sign-off `coverage`, the same |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; partition 29 of 30 and 15 of 20 | sign-off `mutants`, the same |
| Partition, whole sign-off run | SIGNOFF PASS | **PASS**, 26 checks, setup +16.8 ps, hold +9.7 ps, drop 0.390% VDD and 0.474% VSS (limit 0.8%), 56.2 mW | clean clone of bd597c3, `runs/signoff.rst` |
| Partition floorplan and scan | plan | pass (two chains of 1,869) | the same run's own checks |
| Top setup and hold, every mode, SS/FF | no negative slack | **setup -114.0 ps at SS (output -129.2 ps)**, met at FF; hold +7.5 ps (func FF), +1.8 ps (shift FF) | routed gate of run G, flow of d26e033 |
| Flat timing of both levels | no negative slack | **-125.8 ps at SS (func, capture), shift hold -3.0 ps at FF (one endpoint)**, met otherwise; shift hold at the partitions' scan inputs +144.7 ps | `make flat_timing` on run G |
| Skew over both levels | at most 60 ps | **core_clk 81.2 ps at SS**, 56.5 ps at FF; dfi_clk 38.4 / 25.5 ps | `make clock_levels` on run G |
| Insertion from the pin, controller included | at most 380 ps | **core_clk 385.8 ps at SS**, 246.6 ps at FF; dfi_clk 329.8 / 208.2 ps | the same |
| DFI read inputs, setup at SS | no negative slack | **459 of 546 inputs miss, worst -45.7 ps** (channel 0), -44.5 ps (channel 1) | `make dfi_margin` on run G |
| Top routing | no violation, no unrouted net | 0 and 0 | routed gate of run G |
| Top equivalence | proven | proven, partitions compared at their pins | `make equivalence` on run G |
| Scan shift through all 16 chains | pass | pass on the routed netlists of both levels; 14 core chains of 2,204 to 2,205 flip-flops | `make checks` on run G |
| Top constraints | sdc, constrained, exceptions | pass with `--early` on the placed layout | test command of commit 101a34d (`runs/ci.rst`) |
| Top starting utilization | 62% within one point | **56.8%** after the scan swap and before buffering; 59.3% placed; regions at 58.3%, 45.0%, 41.1% | floorplan check on run G |
| Die area | at most 72,500 um2 | 341.496 x 212.220 um, 72,472 um2 | floorplan report of run G |
| Top static drop | at most 2.0% per rail, 1.2% at the partitions' pins | 1.354% VDD, 1.475% VSS; at the partitions' pins 0.450% VDD, 0.315% VSS | sign-off `--only power,ir` on run G (284 mW), then `make partition_pin_drop` (`runs/drop.rst`) |

### Open items

- The top misses setup at SS on run G: the replay unit's reissue outputs (-129.2 ps), the core
  front's slot state of channel 1 from the partition's `alloc_group` and `slot_ok` (-114.0 ps), and
  the lanes' queues to the bank write registers. The routed repair's three rounds ended short.
- The DFI read inputs miss setup at SS by up to 45.7 ps on both channels (review case O2).
- The core clock misses skew (81.2 ps) and insertion (385.8 ps) over both levels at SS: the
  partitions' registers arrive 37.6 ps before the top's on average (review case P4).
- The starting utilization reads 56.8% against 62% within one point, because the outline was sized
  from the placed figure with its buffering (design plan, Floorplan).
- The top has no whole sign-off run from a clean checkout. A trial whole run on run G was stopped
  after 81 minutes before its last checks ended (`runs/signoff.rst`): LVS, routing, gatesim, bench,
  power, drop and eleven more checks passed; slack is open on the listed setup items; electrical
  fails on slew at the write-back's scan-enable pins (0.499 ns) and on the unbuffered return pins;
  rtl failed on the partitions' scan inputs (equiv and crossings failed too and were mended in the
  configuration). No hand-off views of the routed top exist.
- Two write-back mutants survive at the top. They act only when channel 1 uses lane 0 or channel 0
  lane 3, which a proof shows no input brings about (`make lane_proof`, `runs/bench.rst`); these
  selection paths are unreachable logic. Five partition mutants survive for reasons given there.

### Release 1.0

Release 1.0 has not been made: the top has no whole sign-off run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of both levels, the unit benches and the lane proof beside the flow; each level at full size through detailed routing, partition first, with `--early`, its floorplan and scan check, the routed gate (at the top with flat timing of both levels), the equivalence proof and GDS; then the top's scan shift through all 16 chains, reset check and clock report over both levels; `build/ci/steps.txt` gives each step's time; 29 min on a clean clone of commit 101a34d (`runs/ci.rst`) |
| `make gds`, `make DESIGN=rrp_reorder gds` | synthesis, floorplan, grid, scan, placement, clock trees, routing, ECO, fill and GDS of a level into `build/LEVEL/`; the top first makes the partition's views |
| `make signoff` | every level from the partition up: its layout, its own checks and its whole sign-off run (`build/signoff/LEVEL`) |
| `make views` | the hand-off views in `build/rrp/views/` (list below) |
| `make views_check` | reads the views back with KLayout and the timer and compares each corner's timing view with routed timing (`build/rrp/reports/views_check.txt`, about 11 minutes; outside the test command) |
| `make routed_gate` | the test command's routed gate alone |
| `make equivalence` | the equivalence proof of the layout netlist against synthesis |
| `make flat_timing`, `make clock_levels` | flat timing of both levels in every mode at SS and FF, and skew and insertion over both levels (need the routed top) |
| `make dfi_margin` | the setup slack of every DFI read input at SS on the final layout (records only) |
| `make drop_estimate`, `make partition_pin_drop` | the drop estimate of a floorplan before layout, and the top's drop at each partition's supply pins read from the top's sign-off drop map (needs the top's whole run) |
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

`make views` builds the views of the top as integration places it into `build/rrp/views/`, and
`make views_check` reads each back and compares every port's slack in the timing views with flat
timing of both levels (`runs/views.rst`). They have run only as a trial on the earlier outline's
globally routed top, not yet on the routed top of this outline. None is committed.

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
