Run K: layout of the staging and AXI master RTL
===============================================

Run K lays out the RTL of 1763fae with ``make signoff THREADS=8`` in a clean clone. The stages up to the detailed route ran on the flow of 0b45f6b, whose every detailed route has V1 blockages at the clock gates' pin cuts. Later stages ran on the flow of the commits named below, and each stage that a commit did not change was kept.

Up to the detailed route
------------------------

From the stage summaries::

    global route, slow: setup WNS -694.6 ps, TNS -38658.0 ps; hold WNS 14.6 ps, TNS 0.0 ps
    repaired, slow: setup WNS -90.2 ps, TNS -1024.6 ps; hold WNS 16.4 ps, TNS 0.0 ps
    slow setup: WNS -142.5 ps, TNS -4512.7 ps      (routed, extracted)
    fast hold: WNS 3.5 ps, TNS 0.0 ps

The detailed route, with 7,479 V1 blockages at 1,409 clock gates, ended with 0 violations in 94 minutes. The worst extracted paths run from ``u_axi_master.w_entry_valid[0]`` and ``u_axi_master.job_source`` to the W queue's data registers. Their data come from the four staging units, whose macros stand in a column from y 15 to 204 um at x 111 to 145 um, west of the W queue.

Repair round with a full global route after the repair
------------------------------------------------------

The first repair round (flow of cf68fd8) repaired on the extracted wires, destroyed every wire, routed the design globally, repaired on the global routes, and then routed it globally once more from scratch before the detailed route. From its summary::

    round 1, setup repaired, func, slow: setup WNS -9.7 ps, TNS -18.6 ps; hold WNS 22.9 ps, TNS 0.0 ps
    round 1, global route, func, slow: setup WNS -322.5 ps, TNS -4927.7 ps; hold WNS 6.7 ps, TNS 0.0 ps
    round 1, repaired on global routes, func, slow: setup WNS -803.0 ps, TNS -9666.3 ps; hold WNS 17.3 ps, TNS 0.0 ps
    round 1, extracted, func, slow: setup WNS -910.8 ps, TNS -17969.4 ps; hold WNS 24.0 ps, TNS 0.0 ps
    round 1, extracted, func, fast: setup WNS -549.5 ps, TNS -2454.9 ps; hold WNS 4.9 ps, TNS 0.0 ps

The repair on the global routes itself ended at -4.0 ps (its own table), so the loss came from the second global route. The worst path after the round, from ``u_axi_master.job_source[0][1]`` to ``u_axi_master.w_entry[1].data[110]``, has two nets of about 100 um, ``place6937`` (73 fF, 923 ps of slew at the load) and ``place6423`` (90 fF, 1,140 ps), whose cells stand where they stood in the routed database. The global-route stage had met the same loss earlier (its comment in ``flow/grt_repair.tcl``) and repairs inside incremental global routing for that reason.

The run was stopped during the last repair, and the round now repairs inside incremental global routing as well, without buffer removal, pin swaps or gate clones (9f0d1f8). The round was run again from the routed database with the threshold swaps kept::

    round 1, global route, func, slow: setup WNS -322.5 ps, TNS -4927.7 ps; hold WNS 6.7 ps, TNS 0.0 ps
    round 1, repaired on global routes, func, slow: setup WNS -264.8 ps, TNS -2081.3 ps; hold WNS 15.9 ps, TNS 0.0 ps

Setup repair again reported +0.8 ps before the incremental route closed, and the closing route left -264.8 ps. The congestion report of the round's global route lists its overflow in the W queue's area (x 154 to 171 um, y 124 to 133 um), so the new routes of the repaired nets there detour. A whole-design route from these guides would start about 170 ps behind the routed database, and the run was stopped before its detailed route.

Repair round on the routed wires
--------------------------------

The round was then run with ``ECO_ROUTE=changed`` on the make command line: it repairs on the extracted wires, as above to -9.7 ps, and routes the 340 changed nets alone with every other wire kept.

RTL variant for the W queue's data path
---------------------------------------

