Core clock trunk
================

pulse_sequencer runs its core at 900 MHz (``core_clk``, 1111 ps). Seven regional clock gates divide the core into the fetch region, four frame banks and two engines; the rest of the core runs ungated. This page describes the trunk that carries ``core_clk`` from its port to the gates and on to each region, and tells you how to build it, check it and read its report.

Structure
---------

Root and gate cluster
   ``core_clk`` enters at the middle of the west edge. ``clock_trunk.tcl`` places the root buffer ``clock_trunk_root`` (BUFx24, SLVT) beside the port and stacks the seven ICGx2 gates in one column beside it, each with its enable register and the inverter between them. The ungated branch starts at ``clock_trunk_ungated``, a BUFx24 in the same column that stands in for a gate's delay.

Branches
   Each gate drives a chain of BUFx12f repeaters (SLVT) laid along an L from the cluster to the middle of its region's loads. The first repeater stands at the gate, because an ICGx2 cannot drive a branch, and the others are at most 100 um apart. The branch nets carry the non-default rule ``clock_trunk``: double spacing on M4 to M7. Double width was dropped after detailed routing left Rect Only markers on the wide trunk wires of M4 and M5 (``runs/first_route.rst``). The global router chooses their layers, and in the run ``global route`` it kept them on M4 and M5: the flow does not yet hold them to M6 and M7.

Local trees
   ``clock_tree_synthesis -clk_nets`` builds a tree of BUFx12f (SLVT) below each branch, with clock wires estimated on M5, on the seven gated nets, the ungated net ``clock_trunk_ungated_local``, ``lnk_clk`` and ``ring_clk``. Without that list the tree builder would buffer the trunk again, and a net behind a gate gets a tree only when it is listed.

Macro clock pins
   The clock pins of the stream buffers (``rclk`` on the fetch region, ``wclk`` on ``lnk_clk``) and of the engine libraries (``clk``) are taken off before the tree is built and put back on a leaf buffer of their register tree near each pin. The tree builder would otherwise give them a macro tree of their own, clocked well before the registers beside them. A leaf takes one macro pin: a pin goes to the nearest leaf that has none yet, unless that leaf is more than ``CTS_MACRO_PIN_DISTANCE`` (20 um) farther away than the nearest leaf. In run D two ``wclk`` pins shared one ``lnk_clk`` leaf with 19 registers, and its pins saw 62.3 ps of clock slew at TT, over sign-off's 60 ps.

Far sinks
   The tree builder can put a register on a leaf buffer far from it. In run C two leaves of the ungated branch spread over 135 and 151 um, and their farthest clock pins saw 96 ps of slew at TT, over sign-off's 60 ps. ``post_cts.tcl`` moves each register clock pin that lies more than ``CTS_SINK_DISTANCE`` (40 um, Manhattan) from its leaf buffer to the nearest leaf buffer of the same tree, when that one is at most half as far. Macro clock pins stay where the step above put them. In run D this moved 4 pins. An earlier version split such leaves and gave the far half a buffer of its own; a lone far sink then hung at the end of a long parent wire, 18 ps later than any other sink at global routing, so the split was dropped.

Names
   Trunk buffers are named ``clock_trunk_REGION_N`` and the nets they drive ``clock_trunk_net_REGION_N``, because a Verilog netlist cannot hold a net and an instance of one name.

Balancing
   ``post_cts.tcl`` measures the middle of each region's clock arrivals at the slow corner and puts BUFx4f delay buffers (SLVT) at the end of the early branches, one a round, until each middle is within 12 ps of the latest region's. Only then is the SDC read again and timing repaired.

Running it
----------

You build the trunk with the ``cts`` stage, after ``make place``:

.. code-block:: sh

   make cts NUM_CORES=8

The stage runs ORFS's ``do-cts`` with ``PRE_CTS_TCL`` set to ``flow/scripts/clock_trunk.tcl`` and ``POST_CTS_TCL`` set to ``flow/scripts/post_cts.tcl``, copies the result to ``build/pulse_sequencer/cts.odb`` and runs the trunk report once for each corner, into ``trunk_slow.txt`` and ``trunk_fast.txt``. The stage fails when the report misses a target. You can run the report on any database with a tree:

.. code-block:: sh

   TRUNK_ODB=build/pulse_sequencer/cts.odb TRUNK_CORNER=slow openroad -exit -no_init scripts/trunk_report.tcl

Set ``TRUNK_PARASITICS=global_routing`` to time a globally routed database from its routes, or give ``TRUNK_SPEF`` to time a routed one from its extraction; the default is the placement estimate. The report reads one corner a session and exits non-zero when a target is missed, when the corner is not ``slow`` or ``fast``, or when any core register hangs straight on a gate or the port, that is, when no tree is built.

