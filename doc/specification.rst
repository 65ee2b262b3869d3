Pulse sequencer slice
=====================

The pulse sequencer slice plays timed microwave pulses for 32 qubits. Instructions arrive from the link receiver on a 64-bit AXI4-Stream, wait in per-qubit stream buffers, and become pending events. A deadline arbiter releases each event to a free envelope engine when the 32-bit time counter reaches the event's release time. Each engine reads an envelope from its own library, scales it, rotates it by the qubit's carrier phase and hands one complex sample per cycle to a combiner, which sums the engines onto two drive lines. Measurement results from the readout discriminators come back on the east edge and steer branch instructions. A byte-wide register ring configures the slice.

The block is ``pulse_sequencer``, one flat level in ASAP7 at 900 MHz. The controller carries four slices, one for each group of 32 qubits. The timing contract of the due rule follows "Timing contracts of the RISC-Q converter-edge datapath" (lead-time scheduling and late writes). Ports and registers are listed in the interface document, which also states the outcome wherever two requests meet on one resource.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Stream input
     - ``stream_input``
     - lnk_clk
     - port registers, two-word skid queue, 32 write pointers, buffer write port
   * - Stream buffers
     - ``stream_buffer`` (8)
     - lnk_clk and core_clk
     - wrapper of ``fakeregfile_128x64``, four qubits of 32 words each
   * - Pointer crossings
     - ``pointer_sync``
     - both
     - Gray write pointers to core_clk, Gray read pointers to lnk_clk
   * - Fetch
     - ``fetch``
     - core_clk, fetch gate
     - buffer read arbitration, decode, 32 heads, awaited result counts
   * - Deadline arbiter
     - ``deadline_arbiter``
     - core_clk, fetch gate
     - eligibility, earliest-due tree, engine pick, release register
   * - Frame unit
     - ``frame_unit``, ``frame_bank`` (4)
     - core_clk, bank gates
     - frequency, offset and phase accumulator of each qubit, phase select for each engine
   * - Envelope engines
     - ``envelope_engine`` (``ENGINES``)
     - core_clk, engine gates
     - wrapper of ``fakeram7_256x32``, amplitude scaling, sine and cosine, complex rotation
   * - Combiner
     - ``combiner``
     - core_clk
     - sums onto drive lines 0 and 1, saturation, output registers
   * - Measurement input
     - ``measurement_input``
     - core_clk
     - port registers, transport west, latest result and result count of each qubit
   * - Ring node
     - ``ring_node``
     - ring_clk
     - ring framing, forwarding, request crossing into the core
   * - Configuration
     - ``config_registers``
     - core_clk
     - control, lead, slot table, drive map, qubit enables, status counters
   * - Time, resets, gates
     - ``time_counter``, ``reset_sync``, ``sync_cell``, ``clock_gate``
     - each
     - time counter and the wrappers of every synchronizer and clock gate

``ENGINES`` is a parameter of ``pulse_sequencer`` (2 to 4). The first synthesis set it to 2, the value whose cell count comes nearest the first estimate of about 50,000 cells (see the runs table).

The planned size is corrected from that synthesis. With ``ENGINES`` at 2 the design holds 89,689 cells with Yosys and ABC at RVT, and 130,504 cells in the flow (runs E and G), which keeps its ABC buffers and maps for speed on three threshold flavours, with 12,651 scan flops. The first estimate undercounted the per-qubit state: fetch holds 32 heads of 73 bits and 32 pulse ends of 32 bits, the arbiter makes 32-bit wrap-safe compares for every head and pair, and the frame unit has 32 accumulator adders. The corrected count is the planned size from the RTL freeze on. The sign-off size check takes its basis from the locked ``cells`` setting of 100,000 and allows 1.5 times it, so 150,000 cells.

Timing terms
------------

The time counter ``T`` is 32 bits wide, counts core_clk cycles and wraps. A cycle is named by the value that ``T`` holds during it. All comparisons of times are wrap-safe: ``a`` is at or after ``b`` when ``signed(a - b) >= 0`` in 32-bit two's complement. Every figure below is in core_clk cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Release latency ``L_release``
     - 12
   * - Branch latency ``L_branch``
     - 15
   * - Phase offset ``L_phase``
     - 8
   * - Shortest gapless pulse on one qubit ``D_min``
     - 8
   * - Reset value of ``LEAD``
     - 12

