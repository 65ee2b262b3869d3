Release 1.3 runs (runs AI to AN)
=================================

Release 1.3 repairs seven faults that tests at the ports of release 1.2 and a reading of its crossings found (Design review, section Release 1.2 port tests), and the Specification and Interface now state the outcomes that they had left open. The repairs are in the RTL of 11f1d5e: the arbiter's drops and releases of heads in its pipeline, the pulse end ``E`` across ``TIME`` writes, flushes while the fetch gate is closed, awaited counts far behind the result count, ring framing after a ring reset, and the core-in-reset flag, which now passes a synchronizer before the ring node reads it. The design was laid out again from synthesis. This record covers the test runs at RTL (runs AJ and AL), the crossing check on both netlists (run AK), the layout and sign-off run (run AI) and two CI runs (runs AM and AN).

Repair cases (run AJ)
---------------------

Run AJ is ``scripts/review_cases --faults --before b196c60`` in the working checkout, with the RTL of 11f1d5e and the benches of this release, two builds side by side. Every review and repair case passed on the RTL, each faulty copy of the clock-gating review failed its own case, and on the RTL of b196c60 (release 1.2's RTL) every repair case failed but the two guards, ``count_near`` and ``time_plain`` (Verification, section Repair cases). An earlier run of the script, which judged the guards like the other cases, reported ``count_near`` passing on b196c60 as an unexpected outcome; the guard list came from that.

The locked bench's ``reset_ring`` run failed on a first form of the R7 repair, which synchronized the flag and changed nothing in the core:

.. code-block:: text

   [reset_ring] cycle 13396: 5 ns core reset between two ring edges while an access is pending
   [reset_ring] cycle 16978: first accesses after the short core reset
   BENCH FAIL reset_ring: ring read of 1 answered 0/1e, model expects one of 0/c

The node raised the request of the pending ``LEAD`` write in the two ring cycles before it saw the reset, the core, already out of its 5 ns reset, performed it, and the node then answered status 1. The core now waits 40 cycles after its reset before it looks for the request low, and the run passes.

Crossing check on both netlists (run AK)
----------------------------------------

Run AK is ``signoff run --only crossings`` on the floorplan databases of a clean clone at b196c60 and of one with the RTL of 11f1d5e, each with the sign-off configuration of this release and its files pointed at that database. With the reset entry narrowed to the reset synchronizers and no entry for the flag, b196c60 failed as it should:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 93 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_reset_control.u_ring_core_in_reset.second_stage (ring_clk)

An entry for the flag without a stage count passed on both netlists, because the scheme takes the raw reset's own two flops as the chain. With ``stages = 4`` it fails on b196c60 and passes on 11f1d5e (9 of 9 items), and that is the entry in the configuration:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 69 s
           fail reset/core_rst_n#2: core_rst_n to u_reset_control.u_ring_core_in_reset.first_stage: stage 2 of 4 (u_reset_control.u_ring_core_in_reset.second_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_ring_node.last_core_reset, u_ring_node.ring_request, u_ring_node.ring_write_data[0] and 36 more

Synthesis of 11f1d5e gave 135,352 cells against 130,784 at b196c60 (chip area 18,079.7 against 17,920.9 um2 in Yosys's report). The repairs add logic for each qubit that moves its release time with a ``TIME`` write and remove the 1,024 flops of the absolute pulse ends. The two were not counted apart.

Test runs in the sign-off (run AL)
----------------------------------

Run AL is ``signoff run --only lock,design,bench,coverage,mutants`` in the working checkout, first at 11f1d5e with the top-level bench alone and then with the repair benches as extra benches. The bench passed its 17 items every time. The mutant check passed each time, but its first runs left mutants 105 (a flush with the fetch gate closed never applied) and 109 (the flag of a head taken from ``E`` never loaded for qubit 18) alive besides the three argued in Verification, section Mutants. ``flush_idle_word`` and ``time_all`` were written for them, and the last run caught both:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 281 s
           note: survivor 22 (all): rtl/fetch.sv:133: bit 14 of 'result_count[16*q +: 16] - awaited[q]' inverted, ...
           note: survivor 98 (control): rtl/fetch.sv:285: 'word_valid[lane]' stuck at 1, ...
           note: survivor 102 (control): rtl/frame_bank.sv:58: u_frame_unit.g_bank[0].u_bank.reset stuck at 0 ...

Coverage reached 100 % of lines and 99.7 % of branches, and 99.6 % and 99.1 % with the top-level bench alone. The mutants came to 29 of 30 and 18 of 20, and 29 and 16 with the bench alone.

Layout (run AI)
---------------

Run AI is ``make handoff`` in a clean clone of 11f1d5e with an empty ``build/`` on 11 threads, from 03:45 to 05:35, beside runs AJ to AL and a CI run (run AM) on the same machine. The flow is release 1.2's, unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 135,342 cells (130,774 at release 1.2)
   * - placement
     - 53.25 % of the core with scan flops and macros, every floorplan verdict passing (68 islands, 1,088 spare cells, 136 spare flops, 8 revision pairs, every row within 15.9 um of an island); setup -38.4 ps and hold -20.1 ps at FF before the tree
   * - tree
     - setup +4.3 ps at SS and hold +13.7 ps at FF after repair (2,281 hold buffers); trunk report passing at both corners
   * - global routing
     - no overflow (M2 46.4 %, M3 44.5 %), 1,502 hold buffers to the 17 ps margin, setup to the 20 ps margin
   * - detailed routing
     - 0 violations after 29 min (33,029 in the first iteration), 748,186 um of wire
   * - marker repair
     - 521 checker markers with the tiles in place and 512 with them moved, none found by both runs, nothing to route again
   * - ECO stage
     - nothing to repair on the flow's extraction: setup +5.5 ps at SS, hold +3.4 ps at FF under the flow's extra hold margins on ports and macro pins

``make views`` then copied the six views, and ``make record`` (05:37 to 05:59) gave ``SIGNOFF PASS pulse_sequencer: 29 passed; not applicable: frozen, antenna, levels, faults, record`` and wrote ``runs/signoff.csv``. Commit b00f3c5 holds those views and figures. Run AI's own checks, run by hand beside ``make record`` with the commands of ``make signoff``, all passed: idle power 6.423 mW with every gate closed and 65.530 mW in the workload, the scan flush of all 10 chains (11,076 flops), the four-state reset (16 gate enables and the field 0x01 known after 13 flops resolved) and the SLVT share (17.08 % of 140,050 cells).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (run AA)
     - Release 1.3 (run AI)
   * - setup, func, SS
     - +23.7 ps
     - +5.5 ps, ``u_arbiter.stage1_eligible[1]`` to ``u_arbiter.stage2_first_time[0][1]``
   * - hold at FF, both modes
     - +7.2 ps
     - +6.2 ps, ``g_engine[0].u_engine.cosine_magnitude[11]`` to ``u_frame_unit.phase[0]/SI``
   * - setup, shift, SS
     - +853.7 ps
     - +858.7 ps
   * - wire
     - 720,362 um
     - 748,187 um
   * - power at TT, workload
     - 30.61 mW
     - 30.11 mW
   * - static IR drop
     - 0.89 %
     - 0.89 % (6.23 mV on VSS)
   * - clock slew at TT
     - 26.4 ps
     - 24.2 ps
   * - worst slew at SS
     - 285.2 ps
     - 278.5 ps
   * - DRC
     - 0 judged markers
     - 0 judged markers (31,309 stock markers in 79 windows)

Setup fell from +23.7 to +5.5 ps. The worst path now runs from a stage-1 flag of the arbiter into a stage-2 time register, a path that the repairs did not change. Detailed routing lands differently on a netlist of 4,500 more cells, and no run was made to tell how much of the loss is that and how much the new logic. Hold at FF stays above the specification's 6.0 ps by 0.16 ps.

Sign-off (run AI)
-----------------

The clone then moved to b00f3c5, which adds the repair benches, the views and ``runs/signoff.csv`` of ``make record`` and changes no stage input, and ran ``make signoff`` from 06:05 to 07:07 and ``make release`` from 06:41 to 07:01, beside it once its ``signoff run`` had ended. A first ``make release`` started 20 s after ``make signoff`` was stopped at once, because ``make signoff`` empties ``build/handoff`` while it writes the views again, and that run read no view.

- ``make signoff``, status 0: ``SIGNOFF PASS pulse_sequencer: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``rebuilt`` (the six committed views equal the rebuilt ones) and ``record`` (19 of 19 figures within 2 % of ``runs/signoff.csv``). Own checks, all passing: trunk report at SS and FF (insertion 305.2 and 216.8 ps, skew 49.7 and 47.4 ps, 84.9 % of 10,141 core flops gated, core enables +198.5 and +579.9 ps, write enables +325.1 and +632.1 ps, ``lnk_clk`` 176.3 and 109.4 ps with skew 23.7 and 13.5 ps), clock report, scan flush of 10 chains (11,076 flops), four-state reset (13 flops resolved), SLVT share 17.08 %, review and repair cases (214 s), idle power (6.423, 65.530 and 11.744 mW), the floorplan check on the final design, ``make floorplan-faults`` (3 copies refused) and ``make routed-faults`` (2 copies refused).
- ``make release``, status 0: ``SIGNOFF PASS pulse_sequencer: 30 passed``, nothing open. At a release the mutant check counts the top-level bench alone, and it listed mutants 105 and 109 among the survivors, which only the repair benches catch (29 of 30 and 16 of 20, within the bars).

CI run (run AM)
---------------

``.ci/run`` in a clean clone at 5783f2b with an empty HOME under ``nice -n 19``, 04:41 to 05:08, while run AI routed on 11 threads: status 0 after 1,613 s, the RTL and bench half 967 s. The figure says that CI passes with the repair benches. It does not give CI's time on an idle machine, which was not measured.

``.ci/run`` in a clean clone at 461fdb2 with an empty HOME and nothing else running (run AN), 07:09 to 07:24: status 0 after 879 s, the RTL and bench half 492 s and the flow half 879 s.
