Release 1.2 runs (trial K, runs L, M, Q, R, S, U, V and Z)
==========================================================

Release 1.2 adds 68 spare-cell islands, a revision field read from eight tie-cell pairs, and 10 ps more hold repair on input ports and macro data pins in the flow (Specification, sections Spare cells, Revision field and Hold margin). No function changes, and the locked testbench of release 1.0 judges that. This record covers trial K, which built the change to sign-off in the working checkout, the fix that followed it, run L, the first build of the release flow, and run M, the release run.

Trial K
-------

Trial K ran ``make signoff`` in the working checkout on 8 threads, with the RTL of 611f878, the spare islands of 8ee084f and the constraints of 652c8b8. Synthesis gave 130,770 cells, and the placed design filled 52.73 % of the core with every floorplan verdict passing (68 islands, 1,088 spare cells, 136 spare flops, 8 revision pairs, every row within 15.9 um of an island). Global routing ended with no overflow and 376 hold buffers, and detailed routing with 0 violations after 47 min.

The sign-off run met setup (+30.7 ps, func, SS) and hold (+7.08 ps at FF in both modes, on the register scan path ``u_measurement_input.result_count[368]`` to ``u_fetch.head_address[200]/SI``). The trunk report passed at both corners: insertion 301.4 and 208.3 ps, skew 41.1 and 39.6 ps at SS and FF, 87.1 % of core flops gated (10,207 of 11,720, 116 of the 120 core spare flops). Equivalence, gate simulation, LVS, DRC, IR drop, routing and crossings passed. Two checks failed:

- ``rebuilt``, because ``views/`` still held release 1.1's views,
- ``clocks``, with 65.5 ps of clock slew at TT on two clock pins against 60 ps, on ``u_fetch.word[1][58]/CLK`` and one neighbour.

Both failing pins hung on ``clknet_leaf_81_fetch_clock``, a BUFx12f leaf with 20 registers and the read clock of ``g_buffer[4]``. The macro's clock pin loads its net with 25 fF in the macro library, about as much as forty register clock pins, and ``post_cts.tcl`` had put the pin on the nearest register leaf. Release 1.1's run D had seen the same effect on a shared ``lnk_clk`` leaf (62.3 ps). ``post_cts.tcl`` now gives every macro clock pin a copy of its nearest leaf buffer, driven from that leaf's input net and placed on it, so that no register shares a macro pin's load (37ae453).

Hold margin
-----------

Release 1.1 ended at +0.9 ps of hold at FF on ``scan_in[7]`` to the head of chain 7 in the functional mode (``runs/release_1_1.rst``, section Hold at FF). The flow repaired hold to 15 ps on its global-route estimate, and extraction took 14 ps of that on the scan input's path, 11 ps on a library write-data path, and at most 6 ps on register paths. Chains are stitched by location, so another stitch order would only put a different flop at the end of the same short port path. The flow constraints therefore time every input port 10 ps early on its hold side and raise the hold uncertainty at the macro clock pins by 10 ps (652c8b8). The sign-off modes keep the budgets of the specification.

A wider margin for every path was tried once on trial K's tree. With the global-route hold margin at 18 ps, repair found 3,098 endpoints short, against 388 at 15 ps, and after 2,000 iterations and 1,961 buffers the worst endpoint still stood at 15.2 ps on ``g_buffer[3]``'s ``ren_in``, because the macro pins carry their own 10 ps on top. The run was stopped, and ``GRT_HOLD_MARGIN`` stays at 15 ps. Trial K then met +7.08 ps at FF with the port and macro margins alone, on a register path, with no port path among the worst.

Revision cells without the hook
-------------------------------

A probe floorplan of trial K's netlist without ``revision_cells.tcl`` kept all sixteen revision cells. Dead-logic removal printed ``Removed 0 unused instances``, and the tie repairs inserted as many cells as with the hook. The loss that the review expected (Design review, Q1) was therefore not reproduced in this flow version. The hook stays, and the floorplan check refuses a placed design without the pairs (``make floorplan-faults``, copy ``revision_pairs_removed``).

Run L
-----

Run L is ``make signoff`` in the working checkout at 797d612 with an empty ``build/``, on 11 threads, from 05:44 to 07:29 (1 h 45 min). Its flow inputs are those of the release commit. It gave the hand-off views, the spare list and the recorded figures of that commit.

