Re-spin flow past global placement
==================================

The re-spun netlist was carried past global placement for the first time. Run A used the RTL of a577a15 with the flow as it stood after the re-spin, and stopped in global-route repair. Run B used the RTL of 47aa90e, whose AXI and ingress data registers no longer gate their clocks on a port handshake, and the repairs that run A showed were missing. Run C used the RTL of ceb378f with the AXI4 write ordering fixed. All share the fixed outline. Figures are at the slow corner unless marked.

Run A: clock-gate enables on port handshakes
--------------------------------------------

After the tree and setup repair, every setup endpoint that still failed was the enable of a clock gate fed from an input port in the same cycle.

::

   setup repair, slow: setup WNS -57.9 ps, TNS -662.0 ps; hold WNS -78.9 ps, TNS -64734.2 ps
   axi_wready u_axi_master.w_spill_gate.gate/ENA -65.1
   axi_wready u_axi_master.w_gate.gate/ENA -61.2
   sc0_valid u_ingress0.main_gate.gate/ENA -20.5

The ICG takes 77 to 95 ps of setup at the slow corner and sits one leaf stage ahead of its registers, so the 515 ps AXI budget leaves too little for the port buffer, two gates and the enable net to about 20 gate copies. The fix is in the RTL. The W channel became a two-entry queue written only at a push and read through a multiplexer on a registered pointer, the AW output register got a plain enable, and the skid registers and the ingress data registers open their gates without the port's valid or ready. Cell area after the scan swap rose from 12,122 to 12,156 um2 (55.92% of the fixed outline). A first try that gave the W output register a plain enable instead took 12,187 um2 (56.06%) and was stopped by the floorplan's utilization check.

The tree run of an earlier session had also shown mode ``shift`` at -83.3 ns: ``buffer_ports`` and ``repair_design`` skip a net under case analysis, so ``scan_en`` drove 21,354 pins from its port. Placement now lifts the constant around both commands and fails if the port still drives more than 64 pins. In run A the shift paths had 4.7 ns of slack after the tree.

Hold repair after the tree inserted 10,494 BUFx2 at a 15 ps margin, from -78.9 ps. The kit's HB delay cells were barred with the other weak cells. They are now allowed for hold repair alone, which run B needed 5,219 cells for.

Run A's global route gave -325.2 ps, at an OAI22x1 driving 55.6 fF of route from lane 0 to ``u_staging1`` with a 723 ps edge. Repair then stopped at its first move:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (292, 299) usage=65535 limit=3300

Two sessions on run A's globally routed database showed the error with and without the clock nets' non-default rule, always during ``repair_timing`` inside incremental global routing, when a tried move is restored. The router's public tracker has a report of the same underflow when repair restores a move. Repair now runs on the routes as they stand, and the design is routed again afterwards. The ECO round on the routed database repairs first and starts incremental routing only for the changed cells.

Run B: slew after the second global route
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow / fast (ps)
     - Note
   * - Placement (ideal clocks with leaf offsets)
     - -51.1
     - -288.7
     - 23.5 / 8.4
     - 73,334 cells, 13,440 um2
   * - Tree, before repair
     - -73.8
     - -4,316.8
     - -64.7 / -59.0
     - skew 74.7 ps at SS, 45.8 ps at FF; insertion 334.6 ps mean
   * - Tree, after repair
     - -37.3
     - -378.2
     - 20.0 / 9.1
     - 5,219 hold cells; worst register clock slew 55.6 ps
   * - Global route, before repair
     - -142.3
     - -11,371.1
     - 13.6 / 3.6
     - 153 slew and 3 capacitance violations
   * - Global route, after repair and a second route
     - -270.2
     - -10,477.7
     - 13.6 / 4.0
     - slew up to 1,146 ps

The remaining setup paths after the tree run from ``u_staging2.macro_count`` through the AXI master's candidate selection to ``candidate_end`` (about 20 gates), and through the 35-bit address increment in staging. The port paths to clock gates are gone.

Repair on the first global routes fixed 153 slew violations and brought setup to -36.3 ps on two endpoints. The second global route then lengthened other nets: a lane-to-staging data net driven by an OAI22x1 took 63.7 fF and an 839 ps edge. The router had put the long nets on M2 and M3, which used 46% and 57% of their room against 15% to 33% on M4 to M7, and these are the most resistive signal layers. The fix adjusts M2 and M3 harder (0.5 and 0.4, 0.15 above), so long nets rise, and repairs slew, capacitance and setup a second time after the first re-route. The stage now routes three times, about six minutes each.

One SRAM leads its registers by -1.5 ps at the slow corner after the tree (``u_ingress0.ring_high``), outside the 0 to 100 ps window that the specification gives. Routing moves the figure, so it is judged on the final database.

Run B's global-route stage was run again with the new adjustments and the second repair. The first route came out worse (-335.1 ps, TNS -30.3 ns), the first repair and route brought it to -69.5 ps, and the second to -77.8 ps with TNS -726.7 ps, against -270.2 ps and -10.5 ns before. Run B was stopped in detailed routing after an hour, at 25 GB, to leave the memory to run C: two detailed routes of this size do not fit in 47 GB beside each other.

Run C: the AXI4 write ordering
------------------------------

