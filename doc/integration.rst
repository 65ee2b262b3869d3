Integration
===========

pulse_sequencer is placed in the chip as a hard ASAP7 block of 271.08 x 135.54 um. Its signal pins lie on the west, east and south edges, on M4 to M7, and its supplies (VDD, VSS) are the M7 straps of its power grid. The block uses M1 to M7, so the chip routes over it on M8 and M9 and feeds its supplies from M8 straps that cross it from east to west. Ports and protocols are described in Interface, and the behaviour behind them in the Specification.

Source of the views
-------------------

Every view in ``views/`` and the figures of the Status section come from release 1.2 at 95905ab: run U, the flow in the working checkout on 11 threads, wrote the views and the recorded figures, and run V, one ``make signoff`` from a clean clone with an empty ``build/``, rebuilt views equal to them and the same recorded figures, and ``make release`` passed. The timing-model comparison comes from run Z on release 1.2's own database. The other tables of release 1.2 (ports, pins, loads) come from runs L and M of the earlier build at 46c8e42, whose routing differs from 95905ab's (2,086 hold buffers against 342, and the revision wires), and were not measured again; they are marked so. Figures marked run I or run J come from release 1.1 and were not measured again. When the design is run again, the tables are refreshed from the new run.

.. list-table::
   :header-rows: 1

   * - Item
     - Source
   * - Synthesis to detailed routing, ECO stage (nothing to repair), GDS and hand-off views
     - run U in the working checkout (33e2a1d to 95905ab), repeated by run V from a clean clone of 95905ab with databases equal byte for byte
   * - Views in ``views/`` (LEF, both timing models, both SDC files and the spare cell list)
     - copied from run U's ``build/handoff``
   * - Whole sign-off run and own checks on that GDS and database
     - run V's ``make signoff`` and ``make release``
   * - Port, pin and load tables and the timing-model comparison below
     - runs L and M at 46c8e42, not measured again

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
     - timing model in the functional mode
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

.. list-table:: Pins by edge (run I, LEF)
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

.. list-table:: Pin positions (run I, LEF)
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

.. list-table:: Layers over the block (run I)
   :header-rows: 1

   * - Layers
     - Over the block
     - Source
   * - M1 to M7
     - blocked from the south edge up to 135.095 um, the top of the block's highest wire, against a die height of 135.54 um (135.167 um in release 1.0)
     - LEF obstruction, which covers the shapes of the routed database
   * - M8, M9
     - free, no wire of the block
     - sign-off routing check (no net above M7, no wire on M8 or M9)

The narrow strip along the north edge above the obstruction holds no shape of the block, but keep it free as well.

Clocks
------

Each clock enters at its port and is buffered inside the block. ``core_clk`` and ``lnk_clk`` go straight to the root buffers of their trunks beside their ports (Clock trunk). The port budgets below count from the mean clock arrival at the block's registers, so you balance the chip's clock for the registers that talk to the block against that mean arrival. The models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, which your STA uses with the model.

Release 1.1 gates the write clock of each stream buffer. Inside the block, ``lnk_clk`` now runs through a root buffer and then through one of eight write-clock gates or into the ungated ``lnk_clk`` tree. The port registers of the stream port are on the ungated tree, as before, and you balance the chip's ``lnk_clk`` against the mean arrival as for the other clocks. Nothing changes at the pins. The ``lnk_clk`` port, its budgets and the stream protocol are those of release 1.0, and only the insertion delay and the pin capacitance of ``lnk_clk`` have moved.

.. list-table:: Clock ports (run I, LEF and timing models)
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
     - 2.61, 3.11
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
     - 5.31, 5.81

.. list-table:: Insertion delay of the rising edge, in ps (run I)
   :header-rows: 1

   * - Clock
     - Model min SS
     - Model max SS
     - Model min FF
     - Model max FF
     - Mean register arrival SS
     - Mean register arrival FF
   * - ``core_clk``
     - 218.3
     - 283.5
     - 145.2
     - 202.8
     - 252.2
     - 169.5
   * - ``lnk_clk``
     - 120.8
     - 156.0
     - 79.0
     - 102.6
     - 150.6
     - 97.2
   * - ``ring_clk``
     - 41.7
     - 52.8
     - 28.7
     - 39.1
     - 63.2
     - 41.6

The model columns are from ``pulse_sequencer_slow.lib`` and ``pulse_sequencer_fast.lib``. The mean arrival is the one that run I's sign-off run measured over each clock's registers, with the macros left out, in the functional mode. The registers at the ports sit close to that mean:

.. list-table:: Skew of the port registers against the mean arrival (run I, sign-off run)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - FF
     - Limit, functional
   * - ``core_clk``
     - 136
     - 23.3 ps
     - 29.1 ps
     - 55.55 ps
   * - ``lnk_clk``
     - 73
     - 11.8 ps
     - 9.0 ps
     - 80 ps
   * - ``ring_clk``
     - 68
     - 4.6 ps
     - 5.5 ps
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