Instruction
-----------

One instruction is one 64-bit stream word. ``stream_tdest[4:0]`` names its qubit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:32
     - ``start``
     - time at which the first sample must be at the east port
   * - 31:28
     - ``slot``
     - entry of the 16-entry slot table (envelope start address and length)
   * - 27:16
     - ``amplitude``
     - unsigned scale, ``amplitude / 4096``
   * - 15:6
     - ``frame_change``
     - added to the top ten bits of the qubit's frame offset
   * - 5:4
     - ``branch``
     - 0 none, 1 play if the latest result is 1, 2 play if it is 0, 3 wait for the count and play
   * - 3
     - ``follow``
     - start at the end of the qubit's previous pulse, ignoring ``start``
   * - 2:0
     - ``results``
     - number of results added to the qubit's awaited count

A slot entry holds an 8-bit start address and an 8-bit length field. The pulse lasts ``D = length + 1`` cycles (1 to 256) and reads library addresses ``start_address + k`` for ``k = 0 .. D - 1``, modulo 256.

Normal operation
----------------

Buffering
~~~~~~~~~

A word accepted on the stream port is written into its qubit's circular buffer of 32 words. Buffer ``b`` (0 to 7) holds qubits ``4b`` to ``4b + 3`` at address ``{qubit[1:0], slot[4:0]}``. The stream input keeps a queue of two words behind its port registers, and ``stream_tready`` is registered. Words leave the queue in arrival order, one per lnk_clk cycle, each as soon as its qubit's buffer has room. A word whose qubit's buffer is full therefore blocks every later word, whatever its qubit. The write pointer that the core sees advances only after the word is in the buffer.

Fetch and heads
~~~~~~~~~~~~~~~

Each qubit has one head, its next event. When a head is empty and the qubit's buffer holds a word, fetch reads the word and loads it. Each buffer serves one read per cycle, in round-robin order among its four qubits. The fetch pipeline has five stages (select, macro address, read data, release time, head load), so a word selected in cycle ``c`` is a head that the arbiter can see in cycle ``c + 5``. A head released in cycle ``r`` (arbiter stage 3) frees its qubit for selection in cycle ``r + 1``.

The head captures its slot table entry when it is loaded. Its release time ``R`` is computed as follows, where ``E`` is the end of the qubit's previous pulse (that pulse's stage-1 cycle plus its duration):

- a plain instruction: ``R = start - LEAD``, raised to ``E`` when the previous pulse is in progress and ends at or after it,
- a follow instruction: ``R = E`` while the previous pulse is in progress, else the cycle of its head load.

A ``TIME`` write moves ``E`` with the count, and a release time taken from ``E`` (a follow, or a plain head raised to ``E``) stays at the end of the pulse in progress. Once that pulse has ended, such a head takes the new count as its release time and is due at once.

A qubit has a pulse in progress for ``D`` cycles from its release cycle. The duration is counted in cycles, so a ``TIME`` write or a long idle spell never leaves a stale end. A core reset and a flush end it. A link reset does not, because the pulse plays to its end. So a qubit plays one pulse at a time, a follow train never overlaps itself, and a train that runs on time has no gap. A train is gapless only if each pulse lasts at least ``D_min`` cycles and no other qubit of the same buffer is loading at the same time.

Each qubit keeps a 16-bit awaited count. Loading any instruction adds its ``results`` field to the awaited count, and the head keeps the sum. A branch head waits until the qubit's result count has reached that sum, ``signed(count - awaited) >= 0`` in 16 bits. In every cycle in which ``count - awaited`` lies between 24,576 and 32,767 and nothing else sets the awaited count, the awaited count is raised by 8,192. The difference therefore never wraps, and a count that has passed the awaited count reads as reached however far it passed. Reset sets both counts to zero, and a flush or a buffer reset sets the awaited count to the result count.

Due rule and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