In the RTL, the master's job registers reach the W queue's data through ``w_push`` and ``beat_pop`` to the staging units, where the pop gates the head line's data, and back. The worst path after the first round starts at ``u_axi_master.job_source[0][1]`` and has cells beside staging 1's macro (x 108 um) and beside staging 3's (y 44 um), up to 100 um from the W queue (x 172 um, y 144 um). A variant that shows every slot's head line from its registered select and lets the master pick the slot by its registered source, so that the pop leaves the data path, passed every bench run but ``latency_lines`` at ``NUM_LANES`` 2, 3 and 4 (``make bench-lanes`` in a scratch clone). Its floorplan gave 12,265 um2 after the scan swap, 56.42% of the outline, against the 56% that sized it, so it was not kept.

Route of the changed nets
-------------------------

With ``ECO_ROUTE=changed`` the round repaired on the extracted wires to -9.7 ps at SS (144 cells added or resized) and routed 340 nets again with every other wire kept. Its first router session stopped on DRT-1231 at ``u_ingress3.write_data[123]/SI`` and ``u_ingress0.write_data[93]/SE``. The second session, with those pins' nets added, went from 4,388 markers after its first pass to 16 after its fourth, and then stopped::

    Error: net18795 1 pin not visited #guides = 111
    [ERROR DRT-0206] checkConnectivity error.

Setup repair had swapped pins on ``_087236_``, so ``net18795`` lost a load while no cell on it changed, and the round routed only the nets of changed cells, so the net kept its old wire. The SRAM clock moves change nets in the same way. The round now routes every net whose pins differ from those before the repair (53d2a13), and the two pins above are listed in ``flow/run_k/round_stuck_pins.txt`` for the next session of the same database.

The same commit makes a full round's detailed route follow the guides of its own incremental global route. Until then the route of the changed nets made one more global route of the whole design from the same placement, so the guides that the repair had read were not the ones routed.

The round was started again with ``ECO_STUCK_PINS=flow/run_k/round_stuck_pins.txt make signoff THREADS=8 ECO_ROUTE=changed``. It routes 386 nets, 44 more than before for the changed pins and two for the listed ones, and its detailed route had 4,989 markers after its first pass when this record was written.

Not run
-------

The last repair, the finish stage, sign-off of both levels and the ECO stage have not run on this RTL. The full round (``ECO_ROUTE=full``) has not run since 9f0d1f8 and 53d2a13.

Rebuild from a clean checkout
-----------------------------

The build folder of the runs above was lost with its machine, so run K was built again from a clean clone of fab96f4 with ``ECO_STUCK_PINS=flow/run_k/round_stuck_pins.txt make signoff THREADS=8 ECO_ROUTE=changed``. Synthesis, placement, the clock tree and the global-route stage gave the same figures as before (setup +4.6 ps at SS and hold +15.0 ps at FF after the tree, -90.2 ps at SS after the global-route repair). The detailed route, with the same scripts and eight threads, took 2 hours 14 minutes beside a CI run and did not give the same wires::

    slow setup: WNS -138.1 ps, TNS -3624.8 ps      (routed, extracted; first build -142.5 ps, -4512.7 ps)
    fast hold: WNS 3.5 ps, TNS 0.0 ps
    router violations: 0
    threshold swaps: 329 cells
    threshold swaps, extracted, slow: setup WNS -127.2 ps, TNS -882.0 ps

The repair round on the routed wires then repaired to -4.8 ps at SS (FF hold -0.7 ps, which the last repair takes up)::

    [INFO RSZ-0038] Inserted 50 buffers in 81 nets.
    [INFO RSZ-0043] Swapped pins on 31 instances.
    round 1, setup repaired, func, slow: setup WNS -4.8 ps, TNS -8.4 ps; hold WNS 21.3 ps, TNS 0.0 ps
    round 1: 137 cells added or resized, 78 nets without wires, 377 nets routed again
    round 1: 2 nets on pins without access point, 379 nets routed in all

Its route of the changed nets went from 5,029 markers after the first pass to 1,168 after the second and then stopped on a new pin::

    [ERROR DRT-1231] Pin u_staging0.head_entry\[0\].data\[85\]$_DFF_P_/SE does not have access point

The script started a second session with that pin's net, and the pin is added to ``flow/run_k/round_stuck_pins.txt``. That file and ``ECO_ROUTE=changed`` are now the defaults in ``flow/route.mk``, so ``make signoff THREADS=8`` repeats this build.

The second session had 4,979 markers after its first pass when this record was written, and the build was stopped there. The last repair, the finish stage, sign-off of both levels and the ECO stage have not run on the rebuild either.
