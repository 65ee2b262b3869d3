# Pulse sequencer slice

`pulse_sequencer` is one 32-qubit slice of a cryo-CMOS qubit controller, in ASAP7 at 900 MHz. Instructions arrive on a 64-bit AXI4-Stream on the west edge, wait in eight two-clock stream buffers, and are released by a deadline arbiter to two envelope engines, each with its own envelope library. The engines rotate each envelope by the qubit's carrier phase, and a combiner sums them onto two drive lines on the east edge. Measurement results enter on the east edge and steer branch instructions. A byte-wide register ring on the south edge configures the slice. The core clock reaches the fetch region, four frame banks and each engine through regional clock gates.

![Routed layout](runs/img/routed.png)

The picture is the routed design of run E in `runs/eco_closure.rst` (tree to GDS at c3ffd66, finished at 96b9af0), 271.1 x 135.5 um: stream buffers in two rows of four at the west end, the envelope libraries at the east end, drive and measurement pins on the east edge, the M7 supply straps running north to south. The design is not signed off.

## Targets and results

Run E (`runs/eco_closure.rst`) is the latest routed design: floorplan and placement at 2cb74df (as run D), the tree and routing at c3ffd66 on 11 threads. Its GDS and database come from `make final` at 96b9af0, whose ECO stage reports the misses on the extracted design and passes the routed database through without repair (`flow/eco.mk`). The sign-off figures below are from the whole `signoff run --record` on that GDS and database (`build/signoff/full`), made at 4a76a1c, and its figures are in `runs/signoff.csv`, which that command writes. It ended in SIGNOFF OPEN: 27 checks pass and slew, on its pending row, is the one open item. The same run at 96b9af0 gave the same figures and failed only on a stale routing row of its pending list.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +4.1 ps (func, SS), worst hold +6.2 ps (FF); shift mode +853.1 ps setup | run E | 96b9af0 |
| Release latency | at most 13 cycles | 12 | bench `latency` | 1343ec5 |
| Branch latency | at most 20 cycles | 15 | bench `latency` | 1343ec5 |
| Engine use in the workload | at least 98% | 100% | bench `workload` | 1343ec5 |
| Line and branch coverage | at least 90% | 100% of 875 lines, 99.7% of 319 branches | `signoff run --only coverage` | 1343ec5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run --only mutants` | 1343ec5 |
| Cells | planned 130,504 in the flow (89,689 with Yosys and ABC at RVT), corrected from the first estimate of about 50,000; at most 150,000 in the size check | 130,504 after synthesis in the flow | `first_synthesis`, run E | 3aa59a5, 96b9af0 |
| Utilization | 53% | 53.08% of the frozen core after synthesis, 52.35% placed | `frozen_rtl_flow` run C, equal in runs D and E | cfbe74e |
| Insertion delay at SS and FF | at most 350 ps | 301.1 and 208.5 ps, extracted routed design | run E | 96b9af0 |
| Skew over core flops and macro clock pins | at most 80 ps | 42.5 ps (SS), 38.4 ps (FF), extracted routed design | run E | 96b9af0 |
| Core flops behind a regional gate | at least 70% | 84.0% (9,738 of 11,599), routed netlist | run E | 96b9af0 |
| Gate enables at their own clock arrival | closed | worst +598.2 ps (SS), +800.3 ps (FF), extracted routed design | run E | 96b9af0 |
| SLVT share | at most 35% of cells | 18.14% of 133,112 routed cells | run E | 96b9af0 |
| Static IR drop | 2.5% | 1.62% (11.4 mV on VSS, 1.59% on VDD), on the chip's feed points at 45.03 mW (TT, bench workload) | run E | 96b9af0 |
| Slew | 320 ps | 12 pins over at SS, worst 334.3 ps (5 pins at TT and FF) | run E | 96b9af0 |
| Clock slew at TT | 60 ps | 54.1 ps, no clock pin over | run E | 96b9af0 |
| Scan chains | ten, flushed | PASS: all 10 chains, 12,651 flops, on the routed netlist | run E | 96b9af0 |
| Control outputs after reset | known | PASS, four-state simulation of the routed netlist | run E | 96b9af0 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, slew open; not signed off | run E | 4a76a1c |

Figures that involve the SRAM macros rest on their typical-only timing views, derated by 10%, and are estimates. So are power and IR drop, whose macro share is the specification's stated power. The DRC deck ran on 79 of the die's 392 windows, which `signoff` draws.

## Status

Closed: specification, interface and review table; the RTL at `ENGINES` = 2, frozen at commit eb156b2 with the outline of 271.08 x 135.54 um; the testbench (11 runs, all passing), coverage and mutants in CI; constraints by mode passing `signoff run --early`; the floorplan check; the clock trunk with every target met on the extracted routed design; and, in sign-off on run E, setup and hold in both modes at every corner, DRC (no error in the judged rules), LVS, routing (no marker), clock slew and port skew, structure, equivalence, the comparison with the RTL, the gate-level bench, crossings, grid, power and IR drop; the project's scan flush, four-state reset, SLVT share and trunk report pass on the same design.

Open, each with its row in `signoff/pending`:

- Slew: 12 pins over the 320 ps limit at SS, worst 334.3 ps at `_200334_/B`, and 5 pins at TT and FF (run E). The ECO stage repaired them in its first run on run E (20 buffers on 13 nets) but lost the router's patches (below); its repair is off until its route is judged again.

The ECO stage repaired run E's slew and hold misses and routed the whole design again with no router marker, but it wrote its database after extracting the new wires, and extraction drops the router's patches. Its sign-off run failed DRC (30,420 deck errors) and routing (42,572 markers) on that database. `eco.tcl` now writes before extracting; repair stays off until its route is judged again (`runs/eco_closure.rst`).

The design is 2.6 times the first estimate of about 50,000 cells in the flow and 1.8 times with Yosys and ABC alone (`runs/first_synthesis.rst`); nothing was padded or cut, and the specification gives the corrected planned size with its reason. CI takes longer than its 20-minute aim, mainly synthesis and placement of 130,000 cells and the mutants check. The trunk branches route on M4 and M5, not M6 and M7 as planned, because the router's clock layer range applies to every clock net.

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

The flow runs on 11 threads (`NUM_CORES`). Placement and the tree gave the same figures on 8 and 14 threads; detailed routing is only known to repeat at one thread count. `build/` should be a link to a folder outside the checkout. Every stage reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power grid and the frozen outline
- `doc/interface.rst`: ports, ring protocol, registers and the outcome of meeting requests
- `doc/design_review.rst`: findings of both reviews with their fixes and covering runs
- `doc/verification.rst`: the testbench runs, coverage and mutants
- `doc/clock_trunk.rst`: the clock trunk, one page
- `doc/integration.rst`: placing and timing the block in the chip, and the hand-off views
- `doc/flow.rst`: running the flow, its settings by stage and how the trunk is built
- `runs/`: the runs table and a record of each run that decided something
