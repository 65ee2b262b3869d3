Metal-only ECO trial on release 1.2 (runs N, O, P, T, W, X and Y)
=================================================================

The trial raises the revision field to 2 (``eco/trial/connections.eco``, ``eco/trial/bench.patch``) and adds a sticky core-reset flag to ``RING_STATUS`` bit 2 (``eco/trial/rtl.patch``), built from spare flop ``spare_29_flop_0`` on ``ring_clk`` and nine gates of island 29. Its bench case is ``tests/cases/eco_trial_bench.sv``. The trial is not released. Run P is the trial of record on release 1.2's routed database; runs N and O found the faults that run P's flow fixes. Run T tried the same trial on run S's database, built by the flow whose revision pairs flip by one via (``runs/release_1_2.rst``, section Run S), which is not released. Run W is the trial on the database of release 1.2 at 95905ab (runs U and V), with the same flow. Runs X and Y repeat it on that database with the two checker runs of 5acd029 (section Two checker runs); run Y, whose rounds also settle the changed nets that no marker names, is the trial of record on release 1.2 at 95905ab.

Base
----

Every run starts from release 1.2's routed database. Runs O and P used one rebuilt by ``make final NUM_CORES=11`` in the working checkout at 95390f8, whose flow inputs are those of 46c8e42 (66 min on 11 threads). Its ``6_final.odb`` has the sha256 of run M's (d09f4236...), so it is the released database byte for byte; its GDS differs from run M's in its bytes (fdd94188... against dc9bcc94...) and was not compared further. Run N used run M's own files.

Run N (4 threads)
-----------------

``make eco-bench eco-synth`` then ``make eco-bad-patch eco-compare`` with run M's ``6_final.odb`` and ``6_final.def`` as base, scripts of 9c50c10. The bench case failed on the release RTL and passed on the trial's, the bad patch was refused, the route needed two rounds (3 held nets released) and the frozen comparison passed. Views, the netlist bench and the trial's sign-off were not run.

Run O (11 threads)
------------------

``make eco-bench eco-synth NUM_CORES=4`` (190 s), ``make eco-bad-patch eco-compare eco-handoff NUM_CORES=11`` with the scripts of 9c50c10 (1,158 s), ``make eco-bench-netlist`` (882 s) and, after fa90c6c, ``make eco-handoff eco-views eco-signoff NUM_CORES=11`` (1,757 s, of which the sign-off about 1,350 s).

- The route took the same two rounds as run N and gave the same frozen figures: 26 changed nets, 3 of them released.
- The bench case passed on the ECO's hand-off netlist (``RING_ID`` 50530002; the Verilator build took 875 s).
- Sign-off: SIGNOFF FAIL, 28 checks passed. ``routing`` failed on 11 corner-spacing markers (4 on M2, 7 on M3) between changed nets and held nets, and ``drc`` on the same places (M2.S.6 3 times, M3.S.6 4 times, corner-to-corner spacing of 20 nm), all around island 29 and ``_006842_`` near (158, 57) um. ``record`` failed because ``runs/signoff.csv`` had no row for the trial. Equivalence with the patched RTL, LVS, gate simulation, ``frozen`` and timing passed: setup +26.3 ps (func, SS), hold +6.9 ps (FF).

The cause: the scratch routing session holds every untouched net as special wiring, and the router keeps only the layer's 18 nm spacing from special wiring, not the 20 nm corner-to-corner rule of M2 and M3. ``flow/scripts/metal_eco_check.tcl``, run by hand on run O's spliced database, found the same 11 markers with the router's own rule check, each naming one changed and one held net. 7f67cf0 puts that check into every round and guards the held nets it names (``doc/flow.rst``, section Metal-only ECO).

Run P (11 threads)
------------------

``make eco-compare eco-handoff NUM_CORES=11`` in the working checkout with the flow of 7f67cf0 (``ECO_ROUNDS`` was 6 in the run, 8 as committed), then ``make eco-bench-netlist`` beside ``make eco-views eco-signoff NUM_CORES=11 ECO_SIGNOFF_FLAGS=--record``, and, after the frozen exceptions were corrected (see below), ``make eco-signoff NUM_CORES=11`` again (1,120 s), which judged the ``runs/signoff.csv`` row that the first sign-off had written.

