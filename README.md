# Pulse sequencer slice

`pulse_sequencer` is one 32-qubit slice of a cryo-CMOS qubit controller, in ASAP7 at 900 MHz. Instructions arrive on a 64-bit AXI4-Stream on the west edge, wait in eight two-clock stream buffers, and are released by a deadline arbiter to two envelope engines, each with its own envelope library. The engines rotate each envelope by the qubit's carrier phase, and a combiner sums them onto two drive lines on the east edge. Measurement results enter on the east edge and steer branch instructions. A byte-wide register ring on the south edge configures the slice. The core clock reaches the fetch region, four frame banks and each engine through regional clock gates.

![Routed layout](runs/img/routed.png)

The picture is the routed design of run D in `runs/route_closure.rst` (commit 2882279, before its ECO), 271.1 x 135.5 um: stream buffers in two rows of four at the west end, the envelope libraries at the east end, drive and measurement pins on the east edge, the M7 supply straps running north to south. The design is not signed off.

## Targets and results

Run D (`runs/route_closure.rst`) is the latest routed design: floorplan and placement at 2cb74df, the tree and routing at 2882279. Its ECO stage was killed by the kernel for lack of memory 13 minutes into its detailed route, while two sign-off runs and the hand-off views shared the machine, so the sign-off run below is on run D's routed database before the ECO, finished outside `make` with ORFS's own finishing step (`build/signoff/pre_eco`). That run is not a sign-off of the current commit.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +3.1 ps (func, SS), worst hold +5.9 ps (FF) | run D before the ECO | 2882279 |
| Release latency | at most 13 cycles | 12 | bench `latency` | 1343ec5 |
| Branch latency | at most 20 cycles | 15 | bench `latency` | 1343ec5 |
| Engine use in the workload | at least 98% | 100% | bench `workload` | 1343ec5 |
| Line and branch coverage | at least 90% | 100% of 875 lines, 99.7% of 319 branches | `signoff run --only coverage` | 1343ec5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run --only mutants` | 1343ec5 |
| Cells | about 50,000 | 130,494 after synthesis in the flow (89,689 with Yosys and ABC alone, RVT) | `first_synthesis`, run D | 3aa59a5, 2882279 |
| Utilization | 53% | 53.08% of the frozen core after synthesis, 52.35% placed | `frozen_rtl_flow` run C, equal in run D | cfbe74e |
| Insertion delay at SS and FF | at most 350 ps | 313.1 and 208.5 ps, extracted routed design | run D before the ECO | 2882279 |
| Skew over core flops and macro clock pins | at most 80 ps | 55.1 ps (SS), 38.8 ps (FF), extracted routed design | run D before the ECO | 2882279 |
| Core flops behind a regional gate | at least 70% | 84.0% (9,738 of 11,599), routed netlist | run D before the ECO | 2882279 |
| Gate enables at their own clock arrival | closed | worst +599.7 ps (SS), +801.1 ps (FF), extracted routed design | run D before the ECO | 2882279 |
| SLVT share | at most 35% of cells | 18.14% of the routed cells | run D before the ECO | 2882279 |
| Static IR drop | 2.5% | 1.62% (11.35 mV), on the chip's feed points at 45.9 mW (TT, bench workload) | run D before the ECO | 2882279 |
| Scan chains | ten, flushed | FAIL on chains 1, 2 and 4 of the routed netlist (joined scan-out nets, see Status); all 10 chains, 12,651 flops, flush on a copy with the nets renamed | run D before the ECO | 2882279 |
| Control outputs after reset | known | PASS, four-state simulation of the routed netlist | run D before the ECO | 2882279 |
| Sign-off | SIGNOFF PASS | not signed off; see Status | | |

Figures that involve the SRAM macros rest on their typical-only timing views, derated by 10%, and are estimates. So are power and IR drop, whose macro share is the specification's stated power.

## Status

Closed: specification, interface and review table; the RTL at `ENGINES` = 2, frozen at commit eb156b2 with the outline of 271.08 x 135.54 um; the testbench (11 runs, all passing), coverage and mutants in CI; constraints by mode passing `signoff run --early`; the floorplan check; the clock trunk through global routing with every target met; detailed routing with no router marker; and, in sign-off on run D's routed design, setup and hold in both modes at every corner, DRC, LVS, grid, crossings, power and IR drop; the routing check found one marker (below).

Open, each with its row in `signoff/pending`:

- Run D's netlist joins three scan-out ports to the nets of their chains' last flops (`port_buffers.tcl` moved the ports, and the netlist writer named the old nets after them). Structure, equivalence, the comparison with the RTL, the gate-level bench and the scan flush fail on it. The fix (0d12fea) keeps the port on its net. With the nets renamed in a copy of the database, structure, equivalence, the comparison with the RTL, the gate-level bench and the scan flush pass (`build/signoff/d_swapped`). The flow has not been run again since.
- 12 pins over the 320 ps slew limit at SS, worst 338.9 ps, on run D before the ECO. The ECO stage repairs slew and then routes the whole design again. Its first run on run D was killed (see above) and has to be run again, alone on the machine.
- Clock slew at TT: 62.3 ps against 60 ps on 2 of 12,662 clock pins (`lnk_clk` tree, `u_pointer_sync.u_read_pointers.first_stage[113]`), run D before the ECO. The far-sink move of `post_cts.tcl` removed run C's 96 ps; these two pins lie within its 40 um.
- One Corner_Spacing marker on M2 that the router did not report (`_009411_` and `net26921` at 60.003, 18.837 um), run D before the ECO. The ECO stage routes the design again.
- `runs/signoff.csv` has no row yet.

The design is 2.6 times its planned cell count in the flow and 1.8 times with Yosys and ABC alone (`runs/first_synthesis.rst`); nothing was padded or cut. CI takes longer than its 20-minute aim, mainly synthesis and placement of 130,000 cells and the mutants check.

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench`, coverage, mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement, under `build/pulse_sequencer` |
| `make grt`, `make route`, `make eco`, `make final` | clock trunk and trees, global routing, detailed routing, the timing ECO on the routed design, fill and GDS |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty at both corners, and SDC for both modes, in `build/handoff` |
| `make signoff` | everything above, the trunk report on extracted parasitics, `signoff run`, the scan flush, the four-state reset simulation, the SLVT share and the floorplan check on the final design |

The flow runs on 11 threads (`NUM_CORES`). Placement and the tree gave the same figures on 8 and 14 threads; detailed routing is only known to repeat at one thread count. `build/` should be a link to a folder outside the checkout. Every stage reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power grid and the frozen outline
- `doc/interface.rst`: ports, ring protocol, registers and the outcome of meeting requests
- `doc/design_review.rst`: findings of both reviews with their fixes and covering runs
- `doc/verification.rst`: the testbench runs, coverage and mutants
- `doc/clock_trunk.rst`: the clock trunk
- `doc/integration.rst`: the hand-off views
- `runs/`: the runs table and a record of each run that decided something
