First full pass to GDS
======================

``make signoff`` took the design from the placed database of the third clock-tree run (flow of commit 02bd35f) through global and detailed routing, fill, GDS, the hand-off SPEF and the whole ``signoff`` run in modes ``func`` and ``shift``, beside the project's own layout and scan scripts. The placed database came out of the same flow on a fresh clone with an empty home folder, with the same figures (``make ci``, 44 minutes, 8 passed).

Routing
-------

Global routing finished in 2 minutes 39 seconds with no overflow. Detailed routing on six threads took 1 hour 47 minutes and 22 GB, and converged from 35,748 markers after the first pass to 3 after the fifth, which the remaining passes up to the 64th did not remove::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              786343        380747           48.42%             0 /  0 /  0
    M3             1201963        599419           49.87%             0 /  0 /  0
    M4              917147        246930           26.92%             0 /  0 /  0
    M5             1018990        267499           26.25%             0 /  0 /  0
    M6              780137        124499           15.96%             0 /  0 /  0
    M7              787722         68601            8.71%             0 /  0 /  0
    Total          5492302       1687695           30.73%             0 /  0 /  0

The three markers are the same case at each joint of the abutted staging column. The lowest read-data pin of each upper macro lies at its bottom edge, and the wire that reaches it is 36 nm from the obstruction of the macro below::

    violation type: Metal Spacing
        srcs: inst:u_staging3.macro.memory net:u_staging2.macro.read_data\[0\]
        bbox = (164.9040, 75.5520) - (164.9400, 75.6000) on Layer M4

The floorplan must leave a gap between the staging macros, or keep that pin's access from the south.

Timing through the pass
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS / TNS, FF
     - Cells
   * - Placement (gate and SRAM offsets in the constraints)
     - -11.9 / -11.9 ps
     - +9.4 ps (ideal clocks)
     - 104,778
   * - Clock tree and hold repair
     - -122.5 / -4,160 ps
     - -27.0 / -1,485 ps
     - 125,972
   * - Global route
     - -181.4 / -16,456 ps
     - -40.7 / -5,184 ps
     - 125,972
   * - Detailed route, extracted
     - -158.3 / -15,117 ps
     - -43.4 / -5,101 ps
     - 125,972
   * - Sign-off, extracted afresh
     - -158.3 ps, 619 endpoints
     - -43.4 ps, 315 endpoints
     - 125,955

The worst setup path ends at a staging queue clock gate, as after the tree. The worst hold paths stay inside ``u_staging2``'s queue entries, where one leaf buffer of a gated branch reads 110 ps at FF after routing, against about 15 ps for its neighbours::

    110.38  351.49 ^ clkbuf_leaf_12_u_staging2.queue_entry[2].entry_clock/Y (BUFx12_ASAP7_75t_L)
      0.42  351.91 ^ u_staging2.queue_entry[2].data[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -43.36   slack (VIOLATED)

The finish stage removed 17 cells without loads (the scan_out tie-off buffers of synthesis and one inverter). The sign-off command's structure check had found the scan_out ports driven twice in a development run, and the scan shift simulation had found the same short in the placed netlist.

Sign-off
--------

The run with ``-j 8`` took 85 minutes, most of it in the router's own checker and the constraint audit, and ended ``SIGNOFF FAIL`` with 22 checks passed (``runs/excerpts/first-full-pass-signoff.txt``; the worst paths and the congestion summary beside it are cut from the same run's reports). Every check of function and logic passed, among them gatesim (24 runs on both netlists), equiv, rtl (over 43 minutes), crossings and structure, and so did placement, grid, macros, parasitics, corners, power, lvs and sdc. These failed, and antenna (no rules in the kit), frozen, rebuilt, levels, faults and record had nothing to judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -158.3 ps at SS, 619 endpoints
     - clock-gate enables; no setup repair after the tree
   * - slack, hold
     - -43.4 ps at FF, 315 endpoints; -22.6 ps at SS
     - scan and queue-shift paths in ``u_staging2``; hold repair not repeated after routing
   * - electrical, slew
     - 58 pins at SS, worst 828 ps against 320 ps
     - no electrical repair after the tree and hold repair
   * - ir, VDD
     - 3.82% (26.8 mV) against 3%
     - drop at the west-edge chunk buffers with the assumed bump grid
   * - drc, M1.A.1
     - 5 markers in the sampled windows
     - M1 stubs left where finish removed the unloaded cells after routing
   * - routing
     - 3 M4 spacing and 17 M1 minimum-area markers
     - the staging macro joints, and the same M1 stubs
   * - clocks, clock-pin slew
     - 21 pins over 60 ps at TT, worst 125.5 ps
     - leaf nets that routing lengthened

Each stands in ``signoff/pending`` with its figure. The rows were written while the run went on, so its verdict is FAIL and not OPEN, and the run was not repeated. The project's scripts passed on the final views: SLVT 1.1% of 125,955 cells, layout utilization 64.7%, 16 chains of 1,782 to 1,783 flops, register skew 89.1 ps at SS and 75.3 ps at FF, port-register skew 67.0 ps at SS, SRAM leads 22.8 to 54.3 ps at SS, the scan shift through all 16 chains of the final netlist, and the four-state reset check on the RTL and on the final netlist. Each of their bad-input tests failed as expected.

Next
----

Move the sweep of unloaded cells into scan stitching, so that routing never sees them. Give each staging macro joint a gap. Give placement the clock-gate lead by the size of the gate's branch, and repair setup and electrical limits after the tree. Repair hold again after global routing, with the leaf nets of the staging queues checked for detours.