A head is eligible in cycle ``T`` when all of these hold:

- the head is valid, its qubit is enabled, ``CONTROL.run`` is 1 and no buffer reset is in progress,
- it is due, ``signed(T - R) >= 0``,
- for a branch, the result count has reached the head's awaited count, and for branch codes 1 and 2 the latest result matches the condition.

A branch head that is due with its count reached and its condition false, while its qubit is enabled, ``CONTROL.run`` is 1 and no buffer reset is in progress, is dropped in that cycle, unless it is released in that cycle or was eligible in the cycle before. A dropped branch plays no sample, applies no frame change and leaves ``E`` as it was.

The arbiter has three stages. Stage 1 registers the eligible flags and the order of each pair of heads. Stage 2 keeps the two earliest eligible heads of each group of eight. Stage 3 picks the earliest of those, gives it the lowest-numbered free engine, and loads the release register. Heads are ordered by ``R`` (wrap-safe), with ties to the lower qubit index. The head is cleared when it is released.

The arbiter's choice is defined exactly, so that the reference model can follow it cycle by cycle. In cycle ``c`` the arbiter releases the earliest head among those that were eligible in cycle ``c - 2``, leaving out the heads released in cycles ``c - 2`` and ``c - 1``, provided some engine is free in cycle ``c``. At most one event is released per cycle. An event released in cycle ``c`` has stage-1 cycle ``c - 2``, and this stage-1 cycle is its release cycle ``T1`` in every rule below.

An engine that was given an event with release cycle ``T1`` and duration ``D`` is free for any event whose release cycle is ``T1 + D`` or later. Its next first read then follows its last read directly. When no engine is free nothing is released, and the waiting events play late by exactly their wait.

Pulse pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - 1
     - ``T1``
     - eligibility and pair orders registered
   * - 2
     - ``T1 + 1``
     - two earliest of each group of eight
   * - 3
     - ``T1 + 2``
     - earliest of four groups, engine pick, release register, engine gate enable
   * - 4
     - ``T1 + 3``
     - event transported east into the engine, frame change applied to the offset
   * - 5
     - ``T1 + 4 + k``
     - library address of sample ``k``, phase select in the bank
   * - 6
     - ``T1 + 5 + k``
     - library data registered, phase sum registered
   * - 7, 8
     - ``T1 + 6 + k``
     - amplitude multiply, sine and cosine table
   * - 9, 10
     - ``T1 + 8 + k``
     - complex rotation
   * - 11
     - ``T1 + 10 + k``
     - combiner sum
   * - 12
     - ``T1 + 11 + k``
     - saturation, output register

Sample ``k`` of a pulse is at the east port in cycle ``T1 + 12 + k``. An event that is on time has ``T1 = R = start - LEAD``, so with ``LEAD`` equal to ``L_release`` its first sample is at the port in cycle ``start``.

Sample arithmetic
~~~~~~~~~~~~~~~~~

Every step is exact integer arithmetic. ``>>>`` is an arithmetic shift right.

1. Library word ``w`` at address ``start_address + k`` gives ``env_i = signed(w[15:0])`` and ``env_q = signed(w[31:16])``.
2. Scaling: ``a_i = (env_i * amplitude + 2048) >>> 12`` and the same for ``a_q`` (16-bit signed results).
3. Phase: ``p = (accumulator + offset) mod 2^24`` of the pulse's qubit, as held in cycle ``P - L_phase``, where ``P`` is the sample's port cycle. The quadrant is ``p[23:22]`` and the index ``i = p[21:14]``.
4. Table: ``S[j] = round(32767 * sin(pi / 2 * (j + 0.5) / 256))`` for ``j = 0 .. 255`` (round half away from zero). The generator is ``scripts/sine_table.py``, which writes ``rtl/sine_table.sv``.
5. Sine and cosine by quadrant:

   .. list-table::
      :header-rows: 1

      * - Quadrant
        - ``s``
        - ``c``
      * - 0
        - ``S[i]``
        - ``S[255 - i]``
      * - 1
        - ``S[255 - i]``
        - ``-S[i]``
      * - 2
        - ``-S[i]``
        - ``-S[255 - i]``
      * - 3
        - ``-S[255 - i]``
        - ``S[i]``

