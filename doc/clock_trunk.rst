Core clock trunk
================

``core_clk`` runs the core at 900 MHz. Seven regional clock gates divide the core into the fetch region, four frame banks and two engines, and the rest of the core runs ungated (Specification, section Clock gating). The trunk carries ``core_clk`` from its port to the gates and from each gate to the middle of its region, where a local tree takes over. Its build steps and settings are in Flow, section Clock trunk.

Structure
---------

Port and root
   ``core_clk`` enters on M4 at the middle of the west edge. A BUFx24 root buffer (SLVT) stands next to the port and drives the gate cluster.

Gate cluster
   The seven ICGx2 gates stand in one column beside the root, and the ungated branch starts at a BUFx24 in the same column in place of a gate. Each enable register is placed beside its gate. It is clocked from the ungated tree, while the gate samples the enable shortly after the port edge, so an enable path has the cycle less the ungated tree's latency.

Branches
   Each gate drives a chain of BUFx12f repeaters (SLVT) laid along an L from the cluster to the middle of its region's loads, at most 100 um apart. Branches to regions that would be clocked early end in BUFx4f delay buffers. The branch nets carry a non-default rule with double spacing on M4 to M7.

Branch layers
   The branches were planned on M6 and M7, but they route on M4 and M5, with a little M6 and nothing on M7. The global router applies one clock layer range (M4 to M7) to every clock net that does not drive a register directly, the trunk and the upper tree levels alike. The flow has no range for the trunk alone, so the trunk cannot be lifted to M6 and M7 without lifting the trees with it. Leaf nets route on the signal layers.

Local trees
   A tree of BUFx12f buffers (SLVT) is built below each branch. ``lnk_clk`` and ``ring_clk`` get ordinary trees from the same tree builder.

Macro clock pins
   The stream buffers' read clocks (``rclk``) hang on the fetch tree, their write clocks (``wclk``) on the ``lnk_clk`` tree, and the envelope libraries' clocks (``clk``) on their engines' trees. Each pin hangs on a leaf buffer near it, so that a macro is clocked with the registers around it, and a leaf takes one macro pin wherever a free leaf is nearly as close.

The table gives the routed length of the clock nets by layer, in percent, as the clock report (``scripts/clock_report.tcl``) measures it along the wire centre lines of the ``6_final.odb`` of run G, the release run (built from a clean checkout at 76f0487). Trunk nets are driven by the ``core_clk`` port, a trunk buffer or a regional gate, up to the input of each local tree. Leaf nets reach a register or macro clock pin, and upper tree nets are the other clock nets of all three clocks.

.. list-table:: Clock wires by layer (run G, clock report)
   :header-rows: 1

   * - Nets
     - Count
     - Length (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Trunk (port net, root, gates, branches, delay buffers)
     - 49
     - 1,527.1
     - 0.8
     - 1.1
     - 82.6
     - 10.2
     - 5.4
     - 0
   * - Upper tree nets
     - 94
     - 6,663.3
     - 0.9
     - 2.0
     - 44.5
     - 50.3
     - 2.4
     - 0
   * - Leaf nets
     - 752
     - 17,111.4
     - 48.7
     - 48.4
     - 2.7
     - 0.1
     - 0.1
     - 0

Insertion delay and skew
------------------------

The figures below are from the trunk report (``scripts/trunk_report.tcl``) on run G's routed design, timed on the hand-off SPEF of each corner. Insertion delay is the late clock arrival at a flop or macro clock pin from the ``core_clk`` port, with the constraints of ``flow/constraints/flow.sdc``. Skew is the spread of the arrivals in a region. Enable slack is the setup slack at a gate's enable pin at the gate's own clock arrival.

.. list-table:: ``core_clk`` by region (run G, ps)
   :header-rows: 1

   * - Region
     - Sinks
     - Latest SS
     - Skew SS
     - Latest FF
     - Skew FF
     - Enable slack SS
     - Enable slack FF
   * - fetch
     - 6,658
     - 300.6
     - 30.0
     - 200.1
     - 25.4
     - 599.8
     - 802.7
   * - bank 0
     - 576
     - 286.4
     - 8.3
     - 190.1
     - 7.2
     - 644.6
     - 818.8
   * - bank 1
     - 576
     - 293.1
     - 8.9
     - 196.6
     - 8.3
     - 643.0
     - 817.5
   * - bank 2
     - 576
     - 292.6
     - 11.2
     - 196.0
     - 10.4
     - 657.9
     - 824.6
   * - bank 3
     - 576
     - 285.3
     - 6.6
     - 188.4
     - 5.9
     - 635.2
     - 814.8
   * - engine 0
     - 393
     - 297.6
     - 26.3
     - 202.2
     - 22.6
     - 629.6
     - 812.1
   * - engine 1
     - 393
     - 287.1
     - 27.5
     - 195.9
     - 25.0
     - 636.8
     - 815.0
   * - ungated
     - 1,861
     - 295.6
     - 29.3
     - 207.8
     - 29.5
     - no gate
     - no gate

.. list-table:: ``core_clk`` targets (run G)
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - Latest insertion over 11,609 flops and macro clock pins
     - 350 ps
     - 300.6 ps
     - 207.8 ps
   * - Skew over the same sinks
     - 80 ps
     - 41.1 ps
     - 36.8 ps
   * - Worst gate enable slack
     - 0 ps
     - 599.8 ps
     - 802.7 ps
   * - Core flops behind a regional gate, on the routed netlist
     - 70 %
     - 84.0 % (9,738 of 11,599)
     - 84.0 %

The trunk report gives the gated share for the whole core only, not by region.

The clock report (``scripts/clock_report.tcl``, Flow, section Clock report) times ``lnk_clk`` and ``ring_clk`` the same way. Its ``core_clk`` figures for run G equal the trunk report's. The skew of the port registers comes from the whole sign-off run of run G at 2edb39c.

.. list-table:: ``lnk_clk`` (run G)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Latest insertion over 992 flops and macro clock pins, 8 of them stream-buffer write clocks (clock report)
     - 134.1 ps
     - 89.6 ps
   * - Skew over the same sinks (clock report)
     - 30.8 ps
     - 27.2 ps
   * - Skew of the 73 port registers, limit 80 ps in the functional mode (sign-off run at 2edb39c)
     - 18.0 ps
     - 14.5 ps

.. list-table:: ``ring_clk`` (run G)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Latest insertion over 79 flops (clock report)
     - 74.2 ps
     - 50.0 ps
   * - Skew over the same flops (clock report)
     - 7.7 ps
     - 8.9 ps
   * - Skew of the 68 port registers, limit 500 ps (sign-off run at 2edb39c)
     - 4.0 ps
     - 5.2 ps

The insertion delays that the hand-off timing models carry for all three clocks are in Integration, section Clocks.
