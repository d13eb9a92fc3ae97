Repaired RTL: runs G to I
=========================

Run G is the first layout of the RTL whose W arbitration, burst offering, gap layouts and overlapping bindings were repaired, with the SRAM views derated 1.53 late and 0.70 early. It is ``make signoff THREADS=12`` in a fresh clone of 6af39d4 with an empty build folder. Later commits up to the one that records it change only the bench lists, ``signoff/pending``, the documents and the run records, none of which is an input of a layout stage.

RTL and constraint changes
--------------------------

The bench gained four runs that fail on the former RTL and pass on this one, and the runs ``stall_rate`` and ``overlap`` now pass. ``make bench-lanes`` gives the same figures at ``NUM_LANES`` 2, 3 and 4 unless noted.

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Former RTL (ceb378f)
     - This RTL
   * - One slot beside four-beat visibility bursts, cycles a line and visibility share (``vis_four``)
     - 3.017 and 0.663
     - 2.000 and 0.500
   * - One slot beside one-beat visibility bursts, visibility share (``vis_one``)
     - 0.250, with 619 idle W cycles
     - 0.500, no idle W cycle
   * - Visibility writer alone, cycles a beat for bursts of 1 to 4 beats (``vis_alone``)
     - 2.000, 1.500, 1.333, 1.500
     - 1.000 for every length
   * - One slot at strides 18 to 28 dwords, cycles a vertex (``gap_strides``)
     - 4.049 to 6.745
     - 3.995 to 4.002
   * - Latency from 28 bytes into a line, strides 19 to 22 (``gap_strides``)
     - 17 to 19 cycles
     - 13 cycles
   * - Cycles a line before and after a W stall (``stall_rate``)
     - 2.089 and 2.086
     - 2.000 and 1.995
   * - Dwords that keep the earlier draw's data (``overlap``, both cases)
     - 128 of 367, and 2 of 6
     - 0
   * - ``latency_lines``, four slots closing two lines on the final beat
     - 18 cycles at 4 lanes, 21 paced at 2 and 3 (bounds 16 and 20)
     - unchanged
   * - ``latency_lines``, two lines a beat in every slot, 3 and 4 lanes
     - 34 and 46 cycles
     - 30 and 45 cycles

The flow's synthesis gives 74,058 standard cells against 70,190, and 12,780 um2 of cells after the scan swap against 12,104. The visibility data buffer's two more entries take about 1,430 cells, and the decoder's overlap flags about 1,400. The frozen outline therefore holds 58.8% instead of 55.7%:

::

   outline: macros 13247 um2, halos and blocked gaps 2666 um2, 21739 um2 left for cells
   outline: utilization 58.79% (cell area 12780 um2 after the scan swap), height to width 1.252

The floorplan stage used to stop above 56%. The outline never grows, so the stage now builds it and the floorplan check lists the figure in ``signoff/pending``.

Placement and the tree
----------------------

Placement repair left -10.7 ps at ``u_axi_master.candidate_end[5]`` with ideal clocks (the former RTL, placed with the same derates in a separate session, left +0.6 ps). A waiting candidate now takes the lines that its slot links on, so ``candidate_end`` is loaded every cycle from the pick or from the held slot's length.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run F (former RTL)
     - Run G
   * - Register insertion delay, mean at SS
     - 357.5 ps
     - 356.4 ps
   * - Register skew at SS / FF
     - 88.3 ps / not recorded
     - 104.0 ps / 75.5 ps
   * - Worst register clock slew at SS
     - not recorded
     - 57.2 ps
   * - SRAM lead over its launching registers
     - two SRAMs outside 0 to 100 ps (-5.3 ps at SS, -4.5 ps at FF)
     - 12.2 to 40.8 ps at SS, 6.6 to 28.2 ps at FF
   * - Setup WNS / TNS at SS after repair
     - -10.9 / -25.6 ps
     - -29.0 / -133.2 ps
   * - Hold WNS at SS / FF after repair
     - 22.3 / 11.0 ps
     - 27.6 / 15.0 ps
   * - Hold buffers
     - 5,322
     - 4,670

The worst paths after the tree run from the ``axi_wready`` port into ``u_axi_master.aw_credit`` (-39.7 ps, a port budget of 515 ps into a register clocked 68 ps ahead of the mean arrival) and into ``lanes[0].u_lane.contexts[0].room`` (-27.4 ps).

