ECO dry runs
============

The ECO stage (``flow/eco_layout.tcl`` up to its routing step) was run on the globally routed base database of run D (``5_1_shift.odb``, RTL e24de48) with the frozen netlist of that run and a netlist of the ECO RTL synthesized by the flow. Each run takes about five minutes at four threads. From run 9 on, the base database is a copy of that ``5_1_shift.odb`` taken at 07:32 on 24 December with its 03:34 timestamp and byte for byte equal to it, and the frozen netlist is a copy of run D's as well, because a later flow run rewrote the shared build folder from 08:03. The earlier runs read the same files in place, so the figures of all runs rest on one base. Timing is at placement parasitics, setup at SS and hold at FF, after the stage's repair.

The first dry run, with the ECO patch of e24de48, missed both of the ECO's own targets::

   changes: 200 endpoints of 8274 differing in structure, 0 registers or gates added, 0 removed, 0 clocks moved
   patch: 200 outputs, 1652 cells
   swept 894 cells without loads
   repaired, slow: setup WNS -449.7 ps, TNS -18479.7 ps; hold WNS 30.7 ps, TNS 0.0 ps
   cells: 1561 added, 894 removed, 70 resized, ...; 3.02% of the 83727 instances of the closed design without fillers

The worst path ran from ``u_query.query_beat[0]`` through the response slot select and the new 32-bit subtraction to ``rsp_data[61]``. The register's output had 48 loads, because the patch joins frozen nets at their drivers, and the subtraction alone took about 1 ns. In the lanes, the fit change altered the function of the beat masks, so the mask cones of both lanes were copied, and adding the span inside the precompute subtraction copied the four ``preload_limit`` subtractions. Their held frozen drivers, which could not be sized, also slowed unchanged endpoints (``preload_record``, ``record``, the room and record gate enables) by up to 150 ps.

The patch now keeps the fit in bit 31 of the room, which is a second sign bit, and forms the drop count a beat ahead from a select of its own (Specification, ECO: primitive drop). The stage pairs equal registers that synthesis kept under different names, lets setup repair size the frozen drivers of nets that the change loads, and sizes and places an added clock gate like a leaf driver of the closed tree.

From run 9 on, the setup columns give the ECO's own endpoints first and in parentheses every endpoint, which adds the closed design's ``aw_credit`` paths. The hold column is the slow corner's, as the stage reports it. Its figure at FF stays between 4.2 and 4.7 ps in every run, above the 4 ps margin of the stage's hold repair.

.. list-table:: Dry runs, in order
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Added, removed, resized
     - Share
   * - 0
     - ECO patch of e24de48
     - -449.7
     - -18,479.7
     - 30.7
     - 1561, 894, 70
     - 3.02%
   * - 1
     - drop count held a beat ahead, room falling by n strides per primitive
     - stopped: a removed register (``event_slot``) left loads undriven
     -
     -
     -
     -
   * - 2
     - as 1, with equal registers paired (5bfbe4f)
     - -184.6
     - -15,054.5
     - 8.7
     - 2535, 1214, 49
     - 4.54%
   * - 3
     - span back in ``preload_limit``, fit in room bit 31
     - -266.5
     - -15,466.2
     - 19.8
     - 1662, 658, 40
     - 2.82%
   * - 4
     - ``preload_limit`` frozen, span compared at the room's update
     - -354.0
     - -3,460.7
     - 11.1
     - 1399, 102, 16
     - 1.81%
   * - 5
     - drop count in 16-bit halves, compares from registers or split, frozen drivers sized (7d0b4ce)
     - -108.8
     - -765.3
     - 6.1
     - 1465, 65, 93
     - 1.94%
   * - 6
     - added clock gate sized as a leaf driver
     - -110.2
     - -616.9
     - 31.1
     - 1437, 65, 91
     - 1.90%
   * - 7
     - added clock gate placed among its registers (0b8ba91), patch of ff01e43
     - -108.8
     - -308.1
     - 12.5
     - 1414, 65, 109
     - 1.90%
   * - 8
     - load compare on bits 8:0 and a zero test of bits 30:9
     - -114.7
     - -330.2
     - 18.0
     - 1385, 105, 107
     - 1.91%
   * - 9
     - fit from the limit less the span and the offset, span registered, drop count in thirds
     - -5.3 (-11.5)
     - -5.3 (-25.2)
     - 15.7
     - 1872, 100, 57
     - 2.42%
   * - 10
     - ``n * stride`` registered at the load (``primitive_stride``), drop count in 10, 11 and 11 bits with the middle equality registered
     - -46.1 (-46.1)
     - -48.1 (-68.0)
     - 20.5
     - 1872, 108, 44
     - 2.42%
   * - 11
     - limit less span registered (31 bits), load compare in kept groups of five bits, one-hot ``drop_slot``
     - -2.6 (-11.5)
     - -2.6 (-22.6)
     - 13.5
     - 1734, 89, 19
     - 2.20%
   * - 12
     - as 11, the borrow of the limit less span through kept runs of clear bits
     - -2.1 (-11.5)
     - -2.1 (-22.1)
     - 15.9
     - 1817, 89, 21
     - 2.30%
   * - 13
     - low nine bits and borrow registered, upper offset compared with the limit and the limit less one, kept groups of seven bits
     - -0.1 (-11.5)
     - -0.1 (-20.0)
     - 17.3
     - 1723, 91, 34
     - 2.21%

