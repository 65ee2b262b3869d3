Slew at its cause (run F)
=========================

Run E's sign-off found 12 pins over the 320 ps slew limit at SS (worst 334.3 ps at ``_200334_/B``), on five nets. The same pin led the list in run D. Each net was read on run E's routed database (finished at 96b9af0) with the extracted hand-off SPEF at SS, and on its global-route database with the estimate that the flow's repair uses.

.. list-table:: Nets over the slew limit at SS in run E (routed at c3ffd66, extracted hand-off SPEF)
   :header-rows: 1

   * - Net (pins over)
     - Driver
     - Fanout
     - Routed wire
     - What it connects
     - Worst slew, global route / extracted (ps)
   * - ``net26539`` (8)
     - BUFx5, LVT, the second of two placement repair buffers after ``u_config.lead[30]``
     - 20
     - 150 um: M2 21, M3 87, M4 41
     - bit 30 of the lead to the release-time subtractors of the fetch lanes (MAJ, XNOR, AO21, OA22 gates)
     - 318.3 / 334.3
   * - ``net26736`` (1)
     - BUFx5, LVT, third level of the placement repair tree on ``scan_en``
     - 40
     - 202 um: M2 10, M3 37, M4 154
     - ``scan_en`` to 37 scan flops of engine 0, the SE pin of its clock gate, and two buffers
     - 312.3 / 332.0
   * - ``net26892`` (1)
     - BUFx6f, LVT, fourth level of the same ``scan_en`` tree
     - 50
     - 170 um: M2 15, M3 42, M4 113
     - ``scan_en`` to 49 scan flops of the fetch region and the SE pin of its clock gate
     - 284.2 / 328.8
   * - ``g_bank_gate[3].u_bank_gate.enable`` (1)
     - OR5x2, LVT, in the frame bank
     - 1
     - 199 um: M3 12, M4 169, M5 16
     - the activity of bank 3 to its enable register in the gate cluster at the west end
     - 318.5 / 323.4
   * - ``net23802`` (2)
     - BUFx5, LVT, placement repair buffer after an INVx3
     - 45
     - 104 um: M2 22, M3 72, M4 10
     - a select shared by 45 AO21 and NOR2 gates in fetch
     - 287.3 / 320.2

Every one of them is a long net on M2 to M4 behind a weak LVT driver that placement repair had chosen without a margin: three quasi-static signals (``scan_en``, a bit of the lead register, a fetch select) spread over 20 to 50 loads, and one regional gate enable that runs 199 um from its bank to the gate cluster at the west end. The driver's own output slew stays at 105 to 231 ps, so the excess comes from the wire. After global routing the flow estimated each of these pins under the limit, by 2 to 36 ps, and the extracted wires read 2 to 16 % more slew than that estimate. The repair after global routing had no margin either, so nothing was left for the difference.

Fix
---