.. list-table:: Stages of run L
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 130,774 cells (release 1.1: 129,481), 16 of them the revision cells, kept by the hook (``revision_cells: 16 cells and 16 nets kept from dead-logic removal and tie repair``, ``Removed 0 unused instances``)
   * - placement
     - every floorplan verdict passes: 52.73 % of the core, 68 islands with 1,088 spare cells, 136 spare flops (120 on ``core_clk``, 14 on ``lnk_clk``, 2 on ``ring_clk``), 8 revision pairs reading 0x01, every row within 15.9 um of an island
   * - tree
     - 18 macro clock pins on leaf buffers of their own, 3 far sinks moved; setup +1.5 ps (SS) and hold +13.8 ps (FF) after repair on the placement estimate; trunk report 317.1 ps insertion and 52.7 ps skew at SS over 11,730 sinks (120 spare flops)
   * - global route
     - no overflow, 146 buffers in 59 nets by design repair, 39 by setup repair, 342 hold buffers; trunk report 329.0 ps insertion and 53.3 ps skew at SS on the routed estimate
   * - detailed route
     - 33,877 violations in the first pass, 0 at the end, 21 min
   * - ECO stage
     - nothing to repair: setup +26.2 ps (SS), hold +6.9 ps (FF) on the flow's extraction
   * - sign-off
     - every check passes but ``rebuilt``, since ``views/`` still held release 1.1's views

