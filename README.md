# Pornic-EDT

Pornic-EDT is the per-electron calorimeter energy-deficit engine of a missing-energy trigger ASIC, in IHP SG13G2 at 120 MHz.
For every electron that the tagger reports, it sums the calorimeter energy of an 8-sample window, splits energy shared with an overlapping electron by a likelihood weight, and flags the electron when the energy falls short of the tagger's expectation by more than a programmable threshold.
One sector partition (`edt_sector`: four 512x32 two-port sample SRAMs, 16 gain lanes, the adder tree and two tap lanes) is hardened once and placed four times under the top level (`edt_top`: window arbiter, sector combine, weight split with a 256x16 weight table, deficit compare, output FIFO and configuration ring).

<img src="runs/edt_top_route_3_layout.png" width="600" alt="edt_top routed, run edt_top_route_3">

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
| `tb/` | self-checking testbench of `edt_top` (twelve runs) |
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
| `make place-top`, `make final-top` | top flow with the partition's abstract, to placement or through routing and the load, setup and hold ECO to GDS |
| `make checks`, `make checks-bad` | the project's own checks, and each one on its bad input |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's checks |

Build results go to `build/`, and every stage is redone only when the content of its inputs changes.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the RTL of commit c1466bd, which is frozen.
Partition figures are from its routed database after the hold ECO (edt_sector_route_2), top figures from the top's routed database after its ECO (edt_top_route_3), both read by `signoff run` unless the row names one of the project's own checks.

| target (requirements) | edt_sector | edt_top | run |
|---|---|---|---|
| setup at 8.333 ns, slow corner with 5% OCV and 250 ps uncertainty | +0.792 ns | +0.279 ns | edt_sector_route_2, edt_top_route_3 (sign-off runs) |
| hold at slow, typical and fast, 50 ps uncertainty, both modes | +0.103, +0.063, +0.028 ns | +0.150, +0.078, +0.035 ns | same |
| typical-corner hold in `func` and `shift` (own check) | +0.063, +0.063 ns | +0.078, +0.078 ns | `make typ-hold` on the same databases |
| hold buffers under 10% of cell area (own check) | 1.38% | 1.54% | `make hold-area` |
| `clk_core` insertion 2.7 ns, skew 0.6 ns in the partition (own check) | 2.25 ns, **0.985 ns** (0.806 ns on flops alone) | | `make clock-report` on edt_sector_route_2 |
| `clk_fe` insertion 2.7 ns, skew 0.6 ns (own check) | 1.64 ns, **0.770 ns** | | same |
| `clk_core` 5.1 ns from the block pin, 0.8 ns across the block (own check) | | 3.30 ns, **1.210 ns** | `make clock-report` on edt_top_route_3 |
| utilization 52% in the partition after routing (floorplan check) | 51.6% | | edt_sector_route_2 |
| plain channels between partitions, 30 um at most | | 29.60 um, no rows | edt_top_route_3 (floorplan stage) |
| static IR drop, 2.0% partition and 1.0% top share | 0.099% | 0.44% | sign-off runs |
| DRC and LVS | clean | clean (the kit's extra rules run on the partition only) | sign-off runs |
| `signoff run` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | edt_sector_route_2, edt_top_route_3 |
| flat timing across the hierarchy (own check) | | **fails**: `func` -0.023 ns at slow, `shift` reset bound -2.32 ns, scan output -0.82 ns, synchronizer D hold -0.64 ns | `make flat-timing` on edt_top_route_3 |
| scan shift simulation, four-state reset simulation (own checks) | pass | pass | `make scan-sim`, `make reset-sim-netlist` |
| latency 32 cycles | 32 (worst of twelve runs) | | bench, `make function-top` |
| 8 cycles per isolated electron | 8.00 | | bench, run workload |
| size (plan 17,000 and 10,500 cells) | 12,662 after synthesis | 18,896 after synthesis, with the partitions as black boxes | sign-off runs (size) |
| bench coverage 90% of lines and branches | 100%, 100% | | `make function-top` |
| mutants 26 of 30 and 14 of 20 | 28 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make mutants-sector`, `make mutants-top` |

Bold figures miss their target and are listed in `signoff/pending`.

## Status

RTL freeze is declared at commit c1466bd: `rtl/` has not changed since, and the first full runs at both levels called for no RTL change.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

* Specification, interface, integration notes and the review table (R1 to R12, S1 to S6), with S1 to S5 covered by bench runs and R10, R11 and S6 by the top's sign-off run.
* Reference model and self-checking bench: twelve runs pass in about 16 s, with 100% of lines and branches covered; worst latency 32 cycles, 8.00 cycles per isolated electron.
* Both levels from synthesis to GDS through the project's own stages, with a scripted hold ECO on each routed database, and `signoff run` passing in full at both levels.

Open (each is a row of `signoff/pending`):

* Clock skew misses at both levels. The top's follows from the partition's own spread.
* Flat timing across the hierarchy fails by 23 ps in `func` at slow, on a path that the block skew sets, and in `shift` on the reset bound, one scan output and the D pins of the partitions' synchronizers (run record edt_top_route_3).

Because the project's own clock and flat-timing checks fail, the design is not signed off.