Global route
------------

The global router left no overflow. M3 is the fullest layer at 61% and M2 takes 52%.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run F (former RTL)
     - Run G
   * - Setup WNS / TNS at SS before repair
     - -62.2 / -3,077.7 ps
     - -64.0 / -9,961.6 ps
   * - Setup WNS / TNS at SS after the second repair
     - -32.6 / -85.3 ps
     - -49.9 / -203.4 ps
   * - Hold WNS at FF after the second repair
     - -3.1 ps
     - -16.1 ps (TNS -101.9 ps)
   * - Cells after the stage
     - 78,502
     - 84,432

The shift repair added 196 cells and left FF hold in mode shift at +2.5 ps after its whole global route, with 84,628 cells. Detailed routing started about 80 minutes after synthesis.

Detailed route
--------------

Detailed routing ran at eight threads, the route stages' own count. It went from 30,193 markers after the first pass (26.6 minutes) to 4,527, 3,285, 82, 12, 10, 10 and 0, in 1 hour 43 minutes, with a peak of 32.9 GB, beside run H and a CI run. The antenna check found no violation. Run F had 27,729 markers after its first pass and took 1 hour 56 minutes.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:53:02, elapsed time = 01:43:01, memory = 28662.57 (MB), peak = 32904.88 (MB)
   [INFO ANT-0002] Found 0 net violations.

The flow's figures on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Detailed route, extracted
     - Run F (former RTL)
     - Run G
   * - Setup WNS / TNS at SS
     - -109.6 / -561.0 ps
     - -40.0 / -2,659.3 ps
   * - Hold WNS at SS / FF
     - not recorded / -25.7 ps
     - 27.7 / 3.7 ps

The worst paths end at ``u_axi_master.aw_credit`` from the ``axi_wready`` port, at ``u_axi_master.axi_wvalid`` and at the staging head entries. The repair round then started on this database.

Run H: the RTL after the area repairs
-------------------------------------

Nine RTL commits after run G's start cut 665 um2 of cells without changing a bench figure (one comparator for the overlap flags, one-hot W push selects, OR-ed read data from staging and ingress, a shared crossbar copy register, and narrower lane registers), so the netlist fits the frozen outline again:

::

   outline: utilization 55.73% (cell area 12115 um2 after the scan swap), height to width 1.252

Run H is ``make grt-shift THREADS=4`` in a fresh clone of c9ebcc7, beside run G's detailed route, and stops after the global-route stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (before the area repairs)
     - Run H
   * - Standard cells in synthesis
     - 74,058
     - 68,180
   * - Setup WNS at SS after placement repair, ideal clocks
     - -10.7 ps
     - -10.2 ps
   * - Register insertion delay mean / skew at SS
     - 356.4 / 104.0 ps
     - 346.9 / 93.1 ps
   * - Worst register clock slew at SS
     - 57.2 ps
     - 48.9 ps
   * - Setup WNS / TNS at SS after the tree's repair
     - -29.0 / -133.2 ps
     - -62.8 / -332.2 ps
   * - Hold buffers after the tree
     - 4,670
     - 4,293
   * - Setup WNS / TNS at SS after the second global-route repair
     - -49.9 / -203.4 ps
     - -71.4 / -1,135.3 ps
   * - Hold WNS at FF after the second global-route repair
     - -16.1 ps
     - +4.0 ps
   * - Global-route usage, overflow
     - 34.9%, 0
     - 36.5%, 0
   * - Cells after the stage
     - 84,432
     - 78,430

The worst paths in both runs start at the ``axi_wready`` port (515 ps of input delay) and run through about twelve gates of the W queue's credit and valid logic into ``u_axi_master.aw_credit`` and ``u_axi_master.axi_wvalid``. Their capture registers are clocked about 65 ps ahead of the mean register arrival that the port budget counts from, and in run H the path reads -62.2 ps on the placement estimate after the global-route stage. Run G's figures show that the repair round and the detailed route recover much of the global-route estimate (-49.9 ps before, -40.0 ps on the extracted wires), but whether run H closes has not been seen. Shortening this cone, or clocking its registers later, is the next change to judge at global route.

Not run on either database: the repair round's results (run G's was running when this was recorded), the threshold swaps, the last repair, the finish stage, the views, ``signoff run`` and the project's layout, scan and reset scripts on a netlist.