6. Rotation: ``r_i = (a_i * c - a_q * s + 16384) >>> 15`` and ``r_q = (a_i * s + a_q * c + 16384) >>> 15`` (17-bit signed results).
7. Combining: for each drive line, ``sum`` is the total of ``r`` over the engines whose sample is valid and whose qubit maps to that line. The port value is ``(sum + 2) >>> 2``, saturated to the 14-bit range -8192 to 8191.

A drive line with no valid sample carries zero. A qubit's drive line is ``DRIVE_MAP[q]`` as held in the event's stage 3 cycle.

Frame unit
~~~~~~~~~~

Each qubit has a 24-bit frequency word, a 24-bit frame offset and a 24-bit phase accumulator. While a qubit is enabled its accumulator grows by its frequency word every cycle, modulo ``2^24``. While it is disabled the accumulator is zero. A qubit enabled by a write that is performed in cycle ``c`` has accumulator 0 in cycle ``c + 1``, ``frequency`` in ``c + 2`` and so on.

A released event adds ``frame_change << 14`` to its qubit's offset at the end of its stage 4 cycle (``T1 + 3``). Its first sample therefore uses the new offset. An offset write and a frame change in one cycle give the written value plus the change.

Measurement results
~~~~~~~~~~~~~~~~~~~

``meas_valid[q]`` high in cycle ``m`` carries ``meas_result[q]`` for qubit ``q``. The result is registered at the port, transported west in cycle ``m + 1``, and updates the qubit's latest result and 16-bit result count at the end of cycle ``m + 2``. Eligibility in cycle ``m + 3`` sees it. A branch that is already due and waiting for this result therefore has ``T1 = m + 3``, and its first sample is at the port in cycle ``m + 15``. Results that arrive while the core is in reset are ignored.

Register ring
~~~~~~~~~~~~~

Registers are reached over a byte-wide daisy-chained ring on ring_clk. The ring master sends one request frame and waits for its response before the next. Frames, codes and the register map are in the interface document.

A request for this slice that addresses a core register crosses into core_clk with a four-phase request and acknowledge. The ring node holds address, data and direction stable from the request's rise until the acknowledge's rise has been seen. The core performs the access once for each rise of the request and holds its read data and status until the request falls. A register write performed in cycle ``c`` changes the register at the end of ``c``. Every use in cycle ``c`` sees the old value. A read returns the register as it is held in the cycle in which the access is performed.

Envelope library writes are broadcast to every engine's library. They are accepted only while ``CONTROL.run`` is 0, nothing is in the arbiter pipeline and every engine is idle. Otherwise the write is refused, counted in ``REFUSED_WRITES`` and answered with the status refused. This keeps a write away from an engine's first read. An engine counts as idle, for ``STATUS`` bit 0 and for library acceptance, from the seventh cycle after its last library read. A library access is judged in the cycle before it is performed, so a library write is accepted when it is performed 8 or more cycles after the last library read of every engine.

Special cases
-------------

Late events
~~~~~~~~~~~

An event whose release time has passed when its head is loaded, or that waits for an engine, its qubit or ``CONTROL.run``, is released in the first cycle in which the arbiter can take it. It plays late by exactly that wait, in line with the late-write theorem of the RISC-Q timing contracts. A start time more than ``2^31`` cycles in the past reads as far in the future, and such an event waits for the counter to come round.

Time counter
~~~~~~~~~~~~

``T`` resets to 0 and counts every cycle. After ``core_rst_n`` rises, ``T`` is 0 in the cycle that the second core_clk edge starts. A ring write of ``TIME`` sets it, and the written value is held in the cycle after the write. All comparisons wrap, so pulses across the wrap from ``0xFFFFFFFF`` to 0 play on time.

Flush
~~~~~

A write of qubit number ``q`` to ``FLUSH`` clears the qubit's head, ends its pulse in progress, sets its awaited count to its result count, including a result counted in that cycle, and discards every word of its buffer that the core can see in the cycle of the write, one per cycle. This holds whether the fetch region's clock gate was open or not. A pulse already released plays to its end. ``FLUSH`` reads back the qubits whose flush is still running. Words written after the flush ends are kept.