The settings are in ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
     - Use
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - repair waits for the SDC to be read against the tree
   * - ``CTS_SDC_FILE``
     - ``flow/constraints/flow.sdc``
     - the SDC that ``post_cts.tcl`` reads, since ``SDC_FILE`` is unset by then
   * - ``CTS_DELAY_BUFFER``
     - BUFx4f_ASAP7_75t_SL
     - balancing buffer
   * - ``CTS_BALANCE_STEP``
     - 12 ps
     - gap to the latest region's middle that balancing leaves
   * - ``CTS_BALANCE_ROUNDS``
     - 8
     - most delay buffers on one branch
   * - ``CTS_TNS_END_PERCENT``
     - 10
     - share of failing endpoints that setup repair works on
   * - ``CTS_REPAIR_PASSES``
     - 20
     - setup repair passes
   * - ``HOLD_SLACK_MARGIN``
     - 15 ps
     - hold margin of repair

Budget
------

The trunk has to deliver the clock to every core flop and macro clock pin within 350 ps of the port, with at most 80 ps between the earliest and the latest, at both corners. The table splits each region's latest arrival at the slow corner (SS) into its parts, as measured by the trunk report on ``cts.odb`` of the run ``final`` in ``runs/clock_trunk.rst``. The branch includes the balancing buffers.

.. list-table:: Insertion at SS, in ps (run ``final``)
   :header-rows: 1

   * - Region
     - Port to gate output
     - Branch
     - Local tree
     - Latest arrival
     - Margin to 350
   * - fetch
     - 67.5
     - 72.0
     - 175.7
     - 315.2
     - 34.8
   * - bank 0
     - 67.3
     - 146.0
     - 82.3
     - 295.6
     - 54.4
   * - bank 1
     - 67.3
     - 150.2
     - 80.0
     - 297.5
     - 52.5
   * - bank 2
     - 67.8
     - 145.8
     - 87.4
     - 301.0
     - 49.0
   * - bank 3
     - 67.9
     - 144.5
     - 79.7
     - 292.1
     - 57.9
   * - engine 0
     - 67.8
     - 122.7
     - 124.1
     - 314.6
     - 35.4
   * - engine 1
     - 67.3
     - 122.1
     - 112.4
     - 301.8
     - 48.2
   * - ungated
     - 59.7
     - 77.9
     - 183.6
     - 321.2
     - 28.8

The fetch region and the ungated registers spread over much of the core and need deep local trees, while the banks and engines sit far east with short trees; balancing adds one to three BUFx4f to the banks and one to fetch.

Targets and measured figures
----------------------------

.. list-table:: Targets (run ``final``, ``cts.odb`` after repair)
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - Latest insertion
     - 350 ps
     - 321.2 ps
     - 226.9 ps
   * - Earliest insertion
     -
     - 273.6 ps
     - 178.4 ps
   * - Skew over 11,609 flops and macro clock pins
     - 80 ps
     - 47.7 ps
     - 48.4 ps
   * - Worst gate enable slack
     - 0 ps
     - 470.4 ps
     - 757.2 ps
   * - Flops behind a regional gate
     - 70 %
     - 84.0 % (9,738 of 11,599)
     - 84.0 %

After global routing the latest insertion was 325.2 ps at SS and 229.3 ps at FF, with 58.4 and 58.1 ps of skew (run ``global route``).

The gates are clocked at 36 ps (SS) from the port and their enable registers beside them on the ungated tree, so an enable has the cycle less the ungated tree's latency.

Known limits
------------

- The enable registers stand in the cluster, as far from the logic that feeds them as their region is from the cluster, up to 236 um for an engine. Before repair their inputs were the worst setup paths at SS (-339 ps at bank 0's ``enable_q``); after repair bank 0's is still 17 ps short.
- The other setup misses left at SS are ``scan_en`` into the gates' ``SE`` pins (-43.9 ps at bank 1) and into the ring node's flops (-13.1 ps). ``flow.sdc`` leaves ``scan_en`` free and gives it 40 % of the core period from the mean clock arrival, while the gates are clocked 255 ps before that mean. In the functional mode ``scan_en`` is held at 0, and in the shift mode the period is 10 ns, so only the flow's own constraints see these paths.
- The non-default rule does not keep the branches on M6 and M7. Global routing put them on M4 and M5, since ``MIN_CLK_ROUTING_LAYER`` applies to every clock net alike.
- The report covers ``core_clk`` only. ``lnk_clk`` and ``ring_clk`` get ordinary trees from the same ``clock_tree_synthesis`` call, and the stream buffers' ``wclk`` pins hang on the ``lnk_clk`` register tree.
- The figures come from placement and global-route parasitics. Give the report ``TRUNK_SPEF`` once the block is routed and extracted.