Each clock domain has one active-low reset. It is asserted asynchronously into a reset synchronizer and released after two edges of its own clock, so that clock must run for the release. Hold each reset low for at least one cycle of its own clock. The specification sets no order between the three resets, and each may be asserted alone. The stream buffers are emptied when either ``core_rst_n`` or ``lnk_rst_n`` is low.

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
     - every core access is answered with status 1 (core in reset) until the reset ends, and a pending access ends with that status. ``RING_ID`` and ``RING_STATUS`` answer as usual.
   * - ``lnk_rst_n``
     - ``stream_tready`` is low from the first ``lnk_clk`` cycle after assertion until the link side has left its buffer reset. Every buffered word is lost.
     - pulses already released play to their end, then nothing plays until new words arrive, because heads and the arbiter pipeline are cleared
     - counted as usual, and the result counts keep their values
     - unaffected, and the configuration keeps its values
   * - ``ring_rst_n``
     - unaffected
     - unaffected
     - unaffected
     - a pending access is abandoned and gets no response, the core finishes an access that it has started, and every core register keeps its value

After ``core_rst_n`` the core registers hold their reset values (Interface, section Core registers).

Scan
----

Ten scan chains are stitched by location. In shift mode you hold ``scan_en`` and ``scan_mode`` at 1 and run every clock at 10 ns. The regional clock gates and the write-clock gates then pass the clock, and ``scan_mode`` holds every synchronized reset released. In the functional mode both pins must be held at 0. The ASAP7 scan flops have only an inverted output, so a chain inverts at every stage. Flops with an asynchronous reset are not in any chain. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains (run L, scan stitching in the placement log)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 2, 4, 6
     - ``core_clk``
     - 1449
   * - 1, 3, 5, 7
     - ``core_clk``
     - 1450
   * - 8
     - ``lnk_clk``
     - 989
   * - 9
     - ``ring_clk``
     - 75

A scan flush of all ten chains, 12,660 flops, passed on run L's routed design. The 136 spare flops are plain flops on no chain.

Spare cells and revision field
------------------------------

The block carries 68 spare-cell islands of 16 cells, 1,088 cells in all, for fixes made in metal alone (Specification, section Spare cells). Each island holds two plain flops, two each of INVx1, BUFx2, NAND2x1, NOR2x1 and AO21x1, one OA21x2, one XOR2x2 and a tie-high and tie-low cell. Every spare input is tied low and every output is open. The cells are fixed and named ``spare_NN_FUNCTION_K``. ``views/pulse_sequencer_spares.txt`` lists every cell with its function, place and clock, and every island with its box, and ``make handoff`` writes it again from the final database. After a metal-only ECO, the list marks each spare gate or flop whose output drives a load ``in use`` and names them in its last line; the release's list has no such mark. Of the 136 spare flops, 120 are on ``core_clk``, 14 on ``lnk_clk`` and 2 on ``ring_clk``, each on the clock branch of the region it stands in, so a fix can take a flop that the tree already balances. The spare flops are not on the scan chains.

The low byte of ``RING_ID`` is the revision field, 0x01 in release 1.2, so the register reads 0x50530001 as before (Interface, section Ring-node registers). Each bit comes from an abutting pair of tie cells in the ring node, ``u_ring_node.g_revision[i].u_revision_cell.u_high`` and ``u_low``, and the bit's net is joined to one of them. A metal-only fix raises the field by moving bit nets between the two cells of their pairs, with no new cell. In release 1.2's database each bit's net is routed to its driving cell only, so a flip there needs new wire on M1 to M3 (``runs/eco_trial.rst``). The flow after release 1.2 ends each bit's M2 wire over both cells and reaches one of them through one via of V1, so that a flip changes the V1 mask and no metal layer; the patch line ``flip u_ring_node.g_revision[i].u_revision_cell`` of the metal-only ECO stage (Flow, section Metal-only ECO) makes that change. No released database has that wiring yet. When you take a later revision, read ``RING_ID`` to tell which revision a part carries.

Hold margin kept for the chip
-----------------------------

The block keeps at least 6.0 ps of hold slack at FF in both modes on its own extracted design, on register and port paths alike, because flat chip timing usually reads hold inside a block a few picoseconds worse than the block alone. Inside the block the flow repairs hold with 10 ps more margin on every input port and at every macro data pin than on other paths (Specification, section Hold margin). The views and the SDC files keep the specification's port budgets, without that margin, so your STA sees the block's real hold slack at its ports.

Power
-----

