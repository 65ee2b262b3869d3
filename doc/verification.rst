Verification
============

This plan covers the ``pulse_sequencer`` slice: 32 qubits, a 64-bit instruction stream on lnk_clk, a deadline arbiter and ``ENGINES`` envelope engines on core_clk, two drive lines, the measurement port and the register ring on ring_clk. It tells you what the testbench checks, which rule of the specification each run covers, what the bench leaves out and where the runs stand on the RTL.

Bench
-----

The bench ``pulse_sequencer_tb`` (``tb/pulse_sequencer_tb.sv``, with helpers in ``tb/pulse_sequencer_tb_pkg.sv``) reaches the design only through its ports. It has these parts:

- Clocks at 1.111 ns (core, or the ``+period_ns`` value that the sign-off command passes), 1.6 ns (link) and 10 ns (ring).
- A stream driver that holds each word until ``stream_tready`` takes it, and checks that ``stream_tready`` is low from the first link cycle after a reset falls.
- A ring master that sends one request frame at a time, waits for its response and checks op, hop, address, the echoed write data, the status and the start cycle. It also checks forwarded frames byte for byte and the zero byte between frames.
- A measurement driver that raises ``meas_valid`` in planned core cycles.
- A drive-line monitor that compares all four drive outputs with the reference model in every core cycle, and checks that they are zero during a core reset.
- A watchdog of 200 us and a limit of 60,000 cycles on every wait.

The reference model ``model/pulse_sequencer_model.sv`` (``pulse_sequencer_model_pkg``) follows the specification cycle by cycle from the core side: head loads, release times with ``LEAD``, follow and the end of the pulse in progress, the wrap-safe due rule, the exact arbitration rule, engine assignment, branches and drops, the frame unit, the sample arithmetic with the quarter-wave table built with ``$sin`` at start, and the drive lines. It also answers register reads.

The model names a cycle by the value of ``T``. ``T`` is 0 in the cycle after the second rising core edge that follows the release of ``core_rst_n``, which is the release after two edges that the specification states.

Some quantities are not fixed by the ports: the core cycle in which a ring access is performed, the cycle in which a link reset reaches the core, and the number of engines, which the bench does not read. For each, the bench keeps one model lineage per possible value. A lineage whose drive lines or register answers differ from the design is dropped, equal lineages merge, and the run fails when none is left. So every outcome the bench accepts is consistent with a single choice of each unknown within its bound. The engine count is settled at the start of every run by four pulses due together on qubits 0, 8, 16 and 24.

The model cannot know the core cycle in which a stream word becomes visible after crossing from lnk_clk. It makes each word visible at the latest plausible cycle and stops the run with "outcome depends on an unknown crossing" when a release would depend on that choice. Tests therefore load words well ahead of their release times, or make events late by means that the ports decide: engine contention, a busy qubit, ``CONTROL.run`` held at 0, a ``TIME`` write, or a disabled qubit. A follow with no pulse in progress takes its release time from its head load, so the ``idle_follow`` run queues it behind a branch that a result drops, which fixes the load cycle.

The latency run ends with one check that the model cannot follow. The fetch gate's enable is registered, so a word that reaches an idle fetch region is selected one cycle after the cycle in which it is first waiting, while a running region selects it in that cycle. The crossing latency is unknown but repeats with the phase of lnk_clk against core_clk (1,600 core cycles are exactly 1,111 link cycles). The bench therefore stops the model and sends the same late word twice at one clock phase: once into an idle fetch, and once while a head that is not due keeps fetch running. The first samples must be exactly one cycle further from the send in the idle case, and the two pulses must carry equal samples.

Running
-------

