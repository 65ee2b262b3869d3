Integration
===========

pulse_sequencer is placed in the chip as a hard ASAP7 block of 271.08 x 135.54 um. Its signal pins lie on the west, east and south edges, on M4 to M7, and its supplies (VDD, VSS) are the M7 straps of its power grid. The block uses M1 to M7, so the chip routes over it on M8 and M9 and feeds its supplies from M8 straps that cross it from east to west. Ports and protocols are described in Interface, and the behaviour behind them in the Specification.

Source of the views
-------------------

Every view in ``views/`` and the figures of the Status section come from release 1.4's routed database, which run AO built from a clean clone of 10a3b72 with an empty ``build/`` on 11 threads (``runs/release_1_4.rst``). ``make signoff`` in that clone at a7e8ed3 rebuilt views equal to the committed ones. The pin, clock, supply and timing-model tables below were measured on release 1.2's database and say so in their titles; the scan table is release 1.4's. The pins, the die, the grid and the constraints did not change in releases 1.3 and 1.4, but the clock arrivals and the timing-model comparison were not measured again on either.

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - Synthesis to detailed routing, ECO stage (nothing to repair), GDS and hand-off views
     - run AO, ``make handoff`` in a clean clone of 10a3b72
   * - Views in ``views/``
     - copied from run AO's ``build/handoff`` (commit a7e8ed3), rebuilt equal by its ``make signoff``
   * - Whole sign-off run and own checks on that GDS and database
     - run AO's ``make record``, ``make signoff`` and ``make release``
   * - Clock, pin and supply tables, and the timing-model comparison below
     - release 1.2's LEF and timing models, run Z's sign-off run, run AB (``runs/release_1_2.rst``)
   * - Scan table
     - the scan flush of run AO's routed design

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``pulse_sequencer.gds``
     - layout
     - all
   * - ``pulse_sequencer.lef``
     - abstract with the signal pins, VDD and VSS as the M7 straps, and M1 to M7 blocked over the block
     - all
   * - ``pulse_sequencer.v``
     - gate-level netlist without fill, decap and tap cells, for simulation and STA
     - all
   * - ``pulse_sequencer_pg.v``
     - gate-level netlist with every cell and its supply connections, for LVS
     - all
   * - ``pulse_sequencer_slow.spef``, ``pulse_sequencer_fast.spef``
     - extracted parasitics
     - SS, FF
   * - ``pulse_sequencer_slow.lib``, ``pulse_sequencer_fast.lib``
     - timing model in the functional mode; clock-to-output tables at the latest arrival (slow) and at the earliest (fast)
     - SS, FF
   * - ``pulse_sequencer_func.sdc``
     - functional constraints
     - func
   * - ``pulse_sequencer_shift.sdc``
     - scan shift constraints
     - shift
   * - ``pulse_sequencer_spares.txt``
     - spare cells by island, with function, place and clock
     - all

The LEF, both timing models, both SDC files and the spare cell list are also kept in the repository under ``views/``, each with a header that names its generator. ``make views`` refreshes them from ``build/handoff``, and the sign-off run fails when the committed copies differ from the ones just built. The GDS, netlists and SPEF stay in ``build/handoff``.

The slow corner uses the platform's SS NLDM libraries and the fast corner its FF libraries, each for the LVT, RVT and SLVT cells, together with the NLDM views of the SRAM macros ``fakeregfile_128x64`` and ``fakeram7_256x32``. The macros have a single typical view, which is read at both corners. The Liberty and SDC files use the units of these libraries (ps, fF). The SDC files carry no ``set_units``, so you must read them after libraries in the same units.

The timing models describe the functional mode, with ``scan_en`` and ``scan_mode`` held at 0 and the clocks propagated through the block's trees. Their ports carry no driving cell, so your STA adds your own driver. Only the functional mode has a timing model. The shift mode is handed over as SDC only.

The SDC files time the block on its own netlist and SPEF. They hold the port budgets below with ``-reference_pin`` on every port delay, so they need neither the project nor the sign-off tool, and they keep the project's port driver (BUFx4_ASAP7_75t_R) and the 10 fF output load. How the views are built is described in Flow, section Hand-off views.

Pins
----

Each pin's layer runs across its edge. Pins on the west and east edges alternate between M4 and M6, and pins on the south edge between M5 and M7. The north edge has no pin. Every pin is 0.192 um deep. It is 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7, and neighbouring pins are 0.480 um apart. The tables give positions of pin centres in block coordinates, along the edge from its south end (west and east edges) or its west end (south edge). The pins are those of release 1.0.

.. list-table:: Pins by edge (release 1.2, LEF)
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - 75
     - M4 (38), M6 (37)
   * - east
     - 120
     - M4 (60), M6 (60)
   * - south
     - 42
     - M5 (21), M7 (21)
   * - north
     - 0
     -

