Release 1.4 runs (runs AO to AR)
================================

Release 1.4 repairs two faults that tests at the ports of release 1.3 found (Design review, section Release 1.3 port tests). In both, an access right after a reset was never answered, so the ring master waited for ever. The repairs are in the RTL of 10a3b72, and the design was laid out again from synthesis with release 1.3's flow. This record covers the repair cases (run AP), the test checks at RTL (run AQ), the layout and sign-off run (run AO) and a CI run (run AR).

Cause and repair
----------------

After a core reset, release 1.3's core waited 40 core cycles before it looked for the ring request low. The node's core-in-reset flag falls at the fourth ring_clk edge after ``core_rst_n`` rises, 30 to 40 ns after the rise, and a request taken in the cycle that edge starts rises at the fifth. With the rise 0.8 to 3.9 ns before a ring edge, the request rose before the core's last look inside the wait (44.7 to 45.8 ns after the rise), so the core never saw it low and never took it. The wait is gone. The node now registers its flag once more (``core_reset_noted``) and the core synchronizes that note (``u_reset_noted_sync``) and looks for the request low only while the note is set. At the edge that sets the note, any request raised before the flag has already fallen, and the node raises none while the flag is set, so a stale request is never performed and every later one is taken, whatever the ratio of the two clocks. The note's flop has no ring reset, so that a ring reset held past the core reset cannot hide it from the core.

After a ring reset, release 1.3's node set ``frame_ignored`` at every edge in reset, including the edge that ends it, so a frame beginning in the first cycle after the reset was taken for one under way. The flag now follows ``ring_in_frame`` during reset.

Repair cases (run AP)
---------------------

Run AP is ``scripts/review_cases --faults --before b00f3c5 --bench reset_access_bench`` in the working checkout at 10a3b72 with the bench of 465e09b, 09:19 to 09:23. Every review and repair case passed on the RTL, each faulty copy failed its case, and on release 1.3's RTL the four fault cases failed and the guards passed:

.. code-block:: text

   before_b00f3c5: core_reset_access fails: ... seen 3.9 ns: no response in 100 ring cycles; 2.9 ns: no response in 100 ring cycles; ...
   before_b00f3c5: core_reset_write fails: ... seen 2 cycles, 3.9 ns: no response in 100 ring cycles; ...
   before_b00f3c5: ring_reset_access fails: ... reset of 1 ring cycle(s): no response in 100 ring cycles, 0 bytes forwarded, DRIVE_MAP 000000a1; ...
   before_b00f3c5: ring_reset_midaccess fails: ... reset of 1 cycle(s) inside the request: no response in 100 ring cycles, 0 bytes forwarded, ...
   PASS: 3 review and 19 repair cases pass on the RTL, each faulty copy fails its case, every case but the guards of reset_access_bench fails on b00f3c5 (204 s)

Each guard was then run on a copy of the RTL made to break it. ``core_reset_stale`` failed on a core that looks for the request low without the node's note (``LEAD`` read 0x3400, 0x3401 and 0x3402 after three of the five stale requests, each answered with status 1). ``ring_reset_frames`` failed on a node that never ignores a frame after reset, which answered or forwarded the cut write. The sequencer fault copy of the release 1.1 review (``tests/cases/faults/sequencer_gated.patch``) no longer applied to the new ``config_registers.sv`` and was made again with the same three changes.

Test checks at RTL (run AQ)
---------------------------

Run AQ is ``signoff run --only lock,design,bench,coverage,mutants`` at 465e09b with the three repair benches, 09:34 to 09:45, beside run AO. Every check passed, bench 17 of 17 items, with the same three surviving mutants as release 1.3 (22, 98 and 102, argued in Verification, section Mutants). The locked bench's ``reset_ring`` run, which a 5 ns core reset during a ``LEAD`` write once broke, passes with the note in place of the wait.

Layout and sign-off (run AO)
----------------------------

Run AO is ``make handoff`` in a clean clone of 10a3b72 with an empty ``build/`` on 11 threads, 08:42 to 10:19, then ``make views`` and ``make record`` (10:29 to 10:49, SIGNOFF PASS, 29 checks). Commit a7e8ed3 holds its views, ``runs/signoff.csv`` and the layout picture. The clone then moved to a7e8ed3, which changes no stage input, and ``make signoff`` ran from 11:04 to 12:01 with status 0:

.. code-block:: text

   SIGNOFF PASS pulse_sequencer: 30 passed; not applicable: frozen, antenna, levels, faults
   trunk_report: PASS  insertion at slow: largest 311.5 ps, limit 350 ps
   trunk_report: PASS  skew at slow: 54.5 ps over 10147 flops and macro clock pins (128 spare flops), limit 80 ps
   trunk_report: PASS  gated share: 8611 of 10137 core_clk flops behind a regional gate (84.9 %, 120 of 128 spare flops gated), limit 70 %
   scan_flush: PASS: 10 chains, 11073 flops flushed in 100 s, 136 spare flops (spare_NN_flop_K) not scanned
   idle_power: PASS  idle_closed: 6.471 mW, limit 8.00 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run AI)
     - Release 1.4 (run AO)
   * - cells after synthesis
     - 135,342
     - 134,818
   * - setup, func, SS (ps)
     - +5.5
     - +8.3 (``u_config.address[2]`` to ``u_frame_unit.engine_offset[0][2]``)
   * - hold, FF (ps)
     - +6.2
     - +9.5 (``g_engine[1].u_engine.product_q_high[13]`` to ``u_fetch.awaited[0][24]/SI``)
   * - wire length (um)
     - 748,187
     - 738,750
   * - insertion SS / FF, skew SS / FF (ps)
     - 305.2 / 216.8, 49.7 / 47.4
     - 311.5 / 216.9, 54.5 / 44.4
   * - idle closed, workload, standby (mW)
     - 6.423, 65.530, 11.744
     - 6.471, 65.815, 11.761
   * - SLVT share
     - 17.08 %
     - 18.52 %

The flow's own figures before sign-off were setup +8.3 ps at SS and hold +1.6 ps at FF (release 1.3: +5.5 and +3.4), and sign-off read hold 7.9 ps better than the flow, against 2.8 ps on release 1.3. The change of 524 cells after synthesis is more than the wait's counter accounts for, and was not traced to its parts.

``make release`` then ran in the same clone from 14:27 to 14:47 and passed (``SIGNOFF PASS pulse_sequencer: 30 passed; not applicable: frozen, antenna, levels, faults``, status 0).

CI (run AR)
-----------

Run AR is ``.ci/run`` in a clean clone of 1d2e770 with an empty HOME under ``nice -n 10``, 14:39 to 14:58, beside ``make release``: status 0 after 1,111 s, the RTL and bench half 706 s (``review_cases`` 341 s with the new bench) and the flow half 1,111 s. CI was not timed on an idle machine at this release.

Not run: the metal-only ECO trial on this database and the comparison of the timing models with flat timing.