Run 7 was the branch's state before run 9. Its endpoints below zero at SS::

   lanes[1].u_lane.contexts[0].room[31]$_DFF_P_/D  -108.78
   lanes[0].u_lane.contexts[0].room[31]$_DFF_P_/D   -84.77
   lanes[1].u_lane.contexts[1].room[31]$_DFF_P_/D   -47.24
   lanes[0].u_lane.contexts[1].room[31]$_DFF_P_/D   -30.54
   u_query.dropped_high[15]$_DFF_P_/D               -16.30
   u_axi_master.aw_credit[2]$_SDFF_PP0_/D           -11.53
   u_axi_master.aw_credit[1]$_SDFF_PP0_/D            -8.43
   u_query.dropped_low[15]$_DFF_P_/D                 -0.48

The two ``aw_credit`` endpoints miss by the same amount on the closed database before any edit, so they are the base design's and not the ECO's. The room paths run from the slot's write offset through the frozen load subtraction (at 973 ps) and eight further levels of the load compare, which synthesis maps as chains. Run 8 rewrote that compare and moved the worst path to the span select instead, so it was not kept.

Hold stays met. Its worst slack at FF moved from 11.4 ps to 4.7 ps, on scan inputs of and behind the added flops, which the stage's hold repair keeps above its 4 ps margin.

Run 9 takes the load's fit from the sign of ``preload_limit - preload_span - offset``, a subtraction of its own beside the room's, so the late write offset passes one carry tree and not the room's subtraction followed by a compare. The span ``(n - 1) * stride`` is registered with the other preload sums (``preload_span``, nine flops a context), because its slot select was the worst path of run 8. The drop count is taken in thirds of 11, 11 and 10 bits, which shortens the carry chains behind ``drop_slot`` from 16 bits to 11. Both groups of paths now meet except one stepped compare::

   lanes[1].u_lane.contexts[0].room[31]$_DFF_P_/D    -5.28
   u_query.dropped_low[10]$_DFF_P_/D                  5.09
   u_query.rsp_data[63]$_SDFF_PP0_/D                  5.91

The remaining path starts at the shadow ``stride`` and forms ``n * stride`` with an adder before the 10-bit compare of the stepped fit. The share rose to 2.42%, since the separate subtraction adds about 100 cells a context and the patch added 37 flops.

Run 10 registers ``n * stride`` with the shadow settings, which removed the stepped path, and moves the drop count to thirds of 10, 11 and 11 bits with the equality of the middle thirds registered, so that the upper third's borrow no longer waits for a zero test of the middle third. The load compare, unchanged in source, came out of synthesis as a chain 14 levels deep after the slot select and missed by 46.1 ps. Runs 9 and 10 show the same expression mapped at least 40 ps apart, so a formula alone does not hold its timing.

