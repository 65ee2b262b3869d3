# Pulse sequencer slice

`pulse_sequencer` is one 32-qubit slice of a cryo-CMOS qubit controller, in ASAP7 at 900 MHz. Instructions arrive on a 64-bit AXI4-Stream on the west edge, wait in eight two-clock stream buffers, and are released by a deadline arbiter to two envelope engines, each with its own envelope library. The engines rotate each envelope by the qubit's carrier phase, and a combiner sums them onto two drive lines on the east edge. Measurement results enter on the east edge and steer branch instructions. A byte-wide register ring on the south edge configures the slice. The core clock reaches the fetch region, four frame banks, each engine and the configuration registers through regional clock gates, and each stream buffer's write clock has a gate of its own.

![Routed layout](runs/img/routed.png)

The picture is the routed design of run J, the release 1.1 run (`runs/release_1_1.rst`), 271.1 x 135.5 um, from the flow's final report image: stream buffers in two rows of four at the west end, the envelope libraries at the east end, drive and measurement pins on the east edge, the M7 supply straps running north to south.

## Releases

Release 1.1 is commit 0583f90. It adds a write-clock gate for each stream buffer on `lnk_clk` and a gate for the configuration registers on `core_clk`, so that the block's idle power with every gate closed falls from 21.06 to 6.30 mW at TT. Nothing changes at the ports, and the testbench is the one that signed off release 1.0. Run J made one `make signoff` from a clean clone of 0583f90 with an empty `build/`: it rebuilt the whole flow, gave SIGNOFF PASS with every own script passing and the committed views equal to the rebuilt ones, and `make release` on the same build passed its release bars with nothing open (`runs/release_1_1.rst`).

Release 1.0 is commit 0e893dd. Run G built and signed it off, and run H repeated that with one `make signoff` from a clean clone of 0e893dd (`runs/release_run.rst`). The repository carries no tags, so releases are named by their commits. To build release 1.0, check out 0e893dd in a clone of this repository, link `build/` to an empty folder outside the checkout and run `make signoff`, as for the present release.

## Targets and results

Every figure in the Release 1.1 column comes from run J: `make signoff` and `make release` from a clean clone at 0583f90 (`build/signoff/full`, `build/own_checks`). Release 1.0's figures come from run G. `runs/signoff.csv` holds run I's figures, a clean build of the same flow inputs, and the record check found run J's within 2% of them.

| Target | Bound | Release 1.1 (run J) | Release 1.0 (run G) |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +18.2 ps (func, SS), worst hold +0.9 ps (FF, a scan input to the head of chain 7, see `runs/release_1_1.rst`); shift mode +850.3 ps setup | +2.9 ps, +6.3 ps, +853.8 ps |
| Release latency | at most 13 cycles | 12 (bench `latency`) | 12 |
| Branch latency | at most 20 cycles | 15 (bench `latency`) | 15 |
| Engine use in the workload | at least 98% | 100% | 100% |
| Line and branch coverage | at least 90% | 100% of lines, 99.7% of branches | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | same |
| Cells | planned 130,504 in the flow (89,689 with Yosys and ABC at RVT), corrected from the first estimate of about 50,000; at most 150,000 in the size check | 129,481 cells and 10 macros after synthesis, 132,584 placed cells after routing | 130,494 and 133,178 |
| Utilization | 53% | 52.75% of the frozen core after synthesis with scan flops and macros | 53.08% |
| Insertion delay at SS and FF | at most 350 ps | 308.2 and 217.7 ps, extracted routed design | 300.6 and 207.8 ps |
| Skew over core flops and macro clock pins | at most 80 ps | 52.3 ps (SS), 52.6 ps (FF) | 41.1 and 36.8 ps |
| Core flops behind a regional gate | at least 70% | 87.0% (10,091 of 11,600), routed netlist | 84.0% |
| Gate enables at their own clock arrival | closed | core gates worst +232.6 ps (SS), +590.1 ps (FF); write gates +298.9 ps (SS), +646.0 ps (FF) | +599.8 and +802.7 ps, no write gate |
| `lnk_clk` insertion and skew | reported | 177.6 and 29.0 ps (SS), 112.6 and 19.4 ps (FF); port register skew 11.8 ps (SS), limit 80 ps | 134.1 and 30.8 ps (SS) |
| SLVT share | at most 35% of cells | 18.42% of 132,584 routed cells | 18.13% |
| Idle power, every gate closed, TT | at most 8.0 mW | 6.301 mW | 21.064 mW |
| Workload power, TT | at most release 1.0's | 67.905 mW | 80.817 mW |
| Standby power, every qubit enabled, TT | reported | 11.515 mW | 26.310 mW |
| Static IR drop | 2.5% | 0.89% (6.2 mV on VSS, 0.87% on VDD), on the chip's feed points at 30.61 mW (TT, bench workload) | 1.62% at 45.02 mW |
| Slew | 320 ps | no pin over, worst 277.2 ps at SS | 301.1 ps |
| Clock slew at TT | 60 ps | 47.7 ps, no clock pin over | 54.2 ps |
| Scan chains | ten, flushed | PASS: all 10 chains, 12,660 flops, on the routed netlist | 12,651 flops |
| Control outputs and gate enables after reset | known | PASS, four-state simulation of the routed netlist, 16 gate enables known after resolving 4 flops | outputs only |
| Review cases P1 to P3 | pass, and fail on the faulty copies | PASS, each faulty copy fails its case | not present |
| Hand-off views | built and equal to `views/` | GDS, LEF, netlists, SPEF and Liberty at SS and FF, SDC for both modes; the five committed views equal the rebuilt ones | same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; lock, frozen, antenna, levels and faults not applicable | same |