.. list-table:: Pin positions (release 1.2, LEF)
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - From (um)
     - To (um)
   * - ``stream_tdata[31]`` down to ``[0]``, ``stream_tdest[4]`` down to ``[0]``, ``stream_tready``, ``stream_tvalid``, ``lnk_clk``, ``core_clk``, ``stream_tdata[32]`` up to ``[63]``, ``lnk_rst_n``, ``core_rst_n``
     - west
     - M4, M6
     - 48.588
     - 84.108
   * - ``meas_valid[0]``, ``meas_result[0]``, ``meas_valid[1]`` and so on up to ``meas_result[31]``
     - east
     - ``meas_valid`` on M4, ``meas_result`` on M6
     - 61.212
     - 91.472
   * - ``drive_1_q``, ``drive_1_i``, ``drive_0_q``, ``drive_0_i``, each from bit 0
     - east
     - M4, M6
     - 91.932
     - 118.352
   * - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[9]``, ``scan_out[0]`` to ``[9]``
     - south
     - M5, M7
     - 148.236
     - 158.352
   * - ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[0]`` to ``[7]``, ``ring_clk``, ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``
     - south
     - M5, M7
     - 158.796
     - 167.952

Routing over the block
----------------------

The block's LEF blocks every layer that the block uses and leaves the layers above free. The chip's M8 supply straps must cross the block at the feed rows given under Power.