Run 11 forms the limit less the span a cycle earlier (``preload_fit``, 31 flops a context). The tag reaches the lanes at least five cycles after the pending set is copied, and the earlier preload sums use two of them. The load then compares the offset with a register, in six groups of five bits and a tree whose nets carry ``keep``. The mapper still restructures across a kept net, but it reuses the kept nodes, and the depth of the compare after the offset fell to about ten levels. Before repair the stage reported -217.0 ps where run 9 had -1611.0 ps. The new register's own path then missed by 2.6 ps, since the 9-bit borrow passed a chain of six AND gates through the upper bits. Run 12 formed those runs of clear bits apart from the borrow and kept them, and synthesis built them as a chain of ten gates from the limit (-2.1 ps).

Run 13 registers only the low nine bits of the limit less the span and their borrow (10 flops). The upper offset bits are compared with the limit's own bits, and with the borrow set also tested for being one below the limit. That test needs no carry: the offset plus one equals the limit when every bit agrees with the carry formed from the bit below. The compares are kept in groups of seven bits. Every endpoint of the change meets, and the last miss is a frozen one::

   lanes[0].u_lane.contexts[0].record[37]$_DFF_P_/D    -0.09
   lanes[0].u_lane.contexts[0].room[31]$_DFF_P_/D       2.07
   lanes[0].u_lane.contexts[1].room[31]$_DFF_P_/D       2.29
   u_query.dropped_middle[10]$_DFF_P_/D                 6.42
   u_query.rsp_data[51]$_SDFF_PP0_/D                   12.77

``record[37]`` is a frozen endpoint behind the same write offset, whose nets now carry the compare's loads, and it had 0.28 ps to 3.10 ps in runs 9 to 12. The two ``aw_credit`` endpoints keep their -11.5 ps and -8.4 ps. Setup repair stops at zero slack, so the endpoints of the change end a few picoseconds above it and not with margin. The share is 2.21%, against 1.90% in run 7, because the patch adds 155 flops (29 in each lane context and 39 in the query unit). With this patch the ECO bench passes at 2, 3 and 4 lanes (12 runs each, the three runs of ``bench-lanes`` pending as listed), the ECO level's sign-off passes its lock, design and bench checks, and ``make eco-early`` passes on the flow's synthesis, whose netlist equals the one of run 13.

Not yet run with this patch: routing of the change, extraction, and the sign-off timing of the ECO level.

Known weaknesses of run 13's patch: the change's endpoints end 2 to 6 ps above zero at placement parasitics, so routed parasitics may take them below; ``keep`` does not stop the mapper from restructuring around the kept nets, and the same source mapped about 40 ps apart between runs 9 and 10; ``preload_fit`` is correct only while a draw's tag reaches the lanes at least five cycles after its settings are copied; and ``room_loaded[31]`` is left unused in the ECO's RTL, which Verilator's ``-Wall`` reports and ``make lint``, which reads the frozen RTL only, does not.

The five cycles are the stitcher's take (``pending_kind``) and tag issue (``tag_valid``), the crossbar's ``read_tag_valid`` and ``select_tag_valid``, and the lane's tag register in the crossbar, counted from the edge at which ``execute_draw`` copies the pending set. The decoder's ``pend_busy`` holds the set until a cycle after ``set_loaded``, so no later draw replaces it before the load. The testbench now asserts the gap and that the tag belongs to the draw whose set is held, at every lane's draw tag. ``make bench-lanes`` and ``make eco-bench`` pass with it at 2, 3 and 4 lanes, with the three pending runs failing only on their own rows, and the shortest gap in every run is exactly five cycles. ``make test-tag-gap`` builds a copy of the RTL whose crossbar skips the read stage for tags, and the bench stops on ``tag gap: lane 0 took draw tag 01 4 cycles after its pending set was copied, at least 5 needed``. The preload registers themselves are not compared with the set.

Runs on run E's database
------------------------