The lines from ``signoff run`` and the own checks::

   PASS  slack        42 of 42 items passed, 406 s
   PASS  clocks       22 of 22 items passed, 782 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL pulse_sequencer (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   trunk_report: PASS  skew at slow: 38.9 ps over 11730 flops and macro clock pins (120 spare flops), limit 80 ps
   trunk_report: PASS  gated share: 10207 of 11720 core_clk flops behind a regional gate (87.1 %, 116 of 120 spare flops gated), limit 70 %
   scan_flush: PASS: 10 chains, 12660 flops flushed in 91 s, 136 spare flops (spare_NN_flop_K) not scanned
   four_state_reset: PASS: stream_tready, ring_out_frame, ring_out_data, drive_* and the enables of 16 clock gates known after reset, revision field 0x01, with 12 flops resolved (79 s)
   slvt_share: PASS: SLVT share 16.76% of cells, limit 35%
   review_cases: PASS: 3 cases pass on the RTL, and each faulty copy fails its case (70 s)
   idle_power: PASS  idle_closed: 6.245 mW, limit 8.00 mW
   idle_power: PASS  workload: 68.127 mW, limit 80.82 mW
   check_floorplan: all checks passed

.. list-table:: Release 1.1 (run J) against run L
   :header-rows: 1

   * - Figure
     - Run J
     - Run L
   * - setup, func, SS
     - +18.2 ps
     - +26.2 ps
   * - hold, FF, both modes
     - +0.9 ps (``scan_in[7]`` to the head of chain 7)
     - +6.9 ps (``u_measurement_input.result_count[368]`` to ``u_fetch.head_address[200]/SI``)
   * - worst hold on a port path, FF
     - +0.9 ps
     - +61.4 ps (``ring_out_data[7]``, output hold)
   * - setup, shift, SS
     - +850.3 ps
     - +853.2 ps
   * - core insertion, SS and FF (trunk report, extracted)
     - 308.2, 217.7 ps
     - 298.2, 209.0 ps
   * - core skew, SS and FF
     - 52.3, 52.6 ps
     - 38.9, 41.0 ps
   * - worst core gate enable slack, SS and FF
     - +232.6, +590.1 ps
     - +89.5, +504.8 ps
   * - worst write gate enable slack, SS and FF
     - +298.9, +646.0 ps
     - +342.4, +658.0 ps
   * - ``lnk_clk`` insertion and skew, SS
     - 177.6, 29.0 ps
     - 175.6, 26.2 ps
   * - core flops behind a gate
     - 87.0 % (10,091 of 11,600)
     - 87.1 % (10,207 of 11,720)
   * - SLVT share
     - 18.42 % of 132,584
     - 16.76 % of 134,805
   * - cell area, routed wire
     - 16,301 um2, 716,534 um
     - 16,543 um2, 719,720 um
   * - worst slew
     - 277.2 ps (SS)
     - 309.4 ps (FF)
   * - clock slew, TT
     - 47.7 ps
     - 27.6 ps
   * - IR drop, VSS and VDD
     - 0.89, 0.87 %
     - 0.89, 0.88 %
   * - power in the sign-off workload, TT
     - 30.61 mW
     - 30.60 mW

Hold at FF is now set by a register path of the scan chain, timed in both modes, and no port path comes near it. Setup rose by 8.0 ps. The worst core gate enable slack fell from +232.6 to +89.5 ps at SS. It is the configuration gate's (``u_config_gate.u_icg``), as in release 1.1, and its path was not read in this run. The worst slew rose to 309.4 ps on the pin ``_215251_/B1``, within the 320 ps limit, and was not examined further.

The clock slew at TT fell from 47.7 to 27.6 ps with the macro clock pins on leaf buffers of their own. The idle power script lists the spare cells' open outputs among the drivers without parasitics (136 of each spare gate and flop output), which carry no load, and the figures below count their leakage.

Idle power on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/idle_power`` ran in run L's ``make signoff`` on the hand-off netlist and SPEF, with the same windows at TT as for release 1.1 (Idle power on release 1.1, ``runs/idle_power_release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.1 (run I)
     - Release 1.2 (run L)
     - Limit
   * - workload
     - 67.905 mW
     - 68.127 mW
     - 80.82 mW
   * - idle, regional gates closed
     - 6.301 mW
     - 6.245 mW
     - 8.0 mW
   * - idle, regional gates forced open
     - 66.892 mW
     - 67.006 mW
     -
   * - standby, every qubit enabled
     - 11.515 mW
     - 11.476 mW
     -

The spare flops sit behind the regional gates of their regions (116 of the 120 on ``core_clk``), so closing the gates stops them too.

Run M
-----

Run M is ``make signoff`` and then ``make release`` in a clean clone at 46c8e42 with an empty ``build/`` on 11 threads. ``make signoff`` ran from 09:35 to 13:17 (3 h 42 min, with the ECO trial's synthesis sharing the machine for part of it; detailed routing alone took 60 min) and ended with status 0: SIGNOFF PASS, 29 checks passed, ``rebuilt`` included (the six committed views equal the rebuilt ones), and every own script passed (trunk and clock reports, scan flush of all ten chains, four-state reset, SLVT share, review cases, idle power, floorplan check, and the floorplan check refusing its three faulty copies). ``make release`` ran from 13:17 to 13:40 and passed (SIGNOFF PASS).

Its recorded figures equal run L's: setup 0.026193 ns, hold 0.006925 ns, 130,770 cells after synthesis, 16,543 um2 of cells, 719,720 um of wire, 30.601 mW. The extracted trunk figures equal run L's (insertion 298.2 and 209.0 ps, skew 38.9 and 41.0 ps, core enables +89.5 and +504.8 ps, write enables +342.4 and +658.0 ps). The sha256 of run M's ``6_final.odb`` begins d09f4236 and that of its GDS fdd94188; run L's files were on a machine that was since replaced and were not compared byte for byte.

Revision wires (runs Q and R)
-----------------------------

In run P's ECO trial a revision flip changed M1, V1, M2, V2 and M3, because the router drew each bit's net to one tie only and the trial routed the net again to the other (``runs/eco_trial.rst``). The flow now routes each bit's net to both ties and, after detailed routing, takes the via of V1 onto the unused tie out of the wire (``revision_join.tcl``, ``revision_split.tcl``; Flow, section Spare cells and revision pairs). Runs Q and R are ``make final NUM_CORES=11`` in the working checkout, rerunning global routing and the stages after it on the tree of the rebuilt base (the stages before are those of run M), with the joined nets; neither went on to sign-off, since the flow's own extraction decided the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - Join
     - Result
   * - Q
     - before global routing (``PRE_GLOBAL_ROUTE_TCL``)
     - global routing and its repair gave the same cells at the same places as run M (134,815 instances without fill, compared name, master and place); detailed routing 0 violations; ``revision_split: 8 revision nets reach one tie through one via of V1``. Flow extraction: setup +27.8 ps (SS), hold +5.9 ps (FF) on ``u_fetch.head_address[200]/SI``, against +26.2 and +6.9 ps in run L
   * - R
     - before detailed routing (``PRE_DETAIL_ROUTE_TCL``), so that global routing runs as in run M
     - the router extended no guide (no ``DRT-1000``), 33,595 violations in the first pass and 0 after 22 min 39 s; the same +27.8 and +5.9 ps as run Q

The scan input's net (``_000108_``, six pins, the ``QN`` of ``u_measurement_input.result_count[368]``) lies about 50 um from the ring node, and its wiring in run R differs from run M's on every segment: a change of eight nets' pins moves the detailed route of distant nets. In both runs one endpoint fell under the 6.0 ps that the block keeps for the chip (the next at +7.65 ps). ``GRT_HOLD_MARGIN`` rises from 15 to 17 ps (``flow/grt.mk``), so that global-route repair keeps 2 ps more on every register path. Run R's split also showed that the via's M1 box reaches past the tie's pin at one of the two places of every pair (up to 4 nm past the pin's arm), so a flip would have changed M1 there. ``revision_split.tcl`` now keeps the via's M2 box at both places as a patch of the bit's wire and the via's M1 box at the unused place as the wire of the unused tie's own net; a flip hands that box from one tie's net to the other, and only V1 changes.

Run S
-----

Run S is the flow of bb43286 in the working checkout on 11 threads: global routing with ``GRT_HOLD_MARGIN`` at 17 ps and the stages after it (``make final``, 23:40 to 00:45 with one repair described below), ``make handoff``, then ``make record`` beside the project's own checks of ``make signoff`` run by hand with the same commands, and ``make views``. It is not a release run and did not start from an empty ``build/``.

.. list-table:: Stages of run S
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - no overflow in the global route before repair; 146 buffers by design repair and 39 by setup repair as in run L; hold repair found 2,100 endpoints under 17 ps (349 under 15 ps in run R) and inserted 2,086 hold buffers (342 in run L), ending at +17.0 ps on the estimate; cell area +0.8 %; trunk report at SS and FF on the routed estimate passed
   * - detailed route
     - no guide extended; 33,652 violations in the first pass, 0 after 21 min 36 s; ``revision_split: 8 revision nets reach one tie through one via of V1``
   * - ECO stage
     - first attempt: extraction aborted in odb's wire ordering (``tmg_conn::findConnections``) on the unused ties' nets, whose only wire was a patch rectangle. bb43286 draws that box as a short M1 segment of the layer's width. The two routed databases (``5_2_route.odb``, ``5_3_fillcell.odb``) were redrawn by hand with the same procedure and the route stage's stamp renewed, so detailed routing was not run again; the place stage's stamp was renewed the same way for the floorplan check's new verdict, which writes nothing to the database. The stage then read setup +23.7 ps (SS) and hold +7.2 ps (FF, ``u_config.qubit_enable[8]/SI``) on the flow's extraction, nothing to repair
   * - sign-off (``make record``)
     - SIGNOFF FAIL, 27 passed; failed ``routing`` and ``rebuilt`` (``views/`` still held run M's views before ``make views``); ``record`` wrote 17 figures
   * - own checks
     - all pass (status 0): trunk report at SS and FF, clock report, scan flush of 10 chains (12,660 flops, 136 spare flops not scanned), four-state reset (revision field 0x01), SLVT share 16.55 % of 136,549 cells, review cases, idle power, floorplan check on the final design with the new verdict ``revision wires`` passing, ``make floorplan-faults`` (3 copies refused) and ``make routed-faults`` (``revision_via_doubled`` and ``revision_via_unprepared`` refused)

Figures of run S against run M (release 1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S
     - Run M
   * - Setup, func, SS
     - +23.7 ps (``u_arbiter.release_qubit[2]`` to ``u_arbiter.drop_valid[13]``)
     - +26.2 ps
   * - Hold at FF, both modes
     - +7.2 ps (``u_config.library_write_data[20]`` to ``u_config.qubit_enable[8]/SI``)
     - +6.9 ps
   * - Cell area, wire, power (recorded)
     - 16,670.4 um2, 720,358 um, 30.609 mW
     - 16,543.2 um2, 719,720 um, 30.601 mW
   * - Insertion at SS and FF, skew at SS and FF
     - 297.7 and 209.7 ps, 38.5 and 41.4 ps
     - 298.2 and 209.0 ps, 38.9 and 41.0 ps
   * - Core gate enables at SS and FF, write gate enables
     - +100.9 and +512.5 ps, +339.3 and +653.3 ps
     - +89.5 and +504.8 ps, +342.4 and +658.0 ps
   * - Idle with gates closed, workload, standby (TT)
     - 6.244, 68.172, 11.478 mW
     - 6.245, 68.127, 11.476 mW
   * - IR drop, slew, clock slew at TT
     - 0.89 % (VSS), worst slew 285.2 ps, 26.4 ps
     - 0.89 %, 309.4 ps, 27.6 ps

``routing`` failed on one place, found in three of its sampled strips: net25215, a 49-pin net driven by a placement buffer, stands 1 nm short of the M4 spacing and end-of-line keep-out to a VDD shape at (143.103, 66.711) um. Detailed routing had ended with 0 violations. The release's own wiring already held 457 router markers that the sampled strips of runs L and M did not meet (``runs/eco_trial.rst``, section Router markers in the release's own wiring); run S's new route put one of the judged kind, against a supply, into a sampled strip. The flow has no stage that repairs router markers after detailed routing. ``signoff/pending`` lists it, and run S is not released: release 1.2 stays at 46c8e42.

A probe afterwards ran the metal-only ECO stage's routing rounds on run S's database (``make eco-route ECO_NAME=repair`` with a scratch patch that takes one load pin of net25215 off the net and puts it back, so that the net is routed again whole while every other net is held, 4 threads, 417 s). After four rounds, with 9 held nets guarded, the router's rule check over the net's area (134.4 to 155.6 um by 52.9 to 75.1 um) found no marker on net25215 and none against a supply net; 18 markers between untouched nets in the area stayed. The repaired database was not finished, timed or signed off, and the flow has no such stage yet.

``make views`` copied run S's views to ``views/`` and ``make record`` renewed ``runs/signoff.csv``, so that a ``make signoff`` at this commit judges the flow of this commit; the LEF and the spare list came out equal to release 1.2's, the Liberty files and the two SDC files differ (timing, and the reference flop of the port budgets).

Run U: marker repair
--------------------

The machine was replaced after run S, so ``build/`` started empty. Run U is the flow in the working checkout on 11 threads: ``make route`` from 02:43 to 03:57 at the files of 33e2a1d (the flow of bb43286 with run S's records), then the marker repair stage of 98b94ff, ``make handoff`` after the fix of e646777, ``make views`` and ``make record``.

.. list-table:: Stages of run U
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed route
     - the same as run S: 130,774 cells after synthesis; global route with 146 design-repair, 39 setup-repair and 2,086 hold buffers (2,100 endpoints under 17 ps); detailed routing 33,652 violations in the first pass and 0 at the end, 31 min; ``revision_split: 8 revision nets reach one tie through one via of V1``. The revision wires were drawn by the committed segment code, not redrawn by hand as in run S
   * - router's checker on ``5_3_fillcell.odb``
     - 569 markers over the whole die in 3 min 23 s (337 end-of-line keep-out, 91 metal spacing, 86 corner spacing, 42 end-of-line spacing, 13 minimum width); 567 lie within 0.05 um of the lines 1.995 um and every 3.99 um from the origin in x or y, which are the edges of the checker's tiles of seven gcells (570 nm), and the checker on boxes of 6 and 20 um around four of them gave the same markers again; the two others are net25215's metal spacing and end-of-line keep-out markers against VDD on M4 at (143.103, 66.702) um, the place where sign-off's ``routing`` failed on run S
   * - first repair, every net in any marker (working tree before 98b94ff)
     - 282 nets routed again with every other wire held: round 1 took 17 min and the scratch router ended with 16 markers against held nets (7 released), round 2 released one more, round 3 routed clean in the scratch session, and the check of the spliced design then found 122 markers on changed nets alone and 225 held nets at changed nets' corners, most of them on the tile edges. The rounds were stopped: routing nets again puts new markers on the tile edges
   * - repair stage of 98b94ff (judged markers only)
     - net25215 alone routed again, 05:18 to 05:31: round 1 guarded 7 held nets (8 markers on the changed net), round 2 one more (1 marker), round 3 clean (0 markers on the changed net, 18 on tile edges in its area); the checker on ``5_3_repair.odb`` then found 566 markers, all on tile edges. ``MARKER_EXPECT_NONE=1`` on the unrepaired database failed, as it must, on net25215's two markers
   * - ECO stage and sign-off at 98b94ff
     - setup +23.7 ps, hold +7.2 ps at FF on the flow's extraction; ``signoff run`` (``make signoff``) gave SIGNOFF OPEN, 29 passed, ``routing`` open on the same net25215 marker, and ``rebuilt`` passed with run S's views: the ECO stage had passed ``5_3_fillcell.odb`` through, not the repaired database. e646777 passes the repaired one
   * - ECO stage, final, hand-off, views and record at e646777
     - nothing to repair (setup +23.7 ps, hold +7.2 ps on the flow's extraction); both Liberty views changed, the LEF, the SDC files and the spare list stayed equal to run S's; ``make record``: every check passed but ``routing``, which passed its rules (``router_violations`` 0, 0 opens, 0 shorts) and failed only because ``signoff/pending`` still held its row; the figures were written to ``runs/signoff.csv``, and 95905ab removed the row

Figures of run U against run S (sign-off, ``make record``): setup +23.7 ps (func, SS; 0.023728 ns in both), hold at FF +7.24 ps in both modes (0.007243 ns against 0.007247), cell area 16,670.4 um2 in both, wire 720,362 um against 720,358 um (1,353,058 vias), power 30.609 mW in both, IR drop 0.89 %, clock slew 26.4 ps at TT, DRC 0 judged markers (31,126 stock markers), LVS pass.

Run V: release run
------------------

Run V is the release run of 95905ab, in a clean clone with an empty ``build/`` on 11 threads, beside run U's later stages and the ECO trial of run W on the same machine. ``make route`` ran at 98b94ff from 05:34 to 07:20 (detailed routing shared the machine with run U's sign-off). The checkout then moved to e646777, which changed only the ECO stage's script, and ``make signoff`` ran from 07:21 to 08:40; before its ``signoff run`` started, the checkout moved to 95905ab, which changed only ``views/``, ``runs/signoff.csv`` and ``signoff/pending``, none of them a stage input. Every stage therefore ran on the files of 95905ab. ``make release`` followed.

- ``5_3_fillcell.odb`` and ``6_final.odb`` are byte for byte run U's (sha256 ``dcbb092f`` and ``e07a993a``); the GDS files differ in their bytes (``9b6008eb`` against ``0e931f8c``) and were not compared further.
- Repair stage: net25215 routed again in 3 rounds, as in run U; 566 markers left, all on tile edges.
- ``signoff run``: SIGNOFF PASS, 30 checks passed (``rebuilt``: the six committed views equal the rebuilt ones; ``record``: 19 figures equal to ``runs/signoff.csv``; ``routing``: 0 violations, opens and shorts); every figure equal to run U's but the RTL simulation's run time.
- Own checks, all passing (``make signoff`` exit 0): trunk report at SS and FF (insertion 297.7 and 209.7 ps, skew 38.5 and 41.4 ps, 87.1 % gated, core enables +100.8 and +512.0 ps, write enables +339.3 and +652.8 ps), clock report, scan flush of 10 chains (12,660 flops, 136 spare flops not scanned), four-state reset (16 enables and the field 0x01 known, 12 flops resolved), SLVT share 16.55 % of 136,549 cells, review cases, idle power (6.244 mW with the gates closed, 68.172 mW workload, 11.478 mW standby), the floorplan check on the final design, ``make floorplan-faults`` (3 copies refused) and ``make routed-faults`` (2 copies refused).
- ``make release`` from 08:41 to 09:04: SIGNOFF PASS, 30 checks, nothing open.

Run Z: the later repair stage on release 1.2
--------------------------------------------

5acd029, 031b9c1 and d1a4f10 change the repair stage's inputs (the two checker runs, settled nets in the ECO's rounds). Run Z is ``make signoff NUM_CORES=11`` in the working checkout at d1a4f10 on run U's build, 10:55 to 11:54: the stages up to ``5_3_fillcell.odb`` were up to date, so the repair stage and every stage after it ran again. It is not a release run and did not start from an empty ``build/``.

- Repair stage: the first checker run found 569 markers and the moved run 595; both found only the two markers of net25215 against VDD. The ECO's rounds routed net25215 again in 3 rounds, as in runs U and V (8 and 1 markers on the net after rounds 1 and 2, 8 held nets guarded, none after round 3). The final check found 566 and 593 markers and none that both runs share.
- ``6_final.odb`` is run U's byte for byte (sha256 ``e07a993a``), as is ``5_3_fillcell.odb`` (``dcbb092f``); the GDS's bytes differ (``31647a18``) and were not compared further.
- ``signoff run``: SIGNOFF PASS, 30 checks passed, ``record`` with 19 figures equal to ``runs/signoff.csv`` (setup 0.023728 ns, hold 0.007243 ns, 720,362 um, 30.609 mW) and ``rebuilt`` with the six committed views equal to the rebuilt ones.
- Own checks, all passing (``make signoff`` exit 0): trunk report (insertion 297.7 and 209.7 ps, skew 38.5 and 41.4 ps, 87.1 % gated, core enables +100.8 and +512.0 ps, write enables +339.3 and +652.8 ps), scan flush of 10 chains, four-state reset, SLVT share 16.55 %, review cases, idle power (6.244 and 68.172 mW), the spare list, ``make floorplan-faults`` and ``make routed-faults`` refusing their copies.

So the flow at d1a4f10 rebuilds release 1.2's routed database unchanged.

Run AA: release run of the early fast view
------------------------------------------

Run AA is ``make signoff`` and then ``make release`` in a clean clone at 6b002e9 with an empty ``build/`` on 11 threads, beside runs AB and AC. ``make signoff`` ran from 13:39 to 16:15 (2 h 36 min) and ended with status 0; ``make release`` ran from 16:15 to 16:32 and passed. The later commits up to the release commit change no stage input and not the recipes of ``make signoff``: only the documents, ``runs/``, ``scripts/compare_views.tcl``, the ECO trial's views, a test case and the CI target.

- Up to ``4_cts.odb`` every database is run U's and run V's byte for byte. ``5_2_route.odb`` differs from theirs in 32 bytes (two pairs of records stored in swapped order), and its DEF, written by hand from both databases, is equal byte for byte to run V's. A router check by hand over a box around (143.1, 66.7) um found the two markers of net25215 against VDD on M4 on both databases.
- Repair stage: the checker found 569 markers with the tiles in place and 595 with them moved, and judged the two of net25215, as in runs U, V and Z; the ECO's rounds routed it again, and the final check found 566 and 593 markers, none judged.
- ``6_final.odb`` (sha256 ``31aa242c``) differs in its bytes from run U's (``e07a993a``), while ``6_final.def`` and ``6_final.v`` are equal byte for byte to run U's, so the routed design is the same; the GDS's bytes differ and were not compared further.
- ``signoff run``: SIGNOFF PASS, 30 checks passed (``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable), ``rebuilt`` with the six committed views equal to the rebuilt ones, the early fast view included, and ``record`` with 19 figures equal to ``runs/signoff.csv`` (setup 0.023728 ns, hold 0.007243 ns, 720,362 um, 30.609 mW).
- Own checks, all passing: trunk report at SS and FF (insertion 297.7 and 209.7 ps, skew 38.5 and 41.4 ps, 87.1 % gated, core enables +100.8 and +512.0 ps, write enables +339.3 ps at SS), clock report, scan flush of 10 chains, four-state reset, SLVT share 16.55 %, review cases, idle power (6.244 mW gates closed, 68.172 mW workload, 11.478 mW standby), the floorplan check on the final design, ``make floorplan-faults`` (3 copies refused) and ``make routed-faults`` (2 copies refused).
- ``make release``: SIGNOFF PASS, 30 checks, nothing open.

Run AB: timing models against flat timing
-----------------------------------------

Run AB is ``scripts/compare_views.tcl`` of 6b002e9 and its later form with ``COMPARE_PORTS=inputs`` in the working checkout, 2 threads a session, on run Z's database (release 1.2's, sha256 ``e07a993a``) with the SPEF files of run Z's ``make handoff`` and ``views/pulse_sequencer_func.sdc``, on 2026-12-23 from 13:30 to 13:55. Each session took one to five minutes.

- Sessions: the sample arcs at both corners with and without the SDC's drivers; every output at both corners with and without drivers; every input but the resets (153 inputs, setup and hold, both edges) at both corners with and without drivers. The slow sessions read the committed slow model; the fast sessions without drivers read both the fast model of 95905ab (latest clock-to-output times) and the one that the early session of 6b002e9 wrote from run Z's database, and the others that second model alone.
- Cause found: the fast model of 95905ab gave every output's clock-to-output table from the latest arrival. OpenSTA times the latest paths at FF with the upper end of each pin's capacitance range (``lnk_clk``'s root buffer drives 22.45 fF on the latest path and 16.34 fF on the earliest), and the model's table followed the latest path (``stream_tready`` 178.30 ps at 10 fF against 179.45 ps latest and 168.08 ps earliest on the flat design); the source of OpenSTA's ``MakeTimingModel`` that was read takes the latest arrival for every clock-to-output table. Without derates and drivers the earliest flat arrival lay below the model by 3.8 to 12.6 ps on every output but the scan outputs (``drive_1_q[10]`` the largest), so the chip's hold check on the block's outputs would have read up to 12.6 ps too much.
- Fix, in 6b002e9: the early session of ``make handoff`` (Flow, section Hand-off views). On the same database it gives ``stream_tready`` 166.93 ps at 10 fF against 178.30 ps, the flat earliest being 168.08 ps; over all 76 outputs the earliest flat time now lies 0.5 to 40.4 ps above the fast model's, so the model is pessimistic for hold on every output. A scratch session with the floored libraries timed ``stream_tready``'s latest path at exactly the earliest path's 168.08 ps of the usual session.
- Checks: the model's setup and hold checks equal the flat figures without derates and drivers to within 0.01 ps on every input. With the derates and the SDC's drivers, the flat hold requirement lies above the model's by up to 19.4 ps at FF (``meas_result[18]``; 11.6 to 13.9 ps of it the derates), which ``doc/integration.rst`` now gives the chip as allowances by port group (Integration, section Timing model against flat timing).
- Latest clock-to-output: the model's error without derates and drivers is 0.6 to 9.7 ps at SS on the stream, drive and ring outputs, from the wire between the output buffer and the pin, which the model does not load; the drive outputs' buffers stand 2.4 to 19.8 um from their pins. On ``scan_out[8]`` and ``scan_out[5]`` it is 45.0 and 33.9 ps: a BUFx16f 197 um from each pin, with 88 ps of wire at SS on ``scan_out[8]``.
- The early session's merge was seen to refuse a faulty input: ``tclsh tests/cases/early_merge.tcl`` merged the committed fast model with itself unchanged and refused copies lacking ``stream_tready``'s group on either side.

CI time
-------

``.ci/run`` in a clean clone at 46c8e42 with an empty HOME ended with status 0 after 983 s (16 min 23 s), against the 20-minute aim, while run M's first attempt and an ECO run shared the machine.

``.ci/run`` on clean clones with an empty HOME: at fc00d20, 17:22 to 17:43, status 0 after 1,227 s (the RTL and bench half 360 s, the flow half 1,227 s, the early merge test passing); at 7095920, whose RTL half ran ``signoff`` on 4 cores, 17:46 to 18:06, status 0 after 1,235 s (RTL half 653 s). Global placement took 6 min 58 s and 6 min 40 s in them against 4 min 48 s in run AA, using 885 s of CPU in the second against run AA's 635 s at the same 246 % share; the machine ran slower, and 7095920 was reverted.

The stop after 718a470 reported CI passing in 1,221 s, just over the aim. A clean-clone ``.ci/run`` at 718a470 with each output line timed (run AF, 18:44 to 19:05, status 0 after 1,272 s) showed where the flow half spent its time after detailed placement: the placed timing report and the constraint check took 99 s, the floorplan check 143 s, and then ``signoff run --early`` and a second floorplan check (the ``check-floorplan`` target, which repeats the one in ``make place``) 133 s side by side, all after placement had ended at 895 s. The constraint check on the netlist added 42 s before the floorplan.

98f1e82 gives each of these checks a stamp of its own, so that ``make -j4 place early`` runs the netlist's check beside the floorplan and the four placed checks side by side, and CI no longer repeats the floorplan check. ORFS runs with ``-j1``, since its ``do-`` targets name a stage's steps as goals that a parallel make would start together. The placed database is the same (global placement's ``.odb`` hash begins d76ee49c in both runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Yosys
     - Global placement
     - Placement ends
     - Placed checks
     - Total
   * - AA (``make signoff``, for scale)
     - 6b002e9
     - 104 s
     - 288 s
     -
     -
     -
   * - AF
     - 718a470
     - 162 s
     - 391 s
     - 895 s
     - 377 s, one after another
     - 1,272 s
   * - AG
     - 98f1e82
     - 174 s
     - 483 s
     - 1,058 s
     - 152 s, side by side
     - 1,210 s
   * - AH
     - 5129ffd
     - 152 s
     - 398 s
     - 886 s
     - 118 s, side by side
     - 1,004 s

Run AG (19:03 to 19:23, status 0) saved 225 s after placement, but the machine ran slower than in run AF: the same global placement used 1,053 s of CPU against 881 s in run AF and 635 s in run AA. Run AH (19:28 to 19:45, status 0) at 5129ffd, whose flow is 98f1e82's, ran at run AF's speed (881 s of CPU in global placement in both) and took 1,004 s against run AF's 1,272 s. The RTL and bench half took 393 s.