You run every test with ``signoff run signoff/pulse_sequencer.toml --only design,bench`` from the project's root. One run is selected with ``+test=NAME``. A passing run ends with ``BENCH PASS``, a failing one with ``BENCH FAIL`` and the cycle, the expected and the seen values. Each run prints one line per phase.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Specification rules
   * - ``workload``
     - one gapless follow train per engine, with frame changes and nonzero frequencies on both lines; engine use over 2,400 cycles; prints ``FIGURE engine_busy_pct``; its activity gives power
     - fetch and heads, follow release time, engine-free rule, sample arithmetic, frame unit
   * - ``latency``
     - release latency (due cycle to first sample) and branch latency (``meas_valid`` to first sample) for all 32 qubits on every engine, measured on the drive line alone and required equal; prints ``FIGURE release_latency_cycles`` and ``FIGURE branch_latency_cycles``; a late word into an idle fetch one cycle slower than into a running fetch at one clock phase
     - pulse pipeline, measurement results, lowest free engine, clock gating (fetch gate)
   * - ``late``
     - heads made late by a ``TIME`` write while halted and released in release-time order; more heads due than engines; a follow after a late pulse; a plain word on a busy qubit; a 100-pulse gapless train ending on time beside a second train; equal and adjacent release times in one buffer, one group of eight and across groups; six heads made due together by ``CONTROL.run``, with times that share bits 31:8, in both quads of group 0, at both ends of one quad and twice in group 3, released one a cycle in release-time order; a follow and a plain word on busy qubits 28 and 31
     - due rule and arbitration, late events, pulse in progress
   * - ``wrap``
     - ``TIME`` written to 0x7FFF0000 and to 0xFFFFF000; pulses released at 0xFFFFFFFE, 0xFFFFFFFF, 0 and 1; a start whose ``start - LEAD`` wraps; a follow train across the wrap; ties after the wrap
     - time counter, wrap-safe comparison
   * - ``buffers``
     - empty buffers; all 32 qubit buffers filled with 33 words while disabled; one more word for every qubit blocking the stream; each qubit drained in turn lets exactly one more word in
     - buffering, stream port, head-of-line blocking
   * - ``reset_core``
     - 30 ns core reset with pulses playing and words streaming; zero drive lines; ``stream_tready`` low; results ignored; a stream word and a ring access in the first cycle after; reset values; a branch on a new result
     - resets, buffer reset, measurement results
   * - ``reset_lnk``
     - 20 ns link reset with pulses playing and words streaming, pulses played whole or not at all, configuration and accumulators kept, no older word played again, an access in the first cycle after; a short link reset with every buffer empty and fetch idle
     - resets, buffer reset
   * - ``reset_ring``
     - ring reset inside a request frame, right after one and just before its answer; a 5 ns core reset between two ring edges during a pending access, answered with status 1; ``RING_STATUS``; a core reset held through ring accesses; an access in the first cycle after each reset
     - register ring, resets
   * - ``ring``
     - reset values and read-back of every register, unlisted bits, ``RING_ID``, ``RING_STATUS``, unmapped addresses, forwarding of requests with hop above 0, responses and op 0 frames in one cycle, a 256-word library load while halted, the library read window of each engine, pulses of 256 samples and one wrapping the library address, library writes refused while running and while engines are busy, ``REFUSED_WRITES``
     - register ring, frames, configuration registers, envelope library
   * - ``frame``
     - frame changes on successive pulses, a frequency written while disabled and while enabled, an offset write, the accumulator restarting at zero after a disable, saturation at both limits of both lines with several engines, ``DRIVE_MAP``, a different frequency on every qubit with one pulse each
     - frame unit, sample arithmetic, combining
   * - ``branch``
     - a result before and after the head load, two branches on one result, codes 1 to 3 on both results, a dropped branch leaving the offset and the pulse end alone, five results before a branch awaiting count one, ``RESULT_WAIT``, a plain head that keeps its branch field while its buffer loads a branch for the next qubit, a ``FLUSH`` of an idle qubit with three results that makes its next branch wait, a ``FLUSH`` in the middle of a 256-cycle pulse after which a plain word plays at its own release time, a missed result cleared by ``FLUSH``, a branch due in the cycle before a result is seen and one in the cycle it is seen, ``RESULTS``, ``RELEASED``, ``DROPPED``
     - measurement results, awaited count, branches, flush, pulse in progress
   * - ``idle_follow``
     - a pulse on qubits 6 and 21, then a ``TIME`` write 0x80001000 ahead that leaves both pulse ends more than 2^31 cycles behind ``T``; a plain word on qubit 21 due soon after, released at ``start - LEAD`` with its first sample at ``start``; a follow on qubit 6 waiting behind a branch that a result drops, released with the ``T`` of its head load and its first sample 21 cycles after the result
     - pulse in progress, follow release time, time counter, pulse pipeline

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How it is shown
   * - R1 late and on-time follow trains
     - ``late``, ``workload``
     - every release cycle against the model; a follow after a late pulse starts at its actual end; no pulse of a qubit starts before the previous one ends, unless a flush of the qubit came between
   * - R2 results before and after the head load, two branches on one result, missed result and flush
     - ``branch``
     - release at ``m + 3``, both branches use one result, the flushed words never play
   * - R3 release order and cycle on equal and adjacent release times in one group
     - ``late``
     - fixed expectations of each release cycle, three heads of one group due together
   * - R5 core and link reset alone in mid-traffic, no replayed word, ``stream_tready`` low
     - ``reset_core``, ``reset_lnk``
     - every drive sample after the reset against the model, which holds only words taken after it
   * - R6 ring and core reset alone in mid-access
     - ``reset_ring``
     - status 1 for the access cut by the core reset, ring answers after each reset
   * - R7 gapless trains and ``engine_busy_pct``
     - ``workload``, ``late``
     - occupancy figure; 100-pulse train without a gap
   * - R8 refused library write
     - ``ring``
     - status 3 while running and while busy, counted, library unchanged
   * - R11 both latencies as stated numbers
     - ``latency``
     - 12 and 15 cycles on every qubit and engine
   * - Word into an idle fetch
     - ``latency``
     - first sample one cycle later than for the same word into a running fetch at one clock phase
   * - Branch with five results before it
     - ``branch``
     - plays or drops when due, never waits
   * - Link reset alone while pulses play
     - ``reset_lnk``
     - each pulse plays whole or not at all
   * - Short link reset with buffers empty and fetch idle
     - ``reset_lnk``
     - nothing plays until new words arrive
   * - 5 ns core reset during a ring access
     - ``reset_ring``
     - the access ends with status 1 and the next one works
   * - 100-pulse follow train ending on time
     - ``late``
     - each pulse starts where the previous one ends, the last ends at start plus the sum of durations
   * - S6 follow after an idle spell longer than 2^31 cycles
     - ``idle_follow``
     - the follow's release time is the ``T`` of its head load, its stage-1 cycle is the next one and its first sample is 12 cycles later; a plain word of another qubit plays at its ``start``