A design review of the changed specification (row T9) showed that a first W beat waiting for its AW handshake deadlocks against an L2 that holds ``axi_awready`` until it sees ``axi_wvalid``, which AXI4 allows. The bench's new run ``aw_after_w`` confirmed it on the RTL of runs A and B. Run C is the RTL of ceb378f, where the first beat waits only until its AW is in the output register, with the flow of run B's second global route and the detailed router capped at 30 passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow / fast (ps)
     - Note
   * - Placement
     - -1.4
     - -1.4
     - 24.0 / 7.6
     - 72,287 cells, 13,292 um2; utilization 55.68% by the floorplan's measure
   * - Tree, after repair
     - -8.6
     - -33.5
     - 9.7 / 3.8
     - 5,322 hold cells; skew 83.6 ps at SS, 48.1 ps at FF; insertion 335.4 ps mean; register clock slew 49.6 ps
   * - Global route, before repair
     - -76.3
     - -3,061.0
     - 14.8 / -7.9
     -
   * - Global route, after the first repair and route
     - -220.7
     - -1,055.8
     - 19.3 / -8.9
     - 52 hold cells
   * - Global route, after the second repair and route
     - -31.0
     - -147.5
     - 21.0 / 2.2
     - 78,220 cells; no antenna violation
   * - Shift mode after global route
     - 3,785.1
     -
     - 18.5 / 5.0
     - 33 cells

Placement differs from run B's with the small change in the netlist, and the deep path from ``u_staging2.macro_count`` to ``candidate_end`` closed there. The second repair after the re-route is what settles the stage: the first re-route still lengthened a few nets enough to take one path to -220.7 ps.

Run C's detailed routing took 27 GB and about 75 minutes for the first pass (20,194 markers at 90%), beside the CI run, and was stopped in the first optimization pass (26,894 markers at 40%) when the session ended. Nothing after global route has been judged on this RTL.

Run D: the RTL of run C to detailed routing
-------------------------------------------

Run D is ``make finish`` from an empty build folder on the RTL of run C (unchanged through e24de48) and the flow of 656854b, with eight threads to placement and six from the tree on. Synthesis, placement and the tree repeated run C's figures exactly. Global route did not: after the second repair and route it gave -25.6 ps against run C's -31.0 ps, from the same placed and tree databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow / fast (ps)
     - Note
   * - Placement
     - -1.4
     - -1.4
     - 24.0 / 7.6
     - 72,287 cells, 13,292 um2, as in run C
   * - Tree, after repair
     - -8.6
     - -33.5
     - 9.7 / 3.8
     - 5,322 hold cells, as in run C
   * - Global route, before repair
     - -76.3
     - -3,061.0
     - 14.8 / -7.9
     - no overflow; M2 51%, M3 60% of their adjusted room
   * - Global route, after the first repair and route
     - -27.2
     - -308.7
     - 19.3 / -8.9
     - 52 hold cells
   * - Global route, after the second repair and route
     - -25.6
     - -60.7
     - 22.1 / 8.0
     - 78,197 cells
   * - Shift mode after global route
     - 3,794.5
     -
     - 8.0 / 3.6
     - 31 cells, 78,228 in all

Detailed routing started with 34,945 markers after its first pass (42.7 minutes, 28 GB at six threads), most of them end-of-line keep-outs and spacing on M2 to M4. The optimization passes then took them down slowly, and each pass took 12 to 55 minutes.

.. list-table::
   :header-rows: 1

   * - Router pass
     - Markers
     - Of which rectangle-only
   * - first pass
     - 34,945
     - 4,096
   * - optimization 1
     - 7,092
     - 2,904
   * - optimization 2
     - 6,049
     - 2,745
   * - optimization 3
     - 2,291
     - 1,863
   * - optimization 4
     - 1,698
     - 1,509
   * - optimization 5
     - 1,328
     - 1,231

The router's report after the fifth pass places 1,302 of the 1,328 markers on clock nets, 1,219 of them rectangle-only markers (1,056 on M4 and M5), and ``clknet_4_9__leaf_clk`` alone has 44. Signal nets had 26 left. The tree's non-default rule doubled the wire width, and M4 to M7 accept only the widths of their width tables (24 nm, then 120 nm and up), so each doubled wire that meets a via or a pin makes a shape that the rule rejects, and rerouting cannot remove it. Run D was stopped in the sixth pass, at 1,266 markers: at about ten minutes a pass and a fifth of the markers cleared in each, the 30 passes would not have ended in the session, and the tree's markers would have remained. The rule now doubles the spacing only and keeps the layers' own width, and the route stages run at eight threads.

The ECO stage was tried on run D's globally routed database, stopped before its routing step (``eco-dry-run.rst``). With the patch as it stood it changed 3.02% of the instances and left setup at -449.7 ps, and after the changes recorded there 1.90% and -108.8 ps.

Run E: clock rule with double spacing only
------------------------------------------

Run E starts from run D's placed database with the tree's rule changed to double spacing at the layers' own width (8a83600) and the route stages at eight threads. The narrower tree wires raised the insertion delay and the skew a little, and the fast-corner hold that the global-route repair leaves is slightly negative. The routed repair round repairs hold again with a 4 ps margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow / fast (ps)
     - Note
   * - Tree, after repair
     - -10.9
     - -25.6
     - 22.3 / 11.0
     - 5,322 hold cells; skew 88.3 ps at SS (run D 83.6), insertion 357.5 ps mean (run D 335.4); register clock slew 49.6 ps
   * - Global route, before repair
     - -53.8
     - -2,185.5
     - -10.0 / -35.8
     - no overflow
   * - Global route, after the first repair and route
     - -94.3
     - -1,356.6
     - 18.8 / -3.2
     - 348 hold cells
   * - Global route, after the second repair and route
     - -33.0
     - -194.3
     - 17.9 / -3.5
     - 78,518 cells
   * - Shift mode after global route
     - 3,781.0
     -
     - 22.3 / 7.4
     - 186 cells, 78,704 in all

Two SRAMs lead their registers by slightly negative amounts after the tree, outside the 0 to 100 ps window of the specification: ``u_ingress2.sequence_table`` by -5.3 ps at SS and ``u_staging0.macro`` by -4.5 ps at FF.

