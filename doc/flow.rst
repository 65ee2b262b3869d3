Flow
====

pulse_sequencer is built with OpenROAD-flow-scripts (ORFS) for ASAP7, driven by the project's make targets in ``Makefile`` and ``flow/flow.mk``. Each stage calls ORFS's ``do-`` targets with ``flow/config.mk`` as the design configuration, and the project's Tcl hooks in ``flow/scripts`` do the work that ORFS does not: the frozen outline, scan insertion, pin and macro placement, the clock trunk and the timing ECO. Results go to ``build/pulse_sequencer``, which should be a link to a folder outside the checkout.

Running the flow
----------------

Each stage depends on the one before it and runs again only when the content of one of its inputs changes. The stamps in ``build/pulse_sequencer/stamps`` hold a hash of each stage's input files, so a new date alone never reruns a stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Main output
   * - ``make synth``
     - Yosys synthesis with ``read_slang``. A check that every mode's SDC reads cleanly on the netlist (``check_constraints.tcl``) follows, and ``make place`` waits for it
     - ``1_synth.odb``, ``results/1_synth.v``
   * - ``make floorplan``
     - sizes the floorplan from the netlist (``floorplan_size.tcl``), then the ORFS floorplan with the scan swap, pin placement, macro placement and power grid hooks
     - ``2_floorplan.odb``
   * - ``make placed``
     - global placement with scan stitching, detailed placement
     - ``placed.odb``
   * - ``make place``
     - after ``make placed``, the placed timing report and picture, the constraint check and the floorplan check
     - ``placed_timing.txt``, ``placed.png``
   * - ``make cts``
     - clock trunk, local trees, branch balancing, port buffers and timing repair, then the trunk report at each corner
     - ``cts.odb``, ``trunk_slow.txt``, ``trunk_fast.txt``
   * - ``make grt``
     - global routing with repair, then the trunk report on the global routes
     - ``5_1_grt.odb``, ``trunk_grt_slow.txt``, ``trunk_grt_fast.txt``
   * - ``make route``
     - detailed routing and fill
     - ``5_3_fillcell.odb``
   * - ``make repair``
     - the router's checker over the whole die, and the nets it marks routed again with every other wire held (see Marker repair below)
     - ``5_3_repair.odb``, ``repair/before/markers.txt``, ``repair/after/markers.txt``
   * - ``make eco``
     - the timing ECO on the extracted routed design (``eco.tcl``)
     - ``5_route.odb``, ``5_4_eco.log``
   * - ``make final``
     - ORFS finishing and GDS
     - ``results/6_final.odb``, ``results/6_final.gds``
   * - ``make handoff``
     - the hand-off views (see Hand-off views below)
     - ``build/handoff``

The cts and grt stages fail when the trunk report misses a target. The checks of the netlist and of the placed design read their database alone, so ``make -j4 place`` runs them beside the floorplan and beside one another, while ORFS's own steps always run one at a time. Everything runs on ``NUM_CORES`` threads, 11 by default. A routed result repeats exactly only at the thread count it was made with, so every run record names its count.