Results
-------

The runs below were made at commit 1343ec5 on the RTL with ``ENGINES`` at 2, through the sign-off command (``--only lock,design,bench``). The ``idle_follow`` run came later and was made the same way at commit ed1c4fe, with the run added to the bench. Run time is Verilator's wall time for each run. Other jobs shared the machine during these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
     - Core cycles
     - Run time (s)
   * - ``workload``
     - pass
     - ``engine_busy_pct`` 100
     - 17,202
     - 1.1
   * - ``latency``
     - pass
     - ``release_latency_cycles`` 12, ``branch_latency_cycles`` 15
     - 22,294
     - 1.2
   * - ``late``
     - pass
     -
     - 18,532
     - 1.5
   * - ``wrap``
     - pass
     -
     - 17,009
     - 1.1
   * - ``buffers``
     - pass
     -
     - 36,406
     - 1.7
   * - ``reset_core``
     - pass
     -
     - 18,746
     - 1.1
   * - ``reset_lnk``
     - pass
     -
     - 15,064
     - 1.0
   * - ``reset_ring``
     - pass
     -
     - 29,642
     - 1.4
   * - ``ring``
     - pass
     -
     - 69,279
     - 3.8
   * - ``frame``
     - pass
     -
     - 25,285
     - 1.4
   * - ``branch``
     - pass
     -
     - 20,510
     - 1.4
   * - ``idle_follow``
     - pass
     -
     - 13,062
     - 2.2

The eleven runs took 16.8 s together at commit 1343ec5. At commit ed1c4fe the other eleven runs repeated their results and core cycles, and the twelve took 21.0 s together. The coverage check (``signoff run --only coverage`` at commit 1343ec5) found that the runs reach all 875 RTL lines and 318 of 319 branches. The branch not reached is one arm of the ring node's acknowledge wait (``rtl/ring_node.sv`` line 135). On the RTL of release 1.3 (run AL) every run passes, and the coverage check finds 99.6% of lines and 99.1% of branches reached by the top-level bench alone, and 100% of lines and 99.7% of branches with the repair benches.

Mutants
~~~~~~~

The mutants check (``signoff run signoff/pulse_sequencer.toml --only mutants``) was run on the RTL of release 1.3 (commit 11f1d5e, run AL in ``runs/release_1_3.rst``) and of release 1.4 (commit 465e09b, run AQ in ``runs/release_1_4.rst``) and passes, with the same three survivors. With no mutant on, every run passes on the RTL as Yosys reads it. The repair benches count as extra benches. With the top-level bench alone the check's own figures are 29 of 30 and 16 of 20, which also meet the bars, and those are what bind at a release. The first runs of the check on this RTL left mutants 105 (a flush while the fetch gate is closed never applied) and 109 (the flag of a head taken from ``E`` never loaded for qubit 18) alive, and ``flush_idle_word`` and ``time_all`` were written to catch them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 29 of 30
     - 26 of 30
   * - control logic
     - 18 of 20
     - 14 of 20

