# Pulse sequencer slice

`pulse_sequencer` is one 32-qubit slice of a cryo-CMOS qubit controller, in ASAP7 at 900 MHz. Instructions arrive on a 64-bit AXI4-Stream on the west edge, wait in eight two-clock stream buffers, and are released by a deadline arbiter to two envelope engines, each with its own envelope library. The engines rotate each envelope by the qubit's carrier phase, and a combiner sums them onto two drive lines on the east edge. Measurement results enter on the east edge and steer branch instructions. A byte-wide register ring on the south edge configures the slice. The core clock reaches the fetch region, four frame banks, each engine and the configuration registers through regional clock gates, and each stream buffer's write clock has a gate of its own.

![Routed layout](runs/img/routed.png)

The picture is the routed design of run AO, the build of release 1.4 (`runs/release_1_4.rst`), 271.1 x 135.5 um, from the flow's final report image: stream buffers in two rows of four at the west end, the envelope libraries at the east end, drive and measurement pins on the east edge, the M7 supply straps running north to south.

## Releases

Release 1.4 is commit a7e8ed3. It repairs two faults that tests at the ports of release 1.3 found (`doc/design_review.rst`, section Release 1.3 port tests), in which an access right after a reset was never answered and the ring stopped. The core no longer waits 40 cycles after its reset. The ring node passes a note of the core reset, one `ring_clk` edge behind its core-in-reset flag, back to the core through a synchronizer, and the core takes a request only after it has seen the request low while the note is set. A request raised before the node saw the reset is answered with status 1 and not performed, and every request raised after the flag has fallen is performed, at any ratio of the two clocks. After a ring reset the node ignores only a frame whose `ring_in_frame` is high in the last cycle of the reset, so a request from the first cycle after the reset is taken. `RING_ID` still reads 0x50530001, and the locked testbench of release 1.0 passes unchanged. The cases of `tests/cases/reset_access_bench.sv` fail on release 1.3's RTL and pass on this one, but for two guards (run AP, `doc/verification.rst`, section Repair cases).

The block was laid out again from synthesis with the flow of release 1.3, unchanged (run AO, `runs/release_1_4.rst`): `make handoff` in a clean clone of 10a3b72 with an empty `build/` on 11 threads in 1 h 36 min, then `make views` and `make record` (SIGNOFF PASS, 29 checks), and `make signoff` in the same clone at a7e8ed3, which changes no stage input: SIGNOFF PASS, 30 checks, every own script passing, and `make release` after it, passing. Synthesis gives 134,818 cells against 135,342. Setup is +8.3 ps at SS and hold +9.5 ps at FF.

Release 1.3 is commit b00f3c5. It repairs seven faults that tests at the ports of release 1.2 and a reading of its crossings found (`doc/design_review.rst`, section Release 1.2 port tests). A branch head in the arbiter pipeline is no longer dropped by a newer result, and a flush of such a head no longer stops the releases, since the release wins. The end of the pulse in progress, and each release time taken from it, now move with a `TIME` write. A flush that arrives while the fetch region's gate is closed now takes the same result count and the same words as with the gate open. A result count far past the awaited count now reads as reached, because an awaited count 24,576 or more behind is raised by 8,192. After a ring reset inside a frame the ring node ignores that frame. The core-in-reset flag now passes a two-stage synchronizer before the ring node reads it, and the core waits 40 cycles after its reset before it takes a request, so that a request raised before the node sees the reset is answered with status 1 and not performed. The specification and the interface state the outcomes that they had left open. `RING_ID` still reads 0x50530001, and the locked testbench of release 1.0 passes unchanged. The repair cases in `tests/cases` fail on release 1.2's RTL and pass on this one (`doc/verification.rst`, section Repair cases), and the crossing check's reset entry now names the synchronizers it covers, so that it fails on release 1.2's netlist.