The repair after global routing now aims 20 % under the slew limit (``GRT_SLEW_MARGIN`` in ``flow/grt.mk``, passed to ORFS's ``repair_design`` as ``SLEW_MARGIN``), which covers the 16 % gap seen on ``u_fetch_gate.u_icg/SE``. Placement and the tree are unchanged, so run F restarts at global routing from run E's tree (59df47d, 11 threads, ``make final``). The ECO stage has repair on again, with the fix of 96b9af0 that writes its database before extracting.

Run F
-----

Run F restarted from run E's tree at global routing (59df47d, 11 threads). With the margin, the repair after global routing buffered 54 nets with 125 buffers and resized 2 drivers, against 23 nets and 59 buffers in run E. It then added 15 buffers for setup and 396 for hold. The trunk at global routing was the same as run E's (core insertion 326.0 ps at SS and 231.6 ps at FF, skew 40.4 and 45.3 ps). Global routing took 20 min 40 s, and detailed routing converged in 1 h 9 min with no marker:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.     33111 violations
   ...                                                    4382, 2922, 70, 2, 2
   [INFO DRT-0199]   Number of violations = 0.

On the routed database, with the flow's extraction, before the ECO stage:

.. list-table:: Run E and run F on the routed database, flow extraction
   :header-rows: 1

   * - Figure
     - Run E
     - Run F
   * - Pins over the slew limit (SS)
     - 12
     - 0
   * - Setup WNS, func, SS (ps)
     - +4.1
     - +2.9
   * - Hold WNS, SS (ps)
     - +6.9
     - +8.1
   * - Hold WNS, FF (ps)
     - -0.5
     - -2.6 (one endpoint)

The slew limit is met with no ECO repair, and the setup margin fell by 1.2 ps. The one hold endpoint at FF under zero on the flow's extraction is within the 6.7 ps by which sign-off's extraction read run E's hold at FF better than the flow's.

ECO with repair on
------------------

The ECO stage then ran with repair on (``ECO_REPAIR=1``). It added 1 slew buffer, 2 setup buffers, 3 resizes and 36 hold buffers, and left 4,575 instances new, resized or moved. The router accepted the change only as a full detailed route: 133,176 nets were rerouted, from 33,804 violations to none in 8 iterations and 53.5 min. The write-before-extract fix held, so the stacked-via count on V1 to V2 was zero on its final database. After the reroute the setup slack was -1.2 ps at SS, with hold at +17.5 ps (SS) and +9.0 ps (FF), so repairing one hold endpoint of 2.6 ps cost a setup miss. The ECO's repair was switched off again (d466c21), and the stage passes the routed database through. Run E's ECO trials in which only the changed nets' wires were removed had stopped with the router's own lines:

.. code-block:: text

   Completing 40% with 1525359 violations.
   Completing 60% with 2443872 violations.

Run F's ECO database was lost with the machine before its whole ``signoff run``, so its routing markers, DRC and LVS were not judged. Its figures above come from the run's own log read at the time.

The ECO with repair on was then run again on run G's routed database, in a clone with ``ECO_REPAIR`` set to 1 and on 4 threads, and judged with ``signoff run --only routing,drc,lvs,slack,electrical``. It made the same change as in run F (4,575 instances, 133,176 nets routed again, 33,804 violations to none in 8 iterations) and the same figures. Its route is clean, so the write-before-extract fix holds, but the repair trades the hold miss for a setup miss:

.. list-table:: ECO with repair on run G's database, sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - PASS: 0 violations, 0 opens, 0 shorts on 133,264 nets
   * - DRC, LVS
     - PASS, PASS
   * - electrical
     - PASS: no slew or capacitance miss
   * - slack
     - FAIL: setup -1.2 ps at SS (func) from ``u_arbiter.release_qubit[2]`` to ``u_fetch.read_pointer[4][0]``, 1 of 26,039 endpoints; hold +17.5 ps (SS) and +9.0 ps (FF)

Without repair the same database signs off with setup +2.9 ps and hold +6.3 ps (FF), so the ECO stage stays a pass-through, and its repair is kept for a design that misses at sign-off.

Result on the release run
-------------------------

Run G, the release run (Release run (run G), ``runs/release_run.rst``), rebuilt the block from a clean checkout with the margin and no ECO repair, and repeated run F's routing. Its whole sign-off run found no pin over the slew limit at any corner, with the worst at 301.1 ps (SS), 290.1 ps (TT) and 297.0 ps (FF), all on ``_245860_/C``. Setup at SS is +2.9 ps and hold at FF +6.3 ps, against +4.1 and +6.2 ps in run E.

The five nets were read again on run G's database with its SS SPEF and ``views/pulse_sequencer_func.sdc`` in OpenSTA (a probe outside the repository). Each keeps its placement driver, and the repair after global routing moved most of its loads behind new buffers:

.. list-table:: The five nets in run E and run G, worst slew at SS
   :header-rows: 1

   * - Net
     - Loads, run E
     - Worst slew, run E (ps)
     - Loads, run G
     - Worst slew, run G (ps)
   * - ``net26539``
     - 20
     - 334.3
     - 3, one of them ``wire31538`` (BUFx16f), which drives ``_200334_/B`` at 127.3 ps
     - 64.6
   * - ``net26736``
     - 40
     - 332.0
     - 12
     - 51.0
   * - ``net26892``
     - 50
     - 328.8
     - 2
     - 17.2
   * - ``g_bank_gate[3].u_bank_gate.enable``
     - 1
     - 323.4
     - 1, the buffer ``wire31509``
     - 86.0
   * - ``net23802``
     - 45
     - 320.2
     - 12
     - 100.6

The new worst pin, ``_245860_/C``, sits on ``net23970``, a placement repair buffer (BUFx6f, LVT) with 55 loads in fetch. Its extracted slew of 301.1 ps is 19 ps under the limit but above the 256 ps that the repair aimed at, so the extracted wires again read more than the global-route estimate. The margin covers that difference on this design, with 6 % left on the worst pin.