The W queue's next state is now formed for each value of the handshake and the AW load, and ``axi_wready`` and ``axi_awready`` only select among the four at the end (7bef77b). Its placement run (H2, ``make grt-shift THREADS=6`` in a fresh clone) was stopped during global placement to leave the machine to a CI run, so the change has no layout figure yet.

Run G's repair round
--------------------

The round's first session read -32.6 ps of setup at SS on the extracted wires (TNS -2,725.4 ps) and repaired it to -18.6 ps (TNS -44.2 ps). It delayed the clock of one port-capture register of ``aw_credit`` behind the ``axi_wready`` paths (-21.0 ps before). Its second session repaired on new global routes, and there setup went from -42.2 ps to -48.7 ps (TNS -234.7 to -141.6 ps), with FF hold at +4.4 ps. It added or resized 151 cells and routed 399 nets again. The whole-design route that follows had 29,427 markers after its first pass and 3,986 after its second, at eight threads, when the session's time ran out. The later stages and the sign-off of run G were not reached.

::

   round 1, before repair, func, slow: setup WNS -32.6 ps, TNS -2725.4 ps; hold WNS 27.7 ps, TNS 0.0 ps
   round 1, setup repaired, func, slow: setup WNS -18.6 ps, TNS -44.2 ps; hold WNS 27.7 ps, TNS 0.0 ps
   round 1, repaired on global routes, func, slow: setup WNS -48.7 ps, TNS -141.6 ps; hold WNS 19.6 ps, TNS 0.0 ps

Run I: the W queue change and incremental repair after global route
--------------------------------------------------------------------

Run I is ``make signoff THREADS=12`` in a fresh clone of 41d13de, the RTL with the W queue's late select (7bef77b) and 68,250 cells in synthesis. After the tree the queue's paths from ``axi_wready`` are gone from the worst list, and the tree's repair meets setup at SS.

The global-route stage of 41d13de repaired on the routes and then routed the whole design again, twice. Each new route moved nets that the repair had judged, so its second repair left setup at -120.2 ps, against -73.8 ps after its first. A probe on the same database repaired once inside incremental global routing, so that only the changed nets got new routes, and reached -30.0 ps. The stage was stopped in detailed routing and changed that way (b3ca137). A second incremental repair overflowed the routes (``GRT-0116``), so the stage keeps one (5082615). The shift-mode repair after global route now routes only its changed nets as well, and routes the whole design only if that overflows or leaves a net without a guide. The run was restarted from the global-route stage with the flow of 5082615. The stages before it have the same inputs at both commits and were kept by their keys.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H (c9ebcc7, full re-routes)
     - Run I
   * - Standard cells in synthesis
     - 68,180
     - 68,250
   * - Setup WNS / TNS at SS after placement repair and legalization, ideal clocks
     - -7.8 / -38.1 ps
     - -22.1 / -102.9 ps
   * - Register insertion delay mean / skew at SS
     - 346.9 / 93.1 ps
     - 345.2 / 101.3 ps
   * - Worst register clock slew at SS
     - 48.9 ps
     - 48.5 ps
   * - Setup WNS / TNS at SS after the tree's repair
     - -62.8 / -332.2 ps
     - +4.9 / 0.0 ps (-1.6 / -12.0 ps once placed)
   * - Hold buffers after the tree
     - 4,293
     - 4,241
   * - Setup WNS / TNS at SS on the first global route
     - -66.2 / -5,769.3 ps
     - -134.3 / -7,443.0 ps
   * - Setup WNS / TNS at SS after the global-route repair
     - -71.4 / -1,135.3 ps
     - -18.7 / -61.6 ps
   * - Hold WNS at FF after the global-route repair
     - +4.0 ps
     - +10.0 ps
   * - Global-route usage, overflow
     - 36.5%, 0
     - 36.4%, 0
   * - Cells after the global-route stage
     - 78,430
     - 78,278

After placement the worst paths run from ``lanes[1].u_lane.line_valid`` into the enables of staging 3's head-entry clock gates, through a chain of wire buffers along the staging column. On the first global route the worst are lane 0's line data into ``u_staging3.head_entry[*].data[76]`` (a 57 fF net whose far pin sees 577 ps of slew) and the AW address and credit registers of the AXI master.