The block was laid out again from synthesis with release 1.2's flow (run AI, `runs/release_1_3.rst`): `make handoff` from a clean clone of 11f1d5e with an empty `build/` on 11 threads in 1 h 50 min, then `make views` and `make record` (SIGNOFF PASS, 29 checks), and `make signoff` and `make release` in the same clone at b00f3c5, which changes no stage input. Synthesis gives 135,342 cells against 130,774: the repairs add logic for each qubit that moves its release time with a `TIME` write and remove the 1,024 flops that held absolute pulse ends. Setup is +5.5 ps at SS and hold +6.2 ps at FF, both smaller than release 1.2's +23.7 and +7.2 ps.

The metal-only ECO trial (`make eco-trial`, `runs/eco_trial.rst`) was built on release 1.2's routed databases and is not part of release 1.3. Its scripts and patches stay in the tree, outside `make signoff` and CI, and run as recorded at 6b002e9 with release 1.2's build; they were not run on release 1.3's database.

Release 1.2 is commit 6b002e9. It makes the block ready for metal-only fixes in the chip: 68 islands of spare cells (1,088 cells, 136 of them plain flops on the clock of their region), a revision field in the low byte of `RING_ID` read from eight tie-cell pairs, each bit's wire reaching both ties so that a metal fix flips the bit by moving one via of V1, and more hold repair in the flow (10 ps more on input ports and macro data pins, and a global-route margin of 17 ps), so that hold at FF stays above +6.0 ps on the extracted design. A repair stage after detailed routing routes again each net that two runs of the router's checker both mark. Nothing changes at the ports or in the registers, `RING_ID` still reads 0x50530001, and the testbench is the one that signed off release 1.0. The fast timing model gives each output's earliest clock-to-output time, so that the chip's hold check does not read it late (see below). Run AA signed it off with one `make signoff` from a clean clone of 6b002e9 with an empty `build/` on 11 threads: SIGNOFF PASS, 30 checks, every own script passing, the six committed views equal to the rebuilt ones, and `make release` passing (`runs/release_1_2.rst`, section Run AA). Its routed design is run U's and run V's (`6_final.def` and `6_final.v` equal byte for byte; the `.odb` differs in the order of two pairs of records). The commits from 6b002e9 to b196c60 change no stage input: only documents, records, `scripts/compare_views.tcl`, the ECO trial's views, a test case, the CI target and, in 98f1e82, the place stage's recipe, whose checks now have stamps of their own so that `make -j4 place` runs them side by side (the same commands on the same database; global placement's database is unchanged in runs AF and AG).

The first commit named release 1.2, 95905ab (run V, SIGNOFF PASS from a clean clone), has the same routed design and views but for `pulse_sequencer_fast.lib`, whose clock-to-output tables held the latest arrival: the block's earliest arrival at FF lies up to 12.6 ps below them (`drive_1_q[10]`), so a chip reading hold from that view would miss as much. 6b002e9 supersedes it. An earlier build of release 1.2 at 46c8e42 (run M) also signed off; it routes each revision bit to one tie only, so a flip there changes M1 to M3 (run P).

The metal-only ECO stage was tried on release 1.2's routed databases (`make eco-trial`, `runs/eco_trial.rst`): run P on 46c8e42's raised the revision field to 2 and added a status flag built from 10 spare cells of one island, kept the wiring of every untouched net, and its own `signoff run` (signoff/eco_trial.toml: the locked limits, the patched RTL and bench, and a `[frozen]` comparison with the released database) gave SIGNOFF PASS, 31 checks. Run W repeated the trial on 95905ab's database and failed `routing` and `drc` at one corner-spacing marker between a new wire and a held net, which the ECO's own check had left out as a marker on the router checker's tile edges. From 5acd029 the checks judge every marker that two checker runs, the second with its tiles moved by 1.14 um, both find; with that alone the routing rounds did not converge (run X), and from 031b9c1 a round routes again only the changed nets in markers and holds the others with their last wiring. Run Y, the trial of record on 95905ab's database, routed in 7 rounds, the two revision flips changed V1 alone, 135,613 untouched nets kept their wiring, 23 nets were rerouted (4 of them held nets released as blockers), the bench case passed on the ECO's netlist, and its sign-off gave SIGNOFF PASS, 31 checks (setup +23.7 ps, hold +7.3 ps; `runs/eco_trial.rst`, section Run Y). The trial is not released.

Release 1.1 is commit 0583f90. It gates each stream buffer's write clock and the configuration registers, so that idle power with every gate closed falls from 21.06 to 6.30 mW at TT. Run J signed it off with one `make signoff` from a clean clone and `make release` (`runs/release_1_1.rst`).

Release 1.0 is commit 0e893dd. Run G built and signed it off, and run H repeated that from a clean clone (`runs/release_run.rst`).

The repository carries no tags, so releases are named by their commits. To build release 1.0, 1.1, 1.2, 1.3 or 1.4, check out 0e893dd, 0583f90, 6b002e9, b00f3c5 or a7e8ed3 in a clone of this repository, link `build/` to an empty folder outside the checkout and run `make signoff`. At later commits `make signoff` builds the flow of that commit, which is not a release.

## Targets and results

Every figure in the Release 1.4 column comes from run AO, the build of 10a3b72 from a clean clone with the sign-off at a7e8ed3 (`build/signoff/full`, `build/own_checks`, `runs/signoff.csv`), and the repair cases from run AP. The Release 1.3 column comes from run AI (`runs/release_1_3.rst`).

| Target | Bound | Release 1.4 (run AO) | Release 1.3 (run AI) |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +8.3 ps (func, SS, `u_config.address[2]` to `u_frame_unit.engine_offset[0][2]`), shift mode +855.0 ps | sign-off, both modes, SS, TT and FF with extracted parasitics: worst setup +5.5 ps (func, SS, `u_arbiter.stage1_eligible[1]` to `u_arbiter.stage2_first_time[0][1]`), shift mode +858.7 ps |
| Hold at FF, both modes | at least +6.0 ps | +9.5 ps (9.546 ps), register path `g_engine[1].u_engine.product_q_high[13]` to `u_fetch.awaited[0][24]/SI` | +6.2 ps (6.158 ps), register path `g_engine[0].u_engine.cosine_magnitude[11]` to `u_frame_unit.phase[0]/SI` |
| Release latency | at most 13 cycles | 12 (bench `latency`) | 12 (bench `latency`) |
| Branch latency | at most 20 cycles | 15 (bench `latency`) | 15 (bench `latency`) |
| Engine use in the workload | at least 98% | 100% | 100% |
| Line and branch coverage | at least 90% | check passing with the repair benches (run AQ and run AO's sign-off); 99.6% of lines and 99.1% of branches by the top-level bench alone | 100% of lines, 99.7% of branches with the repair benches; 99.6% and 99.1% by the top-level bench alone |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 with the repair benches (survivors 22, 98 and 102); 29 and 16 by the top-level bench alone | 29 of 30, 18 of 20 with the repair benches; 29 and 16 by the top-level bench alone |
| Cells | planned 130,504 in the flow (89,689 with Yosys and ABC at RVT), corrected from the first estimate of about 50,000; at most 150,000 in the size check | 134,818 cells and 10 macros after synthesis (16 of them revision cells), 139,403 standard cells after routing with the 1,088 spare cells (taps, fill and decaps left out); 524 fewer than release 1.3 after synthesis | 135,342 cells and 10 macros after synthesis (16 of them revision cells), 140,050 standard cells after routing with the 1,088 spare cells (taps, fill and decaps left out); 4,568 more than release 1.2 after synthesis |
| Utilization | 53% | 53.21% of the frozen core after synthesis with scan flops and macros | 53.25% of the frozen core after synthesis with scan flops and macros, 53.00% placed |
| Spare cells | about 1,000 in about 60 islands, no row more than about 20 um from one | 1,088 cells in 68 islands, 136 spare flops (128 on `core_clk`, 6 on `lnk_clk`, 2 on `ring_clk`), every row within 15.9 um of an island (33.8 um in the stream buffers' pin channels) | 1,088 cells in 68 islands, 136 spare flops (128 on `core_clk`, 6 on `lnk_clk`, 2 on `ring_clk`), every row within 15.9 um of an island (33.8 um in the stream buffers' pin channels) |
| Revision field | eight revision cells, value 1 | 8 abutting pairs, fixed, field 0x01 on the placed and routed designs and after reset in four-state simulation of the routed netlist | 8 abutting pairs, fixed, field 0x01 on the placed design and after reset in four-state simulation of the routed netlist |
| Insertion delay at SS and FF | at most 350 ps | 311.5 and 216.9 ps, extracted routed design | 305.2 and 216.8 ps, extracted routed design |
| Skew over core flops and macro clock pins | at most 80 ps | 54.5 ps (SS), 44.4 ps (FF), 128 spare flops included | 49.7 ps (SS), 47.4 ps (FF), 128 spare flops included |
| Core flops behind a regional gate | at least 70% | 84.9% (8,611 of 10,137, 120 of the 128 core spare flops), routed netlist | 84.9% (8,609 of 10,141, 118 of the 128 core spare flops), routed netlist; fewer core flops than release 1.2, since the 1,024 pulse-end flops went |
| Gate enables at their own clock arrival | closed | core gates worst +140.4 ps (SS), +546.5 ps (FF); write gates +316.0 ps (SS), +638.6 ps (FF) | core gates worst +198.5 ps (SS), +579.9 ps (FF); write gates +325.1 ps (SS), +632.1 ps (FF) |
| `lnk_clk` insertion and skew | reported | 175.6 and 29.4 ps (SS), 112.0 and 21.7 ps (FF) | 176.3 and 23.7 ps (SS), 109.4 and 13.5 ps (FF); port-register skew 8.5 ps (SS), limit 80 ps |
| SLVT share | at most 35% of cells | 18.52% of 139,403 routed cells | 17.08% of 140,050 routed cells |
| Idle power, every gate closed, TT | at most 8.0 mW | 6.471 mW | 6.423 mW |
| Workload power, TT | at most release 1.0's 80.82 mW | 65.815 mW | 65.530 mW |
| Standby power, every qubit enabled, TT | reported | 11.761 mW | 11.744 mW |
| Static IR drop | 2.5% | 0.89% (6.24 mV), on the chip's feed points at 30.20 mW (TT, bench workload) | 0.89% (6.23 mV), on the chip's feed points at 30.11 mW (TT, bench workload) |
| Slew | 320 ps | no pin over, worst 265.0 ps at FF | no pin over, worst 278.5 ps at SS |
| Clock slew at TT | 60 ps | 25.3 ps, no clock pin over | 24.2 ps, no clock pin over |
| Scan chains | ten, flushed | PASS: all 10 chains, 11,073 flops, on the routed netlist; 136 spare flops listed as not scanned | PASS: all 10 chains, 11,076 flops, on the routed netlist; 136 spare flops listed as not scanned |
| Control outputs, gate enables and revision field after reset | known | PASS, four-state simulation of the routed netlist, 16 gate enables and the field 0x01 known after resolving 9 flops | PASS, four-state simulation of the routed netlist, 16 gate enables and the field 0x01 known after resolving 13 flops |
| Review cases P1 to P3, Q1 and Q3 | pass, and fail on the faulty copies | PASS, each faulty copy fails its case; the floorplan check refuses its three faulty placed copies and two faulty routed copies | PASS, each faulty copy fails its case; the floorplan check refuses its three faulty placed copies and two faulty routed copies |
| Repair cases R1 to R7 | pass, and fail on release 1.2 | PASS: the 13 cases pass on the RTL (runs AP and AO) | PASS: the 13 repair cases pass and fail on release 1.2's RTL but the two guards (run AJ); the crossing check fails on release 1.2's netlist (run AK) |
| Repair cases S1 and S2 | pass, and fail on release 1.3 | PASS: the 6 cases pass on the RTL and fail on release 1.3's RTL but the two guards, each guard failing on a copy made for it (run AP) | none |
| Hand-off views | built and equal to `views/` | GDS, LEF, netlists, SPEF and Liberty at SS and FF (the FF model with the earliest clock-to-output times), SDC for both modes, and the spare cell list; the six committed views equal the rebuilt ones | GDS, LEF, netlists, SPEF and Liberty at SS and FF (the FF model with the earliest clock-to-output times), SDC for both modes, and the spare cell list; the six committed views equal the rebuilt ones |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, from `make signoff` in run AO's clean clone at a7e8ed3 with every own script passing, and `make release` passing | SIGNOFF PASS, 30 checks, from `make signoff` in run AI's clean clone at b00f3c5 with every own script passing, and `make release` passing |

The power figures come from `scripts/idle_power`, the others from `signoff` and the project's own checks. Figures that involve the SRAM macros rest on their typical-only timing views, derated by 10%, and are estimates. So are power and IR drop, whose macro share is the macro library's typical figure or the specification's stated power. The DRC deck ran on 79 of the die's 392 windows, which `signoff` draws. In a clone the lock check has no locked limits beside it to compare, and `signoff lock` in the working checkout passed.

## Status

Closed: release 1.4 at a7e8ed3 with SIGNOFF PASS (30 checks) from `make signoff` in the clean clone of run AO, whose stages were built from an empty `build/` at 10a3b72, every own script passing, and `make release` passing in the same clone; the locked testbench of release 1.0 passing unchanged at RTL and on both netlists; the two reset repairs, with cases that fail on release 1.3's RTL and pass on this one, and two guard cases each seen to fail on a copy made for it (run AP); hold at FF +9.5 ps in both modes against the 6.0 ps target; setup +8.3 ps; idle power with every gate closed at 6.471 mW against 8.0 mW and the workload at 65.815 mW against 80.82 mW; 68 spare islands and 8 revision pairs in the routed design, the floorplan check refusing its three faulty placed copies and two faulty routed copies. Release 1.3's closed items stand for b00f3c5 as its record gives them (`runs/release_1_3.rst`), and release 1.2's for 6b002e9 (`runs/release_1_2.rst`), among them the metal-only ECO trial on its databases (run Y) and the timing models compared with flat timing (run AB).

Open and known limits:

- CI (`.ci/run`) passed on a clean clone of 1d2e770 with an empty HOME under `nice -n 10`, beside run AO's `make release`, in 1,111 s, the RTL and bench half 706 s with the new reset bench (run AR, `runs/release_1_4.rst`), within the 20-minute aim. On an idle machine it took 879 s at release 1.3 (run AN); it was not timed idle at release 1.4. The flow half sets the run time, and a slower machine has taken it over the aim before (1,210 s in run AG).
- The repair benches count for coverage and mutants as extra benches, which the sign-off command leaves out at a release. With the top-level bench alone the figures are 99.6% of lines, 99.1% of branches and 29 of 30 and 16 of 20 mutants, which still meet the bars.
- Marker rule: the router's checker listed 521 markers on release 1.3's routed database with its tiles in place and 512 with them moved, none found by both runs, each on its own run's tile edges, which sign-off's `routing` check leaves out and the repair stage does not route again (`doc/flow.rst`, section Marker repair). The tile lines are a setting of `flow/scripts/router_tiles.tcl` read from run U's markers. The kit's deck ran on sign-off's 79 windows of the die's 392 and found no judged marker.
- The metal-only ECO trial ran on release 1.2's databases and was not run on release 1.3's or 1.4's. Release 1.4 was laid out again from synthesis, not by an ECO. A held net that blocks the ECO's routing is released and rerouted at or below M4, so one whose base wiring reaches higher changes those masks too (`runs/eco_trial.rst`).
- The integration notes' clock, scan, supply and timing-model tables were measured on release 1.2's database (`doc/integration.rst`, section Source of the views). The timing models carry none of the block's on-chip variation, and on release 1.2 a chip timing the block by its models had to allow up to 19.4 ps on input hold at FF and 25.1 ps on input setup at SS (run AB); that comparison was not repeated on release 1.3's or 1.4's models.
- The failing case of review finding Q1 (revision cells lost before placement) was not reproduced in this flow version; the hook and the floorplan check stay.
- The trunk branches route on M4 and M5, not M6 and M7 as planned, because the router's clock layer range applies to every clock net. The configuration registers are placed in the middle of the block, not the south center.
- The ECO stage's timing repair stays off (`runs/slew_closure.rst`).
- The design is 2.7 times the first estimate of about 50,000 cells in the flow (134,818 cells). Nothing was padded or cut.
- The plain four-state simulation leaves the fetch gate's enable unknown after reset, from fetch read-pointer flops whose reset logic reads their own output on both branches. The four-state check resolves them exactly before it judges (`doc/verification.rst`, section Four-state reset), and the idle power benches start every flop at 0.
- Two of the release 1.1 reviewer's expected effects were not reproduced: the ring reply moving by a `ring_clk` cycle (P1) and a replay after a short core reset with a registered reset term (P3). The faulty copies fail their benches by other effects (`doc/design_review.rst`).
- Three surviving mutants (22, 98 and 102) are argued unobservable in `doc/verification.rst`.

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` (with the repair benches as extra benches), the review and repair cases with the faulty copies and the early merge test (`tests/cases/early_merge.tcl`), beside the flow through placement, then the placed design's report, constraint check, floorplan check and `signoff run --early` side by side |
| `make review-cases` | the release 1.1 review benches at RTL, each also on its faulty copy, and the repair cases of releases 1.3 and 1.4 (`scripts/review_cases --before COMMIT --bench BENCH` also runs a repair bench on an older RTL, where each case but the guards must fail: `arbiter_repair_bench` and `control_repair_bench` on b196c60, `reset_access_bench` on b00f3c5) |
| `make views` | copies the views and the spare list from `build/handoff` to `views/` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan swap and stitch, placement and the placed checks, under `build/pulse_sequencer` (`make -j4 place` runs the checks side by side) |
| `make grt`, `make route`, `make repair`, `make eco`, `make final` | clock trunk and trees, global routing, detailed routing, the repair of the router's markers off its checker's tile edges (`doc/flow.rst`, Marker repair), the ECO stage (reports the misses on the extracted design; its repair is off in `flow/eco.mk`), fill and GDS |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty at both corners (the fast Liberty with the earliest clock-to-output times), SDC for both modes and the spare cell list, in `build/handoff` |
| `make signoff` | everything above, the trunk and clock reports on extracted parasitics, `signoff run` (its figures compared with `runs/signoff.csv`), the scan flush, the four-state reset simulation, the SLVT share, the review cases with their faulty copies, the idle power with its limits and the floorplan check on the final design, `make floorplan-faults` and `make routed-faults` |
| `make floorplan-faults` | the floorplan check on three faulty copies of the placed database (spare flop renamed, revision pair split, revision pairs removed), each of which it must refuse |
| `make routed-faults` | the floorplan check on two faulty copies of the final database (a revision bit's via onto both ties, a revision bit without the kept place of its other via), each of which it must refuse |
| `make eco-trial` | the metal-only ECO trial on the routed database (`runs/eco_trial.rst`), run at 6b002e9 on release 1.2's build; not part of `make signoff` or CI |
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