The three surviving mutants change nothing that a port-level test can see. At release 1.2 each was applied by hand to a copy of the RTL and run outside the check, with every run passing, and mutants 98 and 101 (now 102) were seen to act in the runs noted below. On release 1.3 mutant 22 was run by hand with ``count_near``, which passed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port-level test shows it
   * - 22, all modules
     - bit 14 of ``result_count - awaited`` inverted in the count-reached compare
     - The compare reads bit 15 alone, so the mutant is equivalent. The raise of a far awaited count reads bits 15 to 13 of its own difference, which the mutant leaves alone.
   * - 98, control logic
     - ``word_valid[1]`` stuck at 1 where qubit 7's amplitude, frame change and branch code are taken
     - The extra loads happen only when a flush of qubit 7, a core reset or a buffer reset has cut a read of qubit 7. The same event clears qubit 7's head, and the word stage of its next head loads the three fields again before the head becomes valid. A run that cut reads of qubit 7 with flushes gave the same drive lines, ``stream_tready`` and ring bytes as the RTL in every cycle.
   * - 102, control logic
     - bank 1's reset no longer masks a frame change of qubit 10's offset
     - A frame change reaches the bank only from the release register, which the first reset edge clears. The synchronized reset lasts at least two edges and keeps bank 1's gate open, so the second edge clears the offset. A run that aimed a core reset at qubit 10's frame change read ``OFFSET[10]`` as 0 after it, and the next pulse of qubit 10 matched the model.

Clock gating cases
------------------

Release 1.1 adds a write-clock gate on ``lnk_clk`` for each stream buffer and a configuration gate on ``core_clk`` for ``CONTROL``, ``LEAD``, ``QUBIT_ENABLE``, ``DRIVE_MAP`` and the slot table. No port cycle may move with them. Three benches in ``tests/cases`` cover the failing cases P1 to P3 of the Design review. Each instantiates ``pulse_sequencer`` directly, with the clocks and clock phases of the top-level bench and a shared ring master and stream driver (``tests/cases/slice_harness.svh``). They are built with Verilator as the sign-off command builds the top-level bench, with unknown state drawn from seed 1.

