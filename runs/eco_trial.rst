Metal-only ECO trial on release 1.2 (run N, not completed)
==========================================================

Run N is ``make eco-bad-patch eco-compare NUM_CORES=4`` in the working checkout, with ``ECO_BASE_ODB`` and ``ECO_BASE_DEF`` set to run M's routed ``6_final.odb`` and ``6_final.def`` (release 1.2, commit 46c8e42). The bench case and the patched synthesis ran before it (``make eco-bench eco-synth NUM_CORES=4``). The trial raises the revision field to 2 (``eco/trial/connections.eco``, ``eco/trial/bench.patch``) and adds a sticky core-reset flag to ``RING_STATUS`` bit 2 (``eco/trial/rtl.patch``), built from spare flop ``spare_29_flop_0`` on ``ring_clk`` and gates of island 29. The trial is not released.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``eco-bench``: ``tests/cases/eco_trial_bench.sv`` on the release RTL and on the trial RTL
     - fails on the release RTL (``RING_STATUS`` reads 00000003, expected 00000007, core cycle 614) and passes on the trial RTL
   * - ``eco-synth``: the patched RTL through the flow's synthesis
     - done, 251 s on 4 threads
   * - ``eco-bad-patch``: ``tests/cases/eco_bad_patch.txt`` (a missing net and a missing pin)
     - refused, naming the missing net and pin
   * - patch: ``connections.eco`` on a copy of the routed database
     - 23 nets changed, 15 instances reconnected, 11 s
   * - route, round 1: untouched nets held as special wiring, changed nets routed up to M4
     - the router left 3 markers against held nets; those 3 nets were released as blockers; 574 s
   * - route, round 2
     - no router marker, 361 s
   * - splice, fill and GDS, then the frozen comparison (``eco-compare``)
     - PASS: every untouched net keeps its wiring
   * - hand-off views, the bench on the ECO's netlist, ``signoff run`` on ``signoff/eco_trial.toml``
     - not run: the session's time ran out. No timing, DRC, LVS or equivalence figure exists for the trial, so setup and hold against the base are not known.

Frozen figures (``build/eco_trial/frozen.txt``)
-----------------------------------------------

- Nets: 133,886 in the base, 133,896 in the ECO (10 added, none removed). 133,870 untouched nets have DEF statements equal to the base.
- Changed nets: 26, of which 3 were released as blockers; all 26 rerouted.
- Cells, pins and supply wiring: equal to the base.
- Layers changed: M1, V1, M2, V2, M3, V3 and M4. Nothing above M4 changed (``ECO_TOP_LAYER`` = M4).
- New wires closer than its rule to a net with a spacing rule: 0.

One layer per flipped bit
-------------------------

No. The two flipped revision bits' value nets changed M1, V1, M2, V2 and M3 (``u_ring_node.g_revision[0].u_revision_cell.value``: M2 0.131 to 0.306 um, M3 0.108 to 0.252 um; bit 1 alike). The revision nets are routed by the router like every other net, not by a prepared wire on one chosen layer, so moving a bit from one tie to the other needs new wires on two metal layers and the vias between them.

Open
----

- The trial's views, netlist bench and sign-off were not run; the trial's figures for timing and every other check are missing.
- ``flow/scripts/metal_eco_check.tcl`` (a router DRC check of the spliced area) is written but not called by ``flow/metal_eco.mk``, and was not run.
- Committed trial views under ``eco/trial/views`` come from an earlier, unrecorded ECO run on run L's database; ``make eco-views`` renews them.
