Closing the routed design (run D)
=================================

Run D is the frozen RTL and outline again, with the fixes that the first sign-off run on run C called for (``signoff_run_c``). Floorplan and placement ran on 8 threads at commit 2cb74df and gave exactly the figures of run C on 14 threads, as did a first tree at 038d1b1. The tree was built again at 2882279, and it and global and detailed routing ran on 11 threads from that commit.

Changes
-------

Trunk net names
   Trunk nets take the prefix ``clock_trunk_net_``, so that the netlist holds no net and instance of one name.

Port buffers
   The ten scan ports, which stitching adds after ORFS's ``buffer_ports``, get a BUFx2 after the tree. On run D's tree ``post_cts.tcl`` added 15 (outputs whose last flop also feeds logic count as bare).

Far clock sinks
   Run C's clock slew miss came from two leaves of the ungated tree whose sinks spread over 135 and 151 um. A first fix split every leaf wider than 80 um at its median. At global routing it put one lone sink 364.2 ps from the port (limit 350), because its new buffer sat at the end of a long parent wire. The split was dropped before detailed routing. ``post_cts.tcl`` now moves every sink that lies more than 40 um from its leaf buffer to the nearest leaf of the same tree, when that one is at most half as far. Four sinks moved, from 43 to 129 um away to 4 to 17 um away. Those sinks had also been the latest and earliest of the core.

Repair margins at global routing
   Setup repair after global routing aims at 20 ps (``flow/grt.mk``), the gap that run C showed between the global-route estimate and extraction. A hold margin of 30 ps was tried first. 12,362 endpoints fell short, and after 25 minutes and 3,300 buffers the worst was at 17.5 ps, so that run was stopped and hold stays at 15 ps.

ECO stage
   ``flow/scripts/eco.tcl`` extracts the routed design, and passes it through unchanged when nothing misses. Otherwise it repairs slew, setup and hold on the extracted wires, buffers bare ports, legalizes only new and changed cells and routes again. Two trials on run C's routed database routed only the changed nets (138, then 276 nets), with the rest keeping their wires. In both, the router's first iteration reached 1.5 million markers at 30 % of the die, against 6,657 in a fresh route, and both trials were stopped. The stage therefore removes every signal wire and routes the whole design again from its guides.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Notes
   * - tree, after repair
     - +4.3
     - +14.8
     - 4,445 hold buffers
   * - global route, after repair
     - +20.3
     - +15.0
     - no overflow, 901,676 um; 405 hold buffers
   * - detailed route, flow extraction
     - +3.1
     - -0.4 (one endpoint)
     - 6 iterations, 0 markers, 693,166 um, 57 minutes on 11 threads; 12 pins over the slew limit; SS hold +11.1 ps

The trunk report met every target after the tree and after global routing, with much lower skew than run C:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C, global route
     - Run D, tree
     - Run D, global route
   * - insertion SS / FF (ps)
     - 346.4 / 247.6
     - 317.4 / 221.8
     - 328.6 / 231.6
   * - skew SS / FF (ps)
     - 57.8 / 61.3
     - 40.3 / 42.6
     - 42.9 / 45.3
   * - gate enable slack SS / FF (ps)
     - 516.0 / 748.7
     - 468.8 / 756.3
     - 564.0 / 777.7
   * - gated share
     - 84.0 %
     - 84.0 %
     - 84.0 %

From the report at global routing::

   region       sinks     gate   branch      min      max     mean     skew
   ungated       1861     61.5    144.9    289.0    364.2    309.9     75.2   (split leaves)
   trunk_report: PASS  insertion at slow: largest 328.6 ps, limit 350 ps  (far sinks moved)
   trunk_report: PASS  skew at slow: 42.9 ps over 11609 flops and macro clock pins, limit 80 ps

Sign-off on the routed design
-----------------------------

The ECO stage was killed by the kernel's out-of-memory handler 13 minutes into its detailed route (19.2 GB resident, exit 137), while this sign-off run, a probe run, the hand-off view sessions and two scan flush simulations shared the 48 GB machine. Run D's routed database (``5_3_fillcell.odb``) was finished without it by ORFS's ``do-finish do-gds`` in a side folder, and a whole ``signoff run`` was made on that GDS and database with the configuration of 0d12fea (``build/signoff/pre_eco``).

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, placement, grid, bench, coverage, mutants, macros, crossings, LVS, parasitics, slack (42 of 42 items: setup and hold in both modes at SS, TT and FF), corners, power, IR drop, DRC, exceptions, constrained, sdc, goals
   * - fail
     - structure, equiv, rtl, gatesim: ``port_buffers.tcl`` moved three scan-out ports (``scan_out[1]``, ``[2]``, ``[4]``) off nets that were named after them, so the written netlist joins each port's net with its chain's last flop through the port buffer
   * - fail
     - electrical: 12 pins over the 320 ps slew limit at SS, worst 338.9 ps at ``_200334_/B``
   * - fail
     - clocks: 62.3 ps of clock slew at TT against 60 ps on 2 of 12,662 pins, in the ``lnk_clk`` tree
   * - fail
     - routing: one Corner_Spacing marker on M2 (``_009411_`` and ``net26921`` at 60.003, 18.837 um), which the router's own count did not include
   * - fail
     - record: ``runs/signoff.csv`` has no row yet

Main figures of that run: worst setup +3.1 ps (func, SS; +852.8 ps in shift), worst hold +5.9 ps (FF) and +15.1 ps (SS), 45.9 mW at TT on the bench's workload, 1.62 % (11.35 mV) static IR drop, 693,167 um of signal wire, 16,361 um2 of cells.

The joined nets were confirmed as the only cause of the four netlist failures: on a copy of the database with the three pairs of nets renamed (``build/signoff/d_swapped``), structure, equiv, rtl, crossings, gatesim (22 of 22), power and IR drop passed. ``port_buffers.tcl`` now leaves a port on its net and moves the cells (0d12fea), which was checked on run C's tree and has not been through the flow.

The project's own checks on the same routed database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - trunk report, extracted SPEF, SS
     - PASS: insertion 313.1 ps, skew 55.1 ps over 11,609 flops and macro clock pins, 84.0 % gated (9,738 of 11,599), worst enable slack +599.7 ps
   * - trunk report, extracted SPEF, FF
     - PASS: insertion 208.5 ps, skew 38.8 ps, worst enable slack +801.1 ps
   * - scan flush
     - FAIL on chains 1, 2 and 4 (the joined nets); PASS on all ten chains, 12,651 flops, on the renamed copy
   * - four-state reset (final netlist, Icarus)
     - PASS
   * - SLVT share
     - PASS: 18.14 % of 133,140 cells
   * - floorplan check
     - PASS

The ECO stage on run D found, on the flow's extraction, setup +3.1 ps at SS, hold -0.4 ps at FF (one endpoint) and 12 slew misses. It inserted 21 buffers for slew, 2 for setup and 32 for hold, and began routing the whole design again, reaching 6,647 markers at half of the first iteration, as a fresh route does, before it was killed. Nothing of it is in these figures. It has to be run again with nothing else large on the machine.