The power figures of the targets table come from `scripts/idle_power` (`runs/idle_power_release_1_1.rst`), the others from `signoff` and the project's own checks. Figures that involve the SRAM macros rest on their typical-only timing views, derated by 10%, and are estimates. So are power and IR drop, whose macro share is the macro library's typical figure or the specification's stated power. The DRC deck ran on 79 of the die's 392 windows, which `signoff` draws. In a clone the lock check has no locked limits beside it to compare, and `signoff lock` in the working checkout passed.

## Status

Closed: release 1.1 with SIGNOFF PASS from one clean `make signoff` (run J), `make release` passing, every own script passing and the locked testbench of release 1.0 passing unchanged at RTL and on both netlists; idle power with every gate closed at 6.30 mW against the 8.0 mW target; the review findings P1 to P3 with benches that pass and fail on their faulty copies; the specification, interface, review and verification pages; CI within its 20-minute aim (`.ci/run` in a clean clone with an empty `HOME` at 0583f90 passed in 14 min 51 s while run J's flow shared the machine; `runs/release_1_1.rst`, section CI time). `signoff/pending` holds no row.

Open and known limits:

- Hold at FF is +0.9 ps, below release 1.0's +6.3 ps. The worst endpoint is a scan input port to the first flop of chain 7 in the functional mode. Chains are stitched by location, so a different flop heads that chain, and the extracted routing took 14 ps of the flow's 15 ps hold margin on this path (`runs/release_1_1.rst`, section Hold at FF).
- The trunk branches route on M4 and M5, not M6 and M7 as planned, because the router's clock layer range applies to every clock net. The configuration registers are placed in the middle of the block, not the south center, so their branch is 139 um long.
- The ECO stage's repair stays off (`runs/slew_closure.rst`).
- The design is 2.6 times the first estimate of about 50,000 cells in the flow and 1.8 times with Yosys and ABC alone (`runs/first_synthesis.rst`). Nothing was padded or cut.
- The plain four-state simulation leaves the fetch gate's enable unknown after reset, from fetch read-pointer flops whose reset logic reads their own output on both branches. The four-state check resolves them exactly before it judges (`doc/verification.rst`, section Four-state reset), and the idle power benches start every flop at 0.
- Two of the reviewer's expected effects were not reproduced: the ring reply moving by a `ring_clk` cycle (P1) and a replay after a short core reset with a registered reset term (P3). The faulty copies fail their benches by other effects (`doc/design_review.rst`).
- Three surviving mutants are argued unobservable in `doc/verification.rst`.

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` and the review cases with their faulty copies, beside the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make review-cases` | the release 1.1 review benches at RTL, each also on its faulty copy |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement, under `build/pulse_sequencer` |
| `make grt`, `make route`, `make eco`, `make final` | clock trunk and trees, global routing, detailed routing, the ECO stage (reports the misses on the extracted design; its repair is off in `flow/eco.mk`), fill and GDS |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty at both corners, and SDC for both modes, in `build/handoff` |
| `make signoff` | everything above, the trunk and clock reports on extracted parasitics, `signoff run` (its figures compared with `runs/signoff.csv`), the scan flush, the four-state reset simulation, the SLVT share, the floorplan check, the review cases with their faulty copies and the idle power with its limits, on the final design |
| `make record` | `signoff run --record` on what `make signoff` built, to renew `runs/signoff.csv` after a change that moves the figures |
| `make release` | `signoff run --release` on what `make signoff` built: nothing may be open |

The flow runs on 11 threads (`NUM_CORES`). Placement and the tree gave the same figures on 8 and 14 threads; detailed routing is only known to repeat at one thread count. At 11 threads run G repeated run E's placement and tree and run F's routing from a clean checkout, and run H repeated run G byte for byte, as run J repeated run I. `build/` should be a link to a folder outside the checkout. Every stage reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power grid and the frozen outline
- `doc/interface.rst`: ports, ring protocol, registers and the outcome of meeting requests
- `doc/design_review.rst`: findings of both reviews with their fixes and covering runs
- `doc/verification.rst`: the testbench runs, coverage and mutants
- `doc/clock_trunk.rst`: the clock trunks of `core_clk` and `lnk_clk`, one page
- `doc/integration.rst`: placing and timing the block in the chip, and the hand-off views
- `doc/flow.rst`: running the flow, its settings by stage and how the trunk is built
- `runs/`: the runs table and a record of each run that decided something