You run them with ``scripts/review_cases`` from the project's root. It builds each bench, runs it, prints every phase line and compares the ring timing trace with its reference. With ``--faults`` it also builds each case on its faulty copy of the RTL and requires it to fail there, and ``make review-cases`` runs it so. ``--cross`` runs every case on every faulty copy and reports the cases that a copy is not made for without judging them. ``--record`` renews the reference from the RTL and models of commit 0e893dd (release 1.0), which it unpacks with ``git archive`` into the run folder.

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
     - Specification rules
   * - ``ring_timing_bench``
     - After 4,000 idle core cycles with every regional gate closed, 77 ring accesses in three rounds: writes of ``CONTROL``, ``LEAD``, ``QUBIT_ENABLE``, ``DRIVE_MAP``, six slot entries, ``FREQUENCY`` and ``OFFSET``, ``FLUSH``, ``TIME`` and a library word, and reads of ``LEAD``, ``FREQUENCY``, ``OFFSET``, ``CONTROL``, ``FLUSH``, ``TIME``, the library word, ``STATUS``, ``RELEASED``, ``RING_ID`` and an unmapped address. Before each access the ring clock is moved 0.05 ns against ``core_clk``, so each round meets every request phase. A late word of qubit 3 waits for each ``CONTROL.run`` write. The bench writes a trace of the core cycle of every acknowledge edge and register update (``u_config.run``, ``lead``, ``qubit_enable``, ``drive_map``, ``slot_table``, frequency and offset words, the start of qubit 3's accumulator), every ``TIME`` jump, head change and drive sample, and the ring cycle, status and data of every response frame. The script compares it line by line with ``tests/cases/ring_timing_reference.txt``, the same bench's trace on release 1.0.
     - register ring, frame unit, pulse pipeline, time counter
   * - ``status_count_bench``
     - Releases and drops apart, each after 2,500 idle core cycles: three single releases, three single drops (a branch that plays on result 1, due and waiting, dropped by a result 0), two releases in consecutive cycles and two drops in one cycle. After each event ``RELEASED`` and ``DROPPED`` must equal the events made, every release must show on its drive line and no drop may play. One refused library write while running is counted in ``REFUSED_WRITES``.
     - due rule and arbitration, configuration registers, envelope library
   * - ``short_core_reset_bench``
     - Eight times: 47 words held for qubits 0, 1, 6, 14, 27 and 31 (one in each head, the rest in the buffers, 31 for qubit 31) with the qubits disabled, 400 quiet link cycles with every write gate closed, then ``core_rst_n`` low for 0.3 ns alone at a link phase of 0.10 to 1.41 ns, twice across a ``lnk_clk`` edge. ``stream_tready`` must be low in the next link cycle and the reset values must read back. With the qubits enabled and ``run`` set, no head may load, no pulse may play and ``RELEASED`` must stay 0 until ``T`` reaches 6,500, past every old start time, and one new word must then play once. Two internal checks name the cause: the core must see only cleared write pointers after its buffer reset, and the published write pointers must be clear one ``lnk_clk`` cycle after the link-side buffer reset is first high.
     - resets (core reset alone), buffer reset, buffering

The faulty copies are the patches in ``tests/cases/faults``. Each is a unified diff against ``rtl/`` with a description in its first line.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Case made for
   * - ``sequencer_gated``
     - request steps, acknowledge and address capture of ``u_config`` on ``config_clock``, the gate opened by the synchronized request
     - P1, ``ring_timing_bench``
   * - ``counters_gated``
     - released, dropped and refused counts on ``config_clock``, the gate opened by the event itself
     - P2, ``status_count_bench``
   * - ``reset_registered``
     - the write-gate enable takes the link-side buffer reset from a flop instead of the synchronizer's output
     - P3, ``short_core_reset_bench``

The results below come from ``scripts/review_cases --record --faults --cross`` with the new benches on the RTL of commit 20b9e2a. The three cases passed on the RTL and each copy failed its own case. The run took 174 s with two builds side by side. Each build took 21 to 31 s and each run under 1 s of Verilator's wall time. Without ``--faults`` the script took 46 s, with ``--faults`` 70 s. Other jobs shared the machine during these runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ring_timing_bench``
     - ``status_count_bench``
     - ``short_core_reset_bench``
   * - release 1.1
     - pass, 286 trace lines equal to release 1.0
     - pass, 5 releases and 5 drops, all 9 event cycles with the configuration gate closed
     - pass, 8 resets
   * - ``sequencer_gated``
     - fail, 136 of 286 lines differ
     - pass
     - pass
   * - ``counters_gated``
     - fail, 3 ``RELEASED`` reads of 0
     - fail at the first single release, ``RELEASED`` reads 0
     - fail, ``RELEASED`` reads 0 after the new word
   * - ``reset_registered``
     - pass
     - pass
     - fail at the first reset, published write pointers not cleared at the first edge

On ``sequencer_gated`` every acknowledge rise and every register update comes one core cycle late. At the ports the four ``TIME`` reads ahead of the ``TIME`` write answer one higher, and each pulse released by a ``run`` write reaches the drive lines one cycle later. No response frame moves by a ``ring_clk`` cycle. The acknowledge rises 6.697 to 7.763 ns after the ring edge that raised the request on the RTL and 7.808 to 8.874 ns on the copy, and the ring node samples it at the next ring edge, 10 ns after that edge. With these clocks a request taken one core cycle late therefore leaves the response where it was.

On ``reset_registered`` no old word plays. The pointers clear one ``lnk_clk`` cycle late but still long before the core side leaves its buffer reset, which lasts at least 17.8 ns (Specification, section Resets). Only the internal check of the published write pointers fails, and with the internal checks off the bench passes on this copy. A copy without the reset term in the write-gate enable, run by hand in the same way, failed with the internal checks off as well ("an old word played after the reset").

Repair cases
------------

Release 1.3 repairs the faults R1 to R7 of the Design review (section Release 1.2 port tests). Two benches in ``tests/cases`` cover them, built on the same harness as the clock gating cases, and each run selects one case with ``+case=NAME``. ``scripts/review_cases`` runs every case at RTL, and with ``--before COMMIT`` also on the RTL of that commit, where each case must fail. The sign-off configuration lists both benches as extra benches, so their runs also count for coverage and mutants. Fault R7 is covered by the crossing check, whose reset entry fails on the netlist of release 1.2.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Fault
   * - ``branch_result``
     - A branch eligible in ``m + 3`` on result 1 is not dropped by result 0 in ``m + 1``. It plays six samples from ``m + 15``, ``RELEASED`` rises by 1 and ``DROPPED`` by 0.
     - R1
   * - ``branch_engine_wait``
     - A branch that waits for an engine sees result 0 in the cycle before its release and still plays from ``F + 12``, where ``F`` is the first release cycle with an engine free.
     - R1
   * - ``flush_pipeline``
     - Flushes of qubit 1 in ``R + 1`` and in ``R``, where both heads of qubits 1 and 17 are due in ``R``. Qubit 1 plays from ``R + 12`` and qubit 17 from ``R + 13``. The ring-to-core latency is measured first with a ``TIME`` read, and the flush must land in its planned cycle.
     - R2
   * - ``time_forward``, ``time_backward``
     - A follow, and a plain word raised to ``E``, loaded after a ``TIME`` write of 100,000 forward or 65,536 back while a 256-cycle pulse plays. The second pulse's first sample follows the first pulse's last sample directly, with no overlap.
     - R3
   * - ``time_loaded``
     - The same four combinations with the heads loaded before the ``TIME`` write.
     - R3
   * - ``time_plain``
     - A plain word loaded 900 cycles ahead with no pulse in progress, across a ``TIME`` write of 100 forward. Its release time does not move, so its first sample comes where the new count reaches its start.
     - R3, guard
   * - ``time_all``
     - With ``run`` at 0, half the qubits hold a follow and the other half a plain word 3,000 cycles ahead, then ``T`` is written about 2,000 back and ``run`` set. Exactly the 16 follows play within 300 cycles, and the plain words later. A second phase swaps the halves, so every qubit holds each kind once.
     - R3
   * - ``flush_idle``
     - A result placed 10 to 14 core edges after the ring edge that ends a ``FLUSH`` request, then a branch that awaits one result. The sweep runs with the fetch gate held open by a disabled qubit's head and then with the region idle, and every offset must give the same outcome.
     - R4
   * - ``flush_idle_word``
     - The same comparison for a stream word of the flushed qubit, at 9 offsets of one core cycle against the flush, with the clocks in the same phase in every trial. A word that the core sees in the flush cycle is discarded, and one seen a cycle later plays at its start.
     - R4
   * - ``count_far``
     - Branches after 40,000 results (awaiting none) and after 65,530 results (awaiting 7) play at their starts, with ``RESULT_WAIT`` 0.
     - R5
   * - ``count_near``
     - A branch awaiting 7 after 8,195 results, a count too near to be raised, plays at its start.
     - R5, guard
   * - ``ring_reset_frame``
     - ``ring_rst_n`` falls between back-to-back op 0 frames and the node leaves reset inside one of them. No request is taken and no response leaves the node, ``QUBIT_ENABLE`` keeps its value, and later frames are forwarded and answered.
     - R6

``scripts/review_cases --faults --before b196c60`` at commit 11f1d5e with the benches of this release (run AJ, ``runs/release_1_3.rst``) passed every case on the RTL, and on the RTL of b196c60, which is release 1.2's, every case failed but the two guards, as the table shows. A guard case bounds a repair and passes on both. ``count_near`` failed on a copy of the RTL that raises the awaited count at 8,192 ahead, and ``time_plain`` on a copy that never loads the flag of a head taken from ``E``, at seeds 1 to 3. ``time_all`` failed on a copy that never loads that flag for qubit 18 alone, as the sign-off's mutant 109 does.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2 RTL (b196c60)
   * - ``branch_result``
     - fail, no sample from ``m + 15``
   * - ``branch_engine_wait``
     - fail, no sample from ``F + 12``
   * - ``flush_pipeline``
     - fail, after the flush in ``R + 1`` no sample of qubit 1 and qubit 17 from ``R + 14``
   * - ``time_forward``
     - fail, both pulses summed on line 0 in cycle 210 of the first
   * - ``time_backward``
     - fail, no second pulse
   * - ``time_loaded``
     - fail, both pulses summed on line 0 in cycle 43 of the first
   * - ``time_plain``
     - pass (guard)
   * - ``time_all``
     - fail, no follow plays within 300 cycles
   * - ``flush_idle``
     - fail, with the gate closed the flush takes a result from the cycle before and the branch waits
   * - ``flush_idle_word``
     - fail, with the gate closed the flush discards a word seen a cycle after it
   * - ``count_far``
     - fail, the branch after 40,000 results waits with ``RESULT_WAIT`` bit 5 set
   * - ``count_near``
     - pass (guard)
   * - ``ring_reset_frame``
     - fail, a response frame leaves the node with no request sent

Release 1.4 repairs the faults S1 and S2 of the Design review (section Release 1.3 port tests). The bench ``reset_access_bench`` covers them with its own frame driver, which places each request byte in a chosen ring cycle, and a monitor that records every byte on ``ring_out`` with its cycle. A response must come within 100 ring cycles, a bound of the bench's own. Like the two benches above, it is an extra bench of the sign-off configuration, and ``make ci`` runs it through ``scripts/review_cases``. For the core reset cases, ``core_rst_n`` rises 0.83 ns after a rising core edge, in the middle of the low phase, and e1 is the first ring edge after the rise.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Fault
   * - ``core_reset_access``
     - ``core_rst_n`` alone low for 140 ns, rising 3.9, 2.9, 1.9 and 0.8 ns before e1, with a ``LEAD`` write whose last byte is taken at e4. Each write is answered with status 0 and ``LEAD`` reads the written value.
     - S1
   * - ``core_reset_write``
     - Core resets of 2, 5, 9 and 13 core cycles, rising 3.9 and 0.8 ns before e1, with a ``TIME`` write taken at e4. Each is answered with status 0, and ``TIME`` read afterwards lies between the written value and that value plus the core cycles since e4.
     - S1
   * - ``core_reset_stale``
     - A 5 ns core reset starting from 2.5 ns before to 8 ns after the edge that takes a ``LEAD`` write's last byte, so that the node raises its request before its flag rises. Each write is answered with status 1 and ``LEAD`` keeps its reset value 12.
     - S1, guard
   * - ``ring_reset_access``
     - ``ring_rst_n`` alone low for 1, 2 and 3 ring cycles with the ring idle, rising in cycle ``r``, and a ``DRIVE_MAP`` write from ``r + 2`` to ``r + 9``. Each is answered with status 0 and ``DRIVE_MAP`` reads the written value.
     - S2
   * - ``ring_reset_midaccess``
     - A ring reset of 1, 2 or 3 cycles inside a ``LEAD`` request, or after the node has raised it, and a ``DRIVE_MAP`` write from ``r + 2``. The cut access gets no response and the next one is answered with status 0.
     - S2
   * - ``ring_reset_frames``
     - Three back-to-back frames with the node leaving reset at byte 0 to 7 of the middle one, a ``QUBIT_ENABLE`` write. That write is neither taken nor forwarded and ``QUBIT_ENABLE`` keeps its value, and a ``DRIVE_MAP`` write after one idle cycle is answered.
     - S2, guard

``scripts/review_cases --faults --before b00f3c5 --bench reset_access_bench`` at commit 10a3b72 (run AP, ``runs/release_1_4.rst``) passed every review and repair case on the RTL, and on the RTL of b00f3c5, which is release 1.3's, every case of the bench failed but the two guards. ``core_reset_stale`` failed on a copy of the RTL whose core looks for the request low without waiting for the node's note, with ``LEAD`` written by three of the five stale requests. ``ring_reset_frames`` failed on a copy whose node never ignores a frame after reset, which took the cut write or forwarded part of it.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3 RTL (b00f3c5)
   * - ``core_reset_access``
     - fail, no response to any of the four writes in 100 ring cycles
   * - ``core_reset_write``
     - fail, no response to any of the eight writes in 100 ring cycles
   * - ``core_reset_stale``
     - pass (guard)
   * - ``ring_reset_access``
     - fail, no response and no byte forwarded after each of the three resets
   * - ``ring_reset_midaccess``
     - fail, no response to the write after the reset
   * - ``ring_reset_frames``
     - pass (guard)

Four-state reset
----------------

``scripts/four_state_reset`` simulates a gate netlist in Icarus with the kit's cell models and no initial flop values. The bench ``tests/cases/four_state_reset_bench.sv`` holds all three resets for 40 ``ring_clk`` cycles (they are released at 554 ns), waits 64 more and then checks in 64 core cycles that ``stream_tready``, ``ring_out_frame``, ``ring_out_data``, the four drive outputs and the ``ENA`` pin of every ICG instance are known. The script finds the ICG instances in the netlist. In every checked cycle the bench also compares the eight revision bit nets (``u_ring_node.g_revision[i].u_revision_cell.value``) with the revision field, which the script reads from ``REVISION`` in ``rtl/ring_node.sv`` unless ``--revision`` gives it. ``make signoff`` runs it on the hand-off netlist. You can give another netlist with ``--netlist``, and ``--skip-reset core``, ``lnk`` or ``ring`` leaves one reset out. The script prints the Icarus it uses. Version 13 must come first in ``PATH``, because with Icarus 12.0 every checked output stays unknown.

The plain four-state run fails on both netlists below. The enable of ``u_fetch_gate.u_icg`` stays unknown, although every flop behind it is reset in the RTL. The cause is bit 0 of some ``read_pointer`` registers of the fetch unit, whose D logic takes the flop's own output on both branches. During the reset D is 0 for either value of the flop, but a four-state gate with an unknown on both inputs gives an unknown (Idle and standby power on release 1.0, section Four-state unknown).

When the plain run fails, the script resolves such flops and runs the bench again:

1. It dumps the top-level nets over a window inside the reset, first from 200.5 to 230.5 ns, and lists the flops whose next state is unknown.
2. For each of them it evaluates the next-state logic back to flop outputs, ports, macro outputs and constants, with each cell's Liberty function. This is done once with the flop's own output at 0 and once at 1, and every other input of the cone keeps its simulated value, unknown included.
3. A flop is resolved only when both evaluations give the same known value, every other cone input holds its value over the window, clear and preset are inactive and its clock toggles in the window. The value is then forced on the flop's data net after the scan mux for that window and released at its end.
4. The next round uses a window 40 ns later and stops when no flop resolves, after six rounds at most. The last window must end before the resets are released.

The step is exact and not a waiver. Where the simulation gives a known value, the silicon has that value, and the cone is evaluated for both values of the flop's own output and for every value of its unknown inputs, which do not change during the window. The forced value is therefore the value that the flop loads at every clock edge in the window, whatever state it powered up in. A flop whose next state depends on any other unknown is left alone, and the check passes only when nothing it watches is unknown after the resolved run. ``--no-resolve`` judges the plain run alone.

The results below come from ``scripts/four_state_reset`` with the bench of this section. A run that resolves flops took 70 to 90 s, with up to three runs side by side.

.. list-table::
   :header-rows: 1

   * - Netlist and resets
     - Plain run
     - Resolved flops (all to 0, in round 1)
     - After resolution
   * - release 1.1 synthesis result (``1_2_yosys.v``), 16 ICG instances (4 bank, 2 engine, fetch, configuration and 8 write gates)
     - fetch gate enable unknown
     - ``u_fetch.read_pointer[q][0]`` for q = 9, 18, 23 and 29
     - pass, 16 enables known
   * - release 1.0 hand-off netlist, 7 ICG instances
     - fetch gate enable unknown
     - ``u_fetch.read_pointer[q][0]`` for q = 0, 1, 2, 3, 5, 8, 13, 14, 25 and 26
     - pass, 7 enables known
   * - release 1.2 synthesis result, 16 ICG instances and 8 revision bits
     - fetch gate enable unknown, revision field 0x01
     - ``u_fetch.read_pointer[q][0]`` for q = 1, 3, 5, 9, 22, 23, 29, 30 and 31, and three ``u_stream_input`` pointer bits of buffer 4
     - pass, 16 enables known, revision field 0x01
   * - release 1.2 synthesis result, ``--revision 0x02``
     - as above, and bits 0 and 1 wrong
     - the same twelve
     - fail, revision bits 0 and 1 wrong in all 64 cycles
   * - release 1.1 synthesis result, ``--skip-reset core``
     - 4 drive outputs and 7 enables unknown (bank, engine and fetch gates)
     - the same four as with every reset
     - fail, the same outputs and enables unknown
   * - release 1.1 synthesis result, ``--skip-reset ring``
     - the drive outputs, ``ring_out_frame``, ``ring_out_data`` and 8 enables unknown (bank, engine, configuration and fetch gates)
     - the same four
     - fail, the same outputs and enables unknown
   * - release 1.1 synthesis result, ``--skip-reset lnk``
     - fetch gate enable unknown
     - the same four
     - pass

The ten flops resolved on the hand-off netlist are the ten named in that record. A missing link reset is not a bad input for this check. The link side's buffer reset in ``rtl/reset_control.sv`` is taken from ``core_rst_n`` and ``lnk_rst_n`` together, and the core reset alone leaves nothing unknown that the bench watches.

Spare cells and revision pairs
------------------------------

The floorplan check (``scripts/check_floorplan.tcl``) judges the spare cells and revision pairs on the placed design in CI and on the final design in ``make signoff``. It counts the islands against the plan (60, with 8 either way), each island's kit, the spare flops and their clocks (at least one on ``ring_clk``), the revision pairs (abutting in one row, fixed, dont_touch, exactly one tie on each bit's net) and the field they give, and the distance from every fourth row to the nearest island. A plain flop outside the pattern ``spare_NN_flop_K`` fails the scan flop verdict, and spare flops are left out of the chain verdict. ``make floorplan-faults`` writes three faulty copies of the placed design with the scripts in ``tests/cases/faults`` and fails if the check passes one of them. On run L's placed design:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Verdicts that fail
   * - ``spare_flop_renamed``
     - ``spare_00_flop_0`` renamed ``extra_flop_0``
     - scan flops (1 flop without scan outside the spares), spare islands (``spare_00`` has 1 flop), spare flops (135 of 136)
   * - ``revision_pair_split``
     - the tie-low cell of bit 3 moved one row up
     - revision pairs (bit 3 cells do not abut in one row), and the power grid and placement verdicts, since the moved cell stands in a row of the wrong orientation
   * - ``revision_pairs_removed``
     - the sixteen revision cells deleted
     - revision pairs (8 faults, bit 0 has lost a cell or its net)