Runs 14 and 15 put the patch of run 13 on run E's globally routed database (``5_1_shift.odb`` of run E, the same RTL as run D, with the clock tree's spacing-only rule), the ECO netlist of run 13 and the stage of 71aa511 cut before routing. The first netlist tried, left in the build folder by an older flow synthesis of the ECO, was from before run 13 and is not counted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS of the change (ps)
     - All endpoints (ps)
     - Hold WNS, FF (ps)
     - Added, removed, resized (moved)
     - Share
   * - 14
     - run 13's patch and stage on run E
     - 1.23
     - -121.3
     - 4.4
     - 1721, 95, 43 (10)
     - 2.21%
   * - 15
     - as 14, the change repaired to 10 ps
     - 7.72
     - -121.3
     - 4.4
     - 1721, 95, 51 (13)
     - 2.22%

In both runs the endpoints below zero are the closed design's own ``aw_credit[2:0]`` and ``axi_wvalid`` (-121.3 ps to -77.4 ps), whose paths start at the input port ``axi_wready`` and pass a 98 ps hold buffer (``HB4xp67``) that run E's hold repair put behind the port. They read -33.0 ps or better at run E's global route and are repaired by the base flow's rounds on the routed database, so the stage, which holds every cell outside the change, leaves them. The change's worst endpoint rose from 1.23 ps (``record[37]``, a frozen endpoint loaded by the change) to 7.72 ps (``room[31]`` of lane 0, context 0) with the margin, for eight more resized cells. The stage keeps the margin, since it has no repair after routing. Moved cells are resized cells that no longer fit their sites, and the stage lists them with the removed cells for the frozen table's exceptions.

ECO stage on run E3's routed database
-------------------------------------