Detailed routing of run E took 31.4 minutes for its first pass at eight threads (peak 28.8 GB, the same as six threads in run D) and left 27,901 markers against run D's 34,945, with no rectangle-only marker (run D had 4,096 after its first pass). The rest are end-of-line keep-outs, spacing and shorts on M2 to M4, as in run D, which the optimization passes cleared there.

::

   [INFO DRT-0199]   Number of violations = 27901.
   [INFO DRT-0267] cpu time = 04:02:13, elapsed time = 00:31:22, memory = 27571.31 (MB), peak = 28770.70 (MB)

The first optimization pass took 36.7 minutes (peak 31.6 GB) and left 3,880 markers, against run D's 7,092 after the same pass, none of them rectangle-only. Most are end-of-line keep-outs on M2 and spacing on M3, of the kind that run D's later passes cleared at about a fifth to a half a pass.

::

   [INFO DRT-0199]   Number of violations = 3880.
   [INFO DRT-0267] cpu time = 04:43:04, elapsed time = 00:36:42, memory = 28067.88 (MB), peak = 31602.21 (MB)

The second optimization pass took 22.4 minutes and left 2,603 markers (run D 6,049), again none rectangle-only.

::

   [INFO DRT-0199]   Number of violations = 2603.

Detailed routing was run again from the saved ``5_1_shift.odb`` with the flow of 71aa511, whose route stage equals the earlier one, and repeated the figures above exactly (27,901, 3,880 and 2,603 markers). The third optimization pass left 91 markers and the router reached 0 after its eighth pass, 1 hour 40 minutes in all at eight threads, peak 31.6 GB. Antenna check clean.

::

   [INFO DRT-0199]   Number of violations = 91.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:51:09, elapsed time = 01:40:30, memory = 27250.56 (MB), peak = 31581.16 (MB)

Extracted, the routed design reads worse than its global route at SS, where the trial runs on this platform came out better:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow / fast (ps)
     - Note
   * - Detailed route, extracted
     - -102.9
     - -862.0
     - 18.8 / 2.1
     - 0 router markers
   * - Repair round 1, routed and extracted
     - -29.6
     - -155.5
     - 18.9 / -1.8
     - 30 cells added or resized, 90 nets routed again

The worst endpoints are ``u_axi_master.aw_credit[2:0]`` and ``axi_wvalid``, from the input port ``axi_wready``. The port's input delay of 515 ps counts from the mean register clock arrival (359 ps at SS on the reference register), and the path then passes an input buffer, a hold buffer and twelve gates of the credit update (about 330 ps). The capturing flop hangs on an ungated leaf buffer and is clocked at 290 ps, 69 ps ahead of the reference, so the path loses that lead. Setup repair found no further move on it (``RSZ-0075 makeBufferedNet failed`` on each driver of the cone). The cause is the depth of the credit update behind ``axi_wready`` and the early clock of the ungated port registers, which the repair rounds cannot change.

Round 1's incremental detailed route stopped after 3.5 minutes with ``DRT-1231`` on ``u_staging2.head_entry[3].data[219]$_DFF_P_/SE``, a pin next to an added buffer. The stage destroyed that net's wires and ran the router again as planned, but the second call routed the whole design from its first pass (27,907 markers, then 0), which took 1 hour 45 minutes in place of the quarter hour that a change of 90 nets needs.

