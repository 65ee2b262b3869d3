Routed design with its ECO (run E)
==================================

Run E takes run D's placement (floorplan and placement at 2cb74df) and builds the tree, routing, ECO and GDS again at c3ffd66, on 11 threads, with ``make final`` and nothing else large on the machine. Two changes came from run D's sign-off run (``route_closure``):

Port buffers keep the port's net
   ``port_buffers.tcl`` (0d12fea) leaves each scan port on its own net and moves the cells behind it to a new inner net. Run D's version moved the output ports, so the written netlist named the old net after the port and joined ``scan_out[1]``, ``[2]`` and ``[4]`` to their chains' last flops.

One macro clock pin a leaf
   In run D two stream-buffer write clocks hung on one ``lnk_clk`` leaf with 19 registers, and its pins read 62.3 ps of clock slew at TT (limit 60). ``post_cts.tcl`` now puts a macro clock pin on the nearest leaf that has none yet, unless that leaf is more than 20 um farther than the nearest (``CTS_MACRO_PIN_DISTANCE``). In run E ``g_buffer[7]``'s ``wclk`` went to a leaf 21.4 um away instead of 14.1 um, and two read clocks (``g_buffer[1]`` and ``[5]``) moved to leaves of their own.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Notes
   * - tree, after repair
     - +4.3
     - +14.8
     - 15 port buffers; 4 far sinks moved
   * - global route, after repair
     - +20.3
     - +15.0
     - no overflow, 901,590 um; 59 slew buffers, 396 hold buffers
   * - detailed route, flow extraction (ECO stage, before)
     - +4.1
     - -0.5 (one endpoint)
     - 7 iterations, 0 markers; 12 slew misses, 0 bare ports; SS hold +10.9 ps

The trunk report, from the flow's stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
   * - insertion SS / FF (ps)
     - 312.8 / 221.8
     - 326.0 / 231.6
   * - skew SS / FF (ps)
     - 35.7 / 42.6
     - 40.4 / 45.3
   * - gate enable slack SS / FF (ps)
     - 468.8 / 756.3
     - 564.0 / 777.7
   * - gated share
     - 84.0 %
     - 84.0 %

ECO stage
---------

On the flow's extraction of the routed design the ECO stage found 12 slew misses and one hold miss at FF. It inserted 20 buffers on 13 nets for slew, resized 2 cells for setup and inserted 34 hold buffers (margins 10 ps), legalized only those cells, removed every signal wire and routed the whole design again.

After the new route the ECO stage read, on its own extraction, setup +7.8 ps at SS, hold +18.3 ps at SS and +9.2 ps at FF, and no slew, capacitance or bare-port miss. Its detailed route ended with no marker (7 iterations).

Sign-off with the ECO
---------------------

A whole ``signoff run --record`` on that GDS and database (``build/signoff/full``, the flow at c3ffd66, the configuration and pending list at 777ef85) ended in SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, placement, design, grid, bench, coverage, mutants, crossings, power (45.03 mW at TT), macros, parasitics, slack (42 of 42 items; setup +7.8 ps at SS, hold +9.2 ps at FF), corners, IR drop (1.62 %, 11.35 mV), constrained, exceptions, sdc, goals
   * - pass, but listed as pending
     - structure, equiv, rtl, gatesim (the scan-out fix), clocks (clock slew 54.2 ps at TT, limit 60), electrical (worst slew 291.4 ps at SS, limit 320), record; each failed only on its stale row, and the rows are removed
   * - fail
     - drc: 28,014 V1.M2.EN.2 (enclosure of V1 by M2), 2,084 M3.S.6 and 305 M2.S.6 (corner spacing), 14 V1.S.3, 2 M4.S.2, 1 M2.S.2; gds/wires: 12 wire ends of the database missing from the GDS
   * - fail
     - routing: 42,572 markers: minimum area 28,503 on M2, 1,553 on M3, 883 on M4, 357 on M5 and 13 on M6; corner spacing 1,209 on M2, 8,769 on M3, 1,193 on M4 and 55 on M5; 37 end-of-line and spacing markers on M3 and M4
   * - fail (as lvs)
     - lvs: the same 12 wire ends; shorts, opens, ports and wells pass

The routing check's note named the cause: "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it". ``eco.tcl`` extracted the new wires to report the result and only then wrote ``5_route.odb``, so every patch that the router had added for minimum area and via enclosure was lost; the router itself had finished with no marker. A count of the wires agrees: the ECO's database holds 120,747 places where a V1 via sits directly under a V2 via with no M2 shape between, against none in the route stage's database (a count of consecutive via shapes in each wire, not a layout comparison).

The same error was in the pass-through branch, which also wrote the database after extracting. ``eco.tcl`` now copies the routed database when it passes it through, and writes the database before extracting after its own route (96b9af0). Repair is switched off (``flow/eco.mk``) until its route has been judged again.

The project's own checks on the database with the ECO: trunk report on the hand-off SPEF, SS insertion 300.6 ps, skew 41.9 ps, enables +598.7 ps; FF 208.8 ps, 38.8 ps, +801.6 ps; 84.0 % gated (9,738 of 11,599): PASS. Scan flush: all ten chains, 12,651 flops: PASS. Four-state reset on the hand-off netlist: PASS. SLVT share 18.13 % of 133,166 cells: PASS. Floorplan check: PASS.

Sign-off without repair
-----------------------

With the ECO stage's fix and repair off (96b9af0), ``make final`` passed run E's routed database through unchanged; its ECO report read setup +4.1 ps at SS, hold -0.5 ps at FF on one endpoint, 12 slew misses and no bare port. A count of the wires found no V1 via directly under a V2 via. A whole ``signoff run --record`` on that GDS and database (``build/signoff/full``, pending list of fe5fbb6) ended in SIGNOFF FAIL, with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, structure, placement, grid, bench, coverage, crossings, equiv, macros, lvs, parasitics, slack, corners, gatesim, power, mutants, drc, ir, constrained, exceptions, clocks, sdc, rtl, goals
   * - open (pending row)
     - electrical: 12 pins over the 320 ps slew limit at SS (worst 334.3 ps at ``_200334_/B``), 5 at TT and FF
   * - fail
     - routing: no marker (router violations 0, 693,236 um of wire, 1,333,359 vias); it failed only because the pending list still held run D's routing row, which is now removed

Figures: setup +4.1 ps (func, SS), +307.5 ps (TT), +395.9 ps (FF), +853.1 ps (shift, SS); hold +14.8 ps (SS), +9.8 ps (TT), +6.2 ps (FF); clock slew 54.1 ps at TT; static IR drop 1.62 % (11.4 mV, VSS) and 1.59 % (VDD) at 45.03 mW; DRC: no error in the judged rules on 79 of 392 windows, 31,194 markers in the 16 rules that stock blocks break too; 16,359 um2 of cells.

From the verdict line::

   SIGNOFF FAIL pulse_sequencer (not signed off): 26 passed; failed: routing; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same design (``make signoff``'s steps, run by hand beside the sign-off run): trunk report on the hand-off SPEF, SS insertion 301.1 ps, skew 42.5 ps, worst enable +598.2 ps; FF 208.5 ps, 38.4 ps, +800.3 ps; 84.0 % gated: PASS. Scan flush, all ten chains and 12,651 flops: PASS. Four-state reset on the hand-off netlist: PASS. SLVT share 18.14 % of 133,112 cells: PASS. Floorplan check: PASS.

The run was repeated at 4a76a1c with that row removed and gave the same figures::

   SIGNOFF OPEN pulse_sequencer (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