The first run of the whole stage (``make eco-layout``, flow of 09a7198 on run E3's final database, six threads) edited and repaired the change as in dry run 15: 1,721 cells added, 95 removed, 54 resized (13 of them moved), 77 spares taken, 2.22% of the 84,266 instances of the closed design. At placement parasitics the worst setup slack was -0.9 ps at SS and hold +4.4 ps at FF. The whole design was then routed again from new guides in 146.7 minutes (peak 32.1 GB), with 0 router violations and no net left without wires.

The run stopped after the route. The fill put the closed database's fillers back where their sites were free and then called ``filler_placement`` for the gaps, but that command does not see fillers that are already placed, and the placement check found 260,030 overlaps between old and new fillers (``DPL-0033``). The stage wrote its database only at the end, so the route was lost and no extracted figure exists.

a0c1f67 fills the rows with ``filler_placement`` alone, as the finish stage does, and writes the routed database (``results/routed.odb``) before the fill. On run E3's final database, the command alone gives back the same 268,170 fillers, and the placement check passes. Fillers are excepted from the frozen placement. The stage has not run again, since the closed design's database is being rebuilt (run E4 in ``respin-flow.rst``).

ECO stage on run E4's routed database
-------------------------------------

The stage ran again on run E4's final database (``make eco-layout FINISH_TARGET=``, stage of a0c1f67, six threads). The edit and repair went as on run E3:

- The change moves 36 endpoints (the ``room[31]`` registers of the four lane contexts and ``rsp_data[63:32]`` of the query unit), adds 156 registers and gates and a patch of 1,582 cells, takes 82 spares as placement targets, adds its 155 registers to the scan chains and sweeps 95 cells left without loads.
- Edited and legalized, at placement parasitics: SS setup -212.9 ps, FF hold -17.5 ps. Repaired: SS setup -22.4 ps, FF hold -3.8 ps.
- 1,721 cells added, 95 removed, 39 resized (7 of them moved), 78 spares taken and not resized: 2.20% of the 84,422 instances of the closed design without fillers, 2.29% with the spares.

The whole design was then routed again from new guides: 2,893 nets changed, detailed routing in 79 minutes at a peak of 34.7 GB, 0 router violations and no net without wires, 96.9 minutes from the start of the stage. The rows were filled with 259,945 fillers (267,281 in the closed database) and the placement check passed, which confirms the fill change of a0c1f67.

At the stage's own extraction the route cost setup: SS -36.2 ps (TNS -99.1 ps) on ``lanes[1].u_lane.contexts[0].room[31]``, a path of the change whose last eight gates are the change's own, all LVT, and FF hold -4.5 ps. Setup repair had left -22.4 ps at placement parasitics; it only sizes cells, and it holds the closed design's cells. The worst setup paths after the route::

   lanes[1].u_lane.contexts[0].room[31]$_DFF_P_/D     -36.22
   lanes[0].u_lane.contexts[1].room[31]$_DFF_P_/D     -17.56
   lanes[0].u_lane.contexts[0].room[31]$_DFF_P_/D     -17.22
   u_query.dropped_middle[10]$_DFF_P_/D               -14.05
   u_query.rsp_data[51]$_SDFF_PP0_/D                   -7.50

Threshold swaps after the route (``scripts/eco_layout_swaps.sh``, the closed design's ``flow/eco_vt.tcl`` on the ECO's database, added in be79a45) chose 51 cells and took SS setup to +8.7 ps with no net left without wires. They write the ECO's final database, netlist, DEF and SPEF to ``build/flow/eco/final``, where its GDS, views and sign-off read them.

Hold at FF stays at -4.5 ps on two scan links in mode func, each a register that drives the next register's scan input with no cell between: ``u_slot_counters.slots[1].offset_count[0]`` to the change's ``lanes[0].u_lane.contexts[0].preload_fit[7]`` (-4.48 ps), which the stage's hold repair had left at -3.8 ps, and ``u_staging3.side_entry[6].strobe[2]`` to ``row[1]`` (-0.58 ps), a link of the closed design whose wires the route laid out again. A hold buffer needs a route, which the stage does not have after its swaps. At the stage's extraction two pins break the 320 ps slew limit at SS (``_092202_/B2`` 329.8 ps, ``place5447/A`` 328.6 ps) and no pin breaks the capacitance limit, against 16 and one pin on run E4 itself.

The first sign-off attempt on this database was stopped after its first results, for three faults of the project's own:

- ``frozen`` placement found 12 cells of the closed database turned in place, from MY to R0 or from R180 to MX. Each is a cell that the stage resized and legalisation put back in the row's orientation. The stage's list compared locations only. ``flow/eco_write.tcl`` now lists every cell with a new master whose location or orientation changed, against a dump of the closed database (``flow/eco_placements.tcl``): 19 of 75 resized cells. A cell that moved or turned without a new master is not listed, so the check still finds it.
- The except entry ``FILLER*`` matched no change, since ``frozen`` does not compare fillers. It was removed.
- The bench ran an old copy of the patched bench in ``build/eco/tb`` that lacked two tests, because ``make signoff`` built the ECO's RTL but not its bench. ``signoff`` and ``signoff-eco`` now build ``eco-tb`` first.

With those three fixed, the sign-off of the ECO level on this database (``signoff run signoff/anafi_xfb_eco.toml --record``, the stage and lists of be79a45 with the frozen and bench fixes above) ended SIGNOFF FAIL:

- Passed: lock, size, structure, placement, design, crossings, equivalence, frozen (pins, pin order, outline, placement, with 114 listed changes), grid, parasitics, corners, LVS, coverage, bench, power, routing, macros, IR drop, gate simulation, exceptions, constraints, SDC, mutants, RTL, and the goals: 2.35% of instances changed against 3%.
- Setup at SS +8.7 ps (``setup_slack_ns`` 0.008666).
- Open, as listed: hold at FF -4.5 ps and at TT -1.9 ps on the scan link into ``preload_fit[7]``, and two slew pins at SS (329.8 ps and 328.6 ps).
- Failed: ``clocks``, register clock slew at TT 61.8 ps against 60 ps on 12 pins. The stage hangs each added register on the nearest leaf driver of its clock source, and 21 of the 51 loads of ``clock_leaf_96`` are added registers (leaf clusters of the closed tree hold up to 32).
- Failed: ``drc``, one V1.S.2 marker at (171.02, 159.67) um, where run E3 had one on a clock net and run E4 none.

The project's scripts on this database (``make layout-figures`` and ``make scan-shift`` on the ECO's database and netlist) fail on the scan chains: chains 8 and 9 fork after 520 and 760 flops (at ``u_staging0.previous_address[13]`` and ``u_staging1.head_entry[0].address[7]``), 1,374 scan flops lie on no traced chain, and shifting fails on three chains. The stage put each added flop behind the nearest scan flop on that flop's output net and moved only the scan inputs on that net, so the chain forked wherever a buffer stood between two flops; all 155 added flops went to the two chains that pass the lanes. On the same database every SRAM leads its launching registers by 11.6 to 44.2 ps at SS (at FF ``u_staging3`` lags by 1.1 ps; the script judges the slow corner), utilization is 65.8%, and the reset check passes on the ECO's RTL and on its netlist.