.. list-table:: Layers over the block (release 1.2, LEF and run Z's sign-off run)
   :header-rows: 1

   * - Layers
     - Over the block
     - Source
   * - M1 to M7
     - blocked from the south edge up to 135.167 um, the top of the block's highest wire, against a die height of 135.54 um (135.095 um in release 1.1, 135.167 um in release 1.0)
     - LEF obstruction, which covers the shapes of the routed database
   * - M8, M9
     - free, no wire of the block
     - sign-off routing check (no net above M7, no wire on M8 or M9)

The narrow strip along the north edge above the obstruction holds no shape of the block, but keep it free as well.

Clocks
------

Each clock enters at its port and is buffered inside the block. ``core_clk`` and ``lnk_clk`` go straight to the root buffers of their trunks beside their ports (Clock trunk). The port budgets below count from the mean clock arrival at the block's registers, so you balance the chip's clock for the registers that talk to the block against that mean arrival. The models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, which your STA uses with the model.

Release 1.1 gates the write clock of each stream buffer. Inside the block, ``lnk_clk`` now runs through a root buffer and then through one of eight write-clock gates or into the ungated ``lnk_clk`` tree. The port registers of the stream port are on the ungated tree, as before, and you balance the chip's ``lnk_clk`` against the mean arrival as for the other clocks. Nothing changes at the pins. The ``lnk_clk`` port, its budgets and the stream protocol are those of release 1.0, and only the insertion delay and the pin capacitance of ``lnk_clk`` have moved.

.. list-table:: Clock ports (release 1.2, LEF and timing models)
   :header-rows: 1

   * - Clock
     - Edge and layer
     - Position (um)
     - Period, functional
     - Period, shift
     - Pin capacitance SS, FF (fF)
   * - ``core_clk``
     - west, M4
     - 67.788
     - 1111 ps
     - 10 ns
     - 2.63, 3.12
   * - ``lnk_clk``
     - west, M6
     - 67.280
     - 1600 ps
     - 10 ns
     - 2.89, 3.38
   * - ``ring_clk``
     - south, M5
     - 163.596
     - 10 ns
     - 10 ns
     - 6.82, 7.31

.. list-table:: Insertion delay of the rising edge, in ps (release 1.2: timing models and run Z's sign-off run)
   :header-rows: 1

   * - Clock
     - Model min SS
     - Model max SS
     - Model min FF
     - Model max FF
     - Mean register arrival SS
     - Mean register arrival FF
   * - ``core_clk``
     - 221.1
     - 273.4
     - 147.0
     - 195.1
     - 253.6
     - 170.2
   * - ``lnk_clk``
     - 121.5
     - 152.7
     - 79.3
     - 101.8
     - 149.6
     - 96.7
   * - ``ring_clk``
     - 46.9
     - 56.5
     - 33.6
     - 41.5
     - 70.4
     - 45.3

The model columns are from ``pulse_sequencer_slow.lib`` and ``pulse_sequencer_fast.lib``. The mean arrival is the one that run Z's sign-off run measured over each clock's registers, with the macros left out, in the functional mode. On release 1.1 (run I) the mean arrivals were 252.2, 150.6 and 63.2 ps at SS and 169.5, 97.2 and 41.6 ps at FF. The registers at the ports sit close to that mean:

.. list-table:: Skew of the port registers against the mean arrival (release 1.2, run Z's sign-off run)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - FF
     - Limit, functional
   * - ``core_clk``
     - 136
     - 18.3 ps
     - 22.6 ps
     - 55.55 ps
   * - ``lnk_clk``
     - 73
     - 12.0 ps
     - 9.3 ps
     - 80 ps
   * - ``ring_clk``
     - 68
     - 3.5 ps
     - 3.5 ps
     - 500 ps

Chain 8 is stitched by location, so the register behind ``scan_in[8]`` is a write pointer on a write gate's tree. It is the ``lnk_clk`` port register farthest from the mean.

The trunk report measures ``core_clk`` over every flop and macro clock pin with the project's constraints, and its latest arrivals are higher than the model's maximum (Clock trunk, section Insertion delay and skew).

Port budgets
------------

Every input is registered at the port and every output comes from a register (Interface, section Ports). Each budget is a port delay counted from the clock edge at a reference register inside the block, the register whose clock arrival is nearest the mean arrival of its clock. The SDC files name that register with ``-reference_pin``.

An input delay is the latest time after that edge at which the data may reach the port. If your launch register sees the edge at the block's mean arrival, your clock-to-output time and your wires to the port must fit in the input delay. An output delay is the time that your side needs after the port, with its setup time. The block keeps the rest of the period, less the setup uncertainty. Every minimum delay is 0, so hold is checked with the data changing at the edge.

.. list-table:: Port budgets (``pulse_sequencer_func.sdc`` and ``pulse_sequencer_shift.sdc``, in ps)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Direction
     - Functional max
     - Shift max
   * - ``meas_valid``, ``meas_result``
     - east
     - ``core_clk``
     - in
     - 555
     - 555
   * - ``drive_0_i``, ``drive_0_q``, ``drive_1_i``, ``drive_1_q``
     - east
     - ``core_clk``
     - out
     - 500
     - 500
   * - ``stream_tdata``, ``stream_tdest``, ``stream_tvalid``
     - west
     - ``lnk_clk``
     - in
     - 640
     - 640
   * - ``stream_tready``
     - west
     - ``lnk_clk``
     - out
     - 720
     - 720
   * - ``ring_in_data``, ``ring_in_frame``
     - south
     - ``ring_clk``
     - in
     - 4000
     - 4000
   * - ``ring_out_data``, ``ring_out_frame``
     - south
     - ``ring_clk``
     - out
     - 4000
     - 4000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``core_clk``
     - in, out
     - 444
     - 4000
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``lnk_clk``
     - in, out
     - 640
     - 4000
   * - ``scan_in[9]``, ``scan_out[9]``
     - south
     - ``ring_clk``
     - in, out
     - 4000
     - 4000
   * - ``scan_en``, ``scan_mode``
     - south
     - ``core_clk``
     - in
     - held at 0
     - 4000

The clock uncertainty for setup is 3 % of each functional period (33.4, 48 and 300 ps) and 300 ps in shift, and 8 ps for hold. The resets ``core_rst_n``, ``lnk_rst_n`` (west) and ``ring_rst_n`` (south) are asynchronous. Inside the block each is bounded to 1111 ps from its port, and its removal is not timed at the port. Every path between two clocks is bounded to 1111 ps as well, because each crossing ends in a synchronizer or in data that a synchronized handshake holds stable.

Resets
------

Each clock domain has one active-low reset. It is asserted asynchronously into a reset synchronizer and released after two edges of its own clock, so that clock must run for the release. Hold each reset low for at least one cycle of its own clock, and hold ``core_rst_n`` high for at least six ring_clk cycles between two resets. The specification sets no order between the three resets, and each may be asserted alone. The stream buffers are emptied when either ``core_rst_n`` or ``lnk_rst_n`` is low.

.. list-table:: A reset of one domain alone, as seen at the ports
   :header-rows: 1

   * - Reset
     - Stream port
     - Drive lines
     - Measurement inputs
     - Register ring
   * - ``core_rst_n``
     - ``stream_tready`` is low from the first ``lnk_clk`` cycle after assertion until the link side has left its buffer reset. Every buffered word is lost.
     - zero from the first core cycle after assertion until released events of the new session play
     - ignored while the core is in reset, and the result counts are cleared
     - every core access is answered with status 1 (core in reset) from the second ``ring_clk`` edge after assertion to the fourth after release, and a pending access ends with that status. An access handed to the core before the node saw the reset is not performed, and every access handed over after that window is performed. ``RING_ID`` and ``RING_STATUS`` answer as usual.
   * - ``lnk_rst_n``
     - ``stream_tready`` is low from the first ``lnk_clk`` cycle after assertion until the link side has left its buffer reset. Every buffered word is lost.
     - pulses already released play to their end, then nothing plays until new words arrive, because heads and the arbiter pipeline are cleared
     - counted as usual, and the result counts keep their values
     - unaffected, and the configuration keeps its values
   * - ``ring_rst_n``
     - unaffected
     - unaffected
     - unaffected
     - a pending access is abandoned and gets no response, the core finishes an access that it has started, and every core register keeps its value. A frame with ``ring_in_frame`` high in the last cycle of the reset is ignored, and nothing is taken or forwarded until ``ring_in_frame`` is low. With ``ring_in_frame`` low in that cycle, a frame that starts in the first cycle after the reset is taken or forwarded as usual.

After ``core_rst_n`` the core registers hold their reset values (Interface, section Core registers).

Scan
----

Ten scan chains are stitched by location. In shift mode you hold ``scan_en`` and ``scan_mode`` at 1 and run every clock at 10 ns. The regional clock gates and the write-clock gates then pass the clock, and ``scan_mode`` holds every synchronized reset released. In the functional mode both pins must be held at 0. The ASAP7 scan flops have only an inverted output, so a chain inverts at every stage. Flops with an asynchronous reset are not in any chain. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains (release 1.4, scan flush of run AO's routed design)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 2 and 5
     - ``core_clk``
     - 1250
   * - 1, 3, 4, 6 and 7
     - ``core_clk``
     - 1251
   * - 8
     - ``lnk_clk``
     - 989
   * - 9
     - ``ring_clk``
     - 79

A scan flush of all ten chains, 11,073 flops, passed on release 1.4's routed design (run AO), as one of 11,076 flops had on release 1.3's (run AI). The 136 spare flops are plain flops on no chain.

Spare cells and revision field
------------------------------

The block carries 68 spare-cell islands of 16 cells, 1,088 cells in all, for fixes made in metal alone (Specification, section Spare cells). Each island holds two plain flops, two each of INVx1, BUFx2, NAND2x1, NOR2x1 and AO21x1, one OA21x2, one XOR2x2 and a tie-high and tie-low cell. Every spare input is tied low and every output is open. The cells are fixed and named ``spare_NN_FUNCTION_K``. ``views/pulse_sequencer_spares.txt`` lists every cell with its function, place and clock, and every island with its box, and ``make handoff`` writes it again from the final database. After a metal-only ECO, the list marks each spare gate or flop whose output drives a load ``in use`` and names them in its last line; the release's list has no such mark. Of the 136 spare flops, 120 are on ``core_clk``, 14 on ``lnk_clk`` and 2 on ``ring_clk``, each on the clock branch of the region it stands in, so a fix can take a flop that the tree already balances. The spare flops are not on the scan chains.

The low byte of ``RING_ID`` is the revision field, 0x01 in release 1.2, so the register reads 0x50530001 as before (Interface, section Ring-node registers). Each bit comes from an abutting pair of tie cells in the ring node, ``u_ring_node.g_revision[i].u_revision_cell.u_high`` and ``u_low``, and the bit's net is joined to one of them. A metal-only fix raises the field by moving bit nets between the two cells of their pairs, with no new cell. In release 1.2's database each bit's net is routed to its driving cell only, so a flip there needs new wire on M1 to M3 (``runs/eco_trial.rst``). The flow after release 1.2 ends each bit's M2 wire over both cells and reaches one of them through one via of V1, so that a flip changes the V1 mask and no metal layer; the patch line ``flip u_ring_node.g_revision[i].u_revision_cell`` of the metal-only ECO stage (Flow, section Metal-only ECO) makes that change. No released database has that wiring yet. When you take a later revision, read ``RING_ID`` to tell which revision a part carries.

Hold margin kept for the chip
-----------------------------

The block keeps at least 6.0 ps of hold slack at FF in both modes on its own extracted design, on register and port paths alike, because flat chip timing usually reads hold inside a block a few picoseconds worse than the block alone. Inside the block the flow repairs hold with 10 ps more margin on every input port and at every macro data pin than on other paths (Specification, section Hold margin). The views and the SDC files keep the specification's port budgets, without that margin, so your STA sees the block's real hold slack at its ports. The timing models' checks carry none of the block's on-chip variation, so when you time the block by its models, allow the figures of Timing model against flat timing on each input's hold check, up to 19.4 ps at FF on ``meas_result``. The fast model's clock-to-output times are the block's earliest, so its outputs' hold is not read optimistically from it.

Power
-----

The supply pins are the M7 straps of the block's grid, 0.544 um wide and 10.8 um apart for each net, running from south to north across the core. The chip's grid feeds the block from M8 straps that cross it from east to west every 43.2 um, the first 23.22 um above the core's lower edge (Specification, section Power grid). Each M7 strap is fed where an M8 strap crosses it.

.. list-table:: Supply straps and feed points (release 1.2, LEF and ``signoff/pulse_sequencer.toml``)
   :header-rows: 1

   * - Net
     - M7 straps
     - Strap centres, x (um)
     - Feed rows, y (um)
     - Feed points
   * - VDD
     - 25
     - 5.660 to 264.860
     - 24.300, 67.500, 110.700
     - 75
   * - VSS
     - 25
     - 4.860 to 264.060
     - 24.300, 67.500, 110.700
     - 75

The specification gives the whole static IR drop limit of 2.5 % of the supply on each rail to this level. Sign-off measures the drop from the feed points, with ideal supplies there, at the power of the bench's workload at the typical corner with the specification's power added for each macro.

.. list-table:: Static IR drop (release 1.2, run Z's sign-off run)
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Worst place
   * - VDD
     - 0.88 % (6.13 mV)
     - 2.5 %
     - stream buffer ``g_buffer[1]``, at (24.7, 18.05) um
   * - VSS
     - 0.89 % (6.25 mV)
     - 2.5 %
     - stream buffer ``g_buffer[1]``, at (24.7, 17.66) um
   * - Power at TT
     - 30.61 mW
     -
     -

The macros' share of the power is only what the specification states for them, so power and IR drop are estimates.

Timing model against flat timing
--------------------------------

The timing models ``views/pulse_sequencer_slow.lib`` and ``views/pulse_sequencer_fast.lib`` describe the block's boundary in the functional mode. ``write_timing_model`` characterises them without on-chip variation derates, port drivers or port loads, so every clock and data port sees an ideal (0 ps) transition. The setup and hold checks are scalar, each the largest margin over the block's paths from that input. Each clock-to-output arc is a table over the output load from 1.44 to 92.16 fF, or from 11.52 to 737.28 fF on the six scan outputs that a BUFx16f drives over 94 to 198 um of wire (``scan_out[1]``, ``[3]`` and ``[5]`` to ``[8]``). A Liberty model has one such table for the latest and the earliest analysis alike: the slow model's tables are the latest arrivals at the outputs, for setup, and the fast model's the earliest, for hold (Flow, section Hand-off views). Your own STA adds your drivers, loads and derates to the model's arcs.

``scripts/compare_views.tcl`` times the model's arcs and the flat design, one corner a session. The model figure is a check's constraint, or a clock-to-output table interpolated linearly at 10 fF, which is the output load in ``pulse_sequencer_func.sdc`` (extrapolated from the first segment below 11.52 fF). The flat figure comes from OpenSTA on the routed database with that corner's extracted SPEF and ``pulse_sequencer_func.sdc``. Both are taken at the block's pins, without the clock uncertainty:

- setup: the latest data delay from the input pin to the register, plus the register's setup time, minus the capture clock latency from the clock pin
- hold: the capture clock latency from the clock pin, plus the register's hold time, minus the earliest data delay from the input pin
- clock-to-output, latest and earliest: the arrival at the output pin minus the arrival at the clock pin, on the latest and on the earliest path

The ``BUFx4_ASAP7_75t_R`` drivers of the SDC sit outside the pins, so only their transitions reach the block. Each session prints both edges of every arc, with the flat figure with and without the derates, and the largest optimism of the model for each kind of arc:

.. code-block:: sh

   COMPARE_CORNER=slow openroad -exit -no_init -threads 2 scripts/compare_views.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``COMPARE_CORNER``
     - none, ``slow`` or ``fast``
   * - ``COMPARE_ODB``
     - ``build/pulse_sequencer/results/6_final.odb``
   * - ``COMPARE_SPEF``
     - ``build/handoff/pulse_sequencer_<corner>.spef``
   * - ``COMPARE_SDC``
     - ``views/pulse_sequencer_func.sdc``
   * - ``COMPARE_LIB``
     - ``views/pulse_sequencer_<corner>.lib``
   * - ``COMPARE_DRIVERS``
     - ``1``; ``0`` leaves the constraints' ``set_driving_cell`` out, so that the flat design is timed under the model's own conditions
   * - ``COMPARE_PORTS``
     - ``sample``, one input and one output of each clock; ``inputs``, the setup and hold checks of every input but the three resets, whose checks end at the synchronizers' reset pins; ``outputs``, both clock-to-output times of every output

The script stops with an error when a file is missing, when the model lacks a pin, an arc or a table, or when STA reports no path for an arc.

Results
~~~~~~~

The figures come from run AB: ``compare_views.tcl`` on release 1.2's routed database (run Z's, equal byte for byte to those of runs U and V) with the SPEF files that ``make handoff`` extracted from it, ``pulse_sequencer_func.sdc``, the committed slow model and the fast model that the hand-off of 6b002e9 writes from that database, with its earliest clock-to-output times. The optimism of the model is the amount by which it is easier than the flat design: the flat figure less the model's for setup and hold checks and latest clock-to-output times, and the model's figure less the flat one for earliest clock-to-output times, which the chip's hold check reads. It is split by the same script without derates and without drivers: the derate part is the flat figure less the flat figure with the derates unset; the driver part is that figure less the same figure with ``COMPARE_DRIVERS=0``; the rest is the model's own error. The table gives, for each arc, the edge with the larger model figure at the slow corner.

.. list-table:: Timing model against flat timing, sample arcs (release 1.2, run AB)
   :header-rows: 1

   * - Arc
     - Corner
     - Model (ps)
     - Flat (ps)
     - Optimism (ps)
     - Derate (ps)
     - Drivers (ps)
     - Model error (ps)
   * - ``stream_tdata[0]`` fall, setup to ``lnk_clk``
     - slow
     - 37.12
     - 53.36
     - +16.24
     - +15.12
     - +1.12
     - +0.00
   * - ``stream_tdata[0]`` fall, setup to ``lnk_clk``
     - fast
     - -8.40
     - 1.02
     - +9.42
     - +8.57
     - +0.85
     - +0.00
   * - ``stream_tdata[0]`` fall, hold to ``lnk_clk``
     - slow
     - 12.41
     - 26.47
     - +14.06
     - +14.94
     - -0.88
     - +0.00
   * - ``stream_tdata[0]`` fall, hold to ``lnk_clk``
     - fast
     - 36.28
     - 44.00
     - +7.72
     - +8.54
     - -0.82
     - +0.00
   * - ``lnk_clk`` to ``stream_tready`` rise, latest
     - slow
     - 311.93
     - 333.64
     - +21.71
     - +15.89
     - +4.07
     - +1.75
   * - ``lnk_clk`` to ``stream_tready`` rise, latest
     - fast
     - 166.93
     - 189.73
     - +22.80
     - +9.03
     - +1.25
     - +12.52
   * - ``lnk_clk`` to ``stream_tready`` rise, earliest
     - slow
     - 311.93
     - 281.32
     - +30.61
     - +14.81
     - -3.93
     - +19.73
   * - ``lnk_clk`` to ``stream_tready`` rise, earliest
     - fast
     - 166.93
     - 160.85
     - +6.08
     - +8.47
     - -1.24
     - -1.15
   * - ``meas_valid[0]`` fall, setup to ``core_clk``
     - slow
     - -55.29
     - -33.56
     - +21.73
     - +19.99
     - +1.74
     - +0.00
   * - ``meas_valid[0]`` fall, setup to ``core_clk``
     - fast
     - -73.37
     - -61.85
     - +11.52
     - +12.07
     - -0.55
     - +0.00
   * - ``meas_valid[0]`` fall, hold to ``core_clk``
     - slow
     - 96.00
     - 114.97
     - +18.97
     - +20.34
     - -1.37
     - +0.00
   * - ``meas_valid[0]`` fall, hold to ``core_clk``
     - fast
     - 98.47
     - 111.32
     - +12.85
     - +12.29
     - +0.56
     - +0.00
   * - ``core_clk`` to ``drive_0_i[0]`` rise, latest
     - slow
     - 393.89
     - 426.97
     - +33.08
     - +20.33
     - +4.43
     - +8.32
   * - ``core_clk`` to ``drive_0_i[0]`` rise, latest
     - fast
     - 241.28
     - 273.28
     - +32.00
     - +13.02
     - +1.41
     - +17.57
   * - ``core_clk`` to ``drive_0_i[0]`` rise, earliest
     - slow
     - 393.89
     - 365.16
     - +28.73
     - +19.22
     - -4.07
     - +13.58
   * - ``core_clk`` to ``drive_0_i[0]`` rise, earliest
     - fast
     - 241.28
     - 234.79
     - +6.49
     - +12.36
     - -1.34
     - -4.53
   * - ``ring_in_data[0]`` rise, setup to ``ring_clk``
     - slow
     - 463.59
     - 488.78
     - +25.19
     - +27.10
     - -1.91
     - +0.00
   * - ``ring_in_data[0]`` rise, setup to ``ring_clk``
     - fast
     - 240.37
     - 251.94
     - +11.57
     - +14.77
     - -3.20
     - +0.00
   * - ``ring_in_data[0]`` fall, hold to ``ring_clk``
     - slow
     - -19.89
     - -12.19
     - +7.70
     - +6.81
     - +0.89
     - +0.00
   * - ``ring_in_data[0]`` fall, hold to ``ring_clk``
     - fast
     - -0.48
     - 5.62
     - +6.10
     - +3.95
     - +2.15
     - +0.00
   * - ``ring_clk`` to ``ring_out_data[0]`` rise, latest
     - slow
     - 214.78
     - 228.74
     - +13.96
     - +10.89
     - +2.24
     - +0.83
   * - ``ring_clk`` to ``ring_out_data[0]`` rise, latest
     - fast
     - 112.38
     - 122.20
     - +9.82
     - +5.82
     - -1.76
     - +5.76
   * - ``ring_clk`` to ``ring_out_data[0]`` rise, earliest
     - slow
     - 214.78
     - 197.63
     - +17.15
     - +10.40
     - -2.34
     - +9.09
   * - ``ring_clk`` to ``ring_out_data[0]`` rise, earliest
     - fast
     - 112.38
     - 105.93
     - +6.45
     - +5.57
     - +1.51
     - -0.63

Under the model's conditions the setup and hold checks agree with the flat design to within 0.01 ps. The fast model's earliest clock-to-output times lie 0.6 to 4.5 ps below the flat ones, which is pessimistic for hold. The fast model of 95905ab, written from the latest arrival, lay above the earliest flat times by 4.4 to 10.2 ps on these three arcs and by up to 12.6 ps over all outputs (``drive_1_q[10]``), without derates and drivers; it would have hidden that much hold from your STA. At the slow corner the earliest flat times lie 9.1 to 20.3 ps below the slow model's latest times on these arcs, and up to 22.6 ps over all outputs (``scan_out[2]``), so hold read at the slow corner from the slow model is optimistic by that much.

The latest clock-to-output times of the models stay below the flat ones by 0.7 to 1.8 ps at the slow corner on ``stream_tready`` and ``ring_out_data[0]`` and by 8.3 ps on ``drive_0_i[0]``: the model adds the external load to the output buffer alone, while on the flat design the load also slows the wire from the buffer to the pin. On ``drive_0_i[0]`` that wire, from ``output13357`` (BUFx2) at (268.54, 99.09) um to the pin at (270.89, 112.08) um, takes 5.98 ps at the slow corner without derate and drivers, against 1.06 ps on ``ring_out_data[0]``, whose buffer stands 1.4 um from its pin (a path report of the flat design with the comparison's inputs). Over the 76 outputs, the centre of each output's driving cell lies 12.4 to 17.9 um from its pin on ``drive_0_i``, 2.5 to 19.8 um on ``drive_0_q``, 2.4 to 11.0 um on ``drive_1_q``, 2.4 to 4.2 um on ``drive_1_i``, 1.2 to 5.3 um on ``stream_tready``, ``ring_out_data`` and ``ring_out_frame``, and 94 to 198 um on the six scan outputs driven by a BUFx16f (Manhattan distances from an odb script on run Z's database, run AB). On ``drive_0_i`` each buffer stands beside its inverter and its port register, and those registers lie 16.3 to 20.2 um from their pins (4.4 to 21.8 um on ``drive_0_q``), while on ``ring_out_data`` the registers lie 22 to 30 um from their pins and the buffers at the pins (the same odb script, following each output back to its register). The placer's wirelength is the same wherever a buffer stands between its register and its pin, which would leave it free to sit at either end; that reading was not tested. Fixing the output buffers at their pins is left to a later build. At the fast corner the latest times lie 5.6 to 17.6 ps below the flat ones on these arcs, since the fast model now carries the earliest times; the slow corner is the one for setup. The driver part takes either sign, because the drivers slow the transition at the clock pin as well as at the data pin, and a slower clock pin delays the capture or the launch as much as the data or more.

The same comparison over every input and output gives the largest optimism in each port group, with the derates and the SDC's drivers, as a flat run of the block under its own constraints times it. For the clock-to-output times the last two columns give what is left after the model's arc is derated as the block's constraints derate delays (1.05 for the latest, 0.95 for the earliest time); a negative figure means that the derated model is pessimistic. A check is a constraint, not a delay, so ``set_timing_derate`` leaves it unchanged, and those columns are empty for checks.

.. list-table:: Largest optimism of the models in each port group, in ps (release 1.2, run AB)
   :header-rows: 1

   * - Ports
     - Check or arc
     - SS
     - FF
     - SS, model arc derated
     - FF, model arc derated
   * - ``stream_tdata``
     - setup check
     - +16.6 (``stream_tdata[30]``)
     - +9.6 (``stream_tdata[30]``)
     - -
     - -
   * - ``stream_tdata``
     - hold check
     - +14.3 (``stream_tdata[32]``)
     - +7.9 (``stream_tdata[26]``)
     - -
     - -
   * - ``stream_tdest``
     - setup check
     - +16.6 (``stream_tdest[4]``)
     - +9.6 (``stream_tdest[4]``)
     - -
     - -
   * - ``stream_tdest``
     - hold check
     - +14.4 (``stream_tdest[4]``)
     - +7.8 (``stream_tdest[4]``)
     - -
     - -
   * - ``stream_tvalid``
     - setup check
     - +27.0
     - +15.6
     - -
     - -
   * - ``stream_tvalid``
     - hold check
     - +13.8
     - +7.5
     - -
     - -
   * - ``meas_valid``
     - setup check
     - +23.1 (``meas_valid[30]``)
     - +12.6 (``meas_valid[7]``)
     - -
     - -
   * - ``meas_valid``
     - hold check
     - +21.5 (``meas_valid[26]``)
     - +17.8 (``meas_valid[25]``)
     - -
     - -
   * - ``meas_result``
     - setup check
     - +25.1 (``meas_result[23]``)
     - +14.3 (``meas_result[26]``)
     - -
     - -
   * - ``meas_result``
     - hold check
     - +22.6 (``meas_result[18]``)
     - +19.4 (``meas_result[18]``)
     - -
     - -
   * - ``ring_in_data``
     - setup check
     - +33.6 (``ring_in_data[7]``)
     - +18.9 (``ring_in_data[1]``)
     - -
     - -
   * - ``ring_in_data``
     - hold check
     - +8.0 (``ring_in_data[0]``)
     - +6.6 (``ring_in_data[0]``)
     - -
     - -
   * - ``ring_in_frame``
     - setup check
     - +36.9
     - +21.4
     - -
     - -
   * - ``ring_in_frame``
     - hold check
     - +3.6
     - +0.5
     - -
     - -
   * - ``scan_in``
     - setup check
     - +21.1 (``scan_in[1]``)
     - +13.8 (``scan_in[1]``)
     - -
     - -
   * - ``scan_in``
     - hold check
     - +20.6 (``scan_in[1]``)
     - +12.9 (``scan_in[1]``)
     - -
     - -
   * - ``stream_tready``
     - clock-to-output, latest
     - +21.7
     - +22.8
     - +6.1
     - +14.5
   * - ``stream_tready``
     - clock-to-output, earliest
     - +30.7
     - +6.1
     - +15.6
     - -2.2
   * - ``drive_0_i``
     - clock-to-output, latest
     - +34.6 (``drive_0_i[4]``)
     - +32.5 (``drive_0_i[4]``)
     - +14.8 (``drive_0_i[4]``)
     - +20.4 (``drive_0_i[4]``)
   * - ``drive_0_i``
     - clock-to-output, earliest
     - +32.2 (``drive_0_i[10]``)
     - +8.2 (``drive_0_i[10]``)
     - +12.8 (``drive_0_i[10]``)
     - -3.8 (``drive_0_i[10]``)
   * - ``drive_0_q``
     - clock-to-output, latest
     - +33.6 (``drive_0_q[11]``)
     - +32.4 (``drive_0_q[11]``)
     - +13.9 (``drive_0_q[11]``)
     - +20.4 (``drive_0_q[11]``)
   * - ``drive_0_q``
     - clock-to-output, earliest
     - +35.5 (``drive_0_q[2]``)
     - +10.4 (``drive_0_q[0]``)
     - +16.0 (``drive_0_q[2]``)
     - -1.9 (``drive_0_q[2]``)
   * - ``drive_1_i``
     - clock-to-output, latest
     - +26.1 (``drive_1_i[13]``)
     - +28.4 (``drive_1_i[0]``)
     - +6.5 (``drive_1_i[13]``)
     - +16.4 (``drive_1_i[0]``)
   * - ``drive_1_i``
     - clock-to-output, earliest
     - +35.6 (``drive_1_i[8]``)
     - +10.2 (``drive_1_i[12]``)
     - +16.0 (``drive_1_i[8]``)
     - -1.9 (``drive_1_i[10]``)
   * - ``drive_1_q``
     - clock-to-output, latest
     - +30.2 (``drive_1_q[12]``)
     - +30.6 (``drive_1_q[12]``)
     - +10.3 (``drive_1_q[12]``)
     - +18.4 (``drive_1_q[12]``)
   * - ``drive_1_q``
     - clock-to-output, earliest
     - +36.7 (``drive_1_q[10]``)
     - +10.4 (``drive_1_q[10]``)
     - +16.5 (``drive_1_q[10]``)
     - -1.9 (``drive_1_q[0]``)
   * - ``ring_out_data``
     - clock-to-output, latest
     - +14.4 (``ring_out_data[2]``)
     - +10.1 (``ring_out_data[6]``)
     - +3.9 (``ring_out_data[6]``)
     - +4.6 (``ring_out_data[6]``)
   * - ``ring_out_data``
     - clock-to-output, earliest
     - +17.2 (``ring_out_data[0]``)
     - +6.8 (``ring_out_data[3]``)
     - +6.7 (``ring_out_data[4]``)
     - +1.0 (``ring_out_data[5]``)
   * - ``ring_out_frame``
     - clock-to-output, latest
     - +20.2
     - +13.7
     - +5.5
     - +6.3
   * - ``ring_out_frame``
     - clock-to-output, earliest
     - +20.2
     - +7.1
     - +5.7
     - -0.3
   * - ``scan_out``
     - clock-to-output, latest
     - +68.7 (``scan_out[8]``)
     - +64.2 (``scan_out[8]``)
     - +51.6 (``scan_out[8]``)
     - +53.6 (``scan_out[8]``)
   * - ``scan_out``
     - clock-to-output, earliest
     - +40.1 (``scan_out[2]``)
     - +11.9 (``scan_out[4]``)
     - +17.6 (``scan_out[2]``)
     - +0.9 (``scan_out[9]``)

When you time the block by its models, allow these figures on top of your own derates. The checks carry none of the block's on-chip variation: the derate part of a hold check is 11.3 to 13.9 ps at FF on ``meas_valid`` and ``meas_result``, and your STA should add the table's figure to each input's hold and setup check, for example as extra hold and setup margin on the paths into those pins (19.4 ps of hold at FF on ``meas_result``, 17.8 on ``meas_valid``, 12.9 on ``scan_in``, 7.9 on the stream port and 6.6 on ``ring_in_data``). Derate the models' clock-to-output arcs as the block does (0.95 early, 1.05 late) and allow the last two columns beyond that: at SS up to 14.8 ps on the latest and 16.5 ps on the earliest times of the drive outputs, and 51.6 ps on the latest time of ``scan_out[8]``, whose BUFx16f stands 197 um from the pin with 88 ps of wire at SS. With the earliest times in the fast model, the derated fast arcs are pessimistic for hold on every output but ``ring_out_data`` (1.0 ps) and ``scan_out[9]`` (0.9 ps).

The models of the first build from run E counted the 10 fF output load of the constraints twice, because ``func.sdc`` times the design while it is read and the output nets keep that load after ``write_timing_model`` sets it aside. Their clock-to-output figures at 10 fF were 27.5 to 29.5 ps higher at the slow corner and 13.0 to 14.8 ps higher at the fast corner on the three arcs above, and in the first comparison the model came out above the flat figure, derates included, by up to 9.6 ps (``lnk_clk`` to ``stream_tready`` at the slow corner). ``write_views.tcl`` now leaves ``set_load`` out while it reads ``func.sdc``, as it does ``set_driving_cell``. Of both rebuilt models only the clock-to-output tables of the 76 outputs changed. The setup and hold checks, the clock tree paths and the pin capacitances were unchanged.

Loads other than 10 fF, the clock tree paths of the models and the resets' checks were not compared, and the shift mode has no model.

Status
------

Release 1.4 (commit a7e8ed3) is signed off: run AO built it from a clean clone of 10a3b72 with an empty ``build/`` on 11 threads, and ``make signoff`` in that clone at a7e8ed3, which changes no stage input, gave SIGNOFF PASS with 30 checks and every own script passing, and ``make release`` passed. The figures below are run AO's (``runs/release_1_4.rst``).

.. list-table:: Sign-off of release 1.4 (run AO)
   :header-rows: 1

   * - Check
     - Result
   * - verdict
     - SIGNOFF PASS, 30 checks passed (``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable); ``make release`` passed with nothing open
   * - setup
     - +8.3 ps (functional, SS), +855.0 ps (shift, SS)
   * - hold
     - +9.5 ps (FF, both modes), on a register path (``g_engine[1].u_engine.product_q_high[13]`` to ``u_fetch.awaited[0][24]/SI``)
   * - slew
     - 0 pins over the 320 ps limit at SS, TT and FF, worst 265.0 ps at FF
   * - clock slew at TT
     - 25.3 ps, limit 60 ps
   * - routing
     - passed, 0 violations
   * - DRC
     - no error in the judged rules, on 79 of the die's 392 windows
   * - LVS
     - the GDS's metal and vias traced to the cells' pins, every pin and port on its net
   * - views in ``views/``
     - the six committed views equal the rebuilt ones
   * - record
     - 19 of 19 figures within the record's tolerance of ``runs/signoff.csv``, renewed from run AO's ``make record``
   * - own checks
     - trunk report at SS and FF (insertion 311.5 and 216.9 ps, skew 54.5 and 44.4 ps, 84.9 % gated), clock report, scan flush of the ten chains (11,073 flops) with the 136 spare flops listed as not scanned, four-state reset with the enables of all 16 clock gates and the revision field 0x01, SLVT share (18.52 %), review and repair cases, idle power (6.471 mW with every gate closed, 65.815 mW in the workload), floorplan check with its spare and revision verdicts, and the floorplan check refusing its five faulty copies

Three things were not checked. The kit has no antenna rules. Sign-off holds the trunk nets to the LEF's spacing, not to their non-default rule. ASAP7 has no LVS deck, so the layout was traced to the cells' pins and no device was extracted. Figures that involve the SRAM macros rest on their typical-only views, derated by 10 %.