Resets
~~~~~~

Each domain has one active-low reset. Each is asserted asynchronously into a reset synchronizer and released after two edges of its own clock. Flops use the synchronized reset as synchronous data, so every functional flop can be a scan flop. The stream buffers have a buffer reset, asserted when either ``core_rst_n`` or ``lnk_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the core domain: heads, arbiter, engines, frame unit, configuration, result counts and the time counter. Drive outputs are zero from the first core cycle after assertion until released events of the new session play. Results are ignored. The buffer reset empties every buffer. The ring node sees the reset through a synchronizer, from the second ring_clk edge after assertion to the fourth edge after release, and in that time answers every core access with the status core in reset. A pending access ends with that status, and an access that the node handed to the core before it saw the reset is not performed.
   * - ``lnk_rst_n``
     - Clears the stream input and the lnk side of every pointer crossing. ``stream_tready`` is low from the first lnk_clk cycle after assertion until release. The buffer reset empties every buffer, clears every head and clears the arbiter's pipeline. Engines finish the pulses already released. Configuration, frame unit and result counts keep their values.
   * - ``ring_rst_n``
     - Clears the ring node and its half of the handshake. A pending access is abandoned. The core finishes an access that it has started, and every core register keeps its value.

The buffer reset is built so that neither side can see the other's old pointers:

- In the lnk domain, ``stream_tready`` is cleared asynchronously at once. The other lnk flops take the buffer reset after a synchronizer of three more stages, so the lnk write pointers change only when the core side is already in its buffer reset.
- In the core domain, the buffer reset is synchronized in both edges, so heads and arbiter candidates clear together in one cycle. It is held for 16 core cycles after its request ends. The fetch gate is open for the whole of it, so every gated fetch flop receives edges while it is cleared.
- The core's buffer reset is asserted within 3 core cycles (3.4 ns) of the reset input, and the lnk write pointers clear no earlier than 3 lnk_clk cycles (4.8 ns) after it. The core stays in its buffer reset for at least 17.8 ns, and the lnk side has cleared by 8.0 ns.

A short ``core_rst_n`` pulse also sets a core-in-reset flag in the ring node asynchronously, through the ring synchronizer's own flops, so at least one ring_clk edge always sees it. A pending core access then ends with the status core in reset, and the request falls. One ring_clk edge after the flag, the node passes a note of the reset to the core through a synchronizer, and the core accepts a request only after it has seen the request low while that note is set. A request that the node raised before it saw the reset has fallen by then, so it is never performed and no access is repeated. Every request that the node raises after the flag has fallen is performed, whatever the ratio of the two clocks.

Every reset input must be held low for at least one cycle of its own clock, and ``core_rst_n`` must stay high for at least six ring_clk cycles before it falls again. A low pulse shorter than one cycle is still captured by the asynchronous stage, but it is outside what the testbench checks.

Clock gating
------------

core_clk runs from its port to a root buffer and a cluster of regional clock gates beside it. Each gate is an integrated clock gate whose test enable is ``scan_en``. Each gate's enable comes from a register next to the gate, so the enable has a full cycle less the gate's own arrival.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable
   * - fetch
     - fetch, heads, arbiter, stream buffer read ports
     - a head valid, a word waiting, a read in flight, an arbiter stage busy, a pulse in progress, a flush, core reset, buffer reset
   * - bank 0 to 3
     - frame bank of qubits ``8k`` to ``8k + 7``
     - an enabled qubit in the bank, now or next cycle, a frequency or offset write, a release candidate in stage 3 while an engine is free, core reset
   * - engine 0 to ``ENGINES - 1``
     - the engine and its library
     - from a stage-3 candidate while the engine is the lowest free one until its last sample has left stage 10, a library access, core reset
   * - configuration
     - ``CONTROL``, ``LEAD``, ``QUBIT_ENABLE``, ``DRIVE_MAP`` and the slot table
     - a ring access from its first step until it finishes, core reset after the register
   * - none
     - time counter, measurement input, combiner, ring-access sequencer, status counters, reset control, gate enable registers, core ends of the crossings
     - always running