The global-route stage gave the same figures and the same wire length (1,035,493 um on the first route) in the stopped try and in the restart, so it repeats itself from the same inputs at eight threads. The shift-mode repair after it added 63 cells and routed them without overflow or a net left without a guide, so the whole-design route that it falls back on was not needed.

Run G's repair round took more than three hours and did not finish. Two changes to the stages after the route follow from it: the threshold swaps now come ahead of the rounds on the routed wires (fd1371a), since a swap needs no routing, and a round that starts from met setup and hold keeps its database (7011023). Neither has run yet.

Not run when this was recorded: the end of run I's detailed route and everything after it (the swaps, the repair stages on the routed database, the finish stage, the views, ``signoff run`` and the project's layout, scan and reset scripts on a netlist), and the ECO level.

Run J: the RTL of the gap-layout change
---------------------------------------

Run J is ``make signoff THREADS=8`` in a fresh clone of 50479a9, whose AXI master holds the visibility grant back while a staging hold is high (``gap-layout-rate.rst``). The build folder started empty. The stages up to the tree are those of the commit, and the flow from the global-route stage on is that of d2ae206, which differs only in that stage's setup repair.

The global-route stage of 50479a9 stopped in its incremental repair:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (181, 145) usage=65535 limit=3300
   Error: grt_repair.tcl, 64 GRT-0228

Probes on the tree's database at four threads isolated the cause. With ``repair_design`` alone inside the incremental routing the stage routes cleanly, and without ``repair_design`` the setup repair stops at the same edge, so a move of ``repair_timing`` makes the router's edge usage wrap below zero. With buffer removal skipped the stage completes and the repaired routes read -77.3 ps at SS (TNS -558.4 ps). With pin swaps and gate clones skipped as well, so that no move but buffering adds a net, they read -23.5 ps (TNS -144.1 ps). d2ae206 uses the second setting, and run J was restarted from the global-route stage with it. The stages before it have the same inputs and were kept by their keys.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I (41d13de)
     - Run J
   * - Standard cells in synthesis
     - 68,250
     - 68,109
   * - Cell area after the scan swap, utilization of the outline
     - 12,118 um2, 55.74%
     - 12,112 um2, 55.71%
   * - Setup WNS / TNS at SS after placement repair and legalization, ideal clocks
     - -22.1 / -102.9 ps
     - -5.3 / -22.8 ps
   * - Register insertion delay mean / skew at SS
     - 345.2 / 101.3 ps
     - 348.1 / 96.1 ps
   * - Worst register clock slew at SS
     - 48.5 ps
     - 50.8 ps
   * - SRAM lead over its launching registers at SS
     - 19.6 to 46.8 ps
     - 6.6 to 55.5 ps
   * - Setup WNS / TNS at SS after the tree's repair
     - +4.9 / 0.0 ps (-1.6 / -12.0 ps once placed)
     - +4.4 / 0.0 ps (-6.1 / -19.2 ps once placed)
   * - Hold buffers after the tree
     - 4,241
     - 4,307
   * - Setup WNS / TNS at SS on the first global route
     - -134.3 / -7,443.0 ps
     - -191.4 / -7,635.4 ps
   * - Setup WNS / TNS at SS after the global-route repair
     - -18.7 / -61.6 ps
     - -23.5 / -144.1 ps
   * - Hold WNS at FF after the global-route repair
     - +10.0 ps
     - +2.2 ps
   * - Global-route usage, overflow
     - 36.4%, 0
     - 36.3%, 0
   * - Cells after the global-route stage
     - 78,278
     - 78,413

The antenna check after the global-route stage found no violation, and the shift-mode repair after it added 117 cells, with shift hold at +11.0 ps at FF. At FF two staging macros are clocked 6.9 and 11.8 ps after their launching registers (``u_staging1`` and ``u_staging2``), while the specification's window of 0 to 100 ps applies at SS, where all sixteen lead by 6.6 to 55.5 ps.

The detailed route of run J took about two hours at eight threads and ended with no marker after 8 passes (33,760 markers after the first, 6,141 after the second, 361 after the fourth). On the extracted wires setup at SS reads -96.3 ps (TNS -7,370.3 ps), with hold at +21.2 ps at SS and +5.8 ps at FF. The worst paths run from the lanes' ``line_valid`` registers into staging 1 and 2, where the valid of each slot selects the lane's line for 256 data bits:

