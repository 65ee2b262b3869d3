Clock trunk
===========

``core_clk`` runs the core at 900 MHz. Eight regional clock gates divide the core into the fetch region, four frame banks, two engines and the configuration registers, and the rest of the core runs ungated. ``lnk_clk`` runs the stream input at 625 MHz, and a write gate for each stream buffer clocks the buffer's write port and its pointer registers (Specification, section Clock gating). Each of the two clocks has a trunk that carries it from its port to the gates and from each gate to the middle of its loads, where a local tree takes over. Their build steps and settings are in Flow, section Clock trunk. The placements and figures below are those of run I, a clean build of bb5e55e.

core_clk
--------

Port and root
   ``core_clk`` enters on M4 at the middle of the west edge. A BUFx24 root buffer (SLVT, ``clock_trunk_root``) stands next to the port and drives the gate cluster.

Gate cluster
   The eight ICGx2 gates stand in one column beside the root, and the ungated branch starts at a BUFx24 in the same column in place of a gate. Each enable register is placed beside its gate. It is clocked from the ungated tree, while the gate samples the enable shortly after the port edge, so an enable path has the cycle less the ungated tree's latency. The configuration gate's enable register is followed by the OR with the synchronized core reset, which is placed beside it as well. The worst enable path of that gate comes through the reset term, from the ``scan_mode`` port to the OR, so it has less slack than the others (table below).

Branches
   Each gate drives a chain of BUFx12f repeaters (SLVT) laid along an L from the cluster to the middle of its region's loads, at most 100 um apart. The configuration registers were placed in the middle of the block, most of them 124 to 160 um from the west edge, so their branch runs 139 um to the middle of its loads at (142.4, 70.2) um with three repeaters. Branches to regions that would be clocked early end in BUFx4f delay buffers, three on the configuration and bank 2 branches and one on each other bank. The branch nets of both clocks carry a non-default rule with double spacing on M4 to M7.

lnk_clk
-------

Port and root
   ``lnk_clk`` enters on M6 at the middle of the west edge, just below ``core_clk``. Its root buffer, a BUFx12f (SLVT, ``clock_trunk_lnk_root``), stands at the west edge below the core root.

Write gates
   The eight ICGx2 write gates stand in one column beside the root, directly below the core gates, and ``clock_trunk_lnk_ungated`` stands below them. A write gate's enable has no register. It is formed in the stream input in the cycle before the edge.

Branches
   Each write gate drives two BUFx12f repeaters, one beside the gate and one at its buffer, 42 to 75 um away. The 48 pointer registers of each gate are placed beside the write pins of its buffer, so the branch ends in a small tree over 49 sinks (the 48 registers and ``wclk``). The branches to the four buffers nearest the west edge (0, 1, 4 and 5) end in one BUFx4f delay buffer each.

Ungated branch
   ``clock_trunk_lnk_ungated`` drives two repeaters over 23 um to the middle of the 608 ungated loads. These are the stream input's port registers and two-word queue, the read-pointer synchronizers and the reset synchronizers of ``lnk_clk``.

Common to both trunks
---------------------

Branch layers
   The branches were planned on M6 and M7, but they route on M4 and M5, with a little M6 and nothing on M7. The global router applies one clock layer range (M4 to M7) to every clock net that does not drive a register directly, the trunk and the upper tree levels alike. The flow has no range for the trunk alone, so the trunk cannot be lifted to M6 and M7 without lifting the trees with it. Leaf nets route on the signal layers.

Local trees
   A tree of BUFx12f buffers (SLVT) is built below each branch. ``ring_clk`` gets an ordinary tree from the same tree builder.

Macro clock pins
   The stream buffers' read clocks (``rclk``) hang on the fetch tree, their write clocks (``wclk``) on the tree of their write gate, and the envelope libraries' clocks (``clk``) on their engines' trees. Each pin hangs on a leaf buffer near it, so that a macro is clocked with the registers around it, and a leaf takes one macro pin wherever a free leaf is nearly as close.

The table gives the routed length of the clock nets by layer, in percent, as the clock report (``scripts/clock_report.tcl``) measures it along the wire centre lines of run I's ``6_final.odb``. Trunk nets are driven by the port of a clock with a trunk (``core_clk``, ``lnk_clk``), a trunk buffer or a gate on the trunk, up to the input of each local tree. Leaf nets reach a register or macro clock pin, and upper tree nets are the other clock nets of all three clocks.

.. list-table:: Clock wires by layer (run I, clock report)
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
   * - Trunk of both clocks (port nets, roots, gates, branches, delay buffers)
     - 84
     - 2,215.2
     - 0.9
     - 1.6
     - 76.6
     - 20.7
     - 0.2
     - 0
   * - Upper tree nets
     - 104
     - 6,813.2
     - 0.8
     - 1.9
     - 46.4
     - 49.2
     - 1.7
     - 0
   * - Leaf nets
     - 775
     - 17,081.3
     - 48.8
     - 48.0
     - 2.9
     - 0.1
     - 0.2
     - 0

Insertion delay and skew
------------------------

The figures below are from the trunk report (``scripts/trunk_report.tcl``) on run I's routed design, timed on the hand-off SPEF of each corner, with the trunk and clock reports as of f7449ab. Insertion delay is the late clock arrival at a flop or macro clock pin from the clock's port, with the constraints of ``flow/constraints/flow.sdc``. Skew is the spread of the arrivals in a region or branch. Enable slack is the setup slack at a gate's enable pin at the gate's own clock arrival.