The supply pins are the M7 straps of the block's grid, 0.544 um wide and 10.8 um apart for each net, running from south to north across the core. The chip's grid feeds the block from M8 straps that cross it from east to west every 43.2 um, the first 23.22 um above the core's lower edge (Specification, section Power grid). Each M7 strap is fed where an M8 strap crosses it.

.. list-table:: Supply straps and feed points (run I, LEF and ``signoff/pulse_sequencer.toml``)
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

.. list-table:: Static IR drop (run L, sign-off run)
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
     - 30.60 mW
     -
     -

The macros' share of the power is only what the specification states for them, so power and IR drop are estimates.

Timing model against flat timing
--------------------------------

The timing models ``views/pulse_sequencer_slow.lib`` and ``views/pulse_sequencer_fast.lib`` describe the block's boundary in the functional mode. ``write_timing_model`` characterises them without on-chip variation derates, port drivers or port loads, so every clock and data port sees an ideal (0 ps) transition. The setup and hold checks are scalar, and each clock-to-output arc is a table over the output load from 1.44 to 92.16 fF, or from 11.52 to 737.28 fF on six of the scan outputs (``scan_out[3]`` to ``scan_out[8]``). Your own STA adds your drivers, loads and derates to the model's arcs.

For each clock, one input setup arc and one clock-to-output arc were timed from the model and on the flat design, at both corners. The model figure is the arc's setup constraint, or its ``cell_rise`` or ``cell_fall`` table interpolated linearly at 10 fF, which is the output load in ``pulse_sequencer_func.sdc``. The flat figure comes from OpenSTA on the routed database with that corner's extracted SPEF and ``pulse_sequencer_func.sdc``. Both figures are taken at the block's pins:

- setup: the data delay from the input pin to the register, plus the register's setup time, minus the capture clock latency from the clock pin
- clock-to-output: the arrival at the output pin minus the arrival at the clock pin

The ``BUFx4_ASAP7_75t_R`` drivers of the SDC sit outside the pins, so only their transitions reach the block. ``scripts/compare_views.tcl`` times one corner a session and prints both edges of every arc:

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

The script stops with an error when a file is missing, when the model lacks a pin or an arc, or when STA reports no path for an arc.

Results
~~~~~~~

The figures were taken on release 1.2's routed database (run Z, equal byte for byte to run V's) with the SPEF files that ``make handoff`` extracted from it, and with the committed models and ``pulse_sequencer_func.sdc``, which the rebuilt check found equal to those that ``write_views.tcl`` wrote from the same database. Each view was written in a session of its own, so the fast model carries the fast corner's clock-to-output times (254.3 ps on ``drive_0_i[0]`` against 393.9 ps in the slow model). The table gives the edge with the larger model figure at the slow corner. The difference is the flat figure minus the model figure, so a positive difference means the model is optimistic. It is split by two more runs of the same script: the derate part is the flat figure less the flat figure with the derates unset ("flat without derate"); the driver part is that figure less the same figure with ``COMPARE_SDC`` set to a copy of ``pulse_sequencer_func.sdc`` without its ``set_driving_cell`` lines, which times the flat design under the model's own conditions; the rest is the model's own error.

.. list-table:: Timing model against flat timing (release 1.2, run Z)
   :header-rows: 1

   * - Arc
     - Corner
     - Model (ps)
     - Flat (ps)
     - Difference (ps)
     - Derate (ps)
     - Drivers (ps)
     - Model error (ps)
   * - ``stream_tdata[0]`` fall, setup to ``lnk_clk``
     - slow
     - 37.12
     - 53.36
     - +16.23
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
   * - ``lnk_clk`` to ``stream_tready`` rise
     - slow
     - 311.93
     - 333.64
     - +21.70
     - +15.89
     - +4.07
     - +1.75
   * - ``lnk_clk`` to ``stream_tready`` rise
     - fast
     - 178.30
     - 189.73
     - +11.43
     - +9.03
     - +1.25
     - +1.15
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
   * - ``core_clk`` to ``drive_0_i[0]`` rise
     - slow
     - 393.89
     - 426.97
     - +33.08
     - +20.33
     - +4.43
     - +8.32
   * - ``core_clk`` to ``drive_0_i[0]`` rise
     - fast
     - 254.32
     - 273.28
     - +18.96
     - +13.02
     - +1.41
     - +4.53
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
   * - ``ring_clk`` to ``ring_out_data[0]`` rise
     - slow
     - 214.78
     - 228.74
     - +13.96
     - +10.89
     - +2.24
     - +0.83
   * - ``ring_clk`` to ``ring_out_data[0]`` rise
     - fast
     - 117.51
     - 122.20
     - +4.70
     - +5.82
     - -1.76
     - +0.63

