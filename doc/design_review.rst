Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone. A second review of the plan followed later. Each finding below is a failing case that was shown on the plan, with its fix as it now stands in the specification and the run that covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A follow pulse whose predecessor was released late, while it waited for a result or an engine, overlaps it on one drive line.
     - high
     - A qubit plays one pulse at a time, and a follow starts at the end of the previous pulse as it was played (its release cycle plus its duration).
     - bench ``late`` (late and on-time follow trains, no overlap, start at the actual end)
   * - R2
     - A branch loaded after its result arrived waits for a result that never comes, the qubit's buffer fills and the stream stops for every qubit.
     - high
     - Result counts per qubit, an awaited count carried by every instruction, a status of waiting qubits and a flush command.
     - bench ``branch`` (result before and after the head load, two branches on one result, missed result cleared by a flush)
   * - R3
     - The pipelined earliest-due tree offers a released head again, or releases a later head of the same group before an earlier one.
     - high
     - The qubits released in the two previous cycles are masked at stages 2 and 3, and each group of eight keeps its two earliest heads.
     - bench ``late`` (release cycle and order against the model on equal and adjacent release times in one group)
   * - R4
     - A broadcast library write or a reset is lost because the regional gate is closed, and an engine holds a stale valid bit after reset.
     - high
     - Every regional gate enable includes register writes into its region and the domain's reset.
     - bench ``ring`` (library load, then play); gate-level runs of the bench from random starts; the four-state simulation after reset
   * - R5
     - A reset of core or link alone lets one side read the other's old pointer, and old words are played again.
     - high
     - A buffer reset from either reset input clears pointers, synchronizers and heads on both sides, with ``stream_tready`` cleared at once.
     - bench ``reset_core`` and ``reset_lnk`` (mid-traffic, no replayed word, ``stream_tready`` low, access in the first cycle after)
   * - R6
     - After a reset of one side the ring handshake completes a phantom access, returns stale data or repeats the last access.
     - high
     - Four-phase handshake idle low in both reset states, the core takes a request only after seeing it low, and a core-in-reset flag makes the ring node answer with an error.
     - bench ``reset_ring`` (ring and core reset alone mid-access, access in the first cycle after)
   * - R7
     - An engine is not free in time for the next pulse, so back-to-back pulses drift by two cycles and engine use stays near 80%.
     - medium
     - The arbiter counts the remaining reads of each engine and frees it for the release whose first read follows the last read directly.
     - bench ``workload`` (``engine_busy_pct`` at least 98) and ``late`` (gapless trains)
   * - R8
     - A library write in a release cycle meets the engine's first read of its single-port library.
     - medium
     - Library writes are accepted only while the sequencer is halted and every engine is idle, otherwise refused and counted.
     - bench ``ring`` (refused write, then a load while halted)
   * - R9
     - The earliest-due tree over 32 heads of 32-bit times does not fit one stage on RVT at the slow corner.
     - medium
     - Pair orders are computed in stage 1 beside the due compares, and the arbiter may use SLVT cells within the 35% limit.
     - placed timing at SS (runs table)
   * - R10
     - The outline is sized before the scan-flop swap, so the placed design sits at about 56.5% against 53%.
     - medium
     - The outline is derived with every flop at its scan-flop area, and the die and core are set explicitly.
     - CI floorplan check (``scripts/check_floorplan.tcl``)
   * - R11
     - The release latency in the plan's stage table is off by one cycle, so a lead taken from it plays every pulse a cycle early.
     - low
     - Each latency is stated as one number with its first and last cycle, and the bench measures it.
     - bench ``latency`` (both latencies for every qubit and engine)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A qubit is read out five times before its branch, which awaits count 1. A 3-bit wrap-safe compare reads 5 - 1 as not reached, so the branch waits for four more results and the stream stops.
     - high
     - Result and awaited counts are 16 bits wide and compared wrap-safe. Every instruction's 3-bit field advances the awaited count, and a flush or buffer reset reloads it from the result count.
     - bench ``branch`` (five results before a branch)
   * - S2
     - A link reset alone reaches the core's heads asynchronously, so part of a head clears at one edge and the rest at the next, and the arbiter releases the half-cleared event.
     - high
     - The core's buffer reset is synchronized in both edges, and heads and arbiter candidates clear in the same cycle. ``stream_tready`` falls at once, and the link pointers clear only after the core side is in its buffer reset.
     - bench ``reset_lnk`` (link reset while pulses play, each pulse intact or absent)
   * - S3
     - With every buffer empty the fetch gate is closed, a short link reset clears the write pointers, and the read pointers behind the closed gate keep their old value, so old words are fetched again.
     - high
     - The fetch gate's enable includes the core's buffer reset and its request, and the buffer reset lasts 16 cycles after the request ends.
     - bench ``reset_lnk`` (short reset with every buffer empty and fetch idle)
   * - S4
     - A 5 ns core reset between two ring_clk edges is never sampled by the ring node, so the node waits for an acknowledge that the core never gives.
     - high
     - The ring node's core-in-reset synchronizer is set asynchronously by ``core_rst_n``, so a ring_clk edge always sees it, and a pending access ends with status 1.
     - bench ``reset_ring`` (short core reset during an access)
   * - S5
     - A qubit becomes eligible only after its last envelope read, four cycles after a gapless successor needed it, so a follow train of 100 pulses ends about 400 cycles late.
     - medium
     - A qubit's next event may enter stage 1 from the previous event's release cycle plus its duration, and the follow rule counts from that release cycle.
     - bench ``late`` (100-pulse follow train ending on time)
   * - S6
     - A follow instruction that arrives after an idle spell of more than 2^31 cycles compares its qubit's last pulse end with ``T`` wrap-safe, reads the end as later than ``T`` and waits up to 2^31 cycles (2.4 s) for the counter to come round. A ``TIME`` write that moves the counter that far past the end does the same.
     - high
     - A qubit has a pulse in progress for ``D`` cycles from its release cycle, counted in cycles and never compared with ``T``. A follow with no pulse in progress takes the cycle of its head load as its release time.
     - bench ``idle_follow`` (follow after a ``TIME`` write 0x80001000 ahead, plain word on a second qubit on time)