.. list-table::
   :header-rows: 1

   * - Round
     - Result
     - Time (s)
   * - 1
     - router: 3 markers against held nets; ``_089936_``, ``_088722_``, ``_128800_`` released
     - 163
   * - 2
     - router clean; check after the splice: 11 corner-spacing markers on changed nets, the same as on run O's wiring (the check failing); 11 held nets guarded
     - 128
   * - 3
     - router: 19 markers against held nets, 5 released (two of them guarded)
     - 186
   * - 4
     - router clean; check: 5 markers on changed nets; 5 more held nets guarded
     - 179
   * - 5
     - router: 1 marker; ``_039718_`` released
     - 173
   * - 6
     - router clean; check: no marker on a changed net (23 markers between untouched nets in the area, the same 23 as in the base, see below)
     - 171

Fill, report and GDS took 352 s, the four view sessions and the spare list 392 s.

- The bench case passed on the ECO's hand-off netlist (``RING_ID`` 50530002).
- The hand-off views differ from run O's, since the changed nets' wiring differs; ``make eco-views`` copied them to ``eco/trial/views``.
- First sign-off: SIGNOFF FAIL, 29 checks passed; ``routing`` and ``drc`` passed, and only ``frozen`` failed. 7f67cf0 had removed ``_213424_`` and ``_213429_`` from ``[frozen]`` ``except`` as names left from an earlier unrecorded run. They are the cells that read the flipped revision bits, whose input nets change value, so the netlist comparison refused them. With the two names back, ``signoff run --only frozen`` passed.
- Second sign-off: SIGNOFF PASS, 31 checks passed, ``antenna``, ``levels`` and ``faults`` not applicable: among them equivalence with the patched RTL, the locked testbench's bench and gate simulation, LVS, DRC (79 windows) and routing, ``frozen`` (21 items) and ``rebuilt`` (the six views in ``eco/trial/views``).

Frozen figures (run P, ``build/eco_trial/frozen.txt``)
------------------------------------------------------

- Cells, pins and supply wiring: equal to the base. 10 of the 1,088 spare cells are in use, all in island 29: ``spare_29_flop_0`` and two inverters, two NAND2, two NOR2, two AO21 and the OA21 (the hand-off spare list marks them ``in use``).
- Nets: 133,886 in the base, 133,896 in the ECO (10 added, none removed). 133,864 untouched nets have DEF statements equal to the base.
- Changed nets: 32, all rerouted: 23 that the patch changes and 9 held nets released as blockers. 16 held nets were guarded and kept their wiring.
- Layers changed: M1 to M4 and their vias for the patched nets; V4, M5, V5 and M6 as well, because one released net, ``net24384``, had 30.6 um on M5 and a stub on M6 in the base and was rerouted at or below ``ECO_TOP_LAYER`` (M4), its wire growing from 116.1 to 130.3 um.
- New wires closer than its rule to a net with a spacing rule: 0.

Timing against the base
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run M)
     - Run O
     - Run P
   * - Setup, func, SS (ps)
     - +26.2
     - +26.3
     - +26.3
   * - Hold, FF (ps)
     - +6.9
     - +6.9
     - +6.9
   * - Recorded setup and hold (ns)
     - 0.026193, 0.006925
     - 0.026337, 0.006942
     - 0.026337, 0.006942
   * - Wire (um)
     - 719,720
     - about 719,860 (printed as 7.1986e+05)
     - 719,875
   * - Power (mW)
     - 30.601
     - 30.602
     - 30.602

Setup and hold moved by less than 0.2 ps. The worst paths' endpoints were not compared with the base's.

One layer per flipped bit
-------------------------

On release 1.2's database (runs N to P): no. The two flipped revision bits' value nets changed M1, V1, M2, V2 and M3 in every run (``u_ring_node.g_revision[0].u_revision_cell.value``: M2 0.131 to 0.306 um, M3 0.108 to 0.252 um; bit 1 alike), because the router drew each bit's net to one tie only and the trial routed it again to the other.

