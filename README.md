# Pulse sequencer slice

`pulse_sequencer` is one 32-qubit slice of a cryo-CMOS qubit controller, in ASAP7 at 900 MHz. Instructions arrive on a 64-bit AXI4-Stream on the west edge, wait in eight two-clock stream buffers, and are released by a deadline arbiter to two envelope engines, each with its own envelope library. The engines rotate each envelope by the qubit's carrier phase, and a combiner sums them onto two drive lines on the east edge. Measurement results enter on the east edge and steer branch instructions. A byte-wide register ring on the south edge configures the slice. The core clock reaches the fetch region, four frame banks and each engine through regional clock gates.

![Routed layout](runs/img/routed.png)

The picture is the routed design of run G, the release run (`runs/release_run.rst`), 271.1 x 135.5 um: stream buffers in two rows of four at the west end, the envelope libraries at the east end, drive and measurement pins on the east edge, the M7 supply straps running north to south.

## Release 1.0

Release 1.0 is commit 0e893dd, tagged `v1.0`. Run G built it from a clean clone with an empty `build/`: `make handoff` at 76f0487, the views committed from that build at 11888e7, then `make signoff` in the same clone at 2edb39c, which gave SIGNOFF PASS with every own script passing, and `make release` (`signoff run --release`) on the same build, which passed its release bars with nothing open (SIGNOFF PASS, 29 checks). The commits after 76f0487 change no input of a flow stage, and the commits after 2edb39c change only documents, records and one comment in the sign-off configuration, so a clean `make signoff` at `v1.0` rebuilds the same design. Run H then made one `make signoff` from a clean clone at `v1.0` with an empty `build/`: it rebuilt the whole flow, gave SIGNOFF PASS with every own script passing and the committed views equal to the rebuilt ones, and exited 0 after 2 h 15 min, with an ECO trial sharing the machine. `make release` on that build passed as well. Its database equals run G's byte for byte, and its sign-off figures equal run G's (`runs/release_run.rst`, section Run H).

## Targets and results

Every figure below comes from run G: the flow at 76f0487 and `make signoff` at 2edb39c (`build/signoff/full`, `build/own_checks`). `runs/signoff.csv` holds run E's figures, and the record check found run G's within 2% of them, so it was not renewed.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +2.9 ps (func, SS), worst hold +6.3 ps (FF); shift mode +853.8 ps setup | run G | 2edb39c |
| Release latency | at most 13 cycles | 12 | bench `latency` in run G's sign-off | 2edb39c |
| Branch latency | at most 20 cycles | 15 | bench `latency` in run G's sign-off | 2edb39c |
| Engine use in the workload | at least 98% | 100% | bench `workload` in run G's sign-off | 2edb39c |
| Line and branch coverage | at least 90% | 100% of lines, 99.7% of branches | run G's sign-off | 2edb39c |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | run G's sign-off | 2edb39c |
| Cells | planned 130,504 in the flow (89,689 with Yosys and ABC at RVT), corrected from the first estimate of about 50,000; at most 150,000 in the size check | 130,494 cells and 10 macros after synthesis, 133,178 placed cells after routing | `first_synthesis`, run G | 3aa59a5, 76f0487 |
| Utilization | 53% | 53.08% of the frozen core after synthesis with scan flops and macros | run G's floorplan check | 2edb39c |
| Insertion delay at SS and FF | at most 350 ps | 300.6 and 207.8 ps, extracted routed design | run G, trunk report | 2edb39c |
| Skew over core flops and macro clock pins | at most 80 ps | 41.1 ps (SS), 36.8 ps (FF), extracted routed design | run G, trunk report | 2edb39c |
| Core flops behind a regional gate | at least 70% | 84.0% (9,738 of 11,599), routed netlist | run G, trunk report | 2edb39c |
| Gate enables at their own clock arrival | closed | worst +599.8 ps (SS), +802.7 ps (FF), extracted routed design | run G, trunk report | 2edb39c |
| SLVT share | at most 35% of cells | 18.13% of 133,178 routed cells | run G, `scripts/slvt_share` | 2edb39c |
| Static IR drop | 2.5% | 1.62% (11.4 mV on VSS, 1.59% on VDD), on the chip's feed points at 45.02 mW (TT, bench workload) | run G | 2edb39c |
| Slew | 320 ps | no pin over, worst 301.1 ps at SS | run G | 2edb39c |
| Clock slew at TT | 60 ps | 54.2 ps, no clock pin over | run G | 2edb39c |
| Idle clock power at TT | not bounded | idle 21.06 mW with the gates closed, 66.30 mW forced open, workload 80.82 mW; the gates save 45.2 mW (macro share estimated) | `runs/idle_power.rst` on run G | 2edb39c |
| Scan chains | ten, flushed | PASS: all 10 chains, 12,651 flops, on the routed netlist | run G, `scripts/scan_flush` | 2edb39c |
| Control outputs after reset | known | PASS, four-state simulation of the routed netlist | run G, `scripts/four_state_reset` | 2edb39c |
| Hand-off views | built and equal to `views/` | GDS, LEF, netlists, SPEF and Liberty at SS and FF, SDC for both modes; the five committed views equal the rebuilt ones | run G | 2edb39c |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; lock, frozen, antenna, levels and faults not applicable | run G | 2edb39c |

