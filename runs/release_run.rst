Release run (run G)
===================

Run G rebuilt the whole block from a clean clone of the repository with an empty ``build/``, on 11 threads, on a machine that had just started. It is the first complete run with the slew margin of the repair after global routing (Slew at its cause, ``runs/slew_closure.rst``) and with the ECO stage passing the routed database through.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
   * - ``make handoff``: synthesis to GDS and the hand-off views
     - 76f0487
     - 1 h 26 min
   * - ``make views``, views committed
     - 11888e7
     -
   * - ``make signoff`` in the same clone, after ``git pull``
     - 2edb39c
     - 30 min 26 s
   * - ``make release``
     - 2edb39c
     - 16 min

The commits after 76f0487 change only ``views/`` and ``signoff/pending``, which no flow stage reads, so ``make signoff`` at 2edb39c rebuilt the hand-off views and ran every check without rerunning a stage. It ended in SIGNOFF PASS, and every own script passed.

Flow
----

.. list-table:: Stage times of run G (flow logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - Synthesis
     - 4 min 55 s
     - 130,494 cells and 10 macros
   * - Floorplan
     - 1 min 25 s
     - 53.08 % of the core with scan flops
   * - Placement and its checks
     - 13 min 25 s
     - floorplan check passes
   * - Clock tree and repair
     - 7 min 6 s
     - trunk report passes at SS and FF
   * - Global routing and repair
     - 11 min 12 s
     - 54 slew nets buffered (125 buffers, 2 resized), 15 setup and 396 hold buffers
   * - Detailed routing and fill
     - 31 min 10 s
     - no marker
   * - ECO stage, finishing and GDS
     - 3 min 12 s and 6 min 43 s
     - ECO passed through
   * - Hand-off views
     - 6 min 32 s
     - GDS, LEF, netlists, SPEF and Liberty at SS and FF, SDC for both modes

Placement and the tree repeated run E's, and global and detailed routing repeated run F's. The trunk report on the global route gave run E's figures (core insertion 326.0 ps at SS and 231.6 ps at FF, skew 40.4 and 45.3 ps, enable slack 564.0 and 777.7 ps), and the repair after global routing and the router's violation counts matched run F's:

.. code-block:: text

   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0038] Inserted 125 buffers in 54 nets.
   [INFO RSZ-0032] Inserted 396 hold buffers.
   [INFO DRT-0199]   Number of violations = 33111.
   ...                                      4382, 2922, 70, 2, 2
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage read the routed design with the flow's extraction and left it as it was:

.. code-block:: text

   eco: before slow setup worst slack      2.9 ps  total negative slack        0.0 ps
   eco: before slow hold  worst slack      8.1 ps  total negative slack        0.0 ps
   eco: before fast setup worst slack    405.8 ps  total negative slack        0.0 ps
   eco: before fast hold  worst slack     -2.6 ps  total negative slack       -2.6 ps
   eco: before 0 slew, 0 capacitance misses, 0 bare ports

The fast corner's hold slack of -2.6 ps on the flow's extraction, at one endpoint, reads +6.3 ps worst at sign-off. Run E showed the same offset between the two (6.7 ps).

Sign-off
--------

``signoff run`` (``build/signoff/full``) ended with::

   SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check has nothing to compare in a clone without the locked limits beside it. ``signoff lock`` in the working checkout at 2edb39c gave ``LOCK PASS``.

.. list-table:: Run E (4a76a1c) against run G (2edb39c), whole sign-off run
   :header-rows: 1

   * - Figure
     - Run E
     - Run G
   * - Verdict
     - SIGNOFF OPEN, slew open
     - SIGNOFF PASS
   * - Setup WNS, func, SS
     - +4.1 ps
     - +2.9 ps
   * - Hold WNS, FF (SS)
     - +6.2 ps
     - +6.3 ps (+14.7 ps)
   * - Setup WNS, shift, SS
     - +853.1 ps
     - +853.8 ps
   * - Worst slew, SS (limit 320 ps)
     - 334.3 ps, 12 pins over
     - 301.1 ps, no pin over
   * - Worst capacitance, SS (limit 23.04 fF)
     -
     - 13.2 fF
   * - Clock slew, TT (limit 60 ps)
     - 54.1 ps
     - 54.2 ps
   * - Static IR drop, VSS (VDD)
     - 1.62 %
     - 1.62 % (1.59 %)
   * - Power, TT, bench workload
     - 45.03 mW
     - 45.02 mW
   * - Placed standard cells
     - 133,112
     - 133,178
   * - Cell area
     - 16,359.1 um2
     - 16,372.3 um2
   * - Routed wire
     - 693,236 um
     - 693,214 um
   * - DRC, LVS, routing markers
     - pass, pass, 0
     - pass, pass, 0

