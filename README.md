# Pornic-EDT

Pornic-EDT is the per-electron calorimeter energy-deficit engine of a missing-energy trigger ASIC, in IHP SG13G2 at 120 MHz.
For every electron that the tagger reports, it sums the calorimeter energy of an 8-sample window, splits energy shared with an overlapping electron by a likelihood weight, and flags the electron when the energy falls short of the tagger's expectation by more than a programmable threshold.
One sector partition (`edt_sector`: four 512x32 two-port sample SRAMs, 16 gain lanes, the adder tree and two tap lanes) is hardened once and placed four times under the top level (`edt_top`: window arbiter, sector combine, weight split with a 256x16 weight table, deficit compare, output FIFO and configuration ring).

<img src="runs/edt_top_place_1.png" width="600" alt="edt_top placement, run edt_top_place_1">

The design is specified in `doc/`:

| document | contents |
|---|---|
| `doc/specification.rst` | data flow, pipeline and latency, clocks, floorplan, power grid, hold and scan plans, partition port budgets |
| `doc/interface.rst` | ports, ring registers, formats, arithmetic, arbiter rules, resets, and where requests meet |
| `doc/integration.rst` | what the chip must provide around the block, and the hand-off views |
| `doc/design_review.rst` | review findings R1 to R12 and S1 to S6, with fixes and the runs that cover them |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model package used by the testbench |
| `tb/` | self-checking testbench of `edt_top` (twelve runs), `tb/pending` for its listed misses |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages for both levels |
| `scripts/` | the project's own checks (floorplan, reset and scan simulation, hold area, clock report, typical hold, flat timing) |
| `signoff/` | sign-off configurations, the locked limits, and `signoff/pending` |
| `designs/`, `design.json` | design descriptions of the partition and the top |
| `tests/` | the checks' own benches, and bad inputs in `tests/cases/` |
| `runs/` | run table (`runs/runs.csv`), run records with pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Build and test

The test command is `bash .ci/run`, which checks the tools and runs `make ci`.

| target | what it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutants at both levels, four-state reset simulation, partition synthesis and placement with its floorplan and stage checks, early sign-off of the placed partition and the synthesized top |
| `make place-sector`, `make final-sector` | partition flow to placement, or to the routed database and GDS |
| `make views-sector` | partition LEF and one-corner Liberty views for the top |
| `make place-top`, `make route-top` | top flow with the partition's abstract |
| `make checks`, `make checks-bad` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's checks |

Build results go to `build/`, and every stage is redone only when the content of its inputs changes.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the RTL of the commit given under Status.
Partition figures are from the routed database after its hold ECO; top figures are from the clock tree and global route stages, before detailed routing.

| target (requirements) | edt_sector | edt_top | run |
|---|---|---|---|
| setup at 8.333 ns, slow corner with 5% OCV and 250 ps uncertainty | +0.813 ns | -0.007 ns (placement parasitics) | edt_sector_route_1 (final sign-off run), edt_top_route_2 |
| hold at slow, typical and fast, 50 ps uncertainty | +0.167, +0.108, +0.031 ns | +0.152 (slow), +0.080 (fast) ns, unrouted | same |
| typical-corner hold in `func` and `shift` (own check) | +0.153, +0.081 ns | not run, no routed top | `make typ-hold` on edt_sector_route_1 |
| hold buffers under 10% of cell area (own check) | 8.48% | 2.5% (flow figure) | `make hold-area`, edt_top_route_2 |
| `clk_core` insertion 2.7 ns, skew 0.6 ns in the partition (own check) | 2.35 ns, **1.04 ns** (0.88 ns on flops alone) | | `make clock-report` on edt_sector_route_1 |
| `clk_fe` insertion 2.7 ns, skew 0.6 ns (own check) | 1.69 ns, **0.83 ns** | | same |
| `clk_core` 5.1 ns from the block pin, 0.8 ns across the block | | 4.11 ns (run 1), **1.57 ns** (flow figures) | edt_top_route_1, edt_top_route_2 |
| utilization 52% in the partition after routing (floorplan check) | **57.8%** (45.2% at placement) | | `check_floorplan` on edt_sector_route_1 |
| plain channels between partitions, 30 um at most | | 29.60 um, no rows | edt_top_route_1 (floorplan stage) |
| static IR drop, 2.0% partition and 1.0% top share | 0.10% (sign-off run 4) | not run | edt_sector_route_1 |
| DRC and LVS | clean | not run | edt_sector_route_1 |
| partition sign-off | SIGNOFF OPEN: 26 checks pass, power and IR open | not run | edt_sector_route_1 (final sign-off run) |
| latency 32 cycles | 32 (worst of twelve runs) | | bench, `make function-top` |
| 8 cycles per isolated electron | 8.00 | | bench, run workload |
| size (plan 17,000 and 10,500 cells) | 12,666 after synthesis | 16,115 after synthesis (19,694 on the final RTL) | edt_sector_place_1, edt_top_place_1 |
| bench coverage 90% of lines and branches | 100%, 100% | | `make function-top` |
| mutants 26 of 30 and 14 of 20 | 28 of 30, 14 of 20 | **23 of 30**, 16 of 20 | `make mutants-sector`, `make mutants-top` |

Bold figures miss their target and are listed in `signoff/pending`.

## Status

The bench and RTL figures come from commit 1135e53, the partition layout from commit 2e98077 (run edt_sector_route_1 with its hold ECO), and the top figures from runs edt_top_route_1 and edt_top_route_2.

Closed:

* Specification, interface, integration notes and the review table (R1 to R12, S1 to S6), with S1 to S5 covered by bench runs. S6 is met in the constraints, whose full check at the top has not run yet.
* Reference model and self-checking bench: twelve runs pass in about 16 s, with 100% of lines and branches covered; worst latency 32 cycles, 8.00 cycles per isolated electron.
* The partition from synthesis to GDS through the project's own stages: no routing overflow, zero DRC markers, LVS clean, setup and hold met at the three corners in both modes after the hold ECO.
* Both levels placed at 8.333 ns on the designed floorplan with scan flops, clock gates, 5% OCV and 250 ps uncertainty (partition +0.83 ns, top -0.10 ns at the slow corner).

Open (each is a row of `signoff/pending`):

* The top is not routed. Its global route still leaves 3,839 overflow, mostly in the band around the weight table (run edt_top_route_2), so it has no GDS and no full sign-off run, and the typical-corner hold and flat timing checks cannot run yet.
* The top's mutants: 23 of 30 of the full draw are caught, against 26.
* Clock skew misses at both levels, the partition's utilization is 57.8% after routing against 52%, and the partition's scan outputs are unknown after reset.
* The partition's power and IR checks stop on a bench fault in the power workload at the 100 ns ring period.

The RTL is not frozen yet: the top's first full run, which must come first, has not been made.