Because the fetch enable is registered, a word that arrives while the fetch region is idle is read one cycle later than a word that arrives while the region runs. Only a word that is already due when it arrives shows this, and it plays one cycle later.

The engine gate's enable register is loaded in the same cycle as the release register, so the engine's first gated edge loads its event. The bank and engine enables take the stage-3 candidate without the winner's compare, which is the longest path of that stage, so a gate can open for a cycle in which nothing is released. Such an edge changes no register that a sample or a ring read depends on. The combiner adds an engine's output only while that engine's valid bit is set.

The configuration gate holds the registers that only a ring write changes. Its enable register samples the announce step, the first step of an access, so the gate passes exactly the edge that ends the perform step. That is the one edge at which a ring write changes these registers, the same edge as in release 1.0. The synchronized core reset is ORed in after the register, so the gate passes every edge of a core reset from the first. The ring-access sequencer and the status counters stay on the ungated branch. A sequencer behind the gate would see every request one cycle late, because a registered enable opens its gate one cycle after the signal that it samples. That would move the acknowledge and every register update by one core cycle, and a pulse released by a ``CONTROL.run`` write would play one cycle later. A counter behind the gate would lose the last release or drop of a burst, because the release register has cleared before the gate passes its first edge.

Each stream buffer has a write gate on ``lnk_clk`` (``g_buffer[b].u_write_gate``). It clocks the buffer's write port and the write pointers and published Gray write pointers of its four qubits. Its enable has no register, so it is formed in the cycle before the edge from flops of the stream input, and it is true for any of these:

- a word for the buffer at the head of the queue, whether or not the buffer has room;
- a write into the buffer in the previous cycle, because the Gray pointer is published one cycle after the write and the core would otherwise never see the last word;
- the link-side buffer reset, taken straight from its synchronizer, so that the pointers clear at the first ``lnk_clk`` edge of the reset, as they did without the gate.

A registered reset term would clear the pointers one ``lnk_clk`` cycle later. The core's buffer reset, held for at least 17.8 ns, would still cover that, but the link side's clearing time of section Resets would no longer hold, so the term is taken straight. The port registers, the two-word queue, ``stream_tready``, the read-pointer synchronizers and the reset synchronizers stay on the ungated ``lnk_clk`` tree, because the queue's full test reads the synchronized read pointers, which must follow the core's reads while a buffer is not written.

No port shows the gates. Every port cycle, register access and latency is the same as without them.

The gates are judged by their power at TT on the routed design, measured by ``scripts/idle_power`` over a window of 1000 core cycles. In idle, with every qubit disabled and every gate closed, the block must take at most 8.0 mW, and in the testbench's workload at most 80.82 mW, the workload figure of release 1.0. Standby, with every qubit enabled and no instruction waiting, is measured and reported without a bound.

As built, a BUFx24 root buffer stands next to the ``core_clk`` port and drives the gate cluster: eight ICGx2 gates in one column with a BUFx24 that starts the ungated branch. Each gate drives a chain of BUFx12f repeaters, at most 100 um apart, to the middle of its region, where a local tree of BUFx12f buffers takes over. The configuration registers are placed in the middle of the block, near the fetch and arbiter logic that reads them, rather than in the south center, so their branch runs 139 um. ``lnk_clk`` has a BUFx12f root below the core cluster, the eight write gates in a column beside it and a branch from each gate to its buffer, where the buffer's pointer registers stand beside its write pins. The branches were planned on M6 and M7 but route mostly on M4 and M5, with a little M6, because the router applies one clock layer range to the trunk and the upper tree levels alike. On release 1.1's run the core trunk meets its targets with an insertion delay of 308.2 ps at SS and 217.7 ps at FF and a skew of 52.3 and 52.6 ps, and 87.0% of the core flops stand behind a gate (Clock trunk).

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle, long east to west, sized at 53% utilization of cells and macros from the first synthesis, with every flop counted at the area of its scan flop (SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1). The die and core are set explicitly by the flow, because the flow's own utilization figure would size the core before the scan swap. Data flows west to east.

