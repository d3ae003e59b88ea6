# Strandline-RRP

`rrp` is the read-return ECC and replay block of a GPU memory controller, one per 32-bit GDDR
device. It takes read data from two 16-bit channels (one 256-bit burst per 1 GHz `dfi_clk`
cycle each), checks the link CRC-8 of every byte lane, crosses into the 1.35 GHz core clock,
corrects each 32-byte sector with RS(36,32) in four decode lanes, has the scheduler reissue
reads that fail, and returns the sectors to the L2 crossbar in issue order per channel. It is
hardened flat in ASAP7 with 22 SRAM macros and signed off in functional, scan shift and
at-speed capture modes.

![Placed block, standard cells grey, macros green, keep-out in the south-east corner](doc/images/rrp_placed.png)

The picture is the placed layout of the CI flow (RTL of commit 9dda164). The block is not signed off.

## Status

Figures come from the RTL of commit 9dda164: the sign-off bench run (`make bench`) and the CI
flow through placement and the clock-tree trial (`make ci`). Nothing is routed yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at least 1.48 bursts per core cycle | 1.4815 | bench `test=workload` |
| Latency, error-free burst | at most 24 core cycles | 22.03 | bench `test=latency` |
| Bench runs | all 12 pass | 9 pass, 3 listed in `signoff/pending` | bench |
| Cells | about 85,000 | 143,902 (four lanes) | synthesis |
| core_clk setup after placement | within about 37 ps of 740.7 ps | -11.8 ps | placement, SS, 5% OCV |
| Hold after placement | no violation | -9.9 ps | placement, FF |
| Skew, core_clk / dfi_clk | at most 60 ps | 26.3 / 41.4 ps (69.5 / 78.4 with OCV early/late spread) | clock-tree trial, SS |
| Insertion, core_clk / dfi_clk | at most 380 ps | 328.6 / 291.1 ps | clock-tree trial, SS |
| Utilization | 62% at the floorplan | 62.0% | floorplan, 8c2751f |
| Aspect ratio | about 1.6:1 | 315.7 x 198.5 um | floorplan, 8c2751f |
| SLVT share | at most 35% of cells | about 14% | placement, 8c2751f |
| IR drop, routing, DRC, LVS, sign-off timing | see the specification | not run yet | |

Open items:

- Three bench runs fail: a core reset in mid-traffic can leave read-issue ready low with no read
  owed (`core_reset`, `resets`), and a sector poisoned after a dfi reset returns zeros where the
  bench expects the data of its last attempt (`dfi_reset`).
- The block is about 1.7 times the planned size (`runs/lanes.rst`).
- Scan ports are not yet excepted in func mode, and DFI hold after the clock tree needs repair
  (`runs/placement.rst`).
- This is one flat level, so there is no hierarchy to time flat.
- Coverage, mutants, gate simulation, equivalence, routing and the whole sign-off run have not
  been run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off checks `lock`, `design` and `bench`, the flow at full size as far as it goes, `--early` on the placed layout, and the floorplan and scan target check |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/rrp/` |
| `make model` | the two Murphi models of the replay and ordering protocol (outside CI; needs the Debian package `rumur`) |

`build/` holds every result and may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, Verilator and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and the steps they run.

## Documents

- `doc/plan.rst`: the design plan, with data flow, budgets, clocking and floorplan
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/design_review.rst`: the review cases and what covers each
- `doc/protocol_models.rst`: the Murphi models
- `runs/`: the table of runs and a record of each run that decided something