The stage now walks the chains with the project's tracer, puts each added flop in front of a nearby scan flop, where it takes the net at that flop's scan input, and gives each chain at most its share (ten here), and it stops if any chain is not whole afterwards (6c70e86).

Second stage run on run E4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second run (stage of 6c70e86, six threads, beside CI) put 10 added flops on 15 chains and 5 on one, 1,255 to 1,260 flops a chain. It added 1,683 cells, removed 95 and resized 40 (9 of them moved): 2.15% of the instances at the stage's count. Repaired at placement parasitics: SS setup -22.4 ps, FF hold -3.8 ps. The whole design was routed again with 0 violations and no open net (2,833 nets changed), 109 minutes from the start of the stage. Extracted: SS setup -38.4 ps, FF hold -14.7 ps (TNS -40.1 ps). Threshold swaps chose 36 cells and took setup to +3.4 ps; hold stayed at -14.7 ps. The list for the frozen exceptions holds 95 removed cells and 21 of the 61 resized cells, moved or turned.

Its sign-off (``signoff run signoff/anafi_xfb_eco.toml --record``, the stage of 6c70e86) gave:

- Passed: lock, size, placement, structure, design, bench, equivalence, coverage, grid, frozen (pins, pin order, outline, placement), crossings, parasitics, corners, macros, LVS, power, IR drop, routing, gate simulation, mutants and RTL.
- Setup at SS +3.4 ps.
- Hold -14.7 ps at FF on 9 endpoints and -0.4 ps at TT. The worst is a path of the closed design, ``u_slot_counters.slots[3].offset_count[8]`` to ``u_query.snapshot[362]``, whose capture clock arrives 82 ps after its launch clock at FF. The stage routes the clock nets again with the rest, so the closed design's skew moves. Scan links into and out of added registers read up to -5.9 ps.
- Slew over 320 ps at SS on 11 pins, worst ``_090047_/C1`` 507.6 ps, on the lane-to-staging nets of the closed design.
- One V1.S.2 marker at (104.11, 6.85) um, in a spot that ``clknet_leaf_144_clk`` and two gated clock nets of ``u_staging3`` cross.

The project's scripts pass on this run: ``make scan-shift`` shifts all 16 chains (0 of 20,150 scan flops off a chain), ``make layout-figures`` passes (every SRAM leads at SS), and the reset check passes on the ECO's RTL and netlist.

Between the two runs hold, slew and the V1.S.2 marker moved with the whole-design route: 2 slew pins and -4.5 ps of hold on the first, 11 pins and -14.7 ps on the second. The added registers' clock loads are still not spread over leaf drivers.

Repair after the swaps, tried on run E4's ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closed design's electrical repair (``flow/eco_fix.tcl``) routes only the nets that it changes and keeps every other wire. It was tried on the second run's final database with hold repair added in both modes, inside incremental global routing, and the fillers taken out before the route and put back after it. It added 12 slew buffers and 17 hold buffers and routed 70 nets with 0 router markers and no net left without wires. FF hold went from -14.7 to +5.1 ps, setup stayed at +3.4 ps and no pin was left over the slew or capacitance limit. The stage runs this step after its swaps since 3537863, with a hold margin of 5 ps.

The same commit range makes an added register take the nearest leaf driver of its clock that holds fewer than 32 loads, where the first run had put 21 added registers on one driver (99fe90f). Where no driver near it has room, the register still takes the nearest.

ECO stage on run E5's routed database
-------------------------------------

The stage ran on run E5's final database with the stage of 99fe90f at ten threads (``make eco-layout FINISH_TARGET=``). Its edit, repair and whole-design route took 62.3 minutes:

