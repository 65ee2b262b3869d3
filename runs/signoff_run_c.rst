First sign-off run on a routed design
=====================================

The whole ``signoff run`` was run on the GDS, final database and synthesized netlist of run C (``frozen_rtl_flow``, commit cfbe74e), at commit 2dfc8ae, into ``build/signoff/full_c``. It took 27 minutes. It failed, and each failure is listed below with its cause and the fix that followed.

What passed
-----------

Lock, design, bench (16 items), coverage, mutants, size (130,494 synthesized cells against at most 1.5 times the locked 100,000), placement, macros, grid, routing, corners, sdc, constrained, exceptions, DRC and LVS passed, and the three latency and throughput goals held. The DRC deck ran on 79 of the die's 392 windows. LVS traced the GDS's metal and vias to the cells' pins, because the kit has no LVS deck, and took both SRAMs as black boxes.

Port skew at the port registers was at most 14.8 ps at SS (limits 55.6 ps on ``core_clk`` and 80 ps on ``lnk_clk``).

What failed
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - netlist not read
     - ``clock_trunk.tcl`` gave each trunk repeater and its output net one name (``clock_trunk_bank0_1``), which a Verilog netlist cannot hold. Yosys stopped on the final netlist.
     - Trunk nets take the prefix ``clock_trunk_net_`` (2cb74df).
   * - parasitics
     - 37 of 133,228 nets
     - The same clash: the SPEF's pins of those nets named the instances.
     - as above
   * - crossings
     - 485 crossings unlisted
     - The configuration listed no crossing.
     - Six ``[[crossing]]`` entries (d027b73).
   * - slack
     - setup -11.1 ps at SS (26 endpoints, TNS -165.5 ps); hold -12.9 ps at FF (10 endpoints, in both modes)
     - Routed parasitics; the worst setup path ends at ``u_arbiter.drop_valid[6]``, the hold misses are scan-in pins of the arbiter.
     - Timing ECO stage on the routed database (``flow/scripts/eco.tcl``).
   * - electrical
     - 24 pins over the 320 ps slew limit at SS (worst 379 ps at the test enable of an engine gate); 4 scan ports without a buffer
     - Slew: nets that passed on the placement estimate. Ports: scan stitching adds the scan ports after ORFS's ``buffer_ports``.
     - The ECO repairs slew first; ``port_buffers.tcl`` buffers bare ports after the tree and after the ECO (f4df4ea).
   * - clocks
     - 95.7 ps clock slew at TT against 60 ps, 4 of 12,662 pins
     - Two leaf nets of the ungated branch spread their sinks over 135 and 151 um.
     - Leaf nets wider than 80 um are split after the tree (038d1b1).
   * - record
     - no row
     - ``runs/signoff.csv`` was not written yet.
     - Written with ``--record`` on the next whole run.

Figures of the probe run
------------------------

The checks that the name clash stopped were run again on a copy of the final database whose 37 trunk nets were renamed (``build/signoff/c_renamed``, ``--only power,ir,rtl,equiv,structure,crossings``), with the configuration of d027b73:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - 45.05 mW at TT on the bench's workload, of which 31.3 mW is the macros' stated power and 5.4 mW the clock
   * - ir
     - 1.62 % (11.3 mV) worst static drop, feeds at the 75 points per net of the specification's power grid section, limit 2.5 %
   * - rtl, equiv, structure
     - pass
   * - crossings
     - pass, once the Gray pointer entry named the buffer reset's stretch counter under ``gated_by``

The grid therefore stays as it is. The flow's own analysis with its default sources had read 7.6 % at SS (``frozen_rtl_flow``), which is not the sign-off figure.
