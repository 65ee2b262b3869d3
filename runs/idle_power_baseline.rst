Idle and standby power on release 1.0
=====================================

Release 1.0 (commit 0e893dd) is run G's routed design. This record repeats the three cases of Idle clock power (run G) on it and adds a fourth, standby, in which every qubit is enabled and ``CONTROL.run`` is set while no instruction waits in any buffer. The inputs are the hand-off netlist (sha256 77616eaea8d54743...), the database ``6_final.odb`` (080e3c937a441f00...) and the slow extraction (2ad7c59464f2496a...), the same files by checksum as in that record. ``scripts/idle_power`` and ``tests/cases/idle_power_bench.sv`` are the versions that add standby. Everything else came from 0e893dd, including the RTL and testbench of the workload's RTL run, the replay bench and the macro models, so later RTL changes do not enter the workload case. This is the baseline run.

Results
-------

.. list-table:: Power at TT in mW (release 1.0, run G's routed design, baseline run)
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
   * - Standby
     - 5.388
     - 5.612
     - 0.570
     - 14.739
     - 26.310
     - 1.591

The first three cases equal the figures of Idle clock power (run G) to the last digit, with the same 469,128 annotated and 913 unannotated pins in every case. Standby takes 5.246 mW more than idle with the gates closed: 2.351 mW in the clock network, which now drives the four bank trees, 2.689 mW in the registers, 2.646 mW of it internal power, and 0.205 mW in combinational logic. The macros take the same 14.739 mW as in idle, because the frame banks contain no macro and the stream buffers' write ports run on ``lnk_clk`` in both cases. An open bank ICG takes 2.3 uW against 0.31 uW for a closed one.

The run ends with one line per case, the new one being::

   idle_power: standby: 26.310 mW (clock 5.388, registers 5.612, combinational 0.570, macros 14.739, leakage 1.591); standby, every qubit enabled and run set, buffers empty

The replay again compared 5279 output changes with the RTL run and found no difference. The run took 385 s with two processes at a time.

Gate edges
----------

The window is 1000 core cycles from cycle 3000, with 1000 rising edges of ``core_clk`` and 694 of ``lnk_clk``. The idle bench counts the rising edges at the output of every ICG in the window, and every gate of a row gave the same count. The replay bench of the workload counts no gate edges.

.. list-table:: Rising edges at the gate outputs in the window (baseline run)
   :header-rows: 1

   * - Gates
     - Idle, closed
     - Idle, forced open
     - Standby
   * - ``u_fetch_gate``
     - 0
     - 1000
     - 0
   * - ``g_bank_gate[0]`` to ``[3]``
     - 0
     - 1000
     - 1000
   * - ``g_engine_gate[0]`` and ``[1]``
     - 0
     - 1000
     - 0

In standby a bank gate passes every edge, because its enable holds while any qubit of the bank is enabled (Specification, section Clock gating). The fetch gate stays closed, because every term of its enable needs an instruction, a flush or a reset. With the buffers empty there is no word waiting, no read in flight and no head, so no arbiter stage is busy and no pulse runs. The engine gates stay closed as well. Their enable starts from a stage-3 candidate, which needs a head, from a library access or from the core reset, and the window has no ring access. Enabling a qubit and setting ``run`` open neither gate.

``scripts/idle_power`` lists every ICG cell of the netlist, traces its clock pin back through the trunk buffers to ``core_clk`` or ``lnk_clk`` and writes the bench's gate table, counters and forces (``clock_gates.svh`` in the run folder). The bench requires 0 edges from every gate when closed, every edge of the gate's own clock when forced open, and in standby every core edge from the bank gates and 0 from the others. Release 1.1's ``u_config_gate`` on ``core_clk`` and eight ``g_buffer[b].u_write_gate`` on ``lnk_clk`` are found the same way. They were tried only on a copy of run G's netlist with these nine ICG cells added and their enables tied low. The script found 16 gates, 8 on ``lnk_clk``, and the three idle-bench cases passed, with 1000 and 694 edges at the new gates forced open and 0 otherwise.

Bad input
---------

To see the standby check fail, you can run a copy of the bench in which the qubits of bank 0 stay disabled. ``$WORK`` is the baseline run's folder, which holds the cell models and the gate table, and ``$NETLIST`` is run G's hand-off netlist::

   $ sed "s/32'hFFFF_FFFF/32'hFFFF_FF00/" tests/cases/idle_power_bench.sv > $WORK/bad/idle_power_bench.sv
   $ iverilog -g2012 -I$WORK -s idle_power_bench -o $WORK/bad/bench.vvp $WORK/bad/idle_power_bench.sv $NETLIST \
       $WORK/asap7_cells.v models/fakeregfile_128x64.v models/fakeram7_256x32.v
   $ vvp -n $WORK/bad/bench.vvp +standby
   idle_power_bench: cycle 4000: clock edges in the window: core_clk 1000, lnk_clk 694
   idle_power_bench: cycle 4000: gated edges at u_fetch_gate.u_icg: 0, expected 0
   idle_power_bench: cycle 4000: gated edges at g_bank_gate[0].u_bank_gate.u_icg: 0, expected 1000
   idle_power_bench: cycle 4000: gated edges at g_bank_gate[1].u_bank_gate.u_icg: 1000, expected 1000
   ...
   idle_power_bench: FAIL: 1 of 7 gates gave an unexpected edge count

``scripts/idle_power`` stops on a bench FAIL line. A copy with only qubit 0 disabled (``32'hFFFF_FFFE``) passes, as it should, since qubits 1 to 7 keep bank 0 open. The committed bench writes and reads back ``0xFFFFFFFF``.

Four-state unknown
------------------

Without initial flop values, the D input of the fetch gate's enable register goes unknown in Icarus at the edge where the core reset ends (44,740 ps), the register one cycle later, and the gate then stays open. The unknown comes from bit 0 of ``read_pointer[q]`` in ``rtl/fetch.sv`` for ten qubits, the flops ``u_fetch.read_pointer[q][0]$_SDFFCE_PN0P_`` (SDFHx1) with q = 0, 1, 2, 3, 5, 8, 13, 14, 25 and 26. These flops do have a reset. The RTL clears ``read_pointer`` on ``reset || buffer_reset``, and the fetch clock gave them 39 rising edges during the reset. Their D logic in the netlist takes the flop's own output twice, for example for qubit 0 ``D = AOI21(~QN, r | e, AOI21(n, e, ~QN))``, where ``r`` is the core reset qualifier, ``n`` its complement and ``e`` the step enable. During the reset ``r`` is 1 and ``n`` is 0, so D is 0 for either value of QN, but a four-state gate with an unknown on both branches gives an unknown.

When the reset qualifier falls, the unknown passes the XOR2 and XNOR2 cells of the compare with the Gray write pointer (``has_word[q]``) and the OR tree of ``fetch_gate_enable`` into net ``_024118_``, the D input of ``u_fetch.gate_open$_SDFF_PP1_``. That flop is ``gate_open`` of ``rtl/fetch.sv`` merged by synthesis with ``u_fetch_gate.enable_q``, and it drives the ICG's ``ENA`` through an inverter. The unknown gated clock then spreads the unknown, so that 120 of the 192 read pointer flops are unknown at 290 ns.

This is four-state pessimism, not a fault in silicon. The evidence comes from simulations of run G's netlist in the idle bench, with the cell models of ``scripts/cell_models.py``:

- With the models' ``initial`` values left out, the unknown was traced back from ``_024118_`` over a dump of the first 300 ns. Only these ten flops stand at the edge of its cone at 44,740 ps, and at 40,000 ps they are the only read pointer flops with an unknown D. Each D cone, evaluated with QN at 0 and at 1 and the other inputs at their simulated values, gave 0.
- Still without initial values, these ten D nets were forced to 0 until 42 ns, inside the reset, where the logic gives 0 anyway. Every other flop was left unknown. ``gate_open`` read 0 at 3 us, and the closed idle case passed with 0 edges at every gate.
- With every flop starting at 1 instead of 0, the closed idle case and standby both passed.

The initial value of 0 in ``scripts/idle_power`` therefore stands in for a reset that the netlist does perform. No RTL change follows from it. Idle clock power (run G) first said that the unknown comes from flops that no reset reaches. It now names these reset flops.

Estimates
---------

- Every macro figure is an estimate, because the macros have a typical-only view (``fakeregfile_128x64`` and ``fakeram7_256x32``).
- The TT libraries are characterized at 25 C and 0.7 V, so the figures rank the parts of the power at TT and do not give the power at 4 K.
- The simulations have no delays, so glitches are not counted.

Not measured
------------

- Only TT and one window per case were reported.
- Standby with instructions waiting in the buffers, and with only some qubits enabled, was not measured.
- Release 1.1's gates were tried here only on the trial netlist above. Its power is measured in its own record.
- The replay does not run the testbench's own model checks on the netlist.