The outline was frozen with the RTL (commit eb156b2). At the freeze the synthesized netlist had 130,419 cells and 18,871 um2 of cells and macros with every flop at its scan-flop area, which gives these sizes:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 271.080
     - 135.540
     - 36,742
   * - Core (494 rows of 0.27 um)
     - 266.760
     - 133.380
     - 35,580

The margins between die and core are 2.16 um on the east and west edges and 1.08 um on the north and south edges, and the utilization at the freeze is 53.04%. The flow keeps this outline and reports the utilization against it. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Region
     - Share of the width
     - Contents
   * - West
     - 0 to 30%
     - stream buffers in two rows of four along the north and south edges, with the write pointers of each buffer beside its write pins, stream input, pointer crossings, clock ports, the core gate cluster and the column of write gates
   * - West center
     - 25 to 55%
     - fetch, heads, deadline arbiter, latest results, time counter
   * - Center
     - 50 to 70%
     - frame unit, four banks from north to south
   * - East
     - 65 to 100%
     - engines beside their libraries, combiner, output and measurement port registers
   * - South center
     -
     - ring node, configuration registers, scan ports

Signals route on M2 to M7. Pins on the north and south edges are on the vertical layers M5 and M7, pins on the east and west edges on the horizontal layers M4 and M6. A pin's layer must run across its edge, because the pin placer moves a pin on a layer that runs along its edge to the die corner.

Power grid
----------

VDD and VSS run as M1 and M2 rails under every row, M5 straps every 5.4 um (0.12 um wide), M6 straps every 5.4 um (0.288 um wide) and M7 straps every 10.8 um (0.544 um wide). The M7 straps span the core from south to north and are the slice's supply pins. The macros' M4 supply pins are joined from the M5 straps that cross them.

The chip's grid feeds the slice from M8 straps that cross it east to west every 43.2 um, the first 23.22 um above the core's lower edge. Each of the 25 M7 straps of a net is fed where an M8 strap crosses it, which gives three feed points on each strap and 75 on each net. Static IR drop is judged at these points. The whole limit of 2.5% of the supply on each rail belongs to this level, at the power of the workload run with 1.2 mW added for each stream buffer and 0.8 mW for each envelope library. ``scripts/feed_points.tcl`` lists the points for the sign-off configuration.

Scan
----

Ten scan chains are stitched by location: eight on core_clk, one on lnk_clk and one on ring_clk. No chain mixes clocks or ends on a synchronizer's first stage, and asynchronously reset flops are left out. ASAP7 scan flops have only an inverted output, so a chain inverts at every stage. In shift mode ``scan_en`` and ``scan_mode`` are 1, the regional gates pass the clock, and ``scan_mode`` holds every synchronized reset released.

Spare cells
-----------

Spare cells let a fault found after the base masks are made be fixed by a change of metal alone. They stand in islands on a regular grid over the standard-cell area, so that every row outside the stream buffers' pin channels is within 20 um of an island. The grid leaves out the macro halos and the pin channels between facing stream buffers, and a grid point that falls in one moves to the nearest place that takes an island. Each island holds the same kit, taken from the functions that the netlist uses most (NOR2, AO21, INV and NAND2 lead, with about 13,500, 13,000, 12,500 and 6,300 RVT cells in release 1.1's placed design).

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Count
   * - flop
     - DFFHQNx1_ASAP7_75t_L
     - 2
   * - inverter
     - INVx1_ASAP7_75t_R
     - 2
   * - buffer
     - BUFx2_ASAP7_75t_R
     - 2
   * - NAND
     - NAND2x1_ASAP7_75t_R
     - 2
   * - NOR
     - NOR2x1_ASAP7_75t_R
     - 2
   * - AND-OR
     - AO21x1_ASAP7_75t_R
     - 2
   * - OR-AND
     - OA21x2_ASAP7_75t_R
     - 1
   * - exclusive OR
     - XOR2x2_ASAP7_75t_R
     - 1
   * - tie high and tie low
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each