::

   lanes[0].u_lane.line_valid[2]$_SDFF_PP0_/QN   408.70
   hold19182/Y (HB4xp67_ASAP7_75t_L)             501.14
   place11763 to place11759, five buffers with fanouts of 26 to 47   964.53
   _090713_/Y (OAI22x1_ASAP7_75t_L)             1088.57
   hold18355/Y (HB4xp67_ASAP7_75t_L)            1196.05
   u_staging2.macro.memory/wd_in[160]           1258.08   required 1161.80   slack -96.28

Two hold delay cells stand on the path, one behind the launching register, whose other loads need hold, and one at the macro's input, which is clocked ahead of its launching registers. From the register's output to the macro's pin the path takes 849 ps, of which the five buffers of the select take 463 ps and the two delay cells 197 ps.

The threshold swaps on the routed wires ran here for the first time and stopped on the project's own check of the swaps:

::

   Error: eco_vt.tcl, 70 threshold swaps changed hold17097 from HB4xp67_ASAP7_75t_L to BUFx4_ASAP7_75t_SL

The SL twins of the hold delay cells are barred with every xp cell, so ``repair_timing`` took a fast buffer of another function in their place, and its estimate of +5.4 ps rested on that. From cd2fd1c the choose phase keeps every cell whose twin is barred (6,358 cells), and the run was restarted at the repair stage. Its 218 swaps need no routing and take setup at SS to -38.1 ps (TNS -191.8 ps) on the extracted wires, with FF hold unchanged at +5.8 ps. The repair round that follows repaired setup on the extracted wires to +15.0 ps at SS by its estimate, with FF hold at -4.6 ps ahead of the round's hold repair. It moved the clock taps of staging 1 and 2, whose leads had fallen to 1.8 and -8.2 ps, to taps where they lead by 26.4 and 38.4 ps, added or resized 139 cells, and was routing the whole design again when this was recorded.

The round was cut off by the end of a working session and ran again from its start on the same inputs (``make signoff THREADS=8`` in the same clone, whose stages up to the threshold swaps were kept by their keys). Its first session gave the same +15.0 ps estimate and the same 139 cells. The second session repaired on new global routes of the whole design: setup at SS read -138.0 ps (TNS -2,444.1 ps) on them and -61.8 ps (TNS -235.9 ps) after the repair, which added or resized 760 cells, with FF hold at +6.5 ps. The whole design was routed again with no marker and no net left without wires. On the extracted wires setup read -109.9 ps at SS (TNS -587.1 ps) and hold -0.5 ps at FF, 899 cells having changed in the round. The round therefore did not meet, and with one round asked for the stage went on. The threshold swaps on the round's wires chose 17 cells and took setup to -73.3 ps (TNS -282.2 ps), with FF hold at +0.6 ps. The four worst endpoints were then ``u_staging3.head_entry[0..3].data[81]``, behind one buffer from ``lanes[1].u_lane.line_valid[3]`` that drove 65.9 fF: its D pins saw 618 ps of slew and 206 ps of wire delay. The next endpoint met by +7.3 ps.