The worst setup path runs from ``u_arbiter.release_qubit[2]`` to ``u_arbiter.drop_valid[10]``, and the worst hold endpoint at FF is the scan input of ``u_fetch.head_address[158]``, fed from ``u_config.slot_table[70]``. The record check compared run G's figures with ``runs/signoff.csv``, which holds run E's, and found all 19 within 2 %, so the file was not renewed.

Own checks
----------

.. list-table:: Project scripts in ``make signoff`` (run G)
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/trunk_report.tcl``, SS
     - every target met: insertion 300.6 ps, skew 41.1 ps, gated share 84.0 %, enable slack 599.8 ps
   * - ``scripts/trunk_report.tcl``, FF
     - every target met: insertion 207.8 ps, skew 36.8 ps, enable slack 802.7 ps
   * - ``scripts/clock_report.tcl``, SS and FF
     - done, figures in Clock trunk at release 1.0
   * - ``scripts/scan_flush``
     - PASS: 10 chains, 12,651 flops
   * - ``scripts/four_state_reset``
     - PASS: ``stream_tready``, ``ring_out_frame``, ``ring_out_data`` and ``drive_*`` known after reset
   * - ``scripts/slvt_share``
     - PASS: 18.13 % of 133,178 cells
   * - ``scripts/check_floorplan.tcl``
     - all checks passed

Release check
-------------

``make release`` ran ``signoff run --release`` on the same build (``build/signoff/release``) and passed, with ``"release": true`` in its report and nothing open::

   SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Run H
-----

Run H repeated the check on the release commit itself: one ``make signoff`` in a fresh clone at the release commit 0e893dd with an empty ``build/``, on 11 threads, followed by ``make release``. A 4-thread ECO trial (Slew at its cause) ran beside it for most of the time.

.. code-block:: text

   SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   scan_flush: PASS: 10 chains, 12651 flops flushed in 188 s
   four_state_reset: PASS: stream_tready, ring_out_frame, ring_out_data and drive_* known after reset (34 s)
   slvt_share: PASS: SLVT share 18.13% of cells, limit 35%
   check_floorplan: all checks passed
   run_h: make signoff exit 0 after 8131 s
   SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   run_h: make release exit 0 after 9418 s

The trunk report met every target at SS and FF, and the committed views equalled the rebuilt ones. ``6_final.odb`` has the same sha256 as run G's, and every figure of the sign-off report equals run G's except the RTL simulation time. Only the GDS file differs in its bytes. Its content was not compared further. ``make release`` on the same build then passed with nothing open (``"release": true``), and exited 0 after 9,418 s from the start.

CI time
-------

CI runs the RTL and bench checks beside the flow through placement (``make ci``, two jobs). ``.ci/run`` in a clean clone at c7edccd with an empty ``HOME`` passed in 19 min 5 s (1,145 s), while a 4-thread ECO trial shared the machine. Its parts:

.. list-table:: Parts of CI at c7edccd
   :header-rows: 1

   * - Part
     - Time
   * - RTL and bench checks (lock, design, bench, coverage, mutants)
     - 3 min 46 s, beside synthesis
   * - Synthesis
     - about 3 min 20 s
   * - Floorplan
     - 1 min 12 s
   * - Placement and its checks
     - 12 min 48 s
   * - ``signoff run --early`` and the floorplan check
     - the rest, about 1 min 40 s

Synthesis, floorplan and placement of 130,000 cells take about 17 min 20 s of the 19 min 5 s, so the flow alone sets the CI time. The parts come from the stage stamps and the sign-off log of that run.

Not checked
-----------

- The DRC deck ran on 79 of the die's 392 windows, which ``signoff`` draws, and 31,332 markers in 16 rules that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins, since the kit has no LVS deck. The SRAM macros were black boxes in DRC and LVS.
- Figures on paths through the SRAM macros, power and IR drop rest on typical-only macro models and are estimates.
- The three surviving mutants are the ones listed in Verification, section Mutants.
