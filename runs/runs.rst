Runs
====

Each row is a run of the flow on the full-size design at 0.9375 ns. Setup figures are at the SS corner and hold figures at the FF corner, with 5% OCV and 30 ps (setup) or 8 ps (hold) of uncertainty. The SRAMs take 10% in place of the OCV derate up to run F, and 1.53 late and 0.70 early from run G on. Before the clock tree, clocks are ideal. Overflow is the global router's total, and the DRC count is the detailed router's. After the clock tree, clocks are propagated.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis
     - RTL 0a53bdf
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 15,044
     - ``trial-synthesis.rst``
   * - Placement 1
     - RTL 0a53bdf, flow before 1cedc73
     - detailed placement
     - -2,966
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``trial-placement.rst``
   * - Placement 2
     - RTL 0a53bdf, flow 1cedc73
     - global route
     - +2.4
     - 0
     - -12.5 (before the tree)
     - 0
     - not run
     - 17,865
     - ``trial-placement.rst``
   * - Placement 3 (``make ci`` on a fresh clone)
     - 2d4609a
     - detailed placement
     - +2.4
     - 0
     - -12.5 (before the tree)
     - not run
     - not run
     - 17,865
     - ``trial-placement.rst``
   * - Clock tree 1 (development)
     - RTL 0a53bdf, flow drafts after 90e3053
     - global route after the tree
     - -341.7
     - -181,845
     - -185.5
     - 0
     - not run
     - not recorded
     - ``clock-tree-trial.rst``
   * - Clock tree 2 (development)
     - RTL 0a53bdf, flow eb2a564
     - clock tree with hold repair
     - -119.7
     - -8,474
     - -47.2
     - 0 (first tree)
     - not run
     - not recorded
     - ``clock-tree-trial.rst``
   * - Clock tree 3
     - 34ca83f
     - clock tree with hold repair
     - -122.5
     - -4,160
     - -27.0
     - not run
     - not run
     - not recorded
     - ``clock-tree-trial.rst``
   * - Clock-gate cloning (development, not kept)
     - 34ca83f with a development copy of the tree stage
     - clock tree with hold repair
     - -314.2
     - -59,703
     - -25.0
     - not run
     - not run
     - not recorded
     - ``clock-tree-trial.rst``
   * - First full pass (``make signoff``)
     - 02bd35f
     - GDS and the whole sign-off run
     - -158.3
     - -15,117
     - -43.4
     - 0
     - 3
     - 20,187
     - ``first-full-pass.rst``
   * - Re-spin synthesis (``make cells-lanes``)
     - a577a15
     - synthesis and floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,122 after the scan swap (``NUM_LANES`` 2)
     - ``respin-synthesis.rst``
   * - Re-spin global placement (two runs)
     - parent of dc17a1e
     - global placement, stopped at the supply check
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``respin-placement.rst``
   * - Re-spin flow, run A
     - RTL a577a15, flow of 47aa90e before the hold cells were freed
     - global-route repair, stopped by GRT-0228
     - -325.2 (global route)
     - -5,480.5
     - 15.9 (SS), 15.0 (FF) after the tree
     - 0
     - not run
     - 13,348 after placement
     - ``respin-flow.rst``
   * - Re-spin flow, run B
     - 47aa90e (RTL), flow of 737118d
     - detailed routing, stopped after an hour to free memory
     - -77.8 (global route)
     - -726.7
     - 8.1 (SS), 6.0 (FF)
     - 0
     - not run
     - 13,440 after placement
     - ``respin-flow.rst``
   * - Re-spin flow, run C
     - ceb378f
     - global route; detailed routing stopped in its first optimization pass (26,894 markers at 40%) at the end of the session
     - -31.0 (global route)
     - -147.5
     - 21.0 (SS), 2.2 (FF)
     - 0
     - not run
     - 13,292 after placement
     - ``respin-flow.rst``
   * - Re-spin flow, run D
     - e24de48 (RTL of ceb378f), flow of 656854b
     - detailed routing, stopped in its sixth optimization pass (1,328 markers after the fifth, 1,231 of them rectangle-only on the tree's doubled wires)
     - -25.6 (global route)
     - -60.7
     - 22.1 (SS), 8.0 (FF)
     - 0
     - 1,328 (router, fifth pass)
     - 13,292 after placement
     - ``respin-flow.rst``
   * - Re-spin flow, run E
     - 8a83600, route stage to 7af658f (RTL of ceb378f, clock rule with double spacing only)
     - final database and GDS after one repair round on the routed database
     - -29.6 (routed, extracted, after the round; -102.9 before it)
     - -155.5
     - 18.9 (SS), -1.8 (FF) after the round
     - 0
     - 0 (router, eighth pass)
     - 14,048 standard cells after layout
     - ``respin-flow.rst``
   * - Sign-off of run E
     - ``make signoff-base``, flow of 7af658f, scripts of 1ddd3b8
     - ``signoff run`` of the closed design: SIGNOFF FAIL
     - -16.0 (setup), -12.8 (output setup)
     - -87.1 (setup)
     - -1.8 (FF, one endpoint)
     - -
     - 5 (V1.S.2), 14 open nets
     - 14,048
     - ``respin-flow.rst``, ``signoff.csv``
   * - Re-spin flow, run E2, round 1
     - run E's routed database, flow of 96e9e5e
     - repair round, whole design routed from run E's guides
     - -17.2
     - -193.5
     - 0.5 (FF)
     - -
     - 0 (router); 16 nets without wires, round failed
     - not recorded
     - ``respin-flow.rst``
   * - Re-spin flow, run E3, round 1
     - run E's routed database, flow of c68b674
     - repair round, whole design routed from new guides
     - -34.2
     - -475.1
     - 0.2 (FF)
     - 0
     - 0 (router)
     - not recorded
     - ``respin-flow.rst``
   * - Sign-off of run E3 before the swaps
     - ``make signoff-base``, flow of c68b674
     - ``signoff run`` of the closed design: SIGNOFF FAIL
     - -34.2 (setup); output setup met
     - -475.1
     - met in both modes
     - -
     - 4 (V1.S.2), no open net
     - not recorded
     - ``respin-flow.rst``, ``signoff.csv``
   * - Re-spin flow, run E3, threshold swaps
     - round 1 of run E3, flow of 2c46137
     - 20 threshold swaps on the routed database
     - -7.8
     - -9.5
     - 0.2 (FF)
     - -
     - -
     - not recorded
     - ``respin-flow.rst``
   * - Sign-off of run E3
     - ``make signoff-base``, flow of 2c46137
     - ``signoff run`` of the closed design: SIGNOFF OPEN
     - -7.8 (setup); output setup met
     - -9.4
     - 0.2 (FF)
     - -
     - 4 (V1.S.2), no open net
     - 14,053
     - ``respin-flow.rst``, ``signoff.csv``
   * - ECO dry run 0
     - globally routed database of run D (RTL e24de48), ECO patch of e24de48
     - ECO stage before its routing (placement parasitics)
     - -449.7
     - -18,479.7
     - 11.4 (FF)
     - not run
     - not run
     - 3.02% of instances changed
     - ``eco-dry-run.rst``
   * - ECO dry run 7
     - same database, ECO patch and stage of ff01e43
     - ECO stage before its routing (placement parasitics)
     - -108.8
     - -308.1
     - 4.7 (FF)
     - not run
     - not run
     - 1.90% of instances changed
     - ``eco-dry-run.rst``
   * - ECO dry run 13
     - copy of the same database, ECO patch of dry run 13
     - ECO stage before its routing (placement parasitics)
     - -11.5 (-0.1 on the ECO's endpoints)
     - -20.0
     - 4.7 (FF)
     - not run
     - not run
     - 2.21% of instances changed
     - ``eco-dry-run.rst``
   * - ECO stage on run E3
     - run E3's final database, ECO patch and stage of 09a7198
     - detailed route (stopped at the fill check)
     - -0.9 before routing (placement parasitics)
     - -0.9
     - 4.4 (FF, before routing)
     - not recorded
     - 0
     - 2.22% of instances changed
     - ``eco-dry-run.rst``
   * - Re-spin flow, run E4, round 1
     - run E's routed database (RTL ceb378f), round of d4ba0d8
     - repair on extracted wires, then on new global routes, full detailed route
     - -13.8
     - -30.2
     - 2.7 (FF)
     - 0
     - 0
     - not recorded
     - ``respin-flow.rst``
   * - Re-spin flow, run E4, threshold swaps
     - round 1 of run E4
     - 11 threshold swaps on the routed database
     - 6.7
     - 0
     - 2.7 (FF)
     - -
     - -
     - not recorded
     - ``respin-flow.rst``
   * - Sign-off of run E4
     - ``make signoff-base``, flow of a0c1f67
     - ``signoff run`` of the closed design: SIGNOFF OPEN, electrical only
     - +7.2 (setup); output setup +5.3
     - 0
     - 2.7 (FF)
     - -
     - 0 (V1.S.2), no open net
     - 14,079
     - ``respin-flow.rst``, ``signoff.csv``
   * - ECO stage on run E4
     - run E4's final database, ECO patch and stage of a0c1f67
     - edit, repair at placement parasitics, whole-design detailed route, fill, extraction
     - -36.2
     - -99.1
     - -4.5 (FF)
     - not recorded
     - 0
     - 2.20% of instances changed
     - ``eco-dry-run.rst``
   * - ECO stage on run E4, threshold swaps
     - the ECO stage's routed database, swaps of be79a45
     - 51 threshold swaps on the routed database
     - 8.7
     - 0
     - -4.5 (FF)
     - -
     - -
     - not recorded
     - ``eco-dry-run.rst``
   * - Sign-off of the ECO level of run E4
     - stage and lists of be79a45, frozen and bench fixes of the next commit
     - ``signoff run`` of the ECO level: SIGNOFF FAIL (clocks, drc; hold and slew listed)
     - +8.7 (setup)
     - 0
     - -4.5 (FF)
     - -
     - 1 (V1.S.2), no open net
     - 14,294; 2.35% of instances changed
     - ``eco-dry-run.rst``, ``signoff.csv``
   * - Branch respin-2 to global route
     - RTL of respin-2, flow of 2581824 (merge 32b1140)
     - global route and shift repair
     - -49.5
     - not recorded
     - 2.7 (FF, after the shift repair)
     - not recorded
     - not run
     - 13,510 at placement
     - ``respin-flow.rst``
   * - ECO stage on run E4, second run
     - run E4's final database, stage of 6c70e86 (chains walked)
     - edit, repair, whole-design detailed route, fill, extraction, 36 threshold swaps
     - -38.4, +3.4 after the swaps
     - -158.8
     - -14.7 (FF)
     - not recorded
     - 0
     - 2.15% of instances changed
     - ``eco-dry-run.rst``
   * - Release 1.0, closed design
     - commit 30fd68a, run E4
     - ``signoff run --release``: SIGNOFF FAIL, electrical only
     - +7.2 (setup)
     - 0
     - 2.7 (FF)
     - -
     - 0, no open net
     - 14,079
     - ``release-1.0.rst``
   * - Release 1.0, ECO level
     - commit 30fd68a, ECO stage's second run on run E4
     - ``signoff run --release``: SIGNOFF FAIL, drc, slack (hold), electrical
     - +4.2 (setup)
     - 0
     - -14.7 (FF)
     - -
     - 1 (V1.S.2), no open net
     - 14,291; 2.28% of instances changed
     - ``release-1.0.rst``
   * - Electrical repair, first try on run E4
     - threshold swaps of run E4, kept nets without guides
     - 8 buffers, route of the changed nets in three sessions (two stops on DRT-1231)
     - 6.5
     - 0
     - 2.7 (FF)
     - -
     - 5, two of them shorts of kept nets
     - not recorded
     - ``respin-flow.rst``
   * - Re-spin flow, run E5, electrical repair
     - threshold swaps of run E4, stage of 52fcfd7
     - 19 buffers on the nets over 288 ps, route of 40 changed nets with every other wire kept
     - 6.4
     - 0
     - 2.7 (FF)
     - -
     - 0
     - not recorded
     - ``respin-flow.rst``
   * - Sign-off of run E5
     - ``make signoff-base``, flow of 52fcfd7, then ``signoff run`` without the closed design's pending rows
     - ``signoff run`` of the closed design: SIGNOFF PASS
     - +7.0 (setup); output setup +5.2
     - 0
     - 2.7 (FF)
     - -
     - 0 judged, 0 router markers, no open net
     - 14,081
     - ``respin-flow.rst``, ``signoff.csv``
   * - Release check of run E5, closed design
     - commit fa24b8f, run E5
     - ``signoff run --release``: SIGNOFF PASS, record 24 of 24
     - +7.0 (setup)
     - 0
     - 2.7 (FF)
     - -
     - 0 judged, no open net
     - 14,081
     - ``respin-flow.rst``
   * - ECO stage on run E5
     - stage of 99fe90f and d00f2da on run E5's final database, ten threads
     - edit, repair and whole-design route (0 router markers), 26 threshold swaps, last repair of 35 cells whose route stopped twice on DRT-1231 and was ended with the machine
     - -50.5 routed, +5.1 after the swaps
     - -259.8 routed
     - -5.9 (FF) routed, +5.0 in both modes before the last route
     - -
     - 0 in the whole-design route; last route not finished
     - not recorded; 2.17% of instances changed (2.26% with spares)
     - ``eco-dry-run.rst``
   * - Re-spin flow, run F (clean checkout)
     - 595a670, repair round and later stages of 31f689b, eight threads
     - repair round, 15 threshold swaps and the last repair (19 cells, 40 nets routed); the machine stopped during the finish stage, and its databases were lost with it
     - -109.6 routed, +0.9 after the last repair (extracted)
     - -561.0 routed, 0 after the last repair
     - -25.7 (FF, func) routed, +5.3 after the last repair in both modes; shift mode -33.9 (FF) on the global routes
     - 0 on the first global route (later routes print no usage table)
     - 0 router markers
     - not recorded
     - ``respin-flow.rst``
   * - Repaired RTL, run G (clean checkout)
     - 6af39d4, twelve threads
     - detailed route (0 markers); the repair round ended with the session in its whole-design route
     - -29.0 after the tree, -49.9 after global-route repair, -40.0 routed (extracted)
     - -133.2 after the tree, -203.4 after global-route repair, -2,659.3 routed
     - 15.0 after the tree, -16.1 after global-route repair, +3.7 routed (FF)
     - 0
     - 0 router markers
     - 12,780 after the scan swap (58.8% of the outline)
     - ``repaired-rtl.rst``
   * - Repaired RTL, run I (clean checkout)
     - 41d13de, restarted at global route with the flow of 5082615, twelve threads
     - detailed route running when recorded
     - +4.9 after the tree's repair (-1.6 placed), -18.7 after the incremental global-route repair
     - 0.0 after the tree's repair, -61.6 after the global-route repair
     - 15.0 after the tree, +10.0 after the global-route repair (FF)
     - 0
     - not reached
     - 12,118 after the scan swap (55.7% of the outline)
     - ``repaired-rtl.rst``
   * - Staging variant: F of six lines
     - f73ca7e with ``rtl/xfb_staging.v`` changed (not in the tree), two threads
     - floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,293 after the scan swap (61.2% of the outline)
     - ``gap-layout-rate.rst``
   * - Staging variant: lines pass the macro's lines into F
     - f73ca7e with ``rtl/xfb_staging.v`` changed (not in the tree), four threads
     - floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,214 after the scan swap (56.2% of the outline)
     - ``gap-layout-rate.rst``
   * - Staging variant: the same with a ninth side entry
     - f73ca7e with ``rtl/xfb_staging.v`` changed (not in the tree), four threads
     - floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,319 after the scan swap (56.7% of the outline)
     - ``gap-layout-rate.rst``
   * - Gap-layout RTL, run J (clean checkout)
     - 50479a9, global-route stage on from d2ae206, repair stage from cd2fd1c, listed nets' route from the commit that records it, eight threads
     - GDS and sign-off of the closed design (SIGNOFF OPEN on ``latency_lines`` alone); ECO level in the row below
     - +4.4 after the tree's repair (-6.1 placed), -23.5 after the incremental global-route repair, -96.3 routed (extracted), -38.1 after the threshold swaps, -109.9 after the round, -73.3 after its swaps, +6.4 after the electrical repair and in sign-off
     - 0.0 after the tree's repair, -144.1 after the global-route repair, -7,370.3 routed, -191.8 after the swaps, -587.1 after the round, 0 in sign-off
     - 15.0 after the tree, +2.2 after the global-route repair, +5.8 routed (FF), -0.5 after the round, +5.0 in sign-off (FF, both modes)
     - 0
     - 0 router markers; sign-off DRC 2 V1.S.2 markers, then 0 after the listed nets' route
     - 12,112 after the scan swap (55.7% of the outline), 14,343.6 placed in sign-off
     - ``repaired-rtl.rst``, ``excerpts/run-j-signoff.txt``, ``signoff.csv``
   * - ECO stage on run J
     - 50479a9 with the patch of ``eco/``, flow of 650bdd2, eight threads (the stage's own steps at ten)
     - GDS and sign-off of the ECO level (SIGNOFF FAIL on clocks and stale pending rows; slew open)
     - +9.6 after the stage's repair, -45.7 routed (extracted), +6.2 after the swaps, +5.8 after the electrical repair and in sign-off
     - 0.0 after the repair, -263.7 routed, 0 after the swaps and in sign-off
     - -17.1 after the repair (SS), -7.5 routed (FF), +5.0 after the electrical repair and in sign-off (FF, both modes)
     - not reported
     - 0 router markers; sign-off DRC 0 markers in the deck's windows
     - 14,559.7 placed in sign-off; 2.29% of instances changed
     - ``eco-dry-run.rst``, ``excerpts/run-j-eco-signoff.txt``, ``signoff.csv``
   * - Staging trials for the follow-on candidate (``make floorplan``, scratch clones)
     - four RTL variants between 50479a9 and f613938, and 1763fae in run K
     - floorplan with the scan swap
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,120, 12,323, 12,195 and 12,104 after the scan swap (55.75% to 56.68%); 12,126 (55.78%) on 1763fae
     - ``gap-layout-mend.rst``
   * - Staging and AXI master RTL, run K (clean checkout)
     - 0b45f6b (RTL of 1763fae), eight threads; repair round with the flow of cf68fd8, 9f0d1f8 and 53d2a13
     - detailed route; three repair rounds stopped (``run-k.rst``), a fourth was running when this was recorded
     - -6.0 placed, +4.6 after the tree's repair, -90.2 after the incremental global-route repair, -142.5 routed (extracted), -131.5 after the threshold swaps; round with a full route -910.8 (extracted), with an incremental repair -264.8 on its global routes; round on the routed wires -9.7 repaired on them
     - -85.2 placed, 0.0 after the tree's repair, -1,024.6 after the global-route repair, -4,512.7 routed
     - +8.6 placed (FF), +15.0 after the tree, -0.9 after the global-route repair (FF), +9.9 after the shift repair, +3.5 routed (FF)
     - 0
     - 0 router markers, with V1 blockages at 1,409 clock gates
     - 12,126 after the scan swap (55.78% of the outline)
     - ``gap-layout-mend.rst``, ``run-k.rst``
   * - Run K rebuilt (clean checkout of fab96f4 on a new machine)
     - fab96f4 (RTL of 1763fae), eight threads, ``ECO_ROUTE=changed`` and ``ECO_STUCK_PINS=flow/run_k/round_stuck_pins.txt``
     - repair round's route of the changed nets (one stop on DRT-1231, then a second session)
     - +4.6 after the tree's repair, -90.2 after the incremental global-route repair, -138.1 routed (extracted), -127.2 after the threshold swaps, -4.8 repaired on the extracted wires
     - 0.0 after the tree's repair, -1,024.6 after the global-route repair, -3,624.8 routed, -882.0 after the swaps, -8.4 repaired
     - +15.0 after the tree, +3.5 routed (FF), -0.7 after the round's repair (FF)
     - 0
     - 0 router markers on the routed database
     - 12,126 after the scan swap (55.78% of the outline)
     - ``run-k.rst``