- 1,691 cells added, 95 removed, 43 resized (9 of them moved), 78 spares taken: 2.17% of the closed design's instances without the spares, 2.26% with them.
- The 155 added flops went to the chains ten each, five on one chain. Nine added registers of ``lanes[0].shadow_gate``, ``lanes[1].shadow_gate`` and ``u_query.drop_gate`` found no leaf driver with room nearby and took the nearest.
- Detailed route with 0 violations and no net without wires, 259,965 fillers.
- Extracted: SS setup -50.5 ps (TNS -259.8 ps), FF hold -5.9 ps.

The swaps' check then stopped the stage: it refuses a swap set that leaves a hold miss deeper than before, and hold read -5.87 ps before and -5.88 ps after 26 swaps. Such a miss is left to the hold repair that follows, so the check now stops only on a loss of 0.5 ps or more (d00f2da). With that, the 26 swaps took setup to +5.1 ps, and the repair found 167 pins over 288 ps or their capacitance limit. It added 29 slew buffers and 6 hold buffers, took hold to +5.0 ps in both modes and routed 68 nets. The router's first session stopped with ``DRT-1231`` on ``u_staging3.head_entry[3].address[23]$_DFF_P_/SE``, one of the two pins of the closed design's list, which the stage had not passed to this step. The second session, with 69 nets, stopped on ``u_slot_counters.slots[1].generated_count[7]$_SDFF_PP0_/SE``. Each session took about half an hour at 34 GB. The third session was ended with the machine, and its result is not known.

The step now routes the nets of the closed design's list and of a list of the ECO level's own (``flow/eco_layout_stuck_pins.txt``, both pins above) from its first session (595a670). The ECO level has not been signed off on run E5, and the build folder of this run was lost with the machine, so the stage runs again on the closed design's rebuilt database.

ECO stage on run J's database
-----------------------------

