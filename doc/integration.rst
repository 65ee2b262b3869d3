Integration
===========

pulse_sequencer is placed in the chip as a hard ASAP7 block. Its signal pins lie on M4 to M7 along the block edges and its supplies (VDD, VSS) on the M7 straps of its power grid, so the chip routes over the block on M8 and M9 and reaches the supplies from M8.

Hand-off views
--------------

The views are written from the final routed database (``6_final.odb``) into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``pulse_sequencer.gds``
     - layout, a copy of ``6_final.gds``
     - all
   * - ``pulse_sequencer.lef``
     - abstract with the signal pins, VDD and VSS as the M7 straps, and M1 to M7 blocked over the block (``write_abstract_lef -bloat_occupied_layers``)
     - all
   * - ``pulse_sequencer.v``
     - gate-level netlist without fill, decap and tap cells, for simulation and STA
     - all
   * - ``pulse_sequencer_pg.v``
     - gate-level netlist with every cell and its VDD and VSS connections, for LVS
     - all
   * - ``pulse_sequencer_slow.spef``
     - parasitics extracted with the platform's ``rcx_patterns.rules``
     - slow
   * - ``pulse_sequencer_fast.spef``
     - parasitics extracted with the platform's ``rcx_patterns.rules``
     - fast
   * - ``pulse_sequencer_slow.lib``
     - timing model (``write_timing_model``) in the functional mode
     - slow
   * - ``pulse_sequencer_fast.lib``
     - timing model (``write_timing_model``) in the functional mode
     - fast
   * - ``pulse_sequencer_func.sdc``
     - functional constraints, written by ``write_sdc``
     - func
   * - ``pulse_sequencer_shift.sdc``
     - scan shift constraints, written by ``write_sdc``
     - shift

The slow corner reads the platform's SS NLDM libraries (``WC_NLDM_LIB_FILES``) and the fast corner its FF libraries (``BC_NLDM_LIB_FILES``), each for the LVT, RVT and SLVT cells, together with the NLDM views of the SRAM macros ``fakeregfile_128x64`` and ``fakeram7_256x32``. The macros have a single typical view, which is read at both corners. The Liberty and SDC files use the units of these libraries (ps, fF). The SDC files carry no ``set_units``, so you must read them after libraries in the same units.

Using the views
~~~~~~~~~~~~~~~

The timing models describe the functional mode, with ``scan_en`` and ``scan_mode`` held at 0 and the clocks propagated through the block's trees. Their ports carry no driving cell, so an arc starts at the port and your own driver is added by your STA. The clock insertion delay of each clock is given as its ``min_clock_tree_path`` and ``max_clock_tree_path``.

The SDC files are for timing the block on its own netlist and SPEF. The project's constraints in ``flow/constraints/`` count the port budgets from a register near the mean clock arrival, which they find on the layout through the sign-off tool's ``sdc.tcl``. ``write_sdc`` turns that register into ``-reference_pin`` on every port delay, so the files need neither the project nor the sign-off tool. They keep the project's port driver (BUFx4_ASAP7_75t_R) and the 10 fF output load.

The ASAP7 extraction rules hold a single RC model, so both corners are extracted with model index 0.

Building the views
------------------

You build the views after the final stage:

.. code-block:: sh

   make handoff NUM_CORES=8

The target depends on the final stage and builds the flow first when it is out of date. It empties ``build/handoff``, copies the GDS and then runs ``flow/scripts/write_views.tcl`` in four OpenROAD sessions, each on ``NUM_CORES`` threads.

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
   * - func
     - SS libraries, ``6_final.odb``, slow SPEF
     - func SDC
   * - shift
     - SS libraries, ``6_final.odb``, slow SPEF
     - shift SDC

Each corner needs its own session, because with both corners loaded ``write_timing_model`` gives the fast model the slow corner's clock-to-output times. On the CTS database, the fast arc from ``core_clk`` to ``drive_0_i[0]`` at 1.44 fF came out at 387.2 ps with both corners loaded and at 254.6 ps with the fast corner alone (389.4 ps at the slow corner). The timing sessions read ``func.sdc`` with ``set_driving_cell`` stubbed out, because the model would otherwise count the port driver into every arc, the clock port's into every clock-to-output arc.

Each session prints its progress as ``write_views:`` lines and keeps its full log in ``build/pulse_sequencer/handoff_<session>.log``. A session stops with an error, and ``make`` with it, when a setting, library or database is missing, when the database has no routed wires to extract, or when a view comes out empty.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - folder of the views
   * - ``HANDOFF_ODB``
     - ``6_final.odb`` of the flow results
     - database the views are written from
   * - ``HANDOFF_GDS``
     - ``6_final.gds`` of the flow results
     - layout that is copied
   * - ``HANDOFF_PARASITICS``
     - ``extract``
     - ``placement`` times an unrouted database on the placement estimate and writes no SPEF

You can also run a single session by hand. ``VIEW_CORNER`` (``slow`` or ``fast``) chooses the libraries, and ``VIEW_MODE`` (``func`` or ``shift``) makes the session write that mode's SDC instead of the corner's timing views:

.. code-block:: sh

   VIEW_ODB=build/pulse_sequencer/results/asap7/pulse_sequencer/base/6_final.odb \
   VIEW_OUT=build/handoff VIEW_CORNER=fast \
     openroad -exit -no_init -threads 4 flow/scripts/write_views.tcl

The libraries of a corner are read by ``flow/scripts/read_corner.tcl``, which any standalone OpenROAD script can source after setting ``corner`` and ``flow_home``.

Status
------

The views were last built by ``make handoff`` from run E's routed database (``runs/eco_closure.rst``; tree and routing at c3ffd66, finished at 96b9af0 with the ECO's repair off), the same database and GDS that the whole sign-off run of that commit judged. The netlist views of run D's build, which joined three scan-out ports to their chains' last flops, are replaced.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - LEF
     - size and pins
     - 271.08 x 135.54 um, 239 pins
   * - Verilog netlist
     - scan flush of all ten chains and four-state reset simulation (project scripts)
     - both pass on the hand-off netlist; the sign-off run's structure, equivalence, RTL comparison and gate-level bench pass on the same database
   * - SPEF
     - written at each corner in a session of its own
     - 133,159 routed nets; the trunk report read them (insertion 301.1 ps SS, 208.5 ps FF)
   * - Liberty
     - written at each corner in a session of its own
     - 178,367 bytes (slow) and 177,994 bytes (fast); the clock tree paths were compared between corners on run D's build (288.1 ps slow, 194.0 ps fast) and not again on this one
   * - func and shift SDC
     - written
     - 112 and 115 kB
   * - GDS
     - copied from ``6_final.gds``
     - DRC and LVS passed in the sign-off run on the same GDS

Earlier builds from the placed and CTS databases (``HANDOFF_PARASITICS=placement``) checked that the written netlist links in OpenSTA with no warning, that the power netlist differs from it by the tap cells only, that the written SDC files time the block exactly as the project's constraints do, and that models written with both corners loaded differ, which is why each corner has a session of its own.

Known limits
~~~~~~~~~~~~

- The LEF blockage of the routed build ends at 135.167 um, 0.373 um short of the north edge. The strip holds no shapes of the block.
- Only the functional mode has a timing model. The shift mode is handed over as SDC only.