The scan flush (``scripts/scan_flush``) lists the spare flops as not scanned and fails on any other plain flop and on a spare flop in a chain. On the copy ``spare_flop_renamed`` it failed with ``plain flop extra_flop_0 (DFFHQNx1_ASAP7_75t_L) is neither scanned nor a spare``, and on run L's placed and routed designs it passed with 136 spare flops listed.

Not checked
-----------

- The exact crossing latency of stream words, of the pointer crossings and of ring requests. The bench only checks that outcomes do not depend on them.
- A flush and a release of one qubit in the same cycle, and a frame change and an offset write in the same cycle. The top-level bench cannot aim a ring write at a given core cycle. ``flush_pipeline`` aims flushes at the two cycles before a release after measuring the ring-to-core latency, but not at the release cycle itself.
- Register writes to read-only registers, which the interface answers with status 0.
- Timing margins of the synchronizers and of the buffer-reset stretch, which a zero-delay simulation cannot show.
- Scan. The scan inputs are held at 0 and ``scan_out`` is not read.
- A reset pulse shorter than one cycle of its own clock.
- Two ``core_rst_n`` pulses less than six ring_clk cycles apart, which the specification does not allow.
- An idle spell of more than 2^31 cycles in real time (2.4 s at 900 MHz). The ``idle_follow`` run puts the pulse end just as far behind ``T`` with a ``TIME`` write, but the cycles since the release stay few.
