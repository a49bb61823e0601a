# Pornic-EDT

Pornic-EDT is the per-electron calorimeter energy-deficit engine of a missing-energy trigger ASIC, in IHP SG13G2 at 120 MHz.
For every electron that the tagger reports, it sums the calorimeter energy of an 8-sample window, splits energy shared with an overlapping electron by a likelihood weight, and flags the electron when the energy falls short of the tagger's expectation by more than a programmable threshold.
One sector partition (`edt_sector`: four 512x32 two-port sample SRAMs, 16 gain lanes, the adder tree and two tap lanes) is hardened once and placed four times under the top level (`edt_top`: window arbiter, sector combine, weight split with a 256x16 weight table, deficit compare, output FIFO and configuration ring).

<img src="runs/edt_top_route_4.png" width="600" alt="edt_top routed, run edt_top_route_4">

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
| `make handoff` | one folder a level for chip integration: GDS, LEF, Liberty and SPEF at three corners, netlist, standalone SDC per mode and corner checked against sign-off, hold reports and a manifest |
| `make clock-sinks`, `make clock-pictures` | the partition's earliest and latest clock sinks with their tree paths, and the clock-tree pictures, for the run records |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels, the project's checks and the hand-off |

Build results go to `build/`, and every stage is redone only when the content of its inputs changes.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the RTL of commit c1466bd, which is frozen, and the flow of commit c75e7e4.
Both levels were built from empty build folders by the targets that `make signoff` runs (the partition first, its views, then the top), and read by `signoff run` unless the row names one of the project's own checks.
One `make signoff` from a fresh clone has not been run as a single command.

| target (requirements) | edt_sector | edt_top | run |
|---|---|---|---|
| setup at 8.333 ns, slow corner with 5% OCV and 250 ps uncertainty | +0.810 ns | **-0.122 ns** (3 endpoints behind `trig_ready`) | edt_sector_route_3, edt_top_route_4 (sign-off runs) |
| hold at slow, typical and fast, 50 ps uncertainty, both modes | +0.022 / +0.021 / +0.023 ns in `func`, +0.009 ns worst (`shift`, fast) | +0.185 / +0.104 / +0.049 ns in both modes | same |
| typical-corner hold in `func` and `shift` (own check) | +0.021, +0.017 ns | +0.104, +0.104 ns | `make typ-hold` |
| hold buffers under 10% of cell area (own check) | 2.28% | 0.80% | `make hold-area` |
| `clk_core` insertion 2.7 ns, skew 0.6 ns in the partition (own check) | 2.32 ns, 0.460 ns | | `make clock-report` |
| `clk_fe` insertion 2.7 ns, skew 0.6 ns (own check) | 1.64 ns, 0.432 ns | | same |
| `clk_core` 5.1 ns from the block pin, 0.8 ns across the block (own check) | | 3.41 ns, 0.757 ns | same |
| utilization 52% in the partition (floorplan goal 1,300,000 um2) | die 1,300,000 um2 | die 6,696,382 um2 (goal 6,700,000) | sign-off runs |
| static IR drop, 2.0% partition and 1.0% top share | 0.103% | 0.683% | sign-off runs |
| DRC and LVS | clean | clean (the kit's extra rules run on the partition only) | sign-off runs |
| antenna, stricter deck (own check) | **one net at 224.9** | none of its own; the same partition net, read in the top GDS | `make antenna` |
| `signoff run` | SIGNOFF PASS, 29 checks | **SIGNOFF FAIL**, 29 passed, `slack` failed | edt_sector_route_3, edt_top_route_4 |
| flat timing across the hierarchy, three corners, both modes (own check) | | **fails** in `func` at slow, -0.092 ns on the same `trig_ready` path; `shift` passes; hold passes everywhere | `make flat-timing` |
| scan shift, four-state reset, floorplan, scan-enable proof (own checks) | pass | pass | `make scan-sim`, `make reset-sim-netlist`, `make check-floorplan-top`, `make scan-enable-proof` |
| power | 15.47 mW | 72.30 mW | sign-off runs |
| latency 32 cycles, 8 cycles per isolated electron | 32, 8.00 | | bench, `make function-top` |
| bench coverage 90% of lines and branches | 100%, 100% | | `make function-top` |
| mutants 26 of 30 and 14 of 20 | 28 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make mutants-sector`, `make mutants-top` |

Bold figures miss their target and are listed in `signoff/pending`.

## Status

RTL freeze is declared at commit c1466bd: `rtl/` has not changed since, and the first full runs at both levels called for no RTL change.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

* Specification, interface, integration notes and the review table (R1 to R12, S1 to S6), with S1 to S5 covered by bench runs and R10, R11 and S6 by the top's sign-off run.
* Reference model and self-checking bench: twelve runs pass in about 16 s, with 100% of lines and branches covered; worst latency 32 cycles, 8.00 cycles per isolated electron.
* Both levels from synthesis to GDS through the project's own stages, with a scripted ECO on each routed database. The partition's `signoff run` passes in full.

Closed in the closure runs (edt_sector_route_3, edt_top_route_4):

* Clock skew at both levels: the partition balances its trees on the extracted routed database, and the top aligns the partitions' mean register arrival with its own.
* The partition views now carry their wires, which were missing from every earlier view.
* Flat timing in `shift` at every corner, with the resets timed as tester inputs, and hold in both modes.

Open (each is a row of `signoff/pending`):

* The top misses setup by 0.122 ns at slow on three endpoints behind `trig_ready`, whose hold delay cell the ECO may not remove, so the top's sign-off fails its slack check; flat timing misses the same path by 0.092 ns.
* One partition net exceeds the stricter antenna deck's limit (ratio 224.9 against 200).
* The top's Liberty views agree with flat timing within 55 ps, over the 50 ps tolerance, at slow and typical.

Because the top's sign-off fails and three of the project's checks fail, the design is not signed off, and no release is tagged.
The hand-off folders (`make handoff`) are made from these runs, and every standalone SDC reproduces sign-off at every endpoint.