The electrical repair found 110 pins over 288 ps of slew (the kit's 320 ps less 10%) or over their capacitance limit, among them those four D pins, and buffered 32 nets halfway between driver and loads. Hold repair at a margin of 5 ps added 11 delay cells in mode func and none in mode shift. The 86 changed nets were routed alone with no marker. On the extracted wires setup reads +6.4 ps at SS (TNS 0), hold +17.3 ps at SS and +5.0 ps at FF in both modes, and no pin is over its slew or capacitance limit at SS. The finish stage placed 5,483 taps and 257,762 fillers and wrote the GDS.

The first sign-off run of the final database (``scripts/signoff.sh``, so with the views and the project's scripts beside it) ended SIGNOFF FAIL with 21 checks passed. Slack, electrical, clocks, LVS, routing, IR drop, power and equivalence passed. ``drc`` failed on two V1.S.2 markers ("Min. corner-to-corner spacing between two V1 instances, both with a 5 nm M2 end-cap: 23 nm") at (64.90, 6.85) and (171.93, 140.77) um. ``gatesim`` failed on the gate-level runs of ``test=latency,four_slots,latency_lines``, which fail on ``latency_lines`` as the RTL run does, and ``goals`` found no figure ``bench_latency_cycles``, since that figure comes from the same run. The bench, coverage and mutants were open on their listed rows (``runs/excerpts/run-j-signoff.txt``).

Both markers lie at the clock pin of an ``ICGx8DC_ASAP7_75t_L`` turned R180: ``lanes[1].u_lane.two_spill.entries[0].entry_gate.gate_copy7`` on ``clknet_leaf_213_clk`` and ``u_axi_master.w_entry[1].gate.gate_copy8`` on ``clknet_leaf_107_clk``. The GDS shows two V1 cuts at each: the router's cut on the pin's M1 finger at local (2.304 to 2.322, 0.180 to 0.198) um, and the cell's own cut of the same pin at (2.332 to 2.350, 0.144 to 0.162) um, under the pin's M2 strip. They are 10 nm apart in x and 18 nm in y, 20.6 nm corner to corner. The technology LEF gives V1 a spacing of 18 nm, so the router sees no violation, while the deck asks 23 nm. The marker that the ECO level of run E4 left at (104.11, 6.85) um lay at a clock net too.

``flow/eco_cuts.tcl``, a stage after the electrical repair, destroys the wires of the nets that ``flow/cut_nets.txt`` lists (here the two clock nets), puts a V1 blockage 5 nm wider on every side over each V1 cut of the clock pin of every clock gate (8,448 blockages on 1,612 gates, ``flow/pin_cuts.tcl``), routes the two nets again with every other wire kept, and takes the blockages away. The router's cut must then stay 18 nm from the blockage, which is 23 nm from the pin's cut along an axis and 25 nm corner to corner. The detailed route took 28.5 minutes at eight threads (17 markers after the first pass, none after the fourth), and on the extracted wires setup, hold and the slew and capacitance limits read as before to 0.1 ps. The stage took 39 minutes in all.

The second sign-off run, on the new final database with ``signoff/pending`` holding rows for the gate-level runs and the goal, ended **SIGNOFF OPEN**: 22 checks passed, none failed, and bench, coverage, mutants, gatesim and goals are open, all on ``latency_lines``. The project's nine steps beside it passed (views, SRAM paths, layout figures, scan shift and reset checks on the final netlist, and the tests that show the last three failing on bad inputs). ``scripts/signoff.sh`` counts the sign-off step as passed as well, since the command exits with 0 on OPEN; its verdict is the one above. The run wrote 77 figures to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of run J, second run)
     - Value
   * - Setup WNS at SS, TT, FF (func)
     - +6.4, +104.8, +140.8 ps
   * - Hold WNS at SS, TT, FF (func and shift)
     - +18.0, +14.0, +5.0 ps
   * - Clock latency, register skew, port-register skew, register clock slew
     - 306.0 ps, 99.4 ps, 35.4 ps, 59.2 ps
   * - SRAM lead over the launching registers (``make layout-figures``)
     - 18.4 to 59.2 ps at SS, 4.3 to 31.6 ps at FF
   * - Static IR drop
     - 1.92% (13.4 mV)
   * - Power (workload of the bench)
     - 121.9 mW, 96.0 mW of it the SRAMs' estimate
   * - DRC markers judged, LVS, router violations
     - 0 in 80 of 396 windows, pass, 0
   * - Cells: synthesis (``signoff``), placed
     - 68,093, 78,986
   * - Cell area, die area
     - 14,343.6 um2, 38,500.3 um2
   * - SLVT share, scan chains
     - 1.8% of placed cells, 16 chains of 1,266 to 1,267 flops (``make scan-shift`` on the final netlist)
   * - Wire length, vias
     - 859,938 um, 973,069

The deck of ``drc`` runs on 80 of the die's 396 windows of 10 um, drawn by the run's seed. Five further draws on the same final database, ``signoff run signoff/anafi_xfb.toml --only drc --seed N`` for N from 2 to 6 (each with an ``--out`` of its own, three or four cores each), each passed ``drc`` with no V1.S.2 marker, its check taking 589 to 820 s. Counted by the extent of the cells in each window's clip, the six draws together cover at least 234 of the 396 windows. The other windows have not been checked, and the main route and the repair round had no blockages.

Not run on run J: the ECO level. Its stage routes the whole design again with the V1 blockages from this commit on.