Round 2 (71aa511's script allowed three rounds and a shift round) sized nothing for setup, since no move was left on the ``aw_credit`` cone, and added five hold buffers. Its incremental detailed route stopped on ``DRT-1231`` at ``u_axi_master.vis_response_store[28][1]$_DFFE_PP_/SE`` as well, and the router's second call started to route the whole design again, so the round was stopped after 37 minutes. 7af658f runs one round by default. The eco stage of the final database is round 1's: its database and SPEF were copied to ``5_3_eco`` under the stage's own key, which is what the script of 7af658f writes after its one round, and ``make signoff-base`` built the final database, the GDS and the closed design's sign-off from there. The ECO stage has not run on the routed database, because its incremental route is expected to stop in the same way and route the whole design again at four threads beside the sign-off run, which would not fit the machine's memory.

Sign-off of run E
-----------------

``make signoff-base`` built the final database (5,483 taps, 268,348 fillers) and the GDS from round 1's database, wrote the closed design's views and ran ``signoff run signoff/anafi_xfb.toml --record`` beside the project's scripts. The run took 46 minutes and ended SIGNOFF FAIL (``runs/excerpts/run-e-signoff.txt``)::

   FAIL  slack        32 of 36 items passed, 366 s
           fail setup/func/SS: -0.015958 ns (at least 0), axi_wready to u_axi_master.aw_credit[2]$_SDFF_PP0_/D; 23 of 43080 endpoints miss
           fail hold/func/FF: -0.001777 ns (at least 0), lanes[0].u_lane.line_data[96]$_DFF_P_/QN to u_staging3.macro.memory/wd_in[96]
   FAIL  lvs          6 of 7 items passed, 315 s
           fail opens: 14 of 80898 nets open: net17305 (wire17322/Y on M1 at 146.863 82.926 um does not reach _078736_/A), ...
   OPEN  drc          3 of 4 items passed, 1693 s
           fail rule/V1.S.2: 5 of 'Min. corner-to-corner spacing between two V1 instances ...'

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Cause
   * - Setup at SS
     - -16.0 ps, 23 endpoints; output setup -12.8 ps, 14 endpoints
     - the ``axi_wready`` cone of the write credit and the W queue's read multiplexer to ``axi_wdata``
   * - Hold at FF, both modes
     - -1.8 ps at one SRAM data pin
     - the repair round's 4 ps margin was taken in the flow's estimate before the router's full second pass
   * - Slew
     - 12 pins over 320 ps at SS, worst 486 ps
     - not repaired after the full second pass
   * - LVS, parasitics, routing
     - 14 open nets
     - outputs of 14 buffers of the repair round, left unconnected by the router's second call
   * - DRC
     - 5 markers of V1.S.2 in 80 of 396 windows
     - not yet read
   * - IR drop
     - VDD 1.84%, VSS 1.55% (limit 3%)
     - passes on the evenly spaced M8/M9 grid
   * - Clocks, SDC, exceptions, equivalence, gate simulation, macros, power
     - pass
     -

The sign-off's setup figure is 13.6 ps better than the flow's extracted estimate of the same database (-29.6 ps), and its hold figure equals it. The IR drop, routing-rule and clock-slew rows left over from earlier runs in ``signoff/pending`` found nothing to excuse, and they are removed.

The project's scripts on the final database: ``make scan-shift`` passes (16 chains, 19,995 flops, 2,756 cycles) and ``make x-check-gate`` passes, both once the clock gates that the tree resized (``ICGx2``, ``ICGx8DC``) had models; the layout figures give SLVT at 0.9% of 78,719 cells, a layout utilization of 64.6% and 16 chains of 1,249 to 1,250 flops once the chain trace passed through hold delay cells, and their clock figures could not run on the 14 open nets. The bad-input tests of both scripts pass.

A probe after the sign-off routed only the 28 nets on the 14 open buffers of round 1's database, with no cell added or moved (``route_changed_nets`` of ``flow/eco_route.tcl``). Pin access took 12 minutes at eight threads, and the router stopped after about 20 minutes of its first pass with ``DRT-1231`` on ``u_axi_master.vis_response_store[28][1]$_DFFE_PP_/SE``, the pin that stopped round 2. That pin therefore has no access point in the routed database of round 1 itself, independent of any new placement, and every later route of this database stops on it until the cells around it change. The probe was stopped there.

Run E2: repair rounds with sign-off's reference register
--------------------------------------------------------

The port budgets count from the register whose clock arrival is nearest the mean, and ``at_mean_arrival`` picks that register from the parasitics loaded when the SDC is read. The repair rounds read the SDC before the SPEF, so they counted from another register than sign-off and did not see the output misses. A probe on round 1's database of run E with the SPEF read first, then the SDC, then the SPEF again, gave sign-off's figures (-16.1 ps at ``aw_credit[2]``, -12.7 ps at ``axi_wdata[124]``, hold -1.8 ps, the same 12 slew pins). The rounds now read the files in that order (df13094).

The same probe tried a clock delay at the registers behind input ports: one BUFx2 on the clock pins of the failing port captures whose own paths out and hold have room. The five port captures of the probe (``aw_credit[2:0]``, ``aw_length[1:0]``) had 245 to 603 ps of slack on their paths out and 33 to 41 ps of hold, and three buffers took every input-port path off the list of misses. The worst setup was then -11.5 ps on the ``axi_wdata`` outputs from ``w_read``, which repair had not tried, since the flow did not see them. The rounds apply the delay where the need plus 10 ps fits in the register's hold slack and the need plus 50 ps in its slack out, and repair the rest.

A stop on ``DRT-1231`` now ends the routing session after writing the pin to a list. A new session reads the round's repaired database and routes the round's nets again together with the nets on every listed pin, and on the two pins of run E's stops, which ``flow/eco_stuck_pins.txt`` lists. Nets without wires are routed in every round.

Round 1 of run E2 started again from run E's routed database (flow of df13094). With sign-off's reference register, setup read -89.5 ps before repair (run E's round: -102.9 ps). Repair resized 18 cells, swapped pins on 12, added 14 slew buffers and 2 hold buffers, and left -1.9 ps at ``aw_credit[2]`` in the estimate. The clock delay did not apply in this round, since the four port captures needed 49 to 95 ps against 39 to 68 ps of hold. The round changed 33 cells and routed 99 nets again, two of them on the listed pins.

Its first routing session took 12.7 minutes for pin access, then 33.4 minutes for the router's first pass (1,498 markers) and 31.0 minutes for the second (972 markers), each pass walking the whole die at 31 to 35 GB. The third pass stopped at once on ``DRT-1231`` at ``u_staging2.side_entry[7].entry_gate.gate_copy3/CLK``, a clock gate's clock pin that the round had not touched, and the second session started from the repaired database with that net added.

The second session took 10.8 minutes for pin access, 1,496 markers after the first pass and 964 after the second, and stopped at the start of the third pass on two more pins without access point, ``u_ingress2.write_gate.gate_copy7/SE`` and ``lanes[1].u_lane.open_lines[0].open_dword[3].word[18]$_DFF_P_/SE``, neither of them on a net that the round had changed. Each session found new pins, after 1 hour 15 minutes each, so the round was stopped.

.. list-table::
   :header-rows: 1

   * - Session of round 1
     - Pin access
     - Markers after pass 1 and 2
     - Stop
   * - 1
     - 12.7 min
     - 1,498, 972
     - ``DRT-1231`` at ``u_staging2.side_entry[7].entry_gate.gate_copy3/CLK``
   * - 2
     - 10.8 min
     - 1,496, 964
     - ``DRT-1231`` at two SE pins

A route of the changed nets alone does not serve on this design: the router walks the whole die in every pass (30 to 33 minutes at eight threads and 31 to 35 GB, as much as a full route), and the markers that it makes around the changed nets leave further untouched pins without access point. The rounds now destroy every signal wire after the incremental global route and route the whole design again from its guides (96e9e5e), which took 1 hour 40 minutes with no marker left in run E, and a round fails if a net is left without wires. ``ECO_ROUTE=changed`` keeps the former way.

The RTL of the wready-late branch, which selects precomputed next states of the W queue with ``axi_wready`` (proved equal to the RTL of ceb378f, 4,117 points), was taken to the floorplan stage at four threads. Its cell area after the scan swap is 12,176 um2, 56.01% of the fixed outline, and the floorplan's utilization check stopped it at the 56% that the specification gives, so it has not been placed.

The five V1.S.2 markers of run E's sign-off were read in the final DEF. Each lies on a VIA12 of a clock net above the leaf registers (``clknet_leaf_24_clk``, ``clknet_leaf_5_clk``, ``clknet_leaf_2_clk``, ``clknet_leaf_169_clk`` and ``clknet_leaf_17_clk``), where the wire tapers from the clock rule into the pin of a leaf buffer or clock gate. These nets carry the rule of double spacing on every layer, M1 and M2 included, and the router does not check the V1 corner rule. Limiting the rule to the layers of the tree's trunks (M4 to M7) would change the tree stage and every stage after it, so it has not been run.

Round 1 was then run with the whole design routed again from its guides (``make eco THREADS=8 ECO_ROUNDS=1``, flow of 96e9e5e). The repair repeated the figures above exactly. Pin access took 9.9 minutes and the router went from 27,972 markers after its first pass and 3,815 after the second to 0, as in run E, in about 2 hours 10 minutes beside a CI run. Extracted:

.. list-table::
   :header-rows: 1

   * - Round 1, flow's extracted estimate
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
   * - run E (incremental route, then the whole design in the same session)
     - -29.6 ps
     - -155.5 ps
     - -1.8 ps
   * - run E2 (whole design from its guides)
     - -17.2 ps (``axi_wready`` to ``aw_credit[2]``)
     - -193.5 ps
     - +0.5 ps

The round failed its own check: 16 nets were left without wires, the output nets of the 14 slew buffers and 2 hold buffers that the repair added, as run E's 14 open nets were. The repair creates them before the routing session's incremental global route starts, and neither reconnecting their pins inside it nor the full detailed route gave them wires. The stage therefore wrote no ``5_3_eco`` and no stamp, and nothing was signed off from it. The repair's edits must move inside the incremental global route of the session that routes them, or those nets need guides of their own, before the rounds can serve.

Run E3: new guides, clock rule on the trunk layers, threshold swaps
------------------------------------------------------------------

A probe on round 1 of run E2 showed why its 16 new nets stayed open: incremental global routing, started in a session that reads the database from disk, gave them no guides (0 guides on each, every other net keeping the route stage's), and the detailed router leaves a net without guides unrouted. A full ``global_route`` at the route stage's layer adjustments gave every net guides in 2 minutes with no overflow. The rounds now route the design globally in whole before the detailed route and fail on any net without guides (08e4d8c).

The same commit changes three more things in the round. The clock nets under the tree's rule move to a rule that doubles the spacing on M4 to M7 only, since run E's V1.S.2 markers lay on VIA12s of such nets. Setup is repaired to a 15 ps margin and hold to 10 ps, since the reroute of run E2 moved the worst setup slack by 15 ps. The clock delay at input-port captures is judged after setup repair, when little is left to find.

Round 1 of run E3 started from run E's routed database (``make signoff-base THREADS=8``, flow of c68b674). Repair added 29 slew buffers on 40 nets, resized 55 cells for setup (35 of them by threshold) and swapped pins on 25, which left -1.9 ps at ``aw_credit[2]``. The port-capture delay then applied: ``port_skew_1_0`` (BUFx2) delays the clock of ``aw_credit[2:0]``, which had 594 to 608 ps of slack on their paths out and 35 to 39 ps of hold, and setup read +15.3 ps in the estimate. Hold repair added 33 buffers, 107 cells in all, and 234 clock nets moved to the new rule.

Pin access took 10.5 minutes, the router's first pass 31.0 minutes (28,508 markers, 32.1 GB) and its second 39.3 minutes (3,494 markers, peak 35.2 GB), and it reached 0 markers about 2 hours 5 minutes after the start. No net was left without wires. Extracted, setup came out far below the estimate:

.. list-table::
   :header-rows: 1

   * - Round 1, flow's figures
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
   * - run E3, estimate after repair
     - +15.3 ps
     - 0
     - +10.0 ps
   * - run E3, extracted after the route
     - -34.2 ps
     - -475.1 ps
     - +0.2 ps
   * - run E3, after threshold swaps
     - -7.8 ps
     - -9.5 ps
     - +0.2 ps

The worst path runs from ``lanes[0].u_lane.line_valid[1]`` through the lane's select buffers and the staging data net of bit 136 (``net5663``, driven by a BUFx5) to ``u_staging1.head_entry[3].data[136]``. That net had 28.8 fF in run E's route and 50.0 fF in this one, where its last gate takes 126 ps. The new global route, which no repair has seen, lengthened such lane-to-staging nets, as run B's second global route did. Sign-off of this database (SIGNOFF FAIL) gave the flow's setup figure exactly and:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.034196 ns, lanes[0].u_lane.line_valid[1]$_SDFF_PP0_/QN to u_staging1.head_entry[3].data[136]$_DFF_P_/D; 33 of 43080 endpoints miss
   OPEN  electrical   slew/func/SS: 42 pins over; worst _094614_/B2 0.671 ns (at most 0.32)
   OPEN  drc          rule/V1.S.2: 4 of 'Min. corner-to-corner spacing between two V1 instances'
   PASS  lvs, routing, parasitics (no open net); output setup and hold pass in both modes

The open nets, output setup and FF hold are closed, and their rows left ``signoff/pending``. The four V1.S.2 markers again lie on VIA12s of clock nets above leaf drivers (``clknet_leaf_135_clk``, ``_169``, ``_16`` and ``_98``), all under the new rule, so the spacing of the rule on M1 to M3 was not the cause. These nets are the only ones with a rule at all, so the rule itself on the nets of the leaf drivers is the next suspect. Taking it off them changes the tree stage, so it waits for the next full run. Slew rose from 12 to 42 pins for the same reason as setup.

Threshold swaps need no routing on this kit: the L and SL cells of one function share outline, pins and blockages and differ only in the implant layers. A stage after the rounds (``flow/eco_vt.tcl``) therefore lets ``repair_timing`` swap flavours alone on the last round's parasitics and makes the swaps on the routed database. Its first version wrote 68 nets without wires, since ``repair_timing`` destroys the wires of every net on a cell that it swaps. Its extracted -7.4 ps was read with those nets unloaded, and the sign-off run started on it was stopped. The stage now chooses the swaps in one session and makes them by ``swapMaster`` in a second, which keeps every wire (2c46137). On a database read from disk, a swap crashes in the global router's callback unless incremental global routing has been started, so the stage starts it and never ends it. Twenty cells were swapped, which gives -7.8 ps at ``axi_awready`` to ``aw_length[1]``, on a path that is already SLVT throughout. Slew needs buffers and therefore a route, so the swaps leave the 42 pins.

Sign-off of the swapped database (``make signoff-base``, flow of 2c46137) ended SIGNOFF OPEN: every check that failed is on the pending list, and it is not signed off. Excerpts are in ``excerpts/run-e3-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run E
     - Run E3 after the swaps
   * - Setup at SS
     - -16.0 ps, 23 endpoints
     - -7.8 ps, 2 endpoints (``axi_awready`` to ``aw_length[1]``)
   * - Output setup at SS
     - -12.8 ps, 14 endpoints
     - met
   * - Hold at FF, both modes
     - -1.8 ps, 1 endpoint
     - +0.2 ps
   * - Slew at SS
     - 12 pins, worst 486 ps
     - 42 pins, worst 671 ps
   * - Open nets
     - 14
     - 0
   * - V1.S.2 in 80 windows
     - 5
     - 4
   * - IR drop VDD, VSS
     - 1.84%, 1.55%
     - 1.83%, 1.55%
   * - Port-register skew at SS (limit 46.9 ps)
     - passes
     - 43.8 ps

The project's ``make layout-figures`` on this database gives 64.6% layout utilization, 1.0% SLVT (764 of 78,767 cells), register insertion delay of 315.6 ps mean at SS with 90.5 ps of skew, and 16 chains of 1,249 to 1,250 flops. It fails on one SRAM: ``u_staging0.macro`` is clocked 0.9 ps after its 280 launching registers at SS and 10.9 ps after them at FF, outside the 0 to 100 ps lead window of the specification. After run E's tree it already trailed by 4.5 ps at FF, and on run E's routed database the script could not run for the open nets. The other 15 lead by 7.0 to 39.0 ps. It stands in ``signoff/pending``.

The ECO stage now routes the whole design from new guides as well (c68b674) and runs at six threads beside the closed design's sign-off. It has not run: a routed ECO takes about two hours of detailed routing at 31 to 35 GB, which did not fit beside this session's round and sign-off runs. A probe on round 1's repaired placement (its ``_placed`` database) routed it globally as the round does and estimated the parasitics from those routes. It read -23.6 ps at SS (TNS -55.8 ps) and 17 slew pins over 320 ps, with ``net5663`` at 45.7 fF against 50.0 fF extracted after the detailed route, so the global routes already show what the round's repair did not see. The next full run should therefore repair on the round's new global routes and route globally again before the detailed route, as the route stage does, so that the round's own reroute does not undo its repair. The probe's FF hold read -1.7 ps on those routes against +0.2 ps extracted.

Run E4: repair on the round's own global routes, no rule on the nets into the leaf drivers, SRAM clock moved
--------------------------------------------------------------------------------------------------------------

Run E4 takes run E's routed database through a changed repair round (d4ba0d8) and the threshold swaps of run E3, with the RTL of ceb378f. The round now has two sessions. The first repairs on the extracted wires as in run E3 (the same 107 cells and the port-capture delay on ``aw_credit[2:0]``), takes the clock rule off the 186 nets that the tree builder names ``clknet_leaf`` (the nets into the leaf drivers, where every V1.S.2 marker of runs E and E3 lay) and keeps the M4 to M7 rule on the 48 trunk nets. It then measures each SRAM's lead over its launching registers and moves the clock buffer of an SRAM outside 10 to 90 ps to the tree net within 100 um whose lead comes nearest 40 ps. Each candidate is judged on placement estimates against the buffer's present net in the same estimate. ``u_staging0.macro`` led by -1.8 ps on run E's wires; its buffer ``sram_clock_12`` moved from ``clknet_4_11__leaf_clk`` to ``clknet_4_14__leaf_clk`` (27.7 ps expected, 33.2 ps measured at the end). The lower tree levels would have given 75.8 to 104.8 ps.

The second session destroys every signal wire, routes globally, repairs once on those routes (slew margin 30%, capacitance 20%, setup 25 ps, hold 5 ps), routes globally again and runs the detailed route on the guides of that last global route. A session that has read extracted parasitics stops any repair on estimated ones with EST-0104, hence the split. Probes on run E's database found two more things. With the old wires still in place, the global router left the routed nets out and the estimate read +41.9 ps, and the resizer stopped with RSZ-0074, so the wires are destroyed first. A second repair and route made things worse on the global routes (setup -3.1 to -11.2 ps, FF hold +0.9 to -22.7 ps), because each global route moves many other nets, so there is one repair.

.. list-table::
   :header-rows: 1

   * - Round 1, flow's figures
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells changed
   * - run E4, extracted wires after repair
     - +15.3 ps
     - +2.1 ps
     - 107
   * - run E4, new global routes
     - -21.4 ps
     - -2.5 ps
     -
   * - run E4, global routes after repair
     - -4.0 ps
     - +4.3 ps
     - 385 more
   * - run E4, extracted after the route
     - -13.8 ps
     - +2.7 ps
     - 492 in all
   * - run E3, extracted after the route
     - -34.2 ps
     - +0.2 ps
     - 107
   * - run E4, after 11 threshold swaps
     - +6.7 ps
     - +2.7 ps
     -

The detailed route took about 1 hour 20 minutes at eight threads (15,028 markers after the first pass) and ended with 0 markers and no net without wires. The worst path after the route ends at the output port ``axi_wdata[55]``. Eleven threshold swaps met every endpoint in the flow's figures.

The first sign-off run of the swapped database (``make signoff-base``, flow of a0c1f67) ended SIGNOFF FAIL, since setup and DRC passed under pending rows that had to go and one capacitance pin was not listed:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.007182 ns; output_setup/func/SS: 0.005272 ns; hold/func/FF: 0.002665 ns
   FAIL  electrical   capacitance/func/SS: 1 pins over; worst hold17179/Y 23.33 fF (at most 23.04)
   FAIL  electrical   slew/func/SS: 16 pins over; worst _094605_/B2 0.5525 ns (at most 0.32), _090047_/C1 0.4882 ns
   PASS  drc          deck: ran 258 rules, 0 judged markers in 80 windows
   PASS  routing, lvs, ir (VDD 1.844%, VSS 1.5764%), clocks (slew 51.7 ps, port skew 44.2 ps at SS)

The pending list lost the setup, V1.S.2 and SRAM lead rows and gained the capacitance pin (49512fe). A second sign-off run of the same database with that list ended SIGNOFF OPEN: 27 checks pass and only ``electrical`` is open, on the two listed items. It is not signed off. Excerpts are in ``excerpts/run-e4-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run E3
     - Run E4
   * - Setup at SS
     - -7.8 ps, 2 endpoints
     - +7.2 ps
   * - Output setup at SS
     - met
     - +5.3 ps
   * - Hold at FF, both modes
     - +0.2 ps
     - +2.7 ps
   * - Slew at SS
     - 42 pins, worst 671 ps
     - 16 pins, worst 553 ps
   * - Capacitance
     - passes
     - 1 pin, 23.33 fF against 23.04 fF
   * - V1.S.2 in 80 windows
     - 4
     - 0
   * - IR drop VDD, VSS
     - 1.83%, 1.55%
     - 1.84%, 1.58%
   * - Port-register skew at SS (limit 46.9 ps)
     - 43.8 ps
     - 44.2 ps
   * - Register clock slew at TT (limit 60 ps)
     - 52.4 ps
     - 51.7 ps

The project's ``make layout-figures`` passes: 64.8% layout utilization, 1.1% SLVT (874 of 78,923 cells), register insertion 318.2 ps mean at SS with 88.6 ps of skew, and every SRAM leads its launching registers by 16.6 to 47.4 ps at SS. The scan shift, the reset checks on the netlist and the hand-off views of the closed design were run on this database beside sign-off and pass.

The slew pins and the capacitance pin are what the global-route estimate still misses: the resistance of long lane-to-staging nets reads low on the global routes (330 ps against 671 ps extracted at run E3's worst pin), so the 30% margin did not reach them all. They need buffers or larger drivers, and therefore a route; the threshold swaps cannot fix them. The V1.S.2 markers are gone with the rule taken off the nets into the leaf drivers, which confirms them as the cause.

Run E5: electrical repair after the threshold swaps
---------------------------------------------------

Run E5 is run E4 with one more stage after the threshold swaps (``flow/eco_fix.tcl``). Every earlier stage kept its key, so the round, its route and the swaps are run E4's.

The nine nets behind run E4's sixteen slew pins and its capacitance pin are routed two to three times their pin span. Most of them cross the staging column, whose macros block M1 to M4, and the router takes them around it or over it on M5 to M7. ``_048524_``, for instance, leaves ``_090046_`` at (162, 48) um, runs south to y = 11 um and west to x = 126 um, climbs the column on M7 and comes back east to ``_090047_`` at (163, 151) um. A global route of the same placement gave these nets 100 to 170 um of guides, mostly on M7, and put their pins at 110 to 190 ps of slew (one at 455 ps). The repair before the detailed route therefore could not see them. The extracted resistance of these nets is 10 to 30% above what the estimate's layer resistances give for the same routed lengths without vias, so the miss is the length of the detailed route, not the resistance per micron.

.. list-table::
   :header-rows: 1

   * - Net (run E4)
     - Pin span
     - Global-route guides
     - Routed
     - Extracted R, C
     - Worst pin slew at SS
   * - ``_048524_``
     - 103 um
     - 281 um
     - 278 um
     - 5.4 kohm, 46.8 fF
     - 488 ps
   * - ``net5671``
     - 99 um
     - 112 um
     - 302 um
     - 6.9 kohm, 47.7 fF
     - 552 ps
   * - ``net6197``
     - 108 um
     - 146 um
     - 285 um
     - 6.0 kohm, 45.5 fF
     - 421 ps
   * - ``net6068``
     - 120 um
     - 130 um
     - 218 um
     - 5.0 kohm, 38.4 fF
     - 351 ps
   * - ``net17162`` (``hold17179``)
     - 49 um
     - not measured
     - 125 um
     - 2.1 kohm, 22.2 fF
     - 448 ps, 23.33 fF

The stage reads the extracted timing, takes every net with a pin over 288 ps (the kit's 320 ps less 10%) or over its capacitance limit at SS, and inserts one BUFx4f halfway between the driver and the middle of its loads. Legalization moves the new buffers alone. Only the changed nets are routed again, with every other wire kept.

A first try on run E4's database also took the guides off every kept net, so that the router would leave them alone. Its first two sessions stopped on ``DRT-1231`` at pins of kept nets (``u_staging3.head_entry[3].address[23]$_DFF_P_/SE`` after 15 minutes, ``u_axi_master.window_entry[2].page[11]$_DFF_P_/D`` after 37). The third session, with both nets routed again, ended after 30 passes with 5 markers, two of them shorts between kept nets beside the staging macros' pins, because a kept net that the router rips up near a marker has no guide to route in. That try still left three pins at 326 to 329 ps on ``net7849``, whose buffer legalized onto the column's west edge. The stage therefore keeps every net's guides, routes the nets on those two pins from the first session (``flow/eco_fix_stuck_pins.txt``) and takes the 10% margin.

In run E5 the stage found 40 pins, added 19 buffers and routed 40 nets. The router's first pass left 729 markers, mostly on kept wires that it re-checks, and it reached 0 after six passes in 29.6 minutes at eight threads, peak 34.3 GB, with no ``DRT-1231``. The flow's figures on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Hold WNS at FF
     - Pins over the slew or capacitance limit at SS
   * - run E4, after the threshold swaps
     - +6.7 ps
     - +2.7 ps
     - 17
   * - run E5, after the electrical repair
     - +6.4 ps
     - +2.7 ps
     - 0

``make signoff-base`` (flow of 52fcfd7) built the final database, the GDS and the views from the repaired database and ran the sign-off beside the project's scripts. That first run ended SIGNOFF FAIL on ``electrical`` alone, because nothing failed under the closed design's two pending rows, which the command reads at its start. With the rows taken out, a second ``signoff run signoff/anafi_xfb.toml --record`` of the same database ended SIGNOFF PASS, 28 checks passed (``excerpts/run-e5-signoff.txt``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst place7064/A 0.2865 ns (at most 0.32)
           capacitance/func/SS: 0 pins over; worst _110062_/Y 16.62 fF (at most 23.04)
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.007003 ns; output_setup/func/SS 0.005228 ns; hold/func/FF 0.002669 ns
   SIGNOFF PASS anafi_xfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run E4
     - Run E5
   * - Setup at SS, between registers and to outputs
     - +7.2 ps, +5.3 ps
     - +7.0 ps, +5.2 ps
   * - Hold at FF, both modes
     - +2.7 ps
     - +2.7 ps
   * - Slew at SS
     - 16 pins over, worst 553 ps
     - none over, worst 286.5 ps
   * - Capacitance at SS
     - 1 pin, 23.33 fF against 23.04 fF
     - none over, worst 16.62 fF
   * - Routing, LVS, DRC (80 windows)
     - 0 opens, 0 shorts, 0 judged markers
     - 0 opens, 0 shorts, 0 judged markers
   * - IR drop VDD, VSS
     - 1.84%, 1.58%
     - 1.84%, 1.58%
   * - Port-register skew at SS, register clock slew at TT
     - 44.2 ps, 51.7 ps
     - 44.2 ps, 51.7 ps
   * - Standard cells, cell area
     - 78,923, 14,079 um2
     - 78,942, 14,081 um2

The project's scripts ran on the same database beside the first sign-off run and pass: ``make layout-figures`` (64.8% layout utilization, 1.1% SLVT, register insertion 318.1 ps mean at SS with 88.6 ps of skew, every SRAM 16.6 to 47.4 ps ahead of its launching registers), the scan shift of all 16 chains, the reset checks on the RTL and the netlist, and their bad-input tests. The hand-off views of the closed design were written again from this database.

This is the closed design's database as ``make signoff`` builds it from the flow of 52fcfd7, but the run reused the build folder, whose stages up to the threshold swaps are run E4's under the same keys. ``make signoff`` from a clean checkout was not run. The ECO level was not rebuilt on run E5: its stage routes the whole design of the closed database again (about two hours), and its figures stay those of the stage's second run on run E4.

From commit fa24b8f, which records run E5, ``signoff run signoff/anafi_xfb.toml --release`` (six cores, output to a folder of its own) judged the same database with the release bars and ended SIGNOFF PASS, 29 checks passed, in 33 minutes. Its record check compared 24 figures with ``runs/signoff.csv`` and passed (``excerpts/run-e5-release.txt``). CI on a fresh clone of fa24b8f with an empty home folder passed its 13 steps in 19.4 minutes beside that run.

The stage's route keeps the other wires, but it depends on listing in advance the pins on which the router stops with ``DRT-1231``. A database other than run E4's can stop on new pins, and each stop costs a session of up to 40 minutes before the script routes that pin's net too (four sessions at most).

Branch respin-2 to global route
-------------------------------

The RTL of branch ``respin-2`` (the draw-end and overlap-barrier fixes with the staging area change, merged with main at 2581824 as 32b1140) was taken through the flow to global route in its own build folder (``make grt-shift THREADS=8``), beside the ECO stage, to see whether it can replace the RTL of run E4. It has not been routed. Figures against run E, whose placement, tree and global route run E4 carries:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run E (RTL ceb378f)
     - respin-2
   * - Floorplan utilization
     - 55.68%
     - 55.89%
   * - Placement: cells, buffers, SLVT, cell area
     - 72,287, 6,551, 0.3%, 13,292 um2
     - 74,384, 8,132, 1.7%, 13,510 um2
   * - Placement: SS setup
     - -1.4 ps
     - -8.8 ps
   * - Tree: register skew at SS, mean insertion
     - 88.3 ps, 357.5 ps
     - 124.7 ps, 361.9 ps
   * - Tree: hold buffers
     - 5,322
     - 5,651
   * - Global route before and after repair, SS setup
     - -33.0 ps after repair
     - -142.4 ps, -49.5 ps after repair
   * - Global route, FF hold after repair and after the shift repair
     - -3.5 ps, 7.4 ps
     - -27.7 ps, 2.7 ps
   * - Cells after the shift repair
     - 78,704
     - 81,372

The branch's RTL costs 1.6% more cells at placement, about 16 ps more setup at global route and 36 ps more register skew after the tree. The skew figure, 124.7 ps, leaves less room for the port budgets and for hold than run E's 88.3 ps, and its cause has not been looked at. These figures are from one run each and were not repeated.