The checks have targets of their own:

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make bench``, ``make coverage``, ``make mutants``
     - the testbench, coverage and mutants checks of ``signoff`` on the RTL
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - ``make floorplan-faults``
     - the floorplan check on three faulty copies of the placed database, written by the scripts in ``tests/cases/faults`` (a spare flop renamed out of its pattern, a revision pair split, the revision pairs removed); it fails when the check passes any of them
   * - ``make routed-faults``
     - the floorplan check on two faulty copies of the final database (a revision bit's via onto both ties, a revision bit without the kept place of its other via); it fails when the check passes either
   * - ``make review-cases``
     - ``scripts/review_cases --faults``, the review benches P1 to P3 at RTL, each also on its faulty copy
   * - ``make ci``
     - the RTL and bench checks, the review cases and the early merge test (``tests/cases/early_merge.tcl``, see Hand-off views) beside synthesis and placement, then the placed checks and the early sign-off side by side
   * - ``make signoff``
     - after ``make handoff``, the trunk and clock reports on the hand-off SPEF, the whole ``signoff run``, the scan flush, the four-state reset simulation, the SLVT share, the review cases, the idle power with its limits (``scripts/idle_power``) and the floorplan check on the final design, ``make floorplan-faults`` and ``make routed-faults``. Every check runs even when one before it fails.
   * - ``make record``
     - ``signoff run --record``, which renews ``runs/signoff.csv`` from what ``make signoff`` built
   * - ``make release``
     - ``signoff run --release``, which fails while any item is open
   * - ``make feed-points``
     - prints the supply feed points for the ``[power]`` table of ``signoff/pulse_sequencer.toml``

Settings by stage
-----------------

The settings are in ``flow/config.mk``, apart from those of the clock tree and later stages. These stand in ``flow/route.mk``, ``flow/grt.mk`` and ``flow/eco.mk``, so that a change to them reruns the flow from the stage that reads them and not from synthesis. The outline is fixed in ``flow/outline.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Variable
     - Value
     - Use
   * - synthesis
     - ``SYNTH_HDL_FRONTEND``
     - slang
     - SystemVerilog front end
   * - synthesis
     - ``ABC_CLOCK_PERIOD_IN_PS``
     - 1111
     - core period for ABC, because ORFS does not find it in ``flow.sdc``
   * - synthesis
     - ``ABC_AREA``
     - 1
     - ORFS's area script, which maps for delay and left more setup slack than the speed script
   * - all
     - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - cell libraries
   * - all
     - ``DONT_USE_CELLS``
     - ``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*``
     - forced, because the platform sets the list after this file is read. DFFHQx4 has no scan twin.
   * - floorplan
     - ``FROZEN_DIE_SIZE``, ``FROZEN_CORE_SIZE``
     - 271.080 x 135.540, 266.760 x 133.380 um
     - outline frozen with the RTL
   * - floorplan
     - ``PRE_FLOORPLAN_TCL``
     - ``revision_cells.tcl``
     - the sixteen revision cells and their nets dont_touch, ahead of dead-logic removal and tie repair
   * - floorplan
     - ``POST_FLOORPLAN_TCL``
     - ``scan_swap.tcl``
     - every DFFHQN flop without asynchronous set or reset rebuilt as SDFHx1
   * - floorplan
     - ``IO_CONSTRAINTS``
     - ``place_pins.tcl``
     - pins by edge from ``plan.tcl``
   * - floorplan
     - ``MACRO_PLACEMENT_TCL``
     - ``place_macros.tcl``
     - macros in the slots of ``plan.tcl``, halo 2 um
   * - floorplan
     - ``PDN_TCL``
     - ``pdn.tcl``
     - power grid with the supply pins on the M7 straps
   * - placement
     - ``PLACE_DENSITY``
     - 0.62
     - target density of global placement
   * - placement
     - ``POST_GLOBAL_PLACE_TCL``
     - ``scan_stitch.tcl``
     - ten scan chains stitched by location, then the spare islands and revision pairs placed and fixed (``place_spares.tcl``)
   * - placement
     - ``TNS_END_PERCENT``
     - 100
     - share of failing endpoints that repair works on
   * - routing
     - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - M2, M7
     - signal layers
   * - routing
     - ``MIN_CLK_ROUTING_LAYER``
     - M4
     - lowest layer of every clock net above the leaves
   * - repair
     - ``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``
     - 0, 15 ps
     - margins of timing repair after the tree
   * - clock tree
     - ``PRE_CTS_TCL``, ``POST_CTS_TCL``
     - ``clock_trunk.tcl``, ``post_cts.tcl``
     - the trunk, and what follows the tree builder
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - repair waits in ``post_cts.tcl`` until the SDC is read against the tree
   * - clock tree
     - ``CTS_SDC_FILE``
     - ``flow/constraints/flow.sdc``
     - the SDC that ``post_cts.tcl`` and ``eco.tcl`` read, since ``SDC_FILE`` is unset by then
   * - clock tree
     - ``CTS_TNS_END_PERCENT``, ``CTS_REPAIR_PASSES``
     - 100, 20
     - setup repair after the tree works on every failing endpoint
   * - clock tree
     - ``CTS_SINK_DISTANCE``
     - 40 um
     - a register clock pin farther than this from its leaf buffer moves
   * - clock tree
     - ``CTS_DELAY_BUFFER``
     - BUFx4f_ASAP7_75t_SL
     - branch balancing buffer
   * - clock tree
     - ``CTS_BALANCE_STEP``, ``CTS_BALANCE_ROUNDS``
     - 12 ps, 8
     - gap to the latest region that balancing leaves, and most rounds
   * - global routing
     - ``GRT_SETUP_MARGIN``, ``GRT_HOLD_MARGIN``
     - 20 ps, 17 ps
     - repair margins after global routing
   * - global routing
     - ``GRT_SLEW_MARGIN``
     - 20 %
     - slew margin of design repair after global routing
   * - detailed routing
     - ``DETAILED_ROUTE_END_ITERATION``
     - 20
     - the router stops and leaves what it cannot clear to the routing check
   * - ECO
     - ``ECO_REPAIR``
     - 1
     - 0 passes the routed database through with its misses reported
   * - ECO
     - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``, ``ECO_SLEW_MARGIN``
     - 10 ps, 10 ps, 10 %
     - repair margins on the extracted design
   * - ECO
     - ``ECO_REPAIR_PASSES``
     - 10
     - setup repair passes
   * - reports
     - ``SKIP_REPORT_METRICS``
     - 1
     - ORFS's metrics reports are skipped

Each margin's reason is given beside it in its file. The ECO stage extracts the routed design and reports its slack and electrical misses. With misses and ``ECO_REPAIR`` at 1 it repairs them, legalizes only the new and changed cells, routes every signal net again and writes ``5_route.odb`` before it extracts the result, because extraction drops the router's patches. With no miss, or with repair off, it copies the routed database unchanged. Run E passed through with repair at 0.

Marker repair
~~~~~~~~~~~~~

Detailed routing can end with no marker of its own and still leave wiring that the router's checker, run afresh over the finished database, marks. Run S (``runs/release_1_2.rst``) ended detailed routing with 0 violations, and sign-off's ``routing`` check then found a signal net 1 nm short of its M4 spacing to a VDD shape. The repair stage between detailed routing and the ECO stage removes such markers:

1. ``route_markers.tcl`` runs the router's checker (``drt::check_drc``) over the whole die of ``5_3_fillcell.odb`` twice and writes every marker to ``repair/before/markers.txt``. The checker works in tiles of seven global-routing cells, and a marker where two tiles meet can be false, which sign-off's ``routing`` check leaves out. On this grid the false markers lie on lines 3.5 cells and then every 7 cells from the gcell grid's origin (1.995 um and every 3.99 um). ``router_tiles.tcl`` runs the checker a second time with the gcell grid's origin moved by two cells (1.14 um), which moves every tile edge by as much, and puts the grid back. A marker that both runs find is ``judged``; one that a single run finds within 0.1 um of that run's own tile edges is ``tile-edge``, and one that a single run finds off them is judged too. On run U's routed database the first run gave 569 markers and the second 595; they shared only the two markers of net25215 against VDD that sign-off judged on run S, and every other marker lay within 0.039 um of the first run's edges or 0.050 um of the second's (an end-of-line keep-out on M6). On the repaired database (runs U and V) they shared none (566 and 593 markers). These figures come from probe scripts outside the repository that ran the same two checker runs (``runs/eco_trial.rst``, section Two checker runs). The script writes a patch of the metal-only ECO stage with one ``reroute NET`` line for each signal net in a judged marker, and fails when a judged marker names no signal net, since routing again cannot remove that one.
2. With a net to route, the ECO stage's routing rounds (``make eco-route`` with ``ECO_NAME=repair``, work in ``build/pulse_sequencer/repair/eco``) remove those nets' wires, route them again in a scratch session in which every other net is held as special wiring, splice the new wiring back and check it with the router's rules (see Metal-only ECO below). The repaired nets may use every signal layer up to ``MAX_ROUTING_LAYER``. With no judged marker, the routed database goes on unchanged.
3. ``route_markers.tcl`` checks the result the same way with ``MARKER_EXPECT_NONE=1`` and fails the stage when a judged marker is left. On run U's unrepaired database it failed on the two markers of net25215.

The ECO stage reads ``5_3_repair.odb``. Up to 98b94ff and the first release-1.2 commit (95905ab), a marker was left out whenever it lay within 0.05 um of the tile edges, in one checker run. That rule hid a real corner-spacing marker 0.02 um from an edge in the ECO trial of run W, which sign-off judged (``runs/eco_trial.rst``, section Run W); both checker runs find that marker, and the check of 5acd029 fails on run W's database. On release 1.2's databases the two rules judge the same markers, so the repair stage routes the same net. A first form of the stage routed again every net in any marker (282 nets of 569 markers); the scratch rounds then met new markers on the tile edges in every check and released ever more nets (656 in the third round), so it was stopped.

Spare cells and revision pairs
------------------------------

After global placement and the scan stitch, ``place_spares.tcl`` lays a grid of islands over the rows. The pitch is chosen from the free area so that the grid gives about ``spare_islands`` of ``plan.tcl`` (60). A grid point inside a macro halo or in the pin channel between two facing stream buffers moves to the nearest place where an island of two rows fits. Each island takes the kit of ``plan.tcl`` in two rows, flops first, with its own tie-high and tie-low cells, and every gate input and flop data pin is tied low. Gates and ties are dont_touch and every cell is FIRM. Flops keep no dont_touch, because the tree builder must connect their clock pins and ``post_cts.tcl`` may move them to a nearer leaf.

A spare flop takes the clock net of the nearest functional flop, so that it lands on the branch of its region. A ``lnk_clk`` flop gives ``lnk_clk`` itself, since the write gates open only for writes. If no island gets ``ring_clk`` this way, the island nearest the ring node takes it.

The same script places each revision pair in one row beside the load of its bit, the tie-high and tie-low cells abutting, and fixes them. The cells were set dont_touch by ``revision_cells.tcl`` before the floorplan stage. ``global_connect`` skips dont_touch cells, so the script lifts the mark around it to connect the new cells' supply pins. With the 1,088 spare cells the placed design of run L filled 52.73 % of the frozen core.

Each revision bit's wire is drawn so that a metal fix moves one via. Before detailed routing (ORFS's ``PRE_DETAIL_ROUTE_TCL``), ``revision_join.tcl`` connects the tie that does not drive the bit to the bit's net as well, leaving that tie's own net (``.high`` or ``.low``) empty, so that the router draws a legal wire to both ties; it extends the net's guides to the second tie, which abuts the first. The join comes after global routing, so that global routing and its repair run as they would without it: with the join before global routing (run Q, ``runs/release_1_2.rst``) the cells and their places came out the same, but the routes moved and hold at FF fell from +6.9 to +5.9 ps on the flow's extraction. After detailed routing (ORFS's ``POST_DETAIL_ROUTE_TCL``), ``revision_split.tcl`` decodes the bit's wire, takes out the via of V1 onto that tie and writes the wire back, gives the tie its own net again and keeps the via's place and kind on the bit's net as the property ``revision_other_via``. The router's other shapes stay as drawn, so no shape meets another net that the router did not check. The run stops if a pair does not carry exactly one via onto each tie. On the routed design the floorplan check reads each bit's wire (verdict ``revision wires``), and ``make routed-faults`` shows it refusing two faulty copies of the final database: a via onto both ties (``revision_via_doubled``) and a bit without its kept place (``revision_via_unprepared``).

Clock trunk
-----------

The trunks of ``core_clk`` and ``lnk_clk`` are built in two hooks around ORFS's ``clock_tree_synthesis``. The structure they give is described in Clock trunk. One step comes earlier: after global placement, ``place_pointers.tcl`` (sourced by ``scan_stitch.tcl`` before the chains are stitched) moves the 48 pointer registers behind each write gate to a block beside their stream buffer's write pins, and detailed placement legalizes them.

Before the tree builder, ``clock_trunk.tcl``:

1. finds the regional gates on the ``core_clk`` port net (``u_fetch_gate``, ``g_bank_gate[n]``, ``g_engine_gate[n]``, ``u_config_gate``) and the enable register behind each, through buffers and inverters or, for the configuration gate, through the OR with the core reset,
2. notes the macro clock pins and takes them off their nets,
3. places the root buffer 1 um inside the core at the port's height, and stacks the gates and their enable registers in a column beside it,
4. builds each branch from its gate, or from ``clock_trunk_ungated``, along an L to the centroid of its loads, with a repeater at the gate and the rest at most 100 um apart,
5. places the ``lnk_clk`` root buffer at the west edge eight rows below the core cluster, the eight write gates in a column beside it and ``clock_trunk_lnk_ungated`` below them, and builds a branch from each write gate to its buffer and from ``clock_trunk_lnk_ungated`` to the ungated ``lnk_clk`` loads,
6. gives the trunk nets of both clocks the rule ``clock_trunk`` (double spacing on M4 to M7),
7. passes the tree builder the nets that get local trees through ``CTS_ARGS`` (``-clk_nets``), which are the eight gated core nets, the ungated core net, the eight write-gate nets, the ungated ``lnk_clk`` net and the ``ring_clk`` port net, with BUFx12f_ASAP7_75t_SL as buffer and root.

Without the ``-clk_nets`` list the tree builder would buffer the trunk again, and a net behind a gate gets a tree only when it is listed. Clock wires are estimated with the resistance of M5 (19 ohm/um), in place of the platform's clock estimate of 51 ohm/um.

After the tree builder, ``post_cts.tcl``:

1. gives each macro clock pin a leaf buffer of its own, a copy of the leaf buffer nearest to the pin, driven from that leaf's input net and placed on it (the nearest can be an earlier macro pin's copy, which stands on its own leaf and shares its input), because a macro clock pin loads its net as much as about forty register clock pins (release 1.2's trial K read 65.5 ps of clock slew at TT on a leaf that shared one read clock with 20 registers),
2. moves every register clock pin that lies more than ``CTS_SINK_DISTANCE`` (Manhattan) from its leaf buffer to the nearest leaf of the same tree, when that one is at most half as far,
3. balances the branches of each clock in up to ``CTS_BALANCE_ROUNDS`` rounds, the core branches among themselves and the ``lnk_clk`` branches among themselves. Each round measures the middle of every branch's clock arrivals and puts a ``CTS_DELAY_BUFFER`` at the end of each branch whose middle is ``CTS_BALANCE_STEP`` or more before the latest middle of the first round,
4. buffers the bare scan ports (``port_buffers.tcl``),
5. reads ``CTS_SDC_FILE`` again, because the port budgets count from the mean clock arrival, which exists only once the tree is built,
6. writes the tree before repair to ``4_1_tree.odb``, repairs setup and then hold, and legalizes the repair buffers.

It prints each step as ``post_cts:`` lines in ``4_1_cts.log``. Run E's tree (built at c3ffd66) printed:

.. list-table::
   :header-rows: 1

   * - Step
     - Run E
   * - macro clock pins hung on leaves
     - 18, at 4.8 to 21.4 um from their leaf buffers
   * - far sinks moved
     - 4, from 43.0 to 129.3 um to 3.6 to 16.5 um from their leaf buffers
   * - balancing
     - middles measured in 4 rounds, from 250 to 295 ps in the first to 290 to 297 ps in the last
   * - port buffers
     - 15
   * - setup and hold at SS after repair, placement estimate
     - +4.3 ps and +22.5 ps
   * - hold at FF after repair, placement estimate
     - +14.8 ps

Names
~~~~~

The trunk's buffers and nets carry names of their own, because a Verilog netlist cannot hold a net and an instance of one name.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - root buffer and its output net
     - ``clock_trunk_root``, ``clock_trunk_net_root``
   * - output net of a gate
     - ``clock_trunk_net_REGION_0``
   * - ungated branch start and its output net
     - ``clock_trunk_ungated``, ``clock_trunk_net_ungated_0``
   * - repeater ``n`` of a branch and its output net
     - ``clock_trunk_REGION_n``, ``clock_trunk_net_REGION_n``
   * - balancing buffer of round ``r`` and its input net
     - ``clock_trunk_REGION_delayr``, ``clock_trunk_net_REGION_delayr``
   * - root net of the ungated tree
     - ``clock_trunk_ungated_local``
   * - ``lnk_clk`` root buffer and its output net
     - ``clock_trunk_lnk_root``, ``clock_trunk_net_lnk_root``
   * - ``lnk_clk`` ungated branch start and the root net of its tree
     - ``clock_trunk_lnk_ungated``, ``clock_trunk_lnk_ungated_local``

The last buffer of a branch drives the root net of the region's tree, which keeps its RTL name (``fetch_clock``, for example). ``REGION`` is ``fetch``, ``bank0`` to ``bank3``, ``engine0``, ``engine1``, ``config`` or ``ungated`` on ``core_clk``, and ``write0`` to ``write7`` or ``lnk_ungated`` on ``lnk_clk``. The tree builder names its own buffers and nets ``clkbuf_*`` and ``clknet_*``.

History
~~~~~~~

The trunk's present form comes from these runs:

- The repeaters and root are SLVT, because with LVT buffers the latest register was clocked past the 350 ps budget (Core clock trunk through CTS and repair, ``runs/clock_trunk.rst``).
- The trunk rule lost its double width after detailed routing left Rect Only markers on the wide trunk wires of M4 and M5 (First detailed route, ``runs/first_route.rst``).
- Far sinks are moved to a nearer leaf after two wide leaves of run C's ungated tree exceeded the clock slew limit. Splitting such leaves was tried first and dropped, because a split left a lone sink at the end of a long parent wire, later than any other sink (Closing the routed design (run D), section Changes).
- A leaf took one macro clock pin after two stream buffer write clocks shared one ``lnk_clk`` leaf in run D and their pins exceeded the clock slew limit (Routed design with its ECO (run E)).
- Each macro clock pin has a leaf buffer of its own since release 1.2's trial K, in which one read clock on a register leaf still gave that leaf's registers 65.5 ps of clock slew at TT (Release 1.2 runs, section Trial K).

Trunk report
~~~~~~~~~~~~

``scripts/trunk_report.tcl`` measures the trunk on any database with a tree, one corner a session, and prints ``trunk_report:`` verdict lines. It exits non-zero when a target is missed, when the corner is not given, when a library, the database or a clock arrival is missing, when the database has no ``clock_trunk_root``, or when a ``core_clk`` sink hangs straight on a gate or the port, which means that no tree is built.

.. code-block:: sh

   TRUNK_ODB=build/pulse_sequencer/cts.odb TRUNK_CORNER=slow \
     openroad -exit -no_init -threads 2 scripts/trunk_report.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``TRUNK_ODB``
     - ``build/pulse_sequencer/cts.odb``
     - database
   * - ``TRUNK_CORNER``
     -
     - ``slow`` or ``fast``, required
   * - ``TRUNK_SPEF``
     -
     - SPEF of a routed database, read in place of an estimate
   * - ``TRUNK_PARASITICS``
     - ``placement``
     - ``global_routing`` times a globally routed database from its routes
   * - ``TRUNK_CORE_GATES``
     - 6 and one for each envelope library
     - regional gates expected on ``core_clk``
   * - ``TRUNK_WRITE_GATES``
     - one for each stream buffer
     - write gates expected on ``lnk_clk``
   * - ``FLOW_HOME``
     - the installed ORFS flow
     - ORFS, for the libraries and the wire estimate

On ``core_clk`` its limits are 350 ps of insertion, 80 ps of skew, 70 % of the core flops behind a regional gate and a non-negative enable slack at every regional gate. On ``lnk_clk`` it prints the insertion and skew of each branch with no limit, and requires a non-negative enable slack at every write gate. A database with fewer gates than expected fails, so release 1.0's database fails the two gate counts unless they are set to 7 and 0.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` gives the latest insertion and the skew of all three clocks over their flops and macro clock pins, and the routed clock wire by layer, one corner a session. It reads the corner, constraints and SPEF as the trunk report does (``CLOCK_PARASITICS`` set to ``placement`` or ``global_routing`` times an unrouted database and leaves out the wire table), checks no target and exits non-zero when a file is missing or the annotation report cannot be read. ``make signoff`` runs it at both corners into ``build/own_checks``:

.. code-block:: sh

   CLOCK_ODB=build/pulse_sequencer/results/6_final.odb CLOCK_CORNER=slow \
     CLOCK_SPEF=build/handoff/pulse_sequencer_slow.spef openroad -exit -no_init scripts/clock_report.tcl

Hand-off views
--------------

``make handoff`` builds the views from ``6_final.odb`` after the final stage. It empties ``build/handoff``, copies the GDS, runs ``flow/scripts/write_views.tcl`` in five OpenROAD sessions and writes the list of spare cells by island (``scripts/spare_list.tcl``, ``pulse_sequencer_spares.txt``). A spare gate or flop whose output drives a load, as after a metal-only ECO, is marked ``in use``. The list script fails, and writes no list, when a spare cell is not fixed, an island's kit is incomplete or a spare flop's clock pin reaches no clock port.

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Writes
   * - slow
     - SS libraries, ``6_final.odb``
     - LEF, both netlists, slow SPEF, slow Liberty
   * - fast
     - FF libraries, ``6_final.odb``
     - fast SPEF, fast Liberty
   * - early
     - FF libraries with each pin's capacitance range floored at its lower end (copies in ``build/handoff_floored``), ``6_final.odb``, fast SPEF
     - the clock-to-output groups of the fast Liberty
   * - func
     - SS libraries, ``6_final.odb``, slow SPEF
     - functional SDC
   * - shift
     - SS libraries, ``6_final.odb``, slow SPEF
     - shift SDC

Each corner has a session of its own, because with both corners loaded ``write_timing_model`` gives the fast model the slow corner's clock-to-output times. The timing sessions read ``func.sdc`` with ``set_driving_cell`` stubbed out, since the model would otherwise count the port driver into every arc from that port. Both corners are extracted with model index 0 of the platform's ``rcx_patterns.rules``, which holds a single RC model.

``write_timing_model`` takes every clock-to-output table from the latest arrival at the output. OpenSTA times the latest paths with the upper end of each pin's capacitance range in the kit's Liberty and the earliest paths with the lower end, so at FF the earliest arrival came up to 12.6 ps below the fast model's table on release 1.2's database (``drive_1_q[10]``), and the chip's hold check, which reads the same table, would have missed that much (Integration, section Timing model against flat timing). The early session reads run-time copies of the FF standard-cell libraries whose rise and fall capacitance ranges are narrowed to their lower end, so that its latest arrival is the earliest one, writes a model and puts its clock-to-output groups into the fast Liberty in place of the fast session's, pin by pin and clock by clock. It fails when the two models do not list the same groups; ``tests/cases/early_merge.tcl``, which ``make ci`` runs with ``tclsh``, merges the committed fast Liberty with itself (every group replaced, the result unchanged) and with copies lacking one output's group on either side, which must be refused. The setup and hold checks, the clock tree paths and the pin capacitances of the fast Liberty stay those of the fast session; ``write_timing_model`` takes the largest margin over the block's paths for both checks. The slow Liberty keeps the latest times, for setup.

Each session prints ``write_views:`` lines and keeps its log in ``build/pulse_sequencer/handoff_<session>.log``. A session stops with an error, and ``make`` with it, when a setting, library or database is missing, when the database has no routed wires, or when a view comes out empty.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - folder of the views
   * - ``HANDOFF_ODB``
     - ``6_final.odb`` of the ORFS results
     - database the views are written from
   * - ``HANDOFF_GDS``
     - ``6_final.gds`` of the ORFS results
     - layout that is copied
   * - ``HANDOFF_PARASITICS``
     - ``extract``
     - ``placement`` times an unrouted database on the placement estimate and writes no SPEF

You can run one session by hand. ``VIEW_CORNER`` (``slow`` or ``fast``) chooses the libraries, ``VIEW_MODE`` (``func`` or ``shift``) makes the session write that mode's SDC in place of the corner's timing views, and ``VIEW_MODE=early`` with ``VIEW_CORNER=fast`` runs the early session after the fast one:

.. code-block:: sh

   VIEW_ODB=build/pulse_sequencer/results/asap7/pulse_sequencer/base/6_final.odb \
   VIEW_OUT=build/handoff VIEW_CORNER=fast \
     openroad -exit -no_init -threads 4 flow/scripts/write_views.tcl

The libraries of a corner are read by ``flow/scripts/read_corner.tcl``, which any standalone OpenROAD script can source after setting ``corner`` and ``flow_home``; with ``floor_dir`` set as well, it writes the floored copies of the standard-cell libraries there and reads those, and it fails when a library has no capacitance range to floor.

Metal-only ECO
--------------

``flow/metal_eco.mk`` changes the connections of the released routed design and keeps every wire that the change does not touch. It is not part of ``make signoff``: ``make eco-trial`` runs it on the trial in ``eco/trial``. ``rtl/``, ``tb/`` and the flow's scripts stay as released, so ``make final`` still rebuilds the release's database, and the ECO's work goes to ``build/eco_<name>`` (``ECO_NAME``, ``trial`` by default).

An ECO is a folder under ``eco/`` with four files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``connections.eco``
     - the connection patch, one statement a line: ``net NAME`` adds a net, ``disconnect INSTANCE PIN`` and ``connect INSTANCE PIN NET`` move a pin, ``flip PAIR`` moves a revision bit to the other tie of its pair (``u_ring_node.g_revision[i].u_revision_cell``), ``reroute NET`` routes a net again with its pins unchanged (the flow's marker repair); ``#`` starts a comment
   * - ``rtl.patch``, ``bench.patch``
     - the same change to the RTL and to the testbench, as unified diffs that ``make`` applies to copies of ``rtl/`` and ``tb/``
   * - ``design.json``
     - the sign-off design file of the ECO, which names the patched copies
   * - ``views/``
     - the ECO's hand-off views, renewed by ``make eco-views``

The stages run in this order. Each prints ``metal_eco:`` lines with its run time, and the logs stay in ``build/eco_<name>/logs``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make eco-bad-patch``
     - the patch reader on ``tests/cases/eco_bad_patch.txt``, which names a missing net and a missing pin; the target fails if the reader accepts it or fails without naming both
   * - ``make eco-bench``
     - the ECO's bench case (``tests/cases/eco_trial_bench.sv``) on the release RTL, where it must fail, and on the patched RTL, where it must pass
   * - ``make eco-synth``
     - the flow's synthesis of the patched RTL, for the equivalence check
   * - ``make eco-route``
     - in rounds, at most ``ECO_ROUNDS`` (8): ``metal_eco_patch.tcl`` applies the patch to a copy of the routed database and lists the changed nets, and moves the via of V1 of each flipped revision pair to the place kept on its net, whose nets it lists apart and leaves unrouted; ``metal_eco_def.py hold`` writes a scratch DEF in which every other net is special wiring; ``metal_eco_route.tcl`` routes the changed nets up to ``ECO_TOP_LAYER`` (M4); ``metal_eco_splice.tcl`` writes the new wiring into the patched database as ``5_route.odb`` of the variant ``eco_<name>``; ``metal_eco_check.tcl`` runs the router's rule check over the changed nets' area with every net a regular net. A held net named in a router marker is released and rerouted with the changed ones in the next round; a held net that the check finds at a changed net's corner keeps its wiring and is guarded in the next round. After a failed check the changed nets that no marker names are settled: the next round holds them with that round's wiring (``route/settled_wires.def``, listed in ``patch/settled_nets.txt``) beside the untouched nets and routes only the changed nets in markers, and a settled net in a router marker is routed again rather than released
   * - ``make eco-final``
     - ORFS's fill, report and GDS steps on ``5_route.odb``
   * - ``make eco-compare``
     - ``metal_eco_def.py compare``: every untouched net's wiring, the cells, the pins and the supply wiring against the base DEF, the layers the changed nets use and, apart, the layers the flipped revision pairs change
   * - ``make eco-handoff``
     - the five view sessions of ``make handoff`` and the spare list, on the ECO's database
   * - ``make eco-bench-netlist``
     - the bench case on the ECO's hand-off netlist
   * - ``make eco-views``, ``make eco-signoff``
     - copy the views to ``eco/<name>/views``; ``signoff run`` on ``signoff/eco_<name>.toml``

The base is the release's routed database, ``ECO_BASE_ODB`` and ``ECO_BASE_DEF`` (``6_final.odb`` and ``6_final.def`` of the flow's results by default). The sign-off configuration of an ECO includes only the locked limits, names the patched RTL's synthesis for equivalence and compares the result with the base in its ``[frozen]`` table, so timing, DRC, LVS and every other check are judged on the ECO's own database. The router keeps only the layer's spacing from special wiring, not the 20 nm corner-to-corner spacing of M2 and M3, so a round's wiring can be clean in the scratch session and still break that rule against a held net. The check after the splice finds it; the net it names is guarded in the next round, which means that its wires in the scratch DEF get a copy widened by the difference (2 nm) on every side, and the changed nets route around it. The check sorts the markers as the repair stage does, by two checker runs with the tiles in place and moved (``router_tiles.tcl``, see Marker repair), and leaves out those that a single run finds on its own tile edges, as sign-off's ``routing`` check leaves out markers on the tile edges; run T's marker of ``_001797_`` with itself at (157.78, 53.88) um, which no round could clear, lies on the edge at 53.865 um, and on run W's database only the first run finds it. It counts markers between untouched nets in the area apart and does not judge them: the release's own wiring has such markers (``runs/eco_trial.rst``, section Run P).