The stage ran on the final database of run J (``make signoff-eco THREADS=8`` in run J's clone, the flow of 650bdd2, RTL of 50479a9 with the patch of ``eco/``), with the V1 blockages at the clock gates' pin cuts in its whole-design route and the electrical and hold repair after its swaps. From the stage's log::

    2.2 min  repaired, slow: setup WNS 9.6 ps, TNS 0.0 ps; hold WNS -17.1 ps, TNS -25.5 ps
    2.2 min  cells: 1672 added, 90 removed, 18 resized (5 of them moved), 0 moved, 70 spares taken and not resized; 2.11% of the 84485 instances of the closed design without fillers, 2.19% with the spares
    2.3 min  8454 V1 blockages at the clock gates' pin cuts while routing
   62.9 min  detailed route: 0 violations
   64.3 min  eco, extracted, slow: setup WNS -45.7 ps, TNS -263.7 ps; hold WNS -14.3 ps, TNS -23.8 ps

Seven added registers of ``lanes[0].shadow_gate`` and ``u_query.drop_gate`` found no leaf driver of their clock with fewer than 32 loads and took the nearest. Threshold swaps chose 78 cells and took setup to +6.2 ps. The electrical and hold repair found 155 pins over the slew limit less 10% or over their capacitance limit, added 31 buffers and 6 hold buffers and routed 75 nets. Its first router session stopped on ``DRT-1231`` at ``u_staging2.head_entry[3].data[34]/SE``, and the second, with that pin's net added, ended with 0 violations. Extracted after it: setup +5.8 ps at SS, hold +5.0 ps at FF in both modes, and 81 pins still over their limits.

Sign-off (``signoff run signoff/anafi_xfb_eco.toml --record``) ended SIGNOFF FAIL with 19 checks passed:

- Failed only on their pending rows, which had no miss left under them and were removed: slack (every item met, setup +5.8 ps at SS and hold +5.0 ps at FF) and drc (no marker in the deck's windows).
- Failed: ``clocks``, register clock slew 109.9 ps at TT on 40 of 20,415 clock pins, worst ``lanes[0].u_lane.contexts[1].preload_fit[2]/CLK``, a register that the ECO adds.
- Open, as listed: slew over 320 ps at SS on 81 pins, worst ``u_query.dropped_low[7]/SE`` 390.5 ps. 80 of them are scan-enable pins, of added registers and of staging head-entry registers.
- Open from ``latency_lines`` as at the closed level: bench, coverage, mutants, gate simulation and the latency goal. The goal of under 3% of instances changed passes at 2.29%.
- Passed among the others: equivalence, frozen, LVS, routing, IR drop (VDD 1.94%, VSS 1.49%), power (122.1 mW), parasitics, corners, constraints and SDC.

The worst slew pins share one net, ``net13765``: 82 pins over a box of 72.0 by 50.8 um behind the BUFx4f that the last repair put halfway along it. The stage joins each added register to the scan-enable net of the scan flop that it goes in front of, and with at most ten added registers a chain that flop can lie far from the register, so such a net spans several clusters of the closed design's scan-enable tree, whose nets near it hold 40 to 60 pins within about 13 um by 20 um. One buffer a net, as the last repair places it, does not bring such a net under the limit.

Hold and DRC are met on this level for the first time. The register clock slew and the scan-enable slew of the added registers are the ECO stage's next faults. This database carries the former RTL, so the stage runs again on the database of the current RTL.

Scan-enable and clock nets of the added registers
-------------------------------------------------

The stage now joins an added register to the scan-enable net of the nearest scan flop whose net holds fewer pins than the largest net of the closed tree (62 pins on run J), instead of its chain neighbour's net. It hangs the register's clock on the nearest leaf driver of its source that has fewer than 32 loads and lies within 14 um, half the span of a leaf cluster. Where there is none, it places a copy of the nearest driver among the registers that need it, with the driver's own enable and scan-enable nets and the clock net of the nearest gate (cf68fd8). Each driver that gains registers is then sized as the closed tree sizes a cluster of its new count.

The stage up to its repair, before the route, was run on run J's database with the stage before and after the change, and the nets of the 155 added registers were measured over their cells' centres. Slews are those of the slow corner on placement parasitics after the stage's repair. A driver that gains registers now also takes the drive that the closed tree gives a cluster of its new size (ICGx2 or BUFx2 up to 4 registers, ICGx8DC or BUFx12f above), because the worst clock pin in the first trial of the change, ``lanes[0].u_lane.contexts[1].preload_fit[2]/CLK`` at 145.6 ps, hung with 27 added registers on ``clock_leaf_62``, a BUFx2 of a small cluster.

.. list-table::
   :header-rows: 1

   * - Added registers' nets
     - Before
     - After
   * - Widest scan-enable net
     - 82 pins over 72.0 by 51.2 um
     - 44 pins over 11.2 by 33.6 um
   * - Most pins on a scan-enable net
     - 82
     - 62, the closed tree's largest
   * - Widest clock net
     - 33 pins over 45.6 by 25.6 um (``lanes[0].u_lane.shadow_clock``)
     - 33 pins over 6.8 by 37.6 um (``eco_u_query.drop_clk``)
   * - Most pins on a clock net
     - 37
     - 33
   * - Leaf driver copies added
     - 0
     - 4 (``lanes[0]`` and ``lanes[1]`` shadow gates, ``u_query.drop_gate``)
   * - Leaf drivers resized
     - 0
     - 5 (three leaf buffers to BUFx12f, two copies to ICGx2)
   * - Worst clock slew of an added register (SS, placement)
     - 143.9 ps
     - 47.6 ps
   * - Worst scan-enable slew of an added register (SS, placement)
     - 389.5 ps
     - 117.2 ps
   * - Pins over the slew limit after the repair (SS, placement)
     - 66
     - 36, every one on the patch's own cells and at most 2.2 ps over
   * - Setup and hold after the repair (placement)
     - +9.6 ps at SS, -9.6 ps at FF
     - +11.1 ps at SS, -0.5 ps at FF

Slew after routing was not measured in this trial, since the full stage takes about two hours. Run J's ECO level read 390.5 ps of scan-enable slew at SS in sign-off, against 389.5 ps here before the change, and 109.9 ps of clock slew at TT. The stage runs on run K's database next.
