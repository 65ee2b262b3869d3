Release 1.1 runs (trial, runs I and J)
======================================

Release 1.1 gates the eight stream buffers' write clocks on ``lnk_clk`` and the configuration registers on ``core_clk`` (Specification, section Clock gating), and adds a planned ``lnk_clk`` trunk and a configuration branch to the core trunk (Flow, section Clock trunk). This record covers the trial that judged the flow at the clock tree, run I, the first clean build of the change to the end, and run J, the release run.

Trial at the clock tree
-----------------------

The trial ran in the working checkout on 8 threads, through synthesis, placement and the tree, with the RTL of 32ca230 and the trunk scripts as they were before bb5e55e. A first placement of fb68c1e, whose configuration enable still held every step of an access, had filled 54.06 % of the core after synthesis. With the enable cut down to the announce step, synthesis gave 52.75 %, the figure that run I repeated. The trunk report at the tree, on the placement estimate, met every target::

   trunk_report: PASS  insertion at slow: largest 309.0 ps, limit 350 ps
   trunk_report: PASS  skew at slow: 42.8 ps over 11610 flops and macro clock pins, limit 80 ps
   trunk_report: PASS  gated share: 10091 of 11600 core_clk flops behind a regional gate (87.0 %), limit 70 %
   trunk_report: PASS  gate enables at slow: 8 gates of 8 expected, worst enable slack 170.4 ps
   trunk_report: INFO  lnk_clk at slow: largest 181.8 ps, skew 27.3 ps over 1000 flops and macro clock pins, no target
   trunk_report: PASS  write gate enables at slow: 8 write gates of 8 expected, worst enable slack 259.1 ps

The trunk log showed one fault of the new trunk script::

   [INFO FLW-0951] clock_trunk: gate fetch is u_fetch_gate.u_icg, enable none

The search for a gate's enable register had been widened to pass the OR of the configuration gate, and it then accepted only registers named ``enable_q``. The fetch gate's register is ``u_fetch.gate_open``, which synthesis merges with ``u_fetch_gate.enable_q``, so it was not found and stayed where the placer had put it. Run E's log names it (``enable u_fetch.gate_open$_SDFF_PP1_``). The search now follows buffers and inverters to any register, as before, and demands an enable register only behind a logic gate. Run I finds all eight.

Setup and hold after the tree's repair were +4.0 ps (SS) and +14.6 ps (FF) on the placement estimate, against +4.3 ps and +14.8 ps for run E. The crossing check, run on the trial's database with the sign-off configuration of 605a347, passed once the Gray write pointers were listed at their new names (8 of 8). The scan flush on the trial's placed database passed through all ten chains (12,660 flops), with the chains stitched past the pointer registers at their new places.

Run I
-----

Run I is ``make handoff`` from a clean clone at bb5e55e with an empty ``build/``, on 11 threads, in 1 h 14 min. Its sign-off was then run in the same clone with the sign-off configuration of 605a347 (the crossing list), and the project's own checks with the scripts of f7449ab, since the clone's ``make signoff`` would have rebuilt from the tree on the newer trunk report.

.. list-table:: Stages of run I
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 129,481 cells, 17,785 um2 (release 1.0: 130,494)
   * - floorplan check
     - pass, utilization 52.75 % of the frozen core, 16 ICGs as planned
   * - placement
     - setup -7.4 ps (SS), hold -9.6 ps (FF) with ideal clocks; ``place_pointers`` put 384 registers at the buffers' write pins
   * - tree
     - trunk report on the placement estimate: core 308.6 ps (SS) and 221.2 ps (FF) insertion, 42.7 ps skew at SS, every enable met; setup +4.0 ps (SS) and hold +14.9 ps (FF) after repair
   * - global route
     - no overflow, 403 hold buffers, setup and hold met with their 20 and 15 ps margins; trunk report 332.1 ps insertion and 57.6 ps skew at SS on the routed estimate
   * - detailed route
     - 33,492 violations in the first pass, 0 at the end, 25 min
   * - sign-off
     - every check passes but ``rebuilt`` (the clone's views were release 1.0's) and ``record`` (power and wire length moved)

The lines from ``signoff run``::

   PASS  slack        42 of 42 items passed, 390 s
   PASS  clocks       22 of 22 items passed, 759 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  routing      5 of 5 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1051 s
   FAIL  record       17 of 19 items passed, 0 s
           fail power_mw: 30.607, recorded as 45.031 (within 0.901)
           fail wire_length_um: 7.1653e+05, recorded as 6.9324e+05 (within 1.39e+04)
   SIGNOFF FAIL pulse_sequencer (not signed off): 27 passed; failed: rebuilt, record