On run S's database: yes. That flow routes each bit's net to both ties and takes the via of V1 onto the unused tie out after detailed routing, keeping the via's M2 box on the bit's wire and its M1 box on the unused tie's own net (``doc/flow.rst``, section Spare cells and revision pairs). The patch line ``flip PAIR`` moves the via and hands the M1 box to the other net. A patch of the two flips alone (``flip u_ring_node.g_revision[0].u_revision_cell`` and ``[1]``), applied by ``metal_eco_patch.tcl`` to run S's ``6_final.odb`` by hand and compared by ``metal_eco_def.py compare`` with run S's ``6_final.def``:

- bit 0: via of V1 moved from (156.393, 55.539) um on ``u_high`` to (156.573, 55.539) um on ``u_low``; bit 1: from (158.193, 55.197) um on ``u_low`` to (158.013, 55.305) um on ``u_high``;
- 135,626 untouched nets with DEF statements equal to the base, cells, pins and supply wiring equal, no net rerouted;
- ``layers changed: V1``, judged by the area that the four nets of the two pairs cover together on each layer (each value net alone shows M1 and V1, and each tie's own net M1, since the M1 box changes hands);
- ``metal_eco_check.tcl`` over the pairs' area (154.3 to 160.3 um by 53.1 to 57.6 um): 0 markers, as on the base.

Equivalence, LVS and the bench on a netlist with the two flips alone were not run; in run T the flips came with the trial's other changes, whose routing did not finish (below).

Run T (4 threads)
-----------------

``make eco-trial NUM_CORES=4 ECO_SIGNOFF_FLAGS=--record`` in the working checkout with the flow of bb43286 on run S's database, 00:46 to 01:26 (2,389 s). The bad patch was refused, the bench case failed on the release RTL and passed on the trial's (``RING_ID`` 50530002), and the patch step moved the two revision vias as above. The routing rounds did not converge: after 8 rounds, with 9 held nets released and 23 guarded, the router's rule check after the splice still found 9 markers on changed nets (17 after round 2, 18 after round 5). Five of them, the same in all three checks, are ``_001797_`` (``!ring_write``, which the patch joins to ``spare_29_nand2_0``) with itself on M2 at (157.78, 53.88) um: spacing, end-of-line spacing and end-of-line keep-out. A marker of a changed net with itself names no held net, so neither a release nor a guard acts on it, and the next round leaves it in place. The other four are corner spacing between changed or released nets and held ones. The make stopped there, so fill, the frozen comparison, views, the netlist bench and the trial's sign-off were not run, and ``eco/trial/views`` still hold run P's views. No marker of any round named a revision net.

Run W (4 threads)
-----------------

``make eco-trial NUM_CORES=4 ECO_SIGNOFF_FLAGS=--record`` in the working checkout at 95905ab on run U's ``6_final.odb``, which is run V's byte for byte, 07:30 to 08:55, beside runs U and V; then, with the frozen exceptions corrected (below), ``make eco-views`` and ``make eco-signoff NUM_CORES=4 ECO_SIGNOFF_FLAGS=--record`` from 08:57.

- The bad patch was refused; the bench case failed on the release RTL (``RING_STATUS`` read 00000003, expected 00000007) and passed on the trial's.
- The two flips moved their vias of V1 as on run S: bit 0 from (156.393, 55.539) um on ``u_high`` to (156.573, 55.539) um on ``u_low``, bit 1 from (158.193, 55.197) um on ``u_low`` to (158.013, 55.305) um on ``u_high``.
- Routing rounds, 07:34 to 08:06: 6 of the 8 allowed. The router released 4 held nets in the way of changed pins (``net26765``, ``_007545_``, ``_113605_``, ``_033733_``) and the check after the splice guarded 17 held nets met at a corner; the last check found no marker on a changed net. Leaving out the markers on the checker's tile edges is what let the rounds end: run T's marker of ``_001797_`` with itself lay on such an edge.
- Frozen comparison: 135,613 untouched nets with DEF statements equal to the base, cells, pins and supply wiring equal, 23 changed nets (4 of them released), 10 nets added; layers changed M1, V1, M2, V2, M3, V3, M4, V4 and M5; the flipped pairs alone changed V1 (``One layer per flipped bit`` above holds on this database too). V4 and M5 changed because the released net ``_007545_`` had an M5 wire in the base and was routed again at or below M4.
- The bench case passed on the ECO's hand-off netlist (``RING_ID`` 50530002).
- The first sign-off failed ``frozen`` on the released nets: ``signoff/eco_trial.toml`` still excepted run P's released nets, and run W released others. The exceptions now name run W's four; the checks that had ended before the stop (lock, design, structure, grid, LVS, crossings, bench among them) passed. The sign-off with the corrected exceptions (08:57 to 09:38: SIGNOFF FAIL, 28 checks passed) passed ``frozen``, equivalence with the patched RTL, LVS, gate simulation, the bench and timing (setup +23.7 ps at SS, hold +7.3 ps at FF, against the base's +23.7 and +7.2 ps), and failed ``routing`` and ``drc`` (M2.S.6, corner-to-corner spacing of 20 nm) at one place, a corner-spacing marker on M2 between the new net ``eco_core_reset_seen`` and the held net ``net23363`` at (169.553, 56.907) um. The ECO's own check after the splice had found it and left it out as a marker on the checker's tile edges: it lies about 0.02 um from the edge line at 169.575 um, inside the 0.05 um that ``router_tiles.tcl`` allows, so no round guarded ``net23363``. The tile-edge rule, read from run U's markers, can therefore hide a real marker next to an edge. ``signoff/pending`` lists the marker, and the trial's database was not repaired further in this run.

Two checker runs
----------------

After run W, probe scripts outside the repository ran the router's checker (``drt::check_drc``) twice on one database in one session: once as the flow does, and once with the gcell grid's origin moved by two cells (1.14 um in x and y, the grid's count cut by two), which moves every edge of the checker's tiles by as much. A marker is matched between the runs by type, layer, box and sources.

.. list-table::
   :header-rows: 1

   * - Database, box
     - First run
     - Moved run
     - Found by both
     - Largest distance of the others from their own run's edges
   * - run W's ECO database (``6_final.odb``), 150 to 180 um by 30 to 80 um, 4 threads
     - 43
     - 35
     - 1: the M2 corner spacing of ``eco_core_reset_seen`` and ``net23363`` that sign-off judged
     - 0.033 um (first), 0.033 um (moved)
   * - run U's ``5_3_fillcell.odb`` (before marker repair), whole die, 8 threads, 115 s and 109 s
     - 569
     - 595
     - 2: ``net25215`` against VDD on M4 (spacing and end-of-line keep-out), the markers that sign-off judged on run S
     - 0.039 um (first), 0.050 um (moved: an end-of-line keep-out on M6 between ``_003835_`` and a stream buffer's read data net)
   * - run U's ``6_final.odb`` (release 1.2, equal to run V's), whole die, 8 threads, 101 s and 98 s
     - 566
     - 593
     - 0
     - 0.039 um (first), 0.050 um (moved)

A real fault does not depend on where the tiles are cut, and the two runs' edges lie 1.14 um apart, so 5acd029 judges each marker that both runs find and leaves out one that a single run finds within 0.1 um of its own edges (``flow/scripts/router_tiles.tcl``, used by the repair stage and by the ECO's check after the splice). ``metal_eco_check.tcl`` of 5acd029 on run W's ``5_route.odb`` with its 27 checked nets failed, naming the corner-spacing marker (found by both runs) and leaving out 83 single-run markers on tile edges. The distance rule alone had passed the same database. ``route_markers.tcl`` of 5acd029 with ``MARKER_EXPECT_NONE=1`` on run U's unrepaired ``5_3_fillcell.odb`` (11 threads, by hand after run Z) failed on the two net25215 markers that both runs find. ``metal_eco_def.py hold`` of 031b9c1 refused a settled list that names a net outside the changed nets (a probe on run X's files). On release 1.2's databases the two rules judge the same markers.

Run X (8 threads)
-----------------

``make eco-trial NUM_CORES=8 ECO_SIGNOFF_FLAGS=--record`` at 5acd029 in the working checkout, 10:06 to 10:31, on a copy of run U's ``6_final.odb``, ``.def`` and ``.sdc`` (``ECO_BASE_ODB``, ``ECO_BASE_DEF`` and ``ECO_BASE_SDC`` set to it; sha256 of the database e07a993a..., run V's). The bench, synthesis and bad-patch targets were up to date from run W. The check after each splice now judged the markers that both checker runs find, and every round routed all changed nets again. The rounds did not converge: the checks after rounds 2, 5 and 7 found 11, 8 and 8 markers on changed nets (corner spacing against held nets, a different set each time, since every round's wiring was new), the router's rounds in between released ``net26765``, ``_007545_``, ``_113605_``, ``_033733_``, ``net23363`` and ``_088651_``, and round 8 ended with 12 router markers, so the make stopped and nothing after the route ran. 25 held nets were guarded by then. ``net23363``, the net of run W's sign-off marker, was among the 11 held nets that the check after round 2 named.

Run Y (4 threads, sign-off 11)
------------------------------

``make eco-trial NUM_CORES=4 ECO_SIGNOFF_FLAGS=--record`` at d1a4f10 on the same base copy, 10:55 to 12:17, beside run Z; 031b9c1 settles the changed nets that a failed check names in no marker, and d1a4f10 lets the routing session count a settled net by its special wires (a first start at 031b9c1 stopped in round 4 on 12 settled nets with no regular wires). The first sign-off failed only on the two pending rows, under which nothing failed any more; with them removed, ``make eco-signoff NUM_CORES=11`` ran again (below).

.. list-table::
   :header-rows: 1

   * - Round
     - Result
     - Route (s)
   * - 1
     - router: 1 marker; ``net26765`` released
     - 197
   * - 2
     - router clean; check: 11 markers on changed nets; 11 held nets guarded (``net23363`` among them), 8 changed nets to route again, 12 settled
     - 132
   * - 3
     - router: 2 markers; ``_007545_`` and ``_113605_`` released
     - 213
   * - 4
     - router: 1 marker; ``_033733_`` released
     - 162
   * - 5
     - router clean; check: 4 markers on changed nets; 3 held nets guarded, 4 changed nets to route again, 19 settled
     - 134
   * - 6
     - router clean; check: 1 marker; ``_001748_`` guarded, 1 net to route again, 22 settled
     - 76
   * - 7
     - router clean; check: no marker on a changed net (83 single-run markers on tile edges left out)
     - 37

Each check took 30 to 35 s. Fill, report and GDS took 291 s, the four view sessions and the spare list 358 s.

- The bad patch was refused; the bench case failed on the release RTL (``RING_STATUS`` read 00000003, expected 00000007) and passed on the trial's, and on the ECO's hand-off netlist (``RING_ID`` 50530002).
- The two flips moved their vias of V1 as in run W.
- Frozen comparison (``build/eco_trial/frozen.txt``): 135,613 untouched nets with DEF statements equal to the base, cells, pins and supply wiring equal, 23 changed nets rerouted (4 of them released: ``net26765``, ``_007545_``, ``_113605_``, ``_033733_``, the same as in run W), 10 nets added; layers changed M1, V1, M2, V2, M3, V3, M4, V4 and M5, the flipped pairs alone changing V1. V4 and M5 changed because ``_007545_`` had 16.7 um on M5 in the base and was routed again at or below M4 (M3 6.1 to 23.1 um).
- First sign-off (at d1a4f10 with the corrected ``[frozen]`` reason and ``[[inserted]]`` reason, ``--record``): SIGNOFF FAIL, 28 checks passed; ``routing`` (0 violations, 0 opens, 0 shorts) and ``drc`` (0 judged markers on 79 windows) failed only on their pending rows, under which nothing failed. ``runs/signoff.csv`` took the trial's 17 figures: setup 0.02373 ns, hold 0.007314 ns, 720,500 um of wire, 30.609 mW.
- Second sign-off (``make eco-signoff NUM_CORES=11``, 12:19 to 12:38, with both pending rows removed): SIGNOFF PASS, 31 checks passed, ``antenna``, ``levels`` and ``faults`` not applicable: among them ``frozen`` (21 items), equivalence with the patched RTL, LVS, gate simulation, the bench, DRC (79 windows, 0 judged markers), ``routing`` (0 violations, opens and shorts), ``rebuilt`` (the six views that run Y's ``make eco-views`` copied to ``eco/trial/views``) and ``record`` (19 figures equal to ``runs/signoff.csv``). Setup +23.73 ps (func, SS) and hold +7.31 ps (FF), against the base's +23.73 and +7.24 ps; 720,500 um of wire against 720,362; 30.609 mW as the base.

Run AC: the trial's views with the early session
------------------------------------------------

At 064ca1f the ECO's hand-off runs the early session of 6b002e9 as ``make handoff`` does (Flow, section Hand-off views). ``make eco-handoff NUM_CORES=4`` on run Y's routed database, 13:59 to 14:06 (433 s for the five sessions and the spare list), rewrote the views: of the six, only ``pulse_sequencer_fast.lib`` differs from run Y's, in the header and the clock-to-output tables of its 76 outputs, and ``make eco-views`` copied it to ``eco/trial/views``. ``make eco-signoff NUM_CORES=4``, 14:06 to 14:51, beside run AA: SIGNOFF PASS, 31 checks passed, ``antenna``, ``levels`` and ``faults`` not applicable, ``rebuilt`` with the six views equal and ``record`` with 19 figures equal to ``runs/signoff.csv`` (setup 0.02373 ns, hold 0.007314 ns, 720,500 um, as in run Y). The routed database was not touched.

Router markers in the release's own wiring
------------------------------------------

The check after the splice counts markers between two untouched nets apart, and found 23 in run P's area (152 to 184 um by 31 to 95 um). The router's rule check on the base database over the same box gives the same 23 markers, and over the whole die 457 (55 corner spacing, 275 end-of-line keep-out, 39 end-of-line spacing, 76 metal spacing, 12 minimum width; 124 on M2, 298 on M3). Detailed routing of the release ended with 0 markers, and sign-off's ``routing`` and ``drc`` checks, which sample tiles and windows, passed. A probe by hand, whose scripts are not in the repository, ran the kit's deck as sign-off runs it on 6 um clips of the release GDS around 33 of the markers (up to two of each type and layer), found no metal or via rule within 0.3 um of 20 of them and, near the other 13, only rules that sign-off does not judge because stock blocks break them too (M1.S.6, M4.S.5, M5.S.5, V1.S.4 and the via AUX rules). The other 424 markers were not compared with the deck. On the later release database of runs U and V, 567 of the 569 markers over the whole die lie within 0.05 um of the edges of the checker's tiles, which sign-off's ``routing`` check leaves out, and the two others were the marker that sign-off judged on run S (``runs/release_1_2.rst``, section Run U: marker repair); the markers of the earlier database were not sorted that way.

Open
----

- Run W's sign-off failed ``routing`` on a corner-spacing marker that the ECO's check had taken for a tile-edge marker. 5acd029 judges markers by two checker runs in place of the distance rule (section Two checker runs); with it alone the rounds did not converge (run X), and with settled nets they did (run Y). The single-run markers on tile edges that both checks leave out were compared with the kit's deck only where sign-off's 79 windows fall.
- A trial's frozen exceptions name the held nets that its routing released, and these depend on the base and the flow: run W and run Y released the same four nets, run P others. The list in ``signoff/eco_trial.toml`` is theirs.
- A released net is rerouted at or below ``ECO_TOP_LAYER``, so a net with wiring above it changes masks up to its old top layer (run P: ``net24384``, V4 to M6; runs W and Y: ``_007545_``, V4 and M5). Guarding such nets in place of releasing them was not tried.
- The router's checker lists 566 markers on the release's routed database, all on its tile edges; 33 of the 457 such markers of the earlier build were compared with the deck and none is a judged rule there, and the rest were not compared.
