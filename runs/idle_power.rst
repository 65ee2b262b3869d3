Idle clock power (run G)
========================

``core_clk`` runs the core at 900 MHz through seven regional clock gates (the fetch region, four frame banks and two engines) and one ungated branch, while ``lnk_clk`` runs at 625 MHz and ``ring_clk`` at 100 MHz (Specification, section Clock gating). This record gives the power of the routed block at TT in three cases: the testbench's sustained workload, idle with every regional gate closed, and the same idle run with every gate forced open. The difference between the two idle cases is what the gates save.

The input is the routed design of run G, the release run (Release run (run G), ``runs/release_run.rst``), as ``make signoff`` left it in ``build/`` at commit 2edb39c: the hand-off netlist ``build/handoff/pulse_sequencer.v`` (133,188 instances, sha256 77616eaea8d54743...), the database ``6_final.odb`` it was written from (080e3c937a441f00...) and the extraction ``build/handoff/pulse_sequencer_slow.spef`` (2ad7c59464f2496a...).

Results
-------

Power at TT from ``report_power``, in mW. The groups are OpenSTA's. The clock network holds the root and trunk buffers, the seven ICGs and the local trees of all three clocks, and the registers include the internal power of their clock pins.

.. list-table:: Power at TT (commit 2edb39c, run G's routed design, ``scripts/idle_power``)
   :header-rows: 1

   * - Case
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Total
     - Leakage in the total
   * - Workload (``+test=workload``)
     - 13.249
     - 14.781
     - 13.829
     - 38.958
     - 80.817
     - 1.599
   * - Idle, gates closed
     - 3.037
     - 2.923
     - 0.365
     - 14.739
     - 21.064
     - 1.599
   * - Idle, gates forced open
     - 13.249
     - 13.700
     - 0.403
     - 38.951
     - 66.303
     - 1.566
   * - Saving of the gates in idle
     - 10.212
     - 10.777
     - 0.038
     - 24.212
     - 45.239
     -

Run E's routed design, measured the same way at commit 63094e6, gave totals of 80.824, 21.069 and 66.312 mW, within 0.01 mW of run G's in every case.

In idle the regional gates save 45.2 mW, 68.2 % of the idle power with the gates open. Of this, 21.0 mW is in the standard cells, in the trees behind the gates and the clock pins of the 84.0 % of the core's flops that stand behind them (Clock trunk at release 1.0, section Insertion delay and skew). That is 76.9 % of the cells' idle power with the gates open. The remaining 24.2 mW is the clock-pin power of the macros on gated clocks, the stream buffers' read ports and the engine libraries, and it is an estimate (see Estimates). In the workload every regional gate is open all the time, so its clock network power equals that of the idle run with the gates forced open.

With the gates closed, 14.7 mW of the 21.1 mW is in the macros. Each stream buffer's write port is clocked by ``lnk_clk``, which no gate stops, and the macro library charges 1.68 mW of internal power for that clock in each of the eight buffers::

   Internal    Switching      Leakage        Total
 1.681250e-03 0.000000e+00 1.289000e-04 1.810150e-03 g_buffer\[0\].u_buffer.u_macro
 0.000000e+00 0.000000e+00 1.289000e-04 1.289000e-04 g_engine\[0\].u_engine.u_library
 3.065461e-07 0.000000e+00 3.582490e-10 3.069044e-07 u_fetch_gate.u_icg

The cells' 6.3 mW of idle power with the gates closed is the ungated branch and its registers, the ``lnk_clk`` and ``ring_clk`` trees, the trunk up to the gates and 0.31 mW of leakage. A closed ICG takes 0.31 uW, its clock pin only.

How the activity is made
------------------------

Every case takes its activity from a simulation of the hand-off netlist, with the ASAP7 models that ``scripts/cell_models.py`` builds and the behavioural macro models in ``models/``, so the gated clock nets carry the toggles they had in the simulation. The benches dump the nets of the netlist's top level over a window of 1000 core cycles. ``report_activity_annotation`` then finds 469,128 pins annotated from the dump and 913 unannotated, the same in each case:

.. list-table:: Pins without annotation
   :header-rows: 1

   * - Pins
     - Where
   * - 690
     - output ``Y`` of the clock tree's dummy load inverters (``clkload*``), which is connected to nothing
   * - 223
     - input and output buffers on the bits of the port buses, such as ``hold27241/A`` on ``meas_valid[11]``

The ports themselves are annotated, and OpenSTA propagates their activity to these buffers.

Workload
   The testbench runs ``+test=workload`` at RTL in Verilator and passes (364 pulses, ``engine_busy_pct`` 100). Its port values are recorded and replayed onto the netlist in Icarus by ``tests/cases/workload_replay_bench.sv``, which compares every output change with the RTL run from 100 ns after the resets: 5279 comparisons, no difference. The window is cycles 14,448 to 15,447, inside the bench's occupancy window (cycles 14,424 to 16,824), with both engines busy. The replay has to run the bench's configuration first, so it simulates 15,447 cycles.

Idle
   ``tests/cases/idle_power_bench.sv`` releases the resets and configures the block over the ring: two library words, two slots, the lead, the drive map and one frequency in each bank, every qubit disabled and ``CONTROL.run`` set, after which ``STATUS`` reads 1 (pipeline empty, engines idle). The library and frame writes open the engine and bank gates for a few cycles, so every region has been clocked before the window, which runs from cycle 3000 to 3999. The bench counts the rising edges at the output of each ICG in the window and fails unless all seven counts are 0. For the open case it forces the ``ENA`` pin of each ICG to 1 after the configuration and requires 1000 edges from each. Each ``ENA`` net has one driver and no other load, so the force changes nothing else.

Every qubit is disabled because a bank gate stays open while any qubit of its bank is enabled (Specification, section Clock gating), since the bank's phase accumulator advances every cycle for an enabled qubit. The closed-gate figure therefore applies to a block whose qubits are all disabled.

In both benches every flop starts at 0, as in the two-state RTL run. The script adds an ``initial`` value to the kit's sequential primitives. Without it the fetch gate's enable goes unknown in Icarus after reset and holds the gate open. The unknown comes from bit 0 of ten of the fetch read pointers, which are reset, but whose netlist logic takes the flop's own output on both branches of the reset, so a four-state simulation cannot resolve it (Idle and standby power on release 1.0, ``runs/idle_power_baseline.rst``, section Four-state unknown).

Running it
----------

You run the measurement from the repository root:

.. code-block:: sh

   scripts/idle_power --work <run folder>

By default it reads the hand-off netlist, SPEF and functional SDC from ``build/handoff`` and the database from the flow's ``6_final.odb``. It compares the slow and fast SPEF first. ASAP7 has one extraction corner in this flow, and run G's two files differ only in their date line, so the slow one is used for TT. The libraries are the TT entry of ``flow/scripts/read_corner.tcl``. The run prints each step and ends with one line per case::

   idle_power: the regional gates save 45.239 mW in idle, 68.2 % of the idle power with the gates open
   idle_power: done in 392 s
   idle_power: workload: 80.817 mW (clock 13.249, registers 14.781, combinational 13.829, macros 38.958, leakage 1.599); testbench +test=workload, replayed on the netlist
   idle_power: idle_closed: 21.064 mW (clock 3.037, registers 2.923, combinational 0.365, macros 14.739, leakage 1.599); idle, regional gates closed
   idle_power: idle_open: 66.303 mW (clock 13.249, registers 13.700, combinational 0.403, macros 38.951, leakage 1.566); idle, regional gates forced open

It exits non-zero when an input or tool is missing, a build or simulation fails, a bench reports a failure, the replay differs from the RTL run, the window leaves the bench's occupancy window, a report row is missing or the cases annotate different pin counts. With a SPEF that does not exist it stops at once::

   $ scripts/idle_power --spef build/handoff/pulse_sequencer_typical.spef
   idle_power: FAIL: SPEF build/handoff/pulse_sequencer_typical.spef does not exist

The run takes 7 to 14 minutes with two processes at a time: 392 s on run G beside the sign-off run, and 658 s and 802 s in two runs on run E's inputs with the same figures. The replay (264 s on run G, 464 and 571 s on run E) is the longest step. The OpenROAD session, which starts once the idle cases are simulated, took 220 s on run G, most of it reading the database and the SPEF.

The netlist is simulated in Icarus rather than Verilator. With the kit's models Verilator took 5 minutes to convert the netlist into 166 MB of C++, 348 MB with tracing, and a trial build with two jobs had compiled 78 of its 287 files after 12 minutes. The testbench's own model needs Verilator, so its run is recorded at RTL and replayed.

Estimates
---------

- The macros have a typical view only (``fakeregfile_128x64`` and ``fakeram7_256x32``), so every macro figure is an estimate. Their library charges 1.345 pJ on each edge of a clock pin, whether or not the port is enabled. In the workload the macros take 38.96 mW, while the Specification (section Power grid) allows 1.2 mW for each stream buffer and 0.8 mW for each library, 11.2 mW in all.
- The TT libraries are characterized at 25 C and 0.7 V. No library describes the cells at 4 K, so the figures rank the parts of the idle power and give the gates' saving at TT, not the power at 4 K.
- The simulations have no delays, so glitches are not counted, and the workload's combinational power is low by their share.

Not checked
-----------

- Only the TT corner was reported, and only one window per case.
- Idle with qubits enabled, which keeps their banks clocked, and idle with instructions waiting in the buffers were not measured.
- The idle bench's configuration is shorter than the testbench's (no full library, 2 of 16 slots). The figures of the window do not depend on the stored values, except through leakage states.
- The replay drives the recorded ports and checks the outputs, but it does not run the testbench's own model checks on the netlist.