Island ``NN`` is named ``spare_NN`` and its cells ``spare_NN_FUNCTION_K`` (``spare_07_nand2_1``, ``spare_07_tielo``), and no other cell name begins with ``spare_``. Every gate input and each flop's data input are tied to the island's tie-low cell (net ``spare_NN_low``), the tie-high cell drives ``spare_NN_high`` with no load, and outputs are left open. The islands are placed after global placement and fixed. Gates and ties are dont_touch. Flops are not, because the tree builder must connect their clock pins and the step after the tree may move a sink to a nearer leaf.

A spare flop takes the clock of the nearest functional flop, with ``lnk_clk`` itself in place of a write gate's branch, so that a fix has a flop on the clock of its region that the tree already balances. At least one island, the one nearest the ring node, has ``ring_clk``. Spare flops count as core sinks for insertion and skew, and as gated flops where their branch is gated. They are plain flops off the scan chains, and the scan flush lists them as not scanned. ``make handoff`` writes the list of spare cells by island, with each cell's function, place and clock, to ``pulse_sequencer_spares.txt`` beside the views, and ``views/`` holds a copy.

As built, the grid has 12 by 6 points at a pitch of 22.23 um, and 68 of them take an island: 68 islands of 16 cells give 1,088 spare cells and 136 spare flops (120 on ``core_clk``, 116 of them behind a regional gate, 14 on ``lnk_clk`` and 2 on ``ring_clk``). The farthest row outside the pin channels is 15.9 um from an island, and the rows in the pin channels are within 33.8 um.

Revision field
--------------

The low byte of ``RING_ID`` is the revision field. Each of its eight bits comes from a revision cell in the ring node (``u_ring_node.g_revision[i].u_revision_cell``), a tie-high and a tie-low cell side by side whose bit net joins one of them. The read logic reads the eight nets, so a bit flips when its net is moved to the other cell of its pair, with no new cell. Every metal-only fix raises the field by one, and release 1.2 reads 1.

The flow's floorplan stage removes dead logic, which would delete the unused cell of each pair, and its tie fan-out repair replaces a tie cell that drives a net with new cells beside the loads. A hook that runs before the floorplan stage therefore sets the sixteen cells and their nets dont_touch, and placement fixes each pair in one row beside the load of its bit. The floorplan check counts the pairs and reads the field.

The bit's wire is drawn for a flip of one mask. The bit net is routed to both cells of its pair, and after detailed routing the via of V1 onto the cell that does not drive the bit is taken out, so that the net's M2 wire ends over both cells and reaches the driving one through a single via of V1. The place of the other via stays on the net in the database. A metal-only fix flips a bit by moving that via: the V1 mask changes and no metal layer does. On the routed design the floorplan check also reads each bit's wire: one via onto the driving cell, none onto the other, and the kept place of the other via on the wire's M2. Release 1.2's routed database was built before this wiring, and its bit nets reach the driving cell only; the flow after it draws the wiring, and no release carries it yet.

Hold margin
-----------

The block keeps at least 6.0 ps of hold slack at FF in both modes on its extracted routed design, for register and port paths alike, because chip-level flat timing usually reads hold inside a block a few picoseconds worse than the block alone. The flow repairs hold to 15 ps on estimated wiring after the tree and to 17 ps after global routing. Extraction of release 1.1 read register paths up to 6 ps shorter than that estimate, a scan input's path to its chain head 14 ps shorter and a library's write-data input 11 ps shorter, and a later build of release 1.2 read one register path of a scan chain 9 ps shorter, so the repair after global routing aims 2 ps higher than the one after the tree. The flow constraints also time every input port 10 ps early on its hold side and raise the hold uncertainty at the macro clock pins by 10 ps, so those paths are repaired to 27 ps. The sign-off modes keep the budgets of this document.

Verification
------------

The reference model in ``model/`` follows this document at the level of port cycles: release schedule, engine assignment, samples, drive lines, ring responses and status registers. The testbench compares every drive sample with it. It reports ``FIGURE release_latency_cycles``, ``FIGURE branch_latency_cycles`` and ``FIGURE engine_busy_pct``, the share of engine cycles that carried a sample over a window of at least 2,000 cycles in which every engine has work.
