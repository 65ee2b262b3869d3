Runs
====

Each row is one run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty unless the row says otherwise. A record of each run is in this folder under the name in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``first_synthesis``
     - c80b359
     - synthesis, ``ENGINES`` 3 and 2
     -
     -
     -
     -
     -
     - see record
   * - ``placement_e2``
     - 3aa59a5
     - detailed placement, ideal clocks
     - -39.5
     - -5,063
     - -8.1 (FF)
     - not routed
     - not run
     - 17,437 (cells with scan flops, and macros)
   * - ``placement_abc_delay``
     - b3508de
     - detailed placement, ideal clocks
     - +41.4
     - 0
     - -10.6 (FF)
     - not routed
     - not run
     - 18,785 (cells with scan flops, and macros)
   * - ``clock_trunk``
     - ae0631e
     - clock tree, repair, global route
     - -43.1
     - -256
     - +14.5 (FF)
     - none
     - not run
     - +1.8% over placement (3,842 hold buffers)
   * - ``bench_first``
     - 613e690
     - testbench on the RTL, 8 of 11 runs pass, then 9 of 11
     -
     -
     -
     -
     -
     -
   * - ``mutants_baseline``
     - 4c5b354, eb156b2
     - mutants check on the RTL as Yosys reads it; baseline fails, then passes with 23 of 30 and 13 of 20 caught
     -
     -
     -
     -
     -
     -
   * - ``gate_enable_offer`` run A
     - eec2bb6
     - clock tree, repair, global route
     - +0.6 (after global-route repair; -46.3 after the tree)
     - 0
     - +15.0 (after global-route repair)
     - none
     - not run
     - 18,785 before the tree
   * - ``gate_enable_offer`` run B
     - 7fc851e
     - clock tree, repair, global route
     - +0.3 (after global-route repair; +3.4 after the tree)
     - 0
     - +14.7 (FF, after the tree)
     - none
     - not run
     - 18,871 before the tree
   * - ``first_route``
     - eec2bb6
     - detailed route, stopped in iteration 7 at 68 markers on the trunk nets
     - +0.6 (global route)
     - 0
     - +15.0 (global route)
     - none
     - 68 router markers
     -
   * - ``frozen_rtl_flow`` run C
     - cfbe74e
     - GDS; no router marker
     - -11.1 (flow extraction, func)
     - -165.5
     - -12.9 (FF, flow extraction)
     - none
     - 0 router markers; decks not run
     - 18,885 before the tree (53.08 % of the frozen core)
   * - ``signoff_run_c``
     - 2dfc8ae (run C's database of cfbe74e)
     - whole ``signoff run`` on run C's GDS: FAIL (netlist name clash, crossings unlisted, slack, slew, clock slew, bare scan ports)
     - -11.1 (sign-off, func)
     - -165.5
     - -12.9 (FF, sign-off)
     - none
     - DRC and LVS pass
     - 16,363 cells
   * - ``route_closure`` run D
     - 038d1b1, 2882279
     - detailed route with no marker; whole ``signoff run`` on the routed database before the ECO: slack, DRC, LVS pass; structure, equivalence, gate-level bench (scan-out nets joined) and slew fail
     - +3.1 (flow extraction); met at sign-off
     - 0
     - -0.4 (FF, flow extraction); met at sign-off
     - none
     - 0 router markers
     - see record
   * - ``eco_closure`` run E, with its ECO
     - c3ffd66 (tree to GDS), 777ef85 (sign-off configuration)
     - tree, routing, ECO with a second full detailed route, GDS; whole ``signoff run``: FAIL on DRC and routing (the ECO wrote its database after extraction, which dropped the router's patches)
     - +7.8 (sign-off)
     - 0
     - +9.2 (FF, sign-off)
     - none
     - 30,420 deck errors and 42,572 routing markers on a database that had lost its patches
     - 16,366 cells
   * - ``eco_closure`` run E, without repair
     - c3ffd66 (tree and routing), 96b9af0 (ECO pass-through, GDS, sign-off)
     - whole ``signoff run``: 26 checks pass; slew open (12 pins at SS, worst 334.3 ps); routing clean but failed on a stale pending row; repeated at 4a76a1c: SIGNOFF OPEN, 27 pass
     - +4.1 (sign-off)
     - 0
     - +6.2 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,359 cells
   * - ``slew_closure`` run F
     - 59df47d (from run E's tree), d466c21
     - global route with a 20 % slew margin, detailed route with no marker; the ECO with repair rerouted the whole design; its sign-off run was lost with the machine
     - +2.9 (flow extraction, before the ECO); -1.2 after the ECO's repair
     - 0
     - -2.6 (FF, flow extraction, before the ECO); +9.0 after the ECO's repair
     - none
     - 0 router markers
     - not read
   * - ``release_run`` run G
     - 76f0487 (whole flow from a clean checkout), 2edb39c (``make signoff``)
     - GDS and hand-off views; ``make signoff``: SIGNOFF PASS, 29 checks pass, every own script passes
     - +2.9 (sign-off, func)
     - 0
     - +6.3 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,372 cells
   * - ``release_run`` run H
     - 0e893dd (release 1.0)
     - one ``make signoff`` from a clean checkout of the release commit: SIGNOFF PASS, every own script passes, database equal to run G's
     - +2.9 (sign-off, func)
     - 0
     - +6.3 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,372 cells
   * - ``idle_power_baseline``
     - 20b9e2a (script), 0e893dd (design, run G's routed database)
     - idle power at TT on release 1.0 with the new standby case: workload 80.817, idle closed 21.064, forced open 66.303, standby 26.310 mW
     -
     -
     -
     -
     -
     -
   * - ``release_1_1`` trial
     - 32ca230 and the trunk scripts before bb5e55e, working checkout
     - clock tree on 8 threads: every trunk target met on the estimate; the fetch gate's enable register was not found (fixed in bb5e55e)
     - +4.0 (tree, after repair)
     - 0
     - +14.6 (FF, tree)
     - not routed
     - not run
     - 52.75 % utilization after synthesis
   * - ``release_1_1`` run I
     - bb5e55e (whole flow from a clean clone), 605a347 (sign-off configuration), f7449ab (own checks)
     - GDS and views; sign-off: 27 checks pass, ``rebuilt`` and ``record`` fail against release 1.0's files; every own check passes; idle 6.301 mW with the gates closed
     - +18.2 (sign-off, func)
     - 0
     - +0.9 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,301 cells
   * - ``release_1_1`` run J
     - 0583f90 (release 1.1)
     - one ``make signoff`` from a clean clone of the release commit: SIGNOFF PASS, 29 checks pass, every own script passes, databases equal to run I's; ``make release`` passes
     - +18.2 (sign-off, func)
     - 0
     - +0.9 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,301 cells
   * - ``idle_power_release_1_1``
     - f7449ab (script), run I's routed design, repeated in run J's ``make signoff``
     - idle power at TT on release 1.1: workload 67.905, idle closed 6.301, forced open 66.892, standby 11.515 mW; release 1.0's design fails the 8.0 mW bound
     -
     -
     -
     -
     -
     -

   * - ``release_1_2`` trial K
     - 652c8b8 and the working checkout (spare list and report scripts)
     - ``make signoff`` on 8 threads: every check but ``rebuilt`` and ``clocks`` passes; 65.5 ps of clock slew at TT on a leaf shared by 20 registers and a macro read clock (fixed in 37ae453)
     - +30.7 (sign-off, func)
     - 0
     - +7.08 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 130,770 cells after synthesis
   * - ``release_1_2`` hold margin 18 ps
     - trial K's tree, ``GRT_HOLD_MARGIN`` 18
     - global-route repair stopped after 2,000 iterations and 1,961 hold buffers with the worst endpoint at 15.2 ps on a macro pin; margin kept at 15 ps
     -
     -
     - +15.2 (FF, estimate, stalled)
     -
     - not routed
     -
   * - ``release_1_2`` run L
     - 797d612, working checkout, 11 threads
     - ``make signoff``: every check but ``rebuilt`` passes (``views/`` held release 1.1's), every own script passes; views, spare list and recorded figures of 46c8e42
     - +26.2 (sign-off, func)
     - 0
     - +6.9 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,543 cells
   * - ``release_1_2`` (run M)
     - 46c8e42, clean clone, 11 threads
     - ``make signoff`` and ``make release``: SIGNOFF PASS, 29 checks, every own script passes; figures equal run L's
     - +26.2 (sign-off, func)
     - 0
     - +6.9 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers
     - 16,543 cells
   * - ``release_1_2`` (run Q)
     - working tree before bb43286 (join before global routing), 11 threads
     - revision nets joined before global routing; through the final stage, no sign-off
     - +27.8 (flow extraction)
     - 0
     - +5.9 (FF, flow extraction)
     - none
     - 0 router violations
     - cells and places equal to run M
   * - ``release_1_2`` (run R)
     - working tree before bb43286 (join before detailed routing), 11 threads
     - detailed route and the flow's extraction, stopped in the final stage
     - +27.8 (flow extraction)
     - 0
     - +5.9 (FF, flow extraction)
     - none
     - 0 router violations
     - cells and places equal to run M
   * - ``release_1_2`` (run S)
     - bb43286 flow, working checkout, 11 threads
     - global route (hold margin 17 ps) to sign-off: SIGNOFF FAIL, 27 passed; ``routing`` failed on one M4 spacing marker to VDD, ``rebuilt`` before ``make views``; every own check passes; not released
     - +23.7 (sign-off, func)
     - 0
     - +7.2 (FF, sign-off)
     - none
     - DRC and LVS pass; 1 judged routing marker (net25215 to VDD)
     - 16,670 um2 of cells
   * - ``release_1_2`` (run U, first repair)
     - working tree before 98b94ff, on run U's routed database, 11 threads
     - every net in any router marker (282 nets) routed again with every other wire held; 3 rounds, then 122 markers on changed nets and 225 held nets met, mostly on the checker's tile edges; stopped
     -
     -
     -
     - none
     - 569 router markers before, 567 on tile edges
     - not finished
   * - ``release_1_2`` (run U)
     - 33e2a1d to e646777 in the working checkout, from an empty ``build/``, 11 threads
     - synthesis to ``make record``; the repair stage routed net25215 again in 3 rounds; sign-off at 98b94ff OPEN on ``routing`` (the ECO stage passed the unrepaired database), at e646777 every check passed but ``routing``, which failed only on its stale pending row
     - +23.7 (sign-off, func)
     - 0
     - +7.2 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 judged routing markers (566 on tile edges)
     - 16,670 um2 of cells
   * - ``release_1_2`` (run V)
     - 95905ab, clean clone from an empty ``build/`` (route at 98b94ff, no stage input changed after), 11 threads
     - ``make signoff``: SIGNOFF PASS, 30 checks, every own script passes; databases equal run U's; ``make release``: SIGNOFF PASS, 30 checks
     - +23.7 (sign-off, func)
     - 0
     - +7.2 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 routing markers judged
     - 16,670 um2 of cells
   * - ``release_1_2`` (run Z)
     - d1a4f10 flow on run U's build, 11 threads
     - ``make signoff`` from marker repair on, with the two checker runs: net25215 rerouted in 3 rounds, ``6_final.odb`` equal to run U's; SIGNOFF PASS, 30 checks, every own script passing
     - +23.7 (sign-off, func)
     - 0
     - +7.2 (FF, sign-off)
     - none
     - 0 judged router markers (566 and 593 single-run markers on tile edges)
     - 16,670.4 (equal to run U)
   * - ``release_1_2`` (run AA)
     - 6b002e9, clean clone from an empty ``build/``, 11 threads
     - ``make signoff``: SIGNOFF PASS, 30 checks, every own script passes, the six views (the early fast model included) equal the committed ones; ``6_final.def`` and ``6_final.v`` equal run U's; ``make release``: SIGNOFF PASS
     - +23.7 (sign-off, func)
     - 0
     - +7.2 (FF, sign-off)
     - none
     - DRC and LVS pass; 0 judged router markers
     - 16,670.4 (equal to run U)
   * - ``release_1_2`` (run AB)
     - 6b002e9 and 064ca1f scripts on run Z's database, 2 threads a session
     - timing models against flat timing on every input and output: the fast model of 95905ab read the earliest clock-to-output up to 12.6 ps late; the early fast model is pessimistic on every output; input checks leave out up to 19.4 ps of the block's derates at FF
     - not run
     - not run
     - not run
     - none
     - not run
     - not run
   * - ``eco_trial`` (run N)
     - 9c50c10 scripts on run M's routed database, 4 threads
     - metal-only ECO through splice and frozen comparison; views and sign-off not run
     - not run
     - not run
     - not run
     - none
     - 0 router markers after round 2
     - cells equal to the base
   * - ``eco_trial`` (run O)
     - 9c50c10 scripts on a rebuilt base equal to run M's ``6_final.odb``, 11 threads
     - the whole trial: SIGNOFF FAIL, 28 checks passed; ``routing`` and ``drc`` failed on 11 corner-spacing markers between new and held wires, ``record`` had no row
     - +26.3 (sign-off, func)
     - 0
     - +6.9 (FF, sign-off)
     - none
     - 11 router markers, 7 deck markers (M2.S.6, M3.S.6)
     - cells equal to the base
   * - ``eco_trial`` (run P)
     - 7f67cf0 flow (``ECO_ROUNDS`` 6), same base, 11 threads
     - the whole trial with the check and guard rounds: route clean after 6 rounds; first sign-off failed only ``frozen`` (two reader cells missing from its exceptions), the second, with them back: SIGNOFF PASS, 31 checks
     - +26.3 (sign-off, func)
     - 0
     - +6.9 (FF, sign-off)
     - none
     - DRC and routing pass; 0 markers on changed nets
     - cells equal to the base; 10 spare cells in use
   * - ``eco_trial`` (run T)
     - bb43286 flow on run S's database, 4 threads
     - patch with two one-via revision flips (V1 only, 0 markers) and the status flag; routing rounds stopped after 8 with 9 markers on changed nets; fill, views and sign-off not run
     -
     -
     -
     - none
     - 9 router markers on changed nets (5 of ``_001797_`` with itself)
     - not compared
   * - ``eco_trial`` (run W)
     - 95905ab on release 1.2's database (run U's, equal to run V's), 4 threads
     - the whole trial: routing rounds ended after 6 (4 released, 17 guarded), flips changed V1 alone, bench passes on the ECO's netlist; sign-off FAIL, 28 passed, ``routing`` and ``drc`` failed at one corner-spacing marker that the ECO's check took for a tile-edge marker
     - +23.7 (sign-off, func)
     - 0
     - +7.3 (FF, sign-off)
     - none
     - 1 router marker and 1 deck marker (M2.S.6) at (169.55, 56.91) um
     - cells equal to the base; 135,613 untouched nets equal
   * - ``eco_trial`` (run X)
     - 5acd029 on release 1.2's database (copy of run U's), 8 threads
     - routing rounds with the two checker runs, every changed net routed again each round: 11, 8 and 8 markers on changed nets after rounds 2, 5 and 7, 12 router markers in round 8; stopped
     -
     -
     -
     - none
     - 12 router markers in the last round
     - not compared
   * - ``eco_trial`` (run Y)
     - d1a4f10 on the same base, 4 threads (sign-off 11)
     - the whole trial with settled nets: route clean after 7 rounds (4 released, 15 guarded), flips changed V1 alone, bench passes on the ECO's netlist; first sign-off failed only its stale pending rows, the second: SIGNOFF PASS, 31 checks
     - +23.7 (sign-off, func)
     - 0
     - +7.3 (FF, sign-off)
     - none
     - DRC and routing pass; 0 judged markers on changed nets
     - cells equal to the base; 135,613 untouched nets equal
   * - ``eco_trial`` (run AC)
     - 064ca1f views on run Y's database, 4 threads
     - ``make eco-handoff`` with the early session (only the fast model changed), ``make eco-views``, ``make eco-signoff``: SIGNOFF PASS, 31 checks
     - +23.7 (sign-off, func)
     - 0
     - +7.3 (FF, sign-off)
     - none
     - DRC and routing pass
     - cells equal to the base; routed database not touched
   * - ``release_1_3`` (run AJ)
     - 11f1d5e RTL with the benches of 5783f2b
     - ``scripts/review_cases --faults --before b196c60``: every case passes on the RTL; on release 1.2's RTL every repair case fails but the two guards
     -
     -
     -
     - not routed
     - not run
     -
   * - ``release_1_3`` (run AK)
     - b196c60 and 11f1d5e, floorplan databases
     - crossing check with the narrowed reset entry: fails on b196c60 (the core-in-reset flag unlisted, or with four stages, fed to 39 ring node flops), passes on 11f1d5e
     -
     -
     -
     - not routed
     - not run
     - 135,352 cells after synthesis against 130,784
   * - ``release_1_3`` (run AL)
     - 11f1d5e, benches of 5783f2b
     - ``signoff --only lock,design,bench,coverage,mutants``: PASS, mutants 29 of 30 and 18 of 20 with the repair benches
     -
     -
     -
     - not routed
     - not run
     -
   * - ``release_1_3`` (run AI)
     - 11f1d5e clean clone, 11 threads; sign-off at b00f3c5
     - the whole flow, ``make record`` (SIGNOFF PASS, 29 checks), ``make signoff``, ``make release``
     - +5.5 (sign-off, func)
     - 0
     - +6.2 (FF, sign-off)
     - none
     - 0 router violations, 0 judged deck markers
     - 16,645.5 (cells); 53.25 % of the core after synthesis
   * - ``release_1_3`` (run AM)
     - 5783f2b clean clone, empty HOME, ``nice -n 19`` beside run AI
     - ``.ci/run``: status 0 after 1,613 s (RTL and bench half 967 s)
     -
     -
     -
     - not routed
     - not run
     -
   * - ``release_1_3`` (run AN)
     - 461fdb2 clean clone, empty HOME, machine otherwise idle
     - ``.ci/run``: status 0 after 879 s (RTL and bench half 492 s)
     -
     -
     -
     - not routed
     - not run
     -
   * - ``release_1_4`` (run AP)
     - 10a3b72 RTL with the bench of 465e09b
     - ``scripts/review_cases --faults --before b00f3c5 --bench reset_access_bench``: every case passes on the RTL; on release 1.3's RTL every case of the bench fails but the two guards
     -
     -
     -
     - not routed
     - not run
     -
   * - ``release_1_4`` (run AQ)
     - 465e09b
     - ``signoff --only lock,design,bench,coverage,mutants``: PASS, survivors 22, 98 and 102
     -
     -
     -
     - not routed
     - not run
     -
   * - ``release_1_4`` (run AO)
     - 10a3b72 clean clone, 11 threads; sign-off at a7e8ed3
     - the whole flow, ``make record`` (SIGNOFF PASS, 29 checks), ``make signoff`` (SIGNOFF PASS, 30 checks), ``make release``
     - +8.3 (sign-off, func)
     - 0
     - +9.5 (FF, sign-off)
     - none
     - 0 router violations, 0 judged deck markers
     - 16,604.4 (cells); 53.21 % of the core after synthesis
   * - ``release_1_4`` (run AR)
     - 1d2e770 clean clone, empty HOME, ``nice -n 10`` beside ``make release``
     - ``.ci/run``: status 0 after 1,111 s (RTL and bench half 706 s)
     -
     -
     -
     - not routed
     - not run
     -