Figures that involve the SRAM macros rest on their typical-only timing views, derated by 10%, and are estimates. So are power and IR drop, whose macro share is the specification's stated power. The DRC deck ran on 79 of the die's 392 windows, which `signoff` draws. In the clone that run G used, the lock check had no locked limits beside it to compare, and `signoff lock` in the working checkout at 2edb39c passed.

## Status

Closed: CI within its 20-minute aim (`.ci/run` in a clean clone with an empty `HOME` at c7edccd took 19 min 5 s, with the RTL and bench checks beside synthesis and placement; `runs/release_run.rst`, section CI time); the specification, interface and review tables; the RTL at `ENGINES` = 2, frozen at commit eb156b2 with the outline of 271.08 x 135.54 um; the testbench (12 runs, all passing), coverage and mutants; constraints by mode passing `signoff run --early`; the floorplan check; the clock trunk with every target met on the extracted routed design; and whole sign-off with SIGNOFF PASS on run G, with the project's trunk report, clock report, scan flush, four-state reset, SLVT share and floorplan check passing on the same design. `signoff/pending` holds no row.

Open and known limits:

- The trunk branches route on M4 and M5, not M6 and M7 as planned, because the router's clock layer range applies to every clock net.
- The ECO stage's repair is off. It repairs the one hold endpoint that the flow's extraction reads at -2.6 ps (FF) only with a full detailed route, and on run G's database that route passes routing, DRC and LVS at sign-off but leaves setup at -1.2 ps (`runs/slew_closure.rst`). The database without repair signs off.
- The design is 2.6 times the first estimate of about 50,000 cells in the flow and 1.8 times with Yosys and ABC alone (`runs/first_synthesis.rst`). Nothing was padded or cut, and the specification gives the corrected planned size with its reason.
- In a four-state netlist simulation without initial flop values, the fetch gate's enable goes unknown and holds the gate open; the idle power measurement starts every flop at 0 for that reason (`runs/idle_power.rst`).

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, beside the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement, under `build/pulse_sequencer` |
| `make grt`, `make route`, `make eco`, `make final` | clock trunk and trees, global routing, detailed routing, the ECO stage (reports the misses on the extracted design; its repair is off in `flow/eco.mk`), fill and GDS |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty at both corners, and SDC for both modes, in `build/handoff` |
| `make signoff` | everything above, the trunk report on extracted parasitics, `signoff run` (its figures compared with `runs/signoff.csv`), the scan flush, the four-state reset simulation, the SLVT share and the floorplan check on the final design |
| `make record` | `signoff run --record` on what `make signoff` built, to renew `runs/signoff.csv` after a change that moves the figures |
| `make release` | `signoff run --release` on what `make signoff` built: nothing may be open |

The flow runs on 11 threads (`NUM_CORES`). Placement and the tree gave the same figures on 8 and 14 threads; detailed routing is only known to repeat at one thread count. At 11 threads run G repeated run E's placement and tree and run F's routing from a clean checkout. `build/` should be a link to a folder outside the checkout. Every stage reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power grid and the frozen outline
- `doc/interface.rst`: ports, ring protocol, registers and the outcome of meeting requests
- `doc/design_review.rst`: findings of both reviews with their fixes and covering runs
- `doc/verification.rst`: the testbench runs, coverage and mutants
- `doc/clock_trunk.rst`: the clock trunk, one page
- `doc/integration.rst`: placing and timing the block in the chip, and the hand-off views
- `doc/flow.rst`: running the flow, its settings by stage and how the trunk is built
- `runs/`: the runs table and a record of each run that decided something