Under the model's conditions the setup arcs agree to within 0.01 ps. The clock-to-output arcs stay above the model by 0.6 to 1.8 ps on ``stream_tready`` and ``ring_out_data[0]``, and by 8.3 ps at the slow corner and 4.5 ps at the fast corner on ``drive_0_i[0]``: the model adds the external load to the output buffer alone, while on the flat design the load also slows the wire from the buffer to the pin. On release 1.1 (run I) that part was 0.7 to 1.2 ps on all three arcs. On release 1.2 the wire from ``drive_0_i[0]``'s output buffer (``output13357``, BUFx2) to its pin takes 5.98 ps at the slow corner without derate and without the drivers, with 2.5 fF of wire beside the 10 fF load, against 1.06 ps on ``ring_out_data[0]`` (a path report of the flat design, run by hand with the comparison's inputs); the rest of the 8.3 ps is the buffer's own delay into that wire. The buffer stands 13.0 um south and 2.3 um west of its pin (cell origin at (268.54, 99.09) um, pin at (270.89, 112.08) um), where ``ring_out_data[0]``'s stands 1.4 um from its own; why the placer left it there was not read, and the other drive outputs' buffers were not measured. Allow 8.5 ps on ``drive_0_i[0]``'s clock-to-output time in the slow model and 5 ps in the fast model beyond your derates, and treat the other drive outputs, which were not compared, alike. The driver part is negative on ``ring_in_data[0]`` and, at the fast corner, on ``meas_valid[0]`` and ``ring_out_data[0]``: a sharper transition at the clock pin than the data pin's can speed the capture clock more than the data. The model carries no on-chip variation, so you should derate its arcs in your STA as the block's constraints do (0.95 early, 1.05 late). On release 1.1 (run I) the differences were +5.9 to +30.0 ps on the same arcs.

The models of the first build from run E counted the 10 fF output load of the constraints twice, because ``func.sdc`` times the design while it is read and the output nets keep that load after ``write_timing_model`` sets it aside. Their clock-to-output figures at 10 fF were 27.5 to 29.5 ps higher at the slow corner and 13.0 to 14.8 ps higher at the fast corner on the three arcs above, and in the first comparison the model came out above the flat figure, derates included, by up to 9.6 ps (``lnk_clk`` to ``stream_tready`` at the slow corner). ``write_views.tcl`` now leaves ``set_load`` out while it reads ``func.sdc``, as it does ``set_driving_cell``. Of both rebuilt models only the clock-to-output tables of the 76 outputs changed. The setup and hold checks, the clock tree paths and the pin capacitances were unchanged.

Hold arcs, the minimum delays, arcs of other ports, loads other than 10 fF and the clock tree paths of the model were not compared, and the shift mode has no model.

Status
------

Release 1.2 (commit 95905ab) is signed off: run V, one ``make signoff`` from a clean clone with an empty ``build/`` on 11 threads, gave SIGNOFF PASS with every own script passing, and ``make release`` passed. The repair after global routing buffered 59 nets with 146 buffers and added 2,086 hold buffers, the marker repair routed one net again (net25215), and the ECO stage found nothing to repair.

.. list-table:: Sign-off of release 1.2 (runs U and V)
   :header-rows: 1

   * - Check
     - Result
   * - verdict
     - SIGNOFF PASS, 30 checks passed (run V); run U passed every check but ``routing``, which failed only on its stale pending row
   * - setup
     - +23.7 ps (functional, SS), +853.7 ps (shift, SS)
   * - hold
     - +7.2 ps (FF, both modes), on a register path (``u_config.library_write_data[20]`` to ``u_config.qubit_enable[8]/SI``); the 15 worst hold paths of the report are register paths
   * - slew
     - 0 pins over the 320 ps limit at SS, TT and FF, worst 285.2 ps at SS
   * - clock slew at TT
     - 26.4 ps, limit 60 ps
   * - routing
     - 0 violations, 0 opens, 0 shorts; the router's checker over the whole die lists 566 markers, all on its tile edges
   * - DRC
     - no error in the judged rules, on 79 of the die's 392 windows
   * - LVS
     - 0 shorts, 0 opens, 239 port labels in place
   * - views in ``views/``
     - the six committed views equal the rebuilt ones (run V)
   * - record
     - ``runs/signoff.csv`` renewed from run U; run V's 19 recorded figures match it
   * - own checks
     - trunk report at SS and FF (spare flops counted), clock report, scan flush of the ten chains with the 136 spare flops listed as not scanned, four-state reset with the enables of all 16 clock gates and the revision field 0x01, SLVT share (16.55 %), floorplan check with its spare and revision verdicts, the floorplan check refusing its three faulty placed copies and two faulty routed copies, review cases and idle power within its limits all pass

Three things were not checked. The kit has no antenna rules. Sign-off holds the trunk nets to the LEF's spacing, not to their non-default rule. ASAP7 has no LVS deck, so the layout was traced to the cells' pins and no device was extracted. Figures that involve the SRAM macros rest on their typical-only views, derated by 10 %.
