Idle power on release 1.1 (run I)
=================================

Release 1.0 left 21.06 mW in idle with every regional gate closed, and 14.74 mW of it was in the macros: the macro library charges internal power on every edge of a clock pin, and the write clocks of the eight stream buffers ran on ``lnk_clk`` without a gate (Idle and standby power on release 1.0, ``runs/idle_power_baseline.rst``). Release 1.1 puts a write-clock gate in front of each buffer's write port and its pointer registers, and a configuration gate in front of the registers that only a ring write changes (Specification, section Clock gating). This record measures the four cases on release 1.1 by the same script, benches and windows as the baseline.

The input is run I, a clean clone at bb5e55e built with ``make handoff`` on 11 threads: the hand-off netlist (sha256 8422729d878a879b...), the database ``6_final.odb`` (4ca2c4a411c8dea2...) and the slow extraction (5006317ab7690897...). ``scripts/idle_power`` ran at commit f7449ab with its limits on.

Results
-------

.. list-table:: Power at TT in mW, release 1.0 (run G, baseline run) against release 1.1 (run I)
   :header-rows: 1

   * - Case
     - Release
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Total
     - Leakage in the total
   * - Workload (``+test=workload``)
     - 1.0
     - 13.249
     - 14.781
     - 13.829
     - 38.958
     - 80.817
     - 1.599
   * -
     - 1.1
     - 12.875
     - 14.129
     - 13.393
     - 27.508
     - 67.905
     - 1.607
   * - Idle, gates closed
     - 1.0
     - 3.037
     - 2.923
     - 0.365
     - 14.739
     - 21.064
     - 1.599
   * -
     - 1.1
     - 2.400
     - 2.231
     - 0.381
     - 1.289
     - 6.301
     - 1.616
   * - Idle, gates forced open
     - 1.0
     - 13.249
     - 13.700
     - 0.403
     - 38.951
     - 66.303
     - 1.566
   * -
     - 1.1
     - 13.791
     - 13.710
     - 0.438
     - 38.954
     - 66.892
     - 1.578
   * - Standby, every qubit enabled
     - 1.0
     - 5.388
     - 5.612
     - 0.570
     - 14.739
     - 26.310
     - 1.591
   * -
     - 1.1
     - 4.732
     - 4.916
     - 0.579
     - 1.289
     - 11.515
     - 1.608

The run ends with these lines::

   idle_power: PASS  idle_closed: 6.301 mW, limit 8.00 mW
   idle_power: PASS  workload: 67.905 mW, limit 80.82 mW
   idle_power: PASS: idle and workload power within their limits

Idle with the gates closed fell from 21.06 to 6.30 mW, under the target of 8.0 mW. Of the 14.76 mW saved, 13.45 mW is in the macros, whose idle figure is now their leakage alone (1.289 mW, 0.129 mW for each of the ten). The clock network lost 0.64 mW and the registers 0.69 mW, the clock pins of the 384 pointer registers and the 353 configuration registers and the ungated ``lnk_clk`` tree that reached them. Standby fell by the same amount, from 26.31 to 11.52 mW. The workload fell from 80.82 to 67.91 mW, because a write gate passes an edge only while its buffer has a word at the head of the queue or has just been written, so the buffers' write clocks stopped for most of the workload too. With every gate forced open the block takes 0.59 mW more than release 1.0, mostly in the clock network, which now carries the ``lnk_clk`` trunk and the write-gate branches.

Every case annotated 465,574 pins from the dump and left 932 unannotated, the clock tree's dummy loads and port-bit buffers as in the baseline. The workload replay drove 56,851 input events and made 5,279 output checks against the RTL run with no mismatch.

Gate edges
----------

The bench counts the rising edges at every ICG output in the window of 1000 core cycles, which has 1000 ``core_clk`` and 694 ``lnk_clk`` edges.

.. list-table:: Rising edges at the gate outputs (run I)
   :header-rows: 1

   * - Gates
     - Idle, closed
     - Idle, forced open
     - Standby
   * - ``u_fetch_gate``, ``g_engine_gate[0]`` and ``[1]``, ``u_config_gate``
     - 0
     - 1000
     - 0
   * - ``g_bank_gate[0]`` to ``[3]``
     - 0
     - 1000
     - 1000
   * - ``g_buffer[0]`` to ``[7]`` ``.u_write_gate``
     - 0
     - 694
     - 0

Bad input
---------

The same script at the same commit, run on release 1.0's routed design (run G's hand-off netlist, database and extraction), repeats the baseline's four figures to the last digit and fails its bound::

   idle_power: FAIL  idle_closed: 21.064 mW, limit 8.00 mW
   idle_power: PASS  workload: 80.817 mW, limit 80.82 mW
   idle_power: FAIL: over the limit: idle_closed

That run replayed the workload recorded from release 1.1's RTL onto release 1.0's netlist with no mismatch in 5,279 checks, so the ports of the two releases behaved alike over the whole workload.

Estimates and what was not measured
-----------------------------------

- Every macro figure is an estimate, because the macros have a typical-only view. The workload's 27.5 mW of macro power is still more than the 11.2 mW that the specification allows for the power grid, because the library charges each clock edge whether or not a port is enabled.
- The TT libraries are characterized at 25 C and 0.7 V. No figure here is the power at 4 K.
- The simulations have no delays, so glitches are not counted.
- Only TT and one window per case were measured. Standby with words waiting in the buffers, and idle with some qubits enabled, were not measured.