.. list-table:: ``core_clk`` by region (run I, ps)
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
     - 288.1
     - 32.2
     - 195.0
     - 29.9
     - 635.9
     - 820.7
   * - bank 0
     - 576
     - 278.8
     - 9.8
     - 187.6
     - 9.5
     - 664.6
     - 830.8
   * - bank 1
     - 576
     - 273.8
     - 6.8
     - 182.7
     - 7.1
     - 642.7
     - 819.4
   * - bank 2
     - 576
     - 288.0
     - 8.7
     - 191.7
     - 8.2
     - 672.7
     - 834.5
   * - bank 3
     - 576
     - 278.6
     - 8.6
     - 185.6
     - 7.1
     - 657.2
     - 826.8
   * - engine 0
     - 393
     - 308.2
     - 48.3
     - 216.3
     - 42.9
     - 660.3
     - 828.4
   * - engine 1
     - 393
     - 293.0
     - 30.6
     - 205.5
     - 28.4
     - 630.4
     - 815.0
   * - configuration
     - 353
     - 290.4
     - 13.8
     - 190.7
     - 12.1
     - 232.6
     - 590.1
   * - ungated
     - 1,509
     - 301.5
     - 35.6
     - 217.7
     - 38.2
     - no gate
     - no gate

.. list-table:: ``core_clk`` targets (run I, with release 1.0 from run G)
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
     - Release 1.0 SS
     - Release 1.0 FF
   * - Latest insertion over every flop and macro clock pin (11,610 in run I, 11,609 in run G)
     - 350 ps
     - 308.2 ps
     - 217.7 ps
     - 300.6 ps
     - 207.8 ps
   * - Skew over the same sinks
     - 80 ps
     - 52.3 ps
     - 52.6 ps
     - 41.1 ps
     - 36.8 ps
   * - Worst gate enable slack
     - 0 ps
     - 232.6 ps
     - 590.1 ps
     - 599.8 ps
     - 802.7 ps
   * - Core flops behind a regional gate, on the routed netlist
     - 70 %
     - 87.0 % (10,091 of 11,600)
     - 87.0 %
     - 84.0 %
     - 84.0 %
   * - ``lnk_clk`` latest insertion (1,000 sinks in run I, 992 in run G)
     - none
     - 177.6 ps
     - 112.6 ps
     - 134.1 ps
     - 89.6 ps
   * - ``lnk_clk`` skew over the same sinks
     - none
     - 29.0 ps
     - 19.4 ps
     - 30.8 ps
     - 27.2 ps

The trunk report gives the gated share for the whole core only, not by region. In release 1.0 ``lnk_clk`` had no trunk, and its figures come from the clock report. In run I the ``lnk_clk`` trunk hands the clock to the local trees 84 to 122 ps after the port edge at SS, and 54 to 74 ps at FF.

.. list-table:: ``lnk_clk`` by branch (run I, ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Latest SS
     - Skew SS
     - Latest FF
     - Skew FF
     - Enable slack SS
     - Enable slack FF
   * - ungated
     - 608
     - 171.2
     - 7.0
     - 112.6
     - 7.6
     - no gate
     - no gate
   * - write 0
     - 49
     - 172.7
     - 16.1
     - 107.2
     - 11.8
     - 435.7
     - 724.1
   * - write 1
     - 49
     - 176.3
     - 14.3
     - 108.7
     - 9.1
     - 319.7
     - 665.9
   * - write 2
     - 49
     - 163.8
     - 14.3
     - 102.4
     - 9.2
     - 314.3
     - 655.8
   * - write 3
     - 49
     - 163.8
     - 12.6
     - 102.5
     - 7.5
     - 308.2
     - 656.1
   * - write 4
     - 49
     - 173.4
     - 14.7
     - 107.1
     - 9.7
     - 420.3
     - 711.8
   * - write 5
     - 49
     - 177.6
     - 16.3
     - 110.7
     - 11.3
     - 301.2
     - 646.0
   * - write 6
     - 49
     - 164.4
     - 15.8
     - 103.9
     - 10.6
     - 309.1
     - 654.4
   * - write 7
     - 49
     - 163.5
     - 12.8
     - 102.3
     - 7.5
     - 298.9
     - 649.5

Every write gate's enable slack is non-negative, which is the trunk report's only ``lnk_clk`` target.

The clock report (``scripts/clock_report.tcl``, Flow, section Clock report) times ``ring_clk`` the same way, and its ``core_clk`` and ``lnk_clk`` figures for run I equal the trunk report's. The skew of the port registers comes from the whole sign-off run of run I.

.. list-table:: Port registers and ``ring_clk`` (run I)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``lnk_clk``, skew of the 73 port registers, limit 80 ps in the functional mode (sign-off run)
     - 11.8 ps
     - 9.0 ps
   * - ``ring_clk``, latest insertion over 79 flops (clock report)
     - 71.9 ps
     - 47.9 ps
   * - ``ring_clk``, skew over the same flops (clock report)
     - 8.2 ps
     - 9.0 ps
   * - ``ring_clk``, skew of the 68 port registers, limit 500 ps (sign-off run)
     - 4.6 ps
     - 5.5 ps

The insertion delays that the hand-off timing models carry for all three clocks are in Integration, section Clocks.