Release 1.1 review
------------------

The change that gates the stream buffers' write clocks and the configuration registers (section Clock gating of the Specification) was reviewed in the same way before its RTL was written. The reviewer's failing cases are given as found. The benches in ``tests/cases`` that cover them, and the faulty copies of the RTL on which each bench fails, are described in Verification, section Clock gating cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the ring-access sequencer behind the configuration gate, the gate's registered enable first passes the edge after the request is synchronized, so every access starts one core cycle late. The acknowledge and every register write move by a cycle, and a frequency word, qubit enable or ``run`` takes effect a cycle later. The reviewer also expected the ring reply to move by a ``ring_clk`` cycle in about one access of nine, which the bench did not show with these clocks.
     - high
     - The sequencer (request synchronizer, steps, acknowledge, address and data capture, status and read data) stays on the ungated branch. The gate's enable register samples the announce step, so the gate passes only the edge that ends the perform step, and core reset is ORed in after the register.
     - bench ``ring_timing_bench`` (77 accesses after 4,000 idle cycles, at 77 request phases, traced cycle by cycle against release 1.0's trace), fails on the copy ``sequencer_gated``
   * - P2
     - A status counter behind the configuration gate misses a single release, because the release register has cleared before the gate passes its first edge, so ``RELEASED`` reads one low. A single drop is lost the same way.
     - medium
     - The ``RELEASED``, ``DROPPED`` and refused-write counters stay on the ungated branch.
     - bench ``status_count_bench`` (single releases and drops after idle spells, counters read after each), fails on the copy ``counters_gated``
   * - P3
     - With the link-side buffer reset taken into the write-gate enable through a register, a short core reset alone clears the published write pointers one ``lnk_clk`` cycle late. The reviewer expected the core side to sample the old pointers and replay old words. In this design the core's buffer reset lasts at least 17.8 ns and still covers the late clear, so the bench saw no replay at eight phases.
     - medium
     - The reset enters the write-gate enable straight from the synchronizer's output, so the pointers clear at the first ``lnk_clk`` edge of the reset.
     - bench ``short_core_reset_bench`` (0.3 ns core reset alone at eight link phases, words held, every write gate closed, no old word after it, pointers clear at the first edge), fails on the copy ``reset_registered`` through its check that the pointers clear at the first edge

Release 1.2 review
------------------

The change that adds spare-cell islands, the revision field and the metal-only ECO stage (sections Spare cells, Revision field and Hold margin of the Specification, and Flow, section Metal-only ECO) was reviewed before it was built. The floorplan-check cases run with ``make floorplan-faults``, which writes each faulty copy of the placed database from a script in ``tests/cases/faults`` and fails if the check passes one of them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The floorplan stage removes dead logic, which deletes the unused cell of each revision pair, and the tie fan-out repairs replace every tie cell that drives a net with new cells beside its loads. A bit would then need a new cell to flip, and the ECO's frozen base layers would fail.
     - high
     - ``revision_cells.tcl`` sets the sixteen cells and their nets dont_touch before the floorplan stage, and ``place_spares.tcl`` places each pair abutting and fixed. The floorplan check counts the pairs and reads the field.
     - floorplan check (verdict ``revision pairs``) on the placed design, which fails on the copies ``revision_pairs_removed`` and ``revision_pair_split``; the ECO trial flips bits 0 and 1 with no new cell
   * - Q2
     - Rerouting only the changed nets of a routed database stalled twice on this design, at 1.5 million markers in the router's first iteration, and a full reroute rewrites every layer and the trunk, so a revision flip would not be a change of one layer.
     - high
     - The ECO holds every untouched net as special wiring in a scratch session read from the DEF, routes only the changed nets there and splices their wiring back into the routed database. A frozen table lists the changed layers. Each revision bit's net is routed to both ties and the via of V1 onto the unused tie is taken out after detailed routing (``revision_join.tcl``, ``revision_split.tcl``), so a flip moves one via and is not routed.
     - the ECO trial's frozen figures and sign-off (``runs/eco_trial.rst``); floorplan check (verdict ``revision wires``) on the final design, which fails on the copies ``revision_via_doubled`` and ``revision_via_unprepared`` (``make routed-faults``)
   * - Q3
     - The floorplan check fails the place stage on any plain flop, while spare flops are plain flops off the chains.
     - medium
     - Spare cells have a name pattern of their own (``spare_NN_FUNCTION_K``). The check counts spare flops against the plan apart from its verdicts on plain flops and chains, and the scan flush lists them as not scanned.
     - floorplan check on the placed design, which fails on the copy ``spare_flop_renamed`` (one spare flop renamed out of the pattern)
   * - Q4
     - The tree builder stops on a dont_touch flop, and the step after the tree may not move its clock pin to a nearer leaf, while spare flops are placed before the tree.
     - medium
     - Only spare gates and ties are dont_touch. Spare flops are fixed in place and left free for the tree builder and ``post_cts.tcl``.
     - the clock tree stage with the spares in place, and the trunk report counting the spare flops within insertion, skew and the gated share
   * - Q5
     - An ECO configuration that includes the block's keeps its design, netlist, database and views and judges the base, and it brings the locked testbench, which expects ``RING_ID`` 0x50530001 and fails the trial.
     - medium
     - ``signoff/eco_trial.toml`` includes only the locked limits and has its own design file with the patched RTL and bench copies, its own files, views, ``[[rebuilt]]`` and ``[frozen]`` table. ``make eco-trial`` runs it and ``make signoff`` does not.
     - the trial's sign-off run on the ECO's database with the patched bench (``runs/eco_trial.rst``)

A probe floorplan of the release 1.2 netlist without ``revision_cells.tcl`` kept all sixteen cells in this flow version. Dead-logic removal reported 0 unused instances, and the tie repairs inserted as many cells as with the hook (``runs/release_1_2.rst``, section Revision cells without the hook). The failing case of Q1 was therefore not reproduced. The hook stays, because nothing in the flow keeps the cells otherwise, and the fault copies show the check refusing a design that lost them.

Release 1.2 port tests
----------------------

Tests at the ports of release 1.2 and a reading of its clock-domain crossings found the faults below. Release 1.3 repairs them, and the Specification and Interface state the rules that they had left open. Each case in ``arbiter_repair_bench`` and ``control_repair_bench`` (``tests/cases``) failed on the RTL of release 1.2 and passes on release 1.3 (Verification, section Repair cases).

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A branch head that is in the arbiter pipeline is dropped when a newer result flips its condition, and nothing is released in its cycle.
     - A drop leaves out a head that was eligible in the cycle before.
     - ``branch_result``, ``branch_engine_wait``
   * - R2
     - A flush of the earliest head in the pipeline stops every release for two cycles.
     - Stage 3 releases its winner even when the head was flushed since stage 1.
     - ``flush_pipeline``
   * - R3
     - A ``TIME`` write moves neither the end of the pulse in progress nor the release times taken from it, so a follow overlaps the pulse or waits a whole wrap.
     - ``E`` is taken at head load as ``T`` plus the pulse's remaining cycles, and a ``TIME`` write moves each release time taken from ``E``.
     - ``time_forward``, ``time_backward``, ``time_loaded``
   * - R4
     - A flush that arrives while the fetch region's gate is closed reloads the awaited count one cycle late, with a later result in it.
     - The reload is timed from the free-running clock, and a late flush uses the write pointer of its own cycle.
     - ``flush_idle``, ``flush_idle_word``
   * - R5
     - A result count 32,768 or more past the awaited count reads as not reached.
     - An awaited count 24,576 or more behind is raised by 8,192.
     - ``count_far``, ``count_near``
   * - R6
     - After a ring reset inside a frame, the node takes later bytes of that frame as a request.
     - A frame that is under way in the last cycle of the reset is ignored until the frame input is low.
     - ``ring_reset_frame``
   * - R7
     - The core-in-reset flag reaches several ring node flops without a synchronizer, so one edge can see it in some and not in others and leave the request high.
     - Two ring_clk stages follow the asynchronous capture, every way to SEND lowers the request, and the core takes a request only after the node's note of the reset (Release 1.3 port tests, S1).
     - ``crossings``, whose reset entry now names the synchronizers it covers and fails on release 1.2's netlist; the locked bench's ``reset_ring`` run

Release 1.3 port tests
----------------------

Tests at the ports of release 1.3 found that two of its reset repairs leave an access unanswered when it comes right after a reset, so the ring master waits for ever and the ring stops for every slice on it. Release 1.4 repairs both. Each case in ``reset_access_bench`` (``tests/cases``) failed on the RTL of release 1.3 and passes on release 1.4, except the guard cases, which pass on both (Verification, section Repair cases).

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - A core reset alone ends a few nanoseconds before a ring_clk edge, and a request whose last byte arrives as the node's core-in-reset flag falls is raised before the core's 40-cycle wait has ended. The core never sees the request low, so it never takes the access.
     - The wait is gone. The node passes a note of the reset, one ring_clk edge behind its flag, back to the core through a synchronizer, and the core takes a request only after it has seen the request low while the note is set. A request raised before the node saw the reset has fallen by then, and every later one is taken, whatever the ratio of the clocks.
     - ``core_reset_access``, ``core_reset_write``, and the guard ``core_reset_stale``; ``crossings`` with the note in the ring handshake's entry
   * - S2
     - A request that starts in the first ring cycle after a ring reset is taken for a frame under way and ignored.
     - During reset the node's ignore flag follows the frame input, so only a frame that is high in the last cycle of the reset is ignored.
     - ``ring_reset_access``, and the guard ``ring_reset_frames``
