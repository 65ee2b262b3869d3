# Pulse sequencer slice

`pulse_sequencer` is one 32-qubit slice of a cryo-CMOS qubit controller, in ASAP7 at 900 MHz. Instructions arrive on a 64-bit AXI4-Stream on the west edge, wait in eight two-clock stream buffers, and are released by a deadline arbiter to two envelope engines, each with its own envelope library. The engines rotate each envelope by the qubit's carrier phase, and a combiner sums them onto two drive lines on the east edge. Measurement results enter on the east edge and steer branch instructions. A byte-wide register ring on the south edge configures the slice. The core clock reaches the fetch region, four frame banks, each engine and the configuration registers through regional clock gates, and each stream buffer's write clock has a gate of its own.

![Routed layout](runs/img/routed.png)

The picture is the routed design of run U, the build of release 1.2 (`runs/release_1_2.rst`), 271.1 x 135.5 um, from the flow's final report image: stream buffers in two rows of four at the west end, the envelope libraries at the east end, drive and measurement pins on the east edge, the M7 supply straps running north to south.

## Releases

Release 1.2 is commit 6b002e9. It makes the block ready for metal-only fixes in the chip: 68 islands of spare cells (1,088 cells, 136 of them plain flops on the clock of their region), a revision field in the low byte of `RING_ID` read from eight tie-cell pairs, each bit's wire reaching both ties so that a metal fix flips the bit by moving one via of V1, and more hold repair in the flow (10 ps more on input ports and macro data pins, and a global-route margin of 17 ps), so that hold at FF stays above +6.0 ps on the extracted design. A repair stage after detailed routing routes again each net that two runs of the router's checker both mark. Nothing changes at the ports or in the registers, `RING_ID` still reads 0x50530001, and the testbench is the one that signed off release 1.0. The fast timing model gives each output's earliest clock-to-output time, so that the chip's hold check does not read it late (see below). Run AA signed it off with one `make signoff` from a clean clone of 6b002e9 with an empty `build/` on 11 threads: SIGNOFF PASS, 30 checks, every own script passing, the six committed views equal to the rebuilt ones, and `make release` passing (`runs/release_1_2.rst`, section Run AA). Its routed design is run U's and run V's (`6_final.def` and `6_final.v` equal byte for byte; the `.odb` differs in the order of two pairs of records). The commits after 6b002e9 change no stage input: only documents, records, `scripts/compare_views.tcl`, the ECO trial's views, a test case, the CI target and, in 98f1e82, the place stage's recipe, whose checks now have stamps of their own so that `make -j4 place` runs them side by side (the same commands on the same database; global placement's database is unchanged in runs AF and AG).

The first commit named release 1.2, 95905ab (run V, SIGNOFF PASS from a clean clone), has the same routed design and views but for `pulse_sequencer_fast.lib`, whose clock-to-output tables held the latest arrival: the block's earliest arrival at FF lies up to 12.6 ps below them (`drive_1_q[10]`), so a chip reading hold from that view would miss as much. 6b002e9 supersedes it. An earlier build of release 1.2 at 46c8e42 (run M) also signed off; it routes each revision bit to one tie only, so a flip there changes M1 to M3 (run P).

The metal-only ECO stage was tried on release 1.2's routed databases (`make eco-trial`, `runs/eco_trial.rst`): run P on 46c8e42's raised the revision field to 2 and added a status flag built from 10 spare cells of one island, kept the wiring of every untouched net, and its own `signoff run` (signoff/eco_trial.toml: the locked limits, the patched RTL and bench, and a `[frozen]` comparison with the released database) gave SIGNOFF PASS, 31 checks. Run W repeated the trial on 95905ab's database and failed `routing` and `drc` at one corner-spacing marker between a new wire and a held net, which the ECO's own check had left out as a marker on the router checker's tile edges. From 5acd029 the checks judge every marker that two checker runs, the second with its tiles moved by 1.14 um, both find; with that alone the routing rounds did not converge (run X), and from 031b9c1 a round routes again only the changed nets in markers and holds the others with their last wiring. Run Y, the trial of record on 95905ab's database, routed in 7 rounds, the two revision flips changed V1 alone, 135,613 untouched nets kept their wiring, 23 nets were rerouted (4 of them held nets released as blockers), the bench case passed on the ECO's netlist, and its sign-off gave SIGNOFF PASS, 31 checks (setup +23.7 ps, hold +7.3 ps; `runs/eco_trial.rst`, section Run Y). The trial is not released.

Release 1.1 is commit 0583f90. It gates each stream buffer's write clock and the configuration registers, so that idle power with every gate closed falls from 21.06 to 6.30 mW at TT. Run J signed it off with one `make signoff` from a clean clone and `make release` (`runs/release_1_1.rst`).

Release 1.0 is commit 0e893dd. Run G built and signed it off, and run H repeated that from a clean clone (`runs/release_run.rst`).

The repository carries no tags, so releases are named by their commits. To build release 1.0, 1.1 or 1.2, check out 0e893dd, 0583f90 or 6b002e9 in a clone of this repository, link `build/` to an empty folder outside the checkout and run `make signoff`. At later commits `make signoff` builds the flow of that commit, which is not a release.

## Targets and results

Every figure in the Release 1.2 column comes from run AA, the release run of 6b002e9 from a clean clone (`build/signoff/full`, `build/own_checks`), and equals run V's at 95905ab; run U in the working checkout gave the same recorded figures (setup 0.023728 ns, hold 0.007243 ns, 720,362 um of wire, 30.609 mW), which `runs/signoff.csv` holds, and run Z at d1a4f10 gave them again on the same database. Release 1.1's figures come from run J.

| Target | Bound | Release 1.2 (runs AA and V) | Release 1.1 (run J) |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +23.7 ps (func, SS), shift mode +853.7 ps | +18.2 ps, +850.3 ps |
| Hold at FF, both modes | at least +6.0 ps | +7.2 ps, register path `u_config.library_write_data[20]` to `u_config.qubit_enable[8]/SI`; the 15 worst hold paths of the report are register paths | +0.9 ps, `scan_in[7]` to the head of chain 7 |
| Release latency | at most 13 cycles | 12 (bench `latency`) | 12 |
| Branch latency | at most 20 cycles | 15 (bench `latency`) | 15 |
| Engine use in the workload | at least 98% | 100% | 100% |
| Line and branch coverage | at least 90% | 100% of lines, 99.7% of branches | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | same |
| Cells | planned 130,504 in the flow (89,689 with Yosys and ABC at RVT), corrected from the first estimate of about 50,000; at most 150,000 in the size check | 130,774 cells and 10 macros after synthesis (16 of them revision cells), 136,549 placed cells after routing with the 1,088 spare cells | 129,481 and 132,584 |
| Utilization | 53% | 53.13% of the frozen core after synthesis with scan flops and macros, 52.73% placed | 52.75% |
| Spare cells | about 1,000 in about 60 islands, no row more than about 20 um from one | 1,088 cells in 68 islands, 136 spare flops (120 on `core_clk`, 14 on `lnk_clk`, 2 on `ring_clk`), every row within 15.9 um of an island (33.8 um in the stream buffers' pin channels) | none |
| Revision field | eight revision cells, value 1 | 8 abutting pairs, fixed, field 0x01 on the placed and routed designs and after reset in four-state simulation; each bit's wire reaches both ties on M2 and one through V1 | folded constant |
| Insertion delay at SS and FF | at most 350 ps | 297.7 and 209.7 ps, extracted routed design | 308.2 and 217.7 ps |
| Skew over core flops and macro clock pins | at most 80 ps | 38.5 ps (SS), 41.4 ps (FF), 120 spare flops included | 52.3 and 52.6 ps |
| Core flops behind a regional gate | at least 70% | 87.1% (10,207 of 11,720, 116 of the 120 core spare flops), routed netlist | 87.0% |
| Gate enables at their own clock arrival | closed | core gates worst +100.8 ps (SS), +512.0 ps (FF); write gates +339.3 ps (SS), +652.8 ps (FF) | +232.6, +590.1, +298.9, +646.0 ps |
| `lnk_clk` insertion and skew | reported | 175.8 and 26.5 ps (SS), 111.8 and 18.4 ps (FF); port skew 22.6 ps, limit 80 ps | 177.6 and 29.0 ps (SS) |
| SLVT share | at most 35% of cells | 16.55% of 136,549 routed cells | 18.42% |
| Idle power, every gate closed, TT | at most 8.0 mW | 6.244 mW | 6.301 mW |
| Workload power, TT | at most release 1.0's 80.82 mW | 68.172 mW | 67.905 mW |
| Standby power, every qubit enabled, TT | reported | 11.478 mW | 11.515 mW |
| Static IR drop | 2.5% | 0.89% (6.25 mV), on the chip's feed points at 30.61 mW (TT, bench workload) | 0.89% at 30.61 mW |
| Slew | 320 ps | no pin over, worst 285.2 ps at SS | 277.2 ps |
| Clock slew at TT | 60 ps | 26.4 ps, no clock pin over | 47.7 ps |
| Scan chains | ten, flushed | PASS: all 10 chains, 12,660 flops, on the routed netlist; 136 spare flops listed as not scanned | 12,660 flops |
| Control outputs, gate enables and revision field after reset | known | PASS, four-state simulation of the routed netlist, 16 gate enables and the field 0x01 known after resolving 12 flops | enables only |
| Review cases P1 to P3, Q1 and Q3 | pass, and fail on the faulty copies | PASS, each faulty copy fails its case; the floorplan check refuses the three faulty placed copies | P1 to P3 |
| Hand-off views | built and equal to `views/` | GDS, LEF, netlists, SPEF and Liberty at SS and FF (the FF model with the earliest clock-to-output times), SDC for both modes, and the spare cell list; the six committed views equal the rebuilt ones | five views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in runs AA (6b002e9) and V (95905ab) from clean clones, and `make release` passing in both | SIGNOFF PASS, 29 checks |

The power figures come from `scripts/idle_power`, the others from `signoff` and the project's own checks. Figures that involve the SRAM macros rest on their typical-only timing views, derated by 10%, and are estimates. So are power and IR drop, whose macro share is the macro library's typical figure or the specification's stated power. The DRC deck ran on 79 of the die's 392 windows, which `signoff` draws. In a clone the lock check has no locked limits beside it to compare, and `signoff lock` in the working checkout passed.

## Status

Closed: release 1.2 at 6b002e9 with SIGNOFF PASS (30 checks) from a clean clone with an empty `build/` (run AA, as run V at 95905ab) and `make release` passing, every own script passing and the locked testbench of release 1.0 passing unchanged at RTL and on both netlists; hold at FF +7.2 ps in both modes against the 6.0 ps target, setup +23.7 ps against release 1.1's +18.2 ps; 68 spare islands and 8 revision pairs in the routed design as planned, each bit's wire reaching both ties so that a flip moves one via of V1, with the floorplan check's `revision wires` verdict passing and refusing two faulty routed copies (`make routed-faults`); the spare list in the hand-off; idle power with every gate closed at 6.244 mW against 8.0 mW and the workload at 68.172 mW against 80.82 mW; the review findings Q1 to Q5 with their covers, the floorplan check refusing its three faulty placed copies, the scan flush refusing a stray plain flop and the four-state check refusing a wrong revision field; the marker repair stage, which removed the one router marker that sign-off's `routing` check had judged on run S (net25215 against VDD on M4), and whose final check failed on the unrepaired database; CI (`.ci/run`) passing, at the stops in 953, 970 and 1,221 s and here in 1,004 s at 5129ffd (run AH; see the open items); the metal-only ECO trial on 95905ab's database (run Y): 7 routing rounds, 23 nets rerouted, 135,613 untouched nets equal to the base, the two revision flips changing V1 alone, the bench case passing on the ECO's netlist and SIGNOFF PASS, 31 checks, on `signoff/eco_trial.toml` (`runs/eco_trial.rst`), as run P had on 46c8e42's database; the flow of d1a4f10 rebuilding release 1.2's routed database byte for byte from marker repair on, with SIGNOFF PASS and every own script passing (run Z); the timing models compared with flat timing on every input and output (run AB), the fast model's clock-to-output tables set to the earliest times and the ECO trial signed off again with that view (run AC, SIGNOFF PASS, 31 checks).

Open and known limits:

- Marker rule: the first release-1.2 commit (95905ab) left out a router marker within 0.05 um of the checker's tile edges, a rule read from run U's markers, which hid a real marker in the ECO trial of run W. From 5acd029, and so in 6b002e9, the repair stage and the ECO's check run the checker twice, the second time with the tiles moved by 1.14 um, and judge each marker that both runs find; on release 1.2's databases both rules judge the same markers (run Z rebuilt the release's database unchanged), and the trial of run Y passed sign-off with the new rule. A marker found by one run alone on its own tile edges is still left out unread (`doc/flow.rst`, section Marker repair; `runs/eco_trial.rst`, section Two checker runs).
- ECO trial: a held net that blocks the ECO's routing is released and rerouted at or below M4, so one whose base wiring reaches higher changes those masks too. In run P one released net had wiring on M5 and M6, and the trial changed V4 to M6 besides M1 to M4; in runs W and Y `_007545_` lost its 16.7 um of M5, so V4 and M5 changed (`runs/eco_trial.rst`).
- The router's checker lists 566 markers on release 1.2's routed database with its tiles in place and 593 with them moved, none of them found by both runs, each within 0.1 um of its own run's tile edges (0.039 and 0.050 um at most), which sign-off's `routing` check leaves out and the repair stage does not route again (`doc/flow.rst`, section Marker repair). The tile lines come from the markers of run U and are a setting of `flow/scripts/router_tiles.tcl`, not read from the router. The kit's deck on clips around 33 of the 457 such markers of the earlier build found no rule that sign-off judges; the others were not compared with the deck, beyond sign-off's 79 windows (`runs/eco_trial.rst`, section Router markers in the release's own wiring).
- CI: within the 20-minute aim at the machine's usual speed, and over it when the machine runs slow. The stops reported 953, 970 and 1,221 s, the last at 718a470. Here a clean clone at 718a470 took 1,272 s (run AF), of which 377 s went to the placed design's checks one after another, the floorplan check twice. From 98f1e82 those checks run side by side, and clean clones took 1,004 s at run AF's speed (run AH, 5129ffd) and 1,210 s when the machine ran slower (run AG, 98f1e82: global placement used 1,053 s of CPU against 881 s in runs AF and AH and 635 s in run AA for the same work; `runs/release_1_2.rst`, section CI time). Synthesis and placement set the rest of the run time. One stop after release 1.2 reported 1,950 s, whose cause is not known. `make ci` prints the machine's cores and the run time of each half.
- Hold at FF is +7.2 ps, 1.2 ps above the target, on a register path of the scan chain (`u_config.library_write_data[20]` to `u_config.qubit_enable[8]/SI`). Runs Q and R, whose routes moved, read +5.9 ps on the flow's extraction with the earlier 15 ps global-route margin, so a new route can take a picosecond either way; the 17 ps margin costs 2,086 hold buffers against 342 (`runs/release_1_2.rst`, sections Hold margin and Revision wires).
- The failing case of review finding Q1 (revision cells lost before placement) was not reproduced in this flow version; the hook and the floorplan check stay.
- The trunk branches route on M4 and M5, not M6 and M7 as planned, because the router's clock layer range applies to every clock net. The configuration registers are placed in the middle of the block, not the south center, so their branch is 139 um long.
- The ECO stage's timing repair stays off (`runs/slew_closure.rst`).
- The design is 2.6 times the first estimate of about 50,000 cells in the flow and 1.8 times with Yosys and ABC alone (`runs/first_synthesis.rst`). Nothing was padded or cut.
- The plain four-state simulation leaves the fetch gate's enable unknown after reset, from fetch read-pointer flops whose reset logic reads their own output on both branches. The four-state check resolves them exactly before it judges (`doc/verification.rst`, section Four-state reset), and the idle power benches start every flop at 0.
- Two of the release 1.1 reviewer's expected effects were not reproduced: the ring reply moving by a `ring_clk` cycle (P1) and a replay after a short core reset with a registered reset term (P3). The faulty copies fail their benches by other effects (`doc/design_review.rst`).
- Three surviving mutants are argued unobservable in `doc/verification.rst`.
- Timing models (`doc/integration.rst`, section Timing model against flat timing; run AB): they carry none of the block's on-chip variation, and a check is not changed by the chip's derates, so a chip timing the block by its models must allow up to 19.4 ps on input hold at FF (`meas_result`; 17.8 on `meas_valid`, 12.9 on `scan_in`, 7.9 on the stream port) and up to 25.1 ps on input setup at SS. Beyond a 1.05 derate of the arcs, the slow model's latest clock-to-output times are up to 14.8 ps short on the drive outputs, whose output buffers stand beside their registers 12 to 20 um from the pins on `drive_0_i` and `drive_0_q` (a placement not changed in this release), and 51.6 ps on `scan_out[8]`, which a BUFx16f drives over 197 um. Hold read at SS from the slow model, whose tables are the latest times, is optimistic by up to 22.6 ps before derates. The integration notes give the figures by port group.

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` (with the repair benches as extra benches), the review and repair cases with the faulty copies and the early merge test (`tests/cases/early_merge.tcl`), beside the flow through placement, then the placed design's report, constraint check, floorplan check and `signoff run --early` side by side |
| `make review-cases` | the release 1.1 review benches at RTL, each also on its faulty copy, and the release 1.3 repair cases (`scripts/review_cases --before b196c60` also runs the repair cases on release 1.2's RTL, where each but the two guards must fail) |
| `make views` | copies the views and the spare list from `build/handoff` to `views/` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement and the placed checks, under `build/pulse_sequencer` (`make -j4 place` runs the checks side by side) |
| `make grt`, `make route`, `make repair`, `make eco`, `make final` | clock trunk and trees, global routing, detailed routing, the repair of the router's markers off its checker's tile edges (`doc/flow.rst`, Marker repair), the ECO stage (reports the misses on the extracted design; its repair is off in `flow/eco.mk`), fill and GDS |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty at both corners (the fast Liberty with the earliest clock-to-output times), SDC for both modes and the spare cell list, in `build/handoff` |
| `make signoff` | everything above, the trunk and clock reports on extracted parasitics, `signoff run` (its figures compared with `runs/signoff.csv`), the scan flush, the four-state reset simulation, the SLVT share, the review cases with their faulty copies, the idle power with its limits and the floorplan check on the final design, `make floorplan-faults` and `make routed-faults` |
| `make floorplan-faults` | the floorplan check on three faulty copies of the placed database (spare flop renamed, revision pair split, revision pairs removed), each of which it must refuse |
| `make routed-faults` | the floorplan check on two faulty copies of the final database (a revision bit's via onto both ties, a revision bit without the kept place of its other via), each of which it must refuse |
| `make eco-trial` | the metal-only ECO trial on the routed database (`runs/eco_trial.rst`); not part of `make signoff` |
| `make record` | `signoff run --record` on what `make signoff` built, to renew `runs/signoff.csv` after a change that moves the figures |
| `make release` | `signoff run --release` on what `make signoff` built: nothing may be open |

The flow runs on 11 threads (`NUM_CORES`). Placement and the tree gave the same figures on 8 and 14 threads; detailed routing is only known to repeat at one thread count. At 11 threads run G repeated run E's placement and tree and run F's routing from a clean checkout, and run H repeated run G byte for byte, as run J repeated run I. `build/` should be a link to a folder outside the checkout. Every stage reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power grid and the frozen outline
- `doc/interface.rst`: ports, ring protocol, registers and the outcome of meeting requests
- `doc/design_review.rst`: findings of the reviews of the plan, release 1.1 and release 1.2, with their fixes and covering tests and runs
- `doc/verification.rst`: the testbench runs, coverage and mutants
- `doc/clock_trunk.rst`: the clock trunks of `core_clk` and `lnk_clk`, one page
- `doc/integration.rst`: placing and timing the block in the chip, and the hand-off views
- `doc/flow.rst`: running the flow, its settings by stage and how the trunk is built
- `runs/`: the runs table and a record of each run that decided something