.. list-table:: Release 1.0 (run G) against run I
   :header-rows: 1

   * - Figure
     - Run G
     - Run I
   * - setup, func, SS
     - +2.9 ps
     - +18.2 ps
   * - hold, FF
     - +6.3 ps
     - +0.9 ps
   * - setup, shift, SS
     - +853.8 ps
     - +850.3 ps
   * - core insertion, SS and FF (trunk report, extracted)
     - 300.6, 207.8 ps
     - 308.2, 217.7 ps
   * - core skew, SS and FF
     - 41.1, 36.8 ps
     - 52.3, 52.6 ps
   * - worst core gate enable slack, SS
     - +599.8 ps
     - +232.6 ps
   * - worst write gate enable slack, SS and FF
     - no write gate
     - +298.9, +646.0 ps
   * - ``lnk_clk`` insertion and skew, SS
     - 134.1, 30.8 ps
     - 177.6, 29.0 ps
   * - core flops behind a gate
     - 84.0 %
     - 87.0 % (10,091 of 11,600)
   * - SLVT share
     - 18.13 %
     - 18.42 % of 132,584
   * - cell area, routed wire
     - 16,372 um2, 693,214 um
     - 16,301 um2, 716,534 um
   * - worst slew, SS
     - 301.1 ps
     - 277.2 ps
   * - clock slew, TT
     - 54.2 ps
     - 47.7 ps
   * - IR drop, VSS and VDD
     - 1.62, 1.59 %
     - 0.89, 0.87 %
   * - power in the sign-off workload, TT
     - 45.03 mW
     - 30.61 mW

Every own check passed on run I: the trunk report at SS and FF, the clock report, the scan flush (10 chains, 12,660 flops), the four-state reset (16 gate enables known, 4 flops resolved), the SLVT share, the floorplan check and the review cases with their faulty copies. Idle power is in Idle power on release 1.1 (run I), ``runs/idle_power_release_1_1.rst``.

Hold at FF
~~~~~~~~~~

Hold at FF fell from +6.3 to +0.9 ps. The worst endpoint is now a scan input, ``scan_in[7]`` to the SI pin of ``u_fetch.awaited[1][243]``, the first flop of chain 7, timed in the functional mode with an input delay of 0. The chains are stitched by location after placement, so a different flop heads chain 7 than in run G. The flow repairs hold with a margin of 15 ps on its global-route estimate, and the extracted routing took 14 ps of it on this path. It is a port path, so the chip's scan input timing adds to it, and in shift mode the port has a 4 ns budget. Repair in the ECO stage was not used, because on run F and run G it rerouted the whole design and cost setup (Slew closure, ``runs/slew_closure.rst``).

The worst core gate enable slack fell from +599.8 to +232.6 ps at SS, because the configuration gate's reset term runs from the ``scan_mode`` port through the core reset's gate to the OR beside the ICG, which is longer than a register beside its gate. The setup slack rose to +18.2 ps.

Not run
~~~~~~~

Run I's own clone did not run ``make signoff`` as one command, and its lock check was not applicable inside the clone. Its record was renewed from the same build with ``signoff run --record``, with the views of run I copied into the clone's ``views/``, and that run gave ``SIGNOFF PASS pulse_sequencer: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record``. Its 17 figures are ``runs/signoff.csv``.

Run J, the release run
----------------------

Run J is one ``make signoff`` from a clean clone of 0583f90, the release 1.1 commit, with an empty ``build/``, on 11 threads, followed by ``make release`` on the same build. The commit holds run I's views and recorded figures. ``.ci/run`` shared the machine for the first 15 minutes.

``make signoff`` exited 0 after 5,625 s (1 h 34 min)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   scan_flush: PASS: 10 chains, 12660 flops flushed in 93 s
   four_state_reset: PASS: stream_tready, ring_out_frame, ring_out_data, drive_* and the enables of 16 clock gates known after reset, with 4 flops resolved (84 s)
   slvt_share: PASS: SLVT share 18.42% of cells, limit 35%
   review_cases: PASS: 3 cases pass on the RTL, and each faulty copy fails its case (73 s)
   idle_power: PASS  idle_closed: 6.301 mW, limit 8.00 mW
   idle_power: PASS  workload: 67.905 mW, limit 80.82 mW
   check_floorplan: all checks passed

The trunk report passed every target at SS and FF with the figures of run I. Run J's placed, tree, global-route and final databases and its hand-off netlist have the same sha256 as run I's (``6_final.odb`` 4ca2c4a411c8dea2...), its SPEF files differ from run I's only in their date line, and of the 107 figures of the sign-off report only the RTL simulation time differs. Every figure given for run I above is therefore also run J's.

``make release`` on the same build then passed with nothing open (``"release": true`` in its report) and exited 0 after 862 s::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

CI time
-------

``.ci/run`` in a clean clone at 0583f90 with an empty ``HOME`` passed in 14 min 51 s (891 s), while run J's flow shared the machine on 11 threads. The review cases with their faulty copies now run after the sign-off checks, beside the flow. The parts, from the stage stamps and report times:

.. list-table:: Parts of CI at 0583f90
   :header-rows: 1

   * - Part
     - Time
   * - RTL and bench checks (lock, design, bench, coverage, mutants)
     - about 3 min 20 s, beside synthesis
   * - Review cases (``scripts/review_cases --faults``)
     - 2 min 5 s, beside floorplan and placement
   * - Synthesis
     - 2 min 49 s
   * - Floorplan
     - 1 min 7 s
   * - Placement and its checks
     - 9 min 35 s
   * - ``signoff run --early`` and the floorplan check
     - 1 min 20 s

Release 1.0's CI took 19 min 5 s at c7edccd, with synthesis at about 3 min 20 s and placement at 12 min 48 s. The netlist here has 129,481 cells against 130,494 there. Why placement took 3 min less was not examined.
