# Anafi-XFB

Anafi-XFB is the transform-feedback capture unit of a tile-based mobile GPU's binning pass. It takes captured vertices from four shader cores over 128-bit links, puts their chunks back into API order, packs each vertex into up to four bound feedback buffers and writes 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. It is one flat block in ASAP7 at 1.0667 GHz (0.9375 ns) with 16 SRAM macros.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture is the final database of run J (`runs/repaired-rtl.rst`, RTL of 50479a9, before the staging and AXI master change of this RTL), drawn by `scripts/layout_image.py` from the DEF of the finish stage with taps and fillers left out. The chunk-buffer and sequence-table macros stand in four rows on the west side, and the four staging macros form the column east of the centre, with the packer lanes west of it and the AXI master along the east edge.

## Status

**Neither level is signed off.** A level is signed off when `make signoff` from a clean checkout gives SIGNOFF PASS at both levels and the project's scripts pass. Each miss below stands in `signoff/pending`.

- The RTL of this commit changes the staging units and the AXI master (f613938 and 1763fae, `runs/gap-layout-mend.rst`). One slot whose records leave gaps now keeps at least one capture line every two cycles beside visibility bursts that always wait, at every stride from 17 to 32 dwords and from three bases, and W no longer idles beside a waiting visibility burst. The bench passes every run at `NUM_LANES` 2, 3 and 4 except `latency_lines` (below). The flow's synthesis of this RTL gives 12,126 um2 of cells after the scan swap, 55.78% of the frozen outline.
- Run K lays out this RTL (`make signoff THREADS=8` from a clean checkout, `runs/run-k.rst`). Its last build reached the repair round on the routed database: routed with 0 router violations, extracted at -138.1 ps at SS (TNS -3,624.8 ps) and +3.5 ps of hold at FF, -127.2 ps after the threshold swaps, and -4.8 ps at SS after the round's repair on the extracted wires. The worst paths run from the AXI master's job and queue registers to the W queue's data registers. The round's route of its 380 changed nets was running when this commit was made, after one stop on a pin without access point (DRT-1231) whose net it now routes from the start. The last repair, the finish stage, sign-off of the closed level, the ECO stage on it and sign-off of the ECO level have not run on this RTL, so neither level of this RTL is signed off.
- The last layout that was finished is run J, on the RTL of 50479a9. That RTL has the barrier for draws through overlapping slots and the W sharing with the visibility writer, but not the gap-layout change of f613938 and 1763fae. Run J's closed design ended **SIGNOFF OPEN** in its sign-off: 22 checks passed, with setup +6.4 ps at SS, hold +5.0 ps at FF in both modes, and clocks, DRC, LVS, routing and IR drop met. The open checks were bench, coverage, mutants, gatesim and goals, all from `latency_lines` (`runs/repaired-rtl.rst`, `runs/excerpts/run-j-signoff.txt`). Its figures stand in the last column of the table below for comparison.
- The ECO level on run J's database ended **SIGNOFF FAIL** (`runs/eco-dry-run.rst`, `runs/excerpts/run-j-eco-signoff.txt`). Setup (+5.8 ps at SS), hold (+5.0 ps at FF), DRC and the 3% goal (2.29%) are met for the first time. It fails the register clock slew (109.9 ps at TT on 40 pins, worst on a register that the ECO adds) and misses the slew limit on 81 pins, 80 of them scan-enable pins (worst 390.5 ps at SS on an added register); both stand in `signoff/pending`.
- The bench run `latency,four_slots,latency_lines` fails on `latency_lines`. Four slots that each close two lines on the final beat take 18 cycles at `NUM_LANES` 4 (bound 16) and 21 cycles in a paced draw at 2 and 3 lanes (bound 20). A layout that closes two lines a beat in every slot takes 30 cycles at 3 lanes and 45 at 4. While a run fails, `signoff` measures neither coverage nor mutants, the gate-level runs of the same run fail as well, and the goal on `bench_latency_cycles` has no figure, since that figure comes from the same run. All five stand in `signoff/pending`.
- The flow's synthesis gives about 68,100 standard cells against the planned 48,000 (68,109 on run J), and staging takes 14,004 cells in the project's unit count of run I's RTL against the 13,000 aimed at.
- After a BIND the decoder settles its slot-pair overlap flags one pair a cycle, and a draw that does not follow a BIND waits until all are settled. A reading of the RTL suggested that four BINDs in consecutive cycles could delay the next draw by a cycle. The bench's `bind_draw` run sends a DRAW right behind four BINDs and sees its first line 16 cycles after the DRAW handshake, as with settled flags, at every lane count. A second draw sent while the flags are still settling has no run of its own.

Every timing figure through an SRAM is an estimate, since the macro views are typical only. The macros are derated 1.53 late and 0.70 early at every corner, which bounds the kit's own cells between TT and SS or FF. `make sram-paths` reports the read and write path slacks of each macro on their own.

Function figures in the middle column come from `make bench-lanes` on this commit's RTL and are the same at 2, 3 and 4 lanes unless a row says otherwise. Layout figures come from run J on the former RTL, whose second sign-off run on the final database gave them (`runs/repaired-rtl.rst`).

| Target (specification) | This RTL (bench, flow's synthesis) | Run J, RTL of 50479a9 (layout and sign-off) |
| --- | --- | --- |
| Clock 0.9375 ns, setup at SS with 5% OCV and 30 ps uncertainty | not laid out | WNS +6.4 ps (TT +104.8 ps, FF +140.8 ps) |
| Hold at SS and FF with 8 ps uncertainty | not laid out | FF +5.0 ps, TT +14.0 ps, SS +18.0 ps in both modes |
| Slew, capacitance and fanout | not laid out | all 13 items pass |
| Register clock slew within 60 ps, port-register skew | not laid out | 59.2 ps; port-register skew 35.4 ps; register skew 99.4 ps at SS |
| SRAM clock 0 to 100 ps ahead of its launching registers (estimate) | not laid out | 18.4 to 59.2 ps at SS, 4.3 to 31.6 ps at FF (`make layout-figures`) |
| Static IR drop within 3% per rail at 3 mW per SRAM | not laid out | 1.92% (13.4 mV) |
| DRC, routing and LVS | not laid out | pass (80 of 396 windows drawn by the deck, five more draws pass, at least 234 windows in all) |
| Throughput, at most 2.0 cycles per 32-byte line | 2.000 (`bench_line_cycles`) | 2.000 |
| One slot beside visibility bursts, 2.0 cycles a line, visibility in the beats left | 2.000 and a share of 0.500 with four-beat and with one-beat bursts; the writer alone 1.000 cycle a beat | the same |
| One slot with gaps beside visibility bursts that always wait, one line every two cycles | 1.509 to 2.000 cycles a line at strides 17 to 32 from three bases, with four-beat and one-beat bursts (`vis_gap_matrix_low`, `_high`; 2.000 only where the layout itself makes one line every two cycles); 4.143 cycles a vertex at stride 22 (`vis_gap`, the eight-beat rule allows 4.125) | 1.774 to 2.364 cycles a line; 25 of 48 layouts over (the same runs on that RTL) |
| W never idle beside a waiting visibility burst | no idle cycle (`vis_idle_gap`, `vis_idle_packed`) | 5,815 idle cycles beside gap layouts |
| Any stride, 4 cycles a 64-byte vertex | 3.995 to 4.000 at strides 18 to 28 (`gap_strides`) | 3.995 to 4.002 |
| Four slots enabled, 4.0 cycles a line at 2 lanes | 4.001 | 4.001 |
| Capture-to-write latency, at most 16 cycles (draws not paced) | 13 at 2 and 3 lanes, 15 at 4; `latency_lines` misses (above) | 13 and 15 |
| Overlapping bindings, later draw's data remains | 0 stale dwords (`overlap`) | 0 |
| About 48,000 cells (plan) | 68,100 standard cells in the flow's synthesis (run K's count follows its synthesis) | 68,109 in the flow's synthesis (68,093 as `signoff` counts), 78,986 placed |
| Outline at 56%, die at most 38,500.5 um2 | 55.78% (12,126 um2 of cells after the scan swap, run K's floorplan) | 55.71%; die 175.608 x 219.24 um = 38,500.3 um2, 14,343.6 um2 of cells placed |
| Coverage and mutants | not measured while `latency_lines` fails | not measured |
| SLVT at most 32% of cells, 16 scan chains | not laid out | 1.8%; 16 chains shift on the final netlist |
| Primitive-drop ECO, same targets, under 3% of instances changed | not laid out | 2.29%; setup, hold and DRC met, register clock slew and 81 slew pins missed |
| No control output unknown after reset | passes on the RTL | passes on the RTL and the final netlist |

## What is done and what is open

Done:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes with the pin table (`doc/integration.rst`), review table (`doc/design_review.rst`) and the Murphi models (`model/`, `doc/models.rst`, `make model`).
- RTL of every unit at full size (`rtl/`), simulation models of the macros (`sim/`), the self-checking testbench and its reference model (`tb/`). `make bench-lanes` runs every bench run at `NUM_LANES` 2, 3 and 4 with the staging occupancy and draw tag assertions.
- The primitive-drop change as a patch on a copy of the RTL and bench (`eco/`, `make eco-rtl`, `make eco-bench`), specified in both documents, with its own sign-off configuration (`signoff/anafi_xfb_eco.toml`: the same limits, a `[frozen]` table whose exceptions `scripts/eco_except.py` writes from the ECO stage's lists, and the 3% goal).
- Constraints by mode, read the same way by the flow and sign-off (`constraints/`); the flow from synthesis to GDS (`flow/`, `Makefile`) with a fixed outline, clock gates at the level of the leaf buffers, a buffer tree for `scan_en`, HB delay cells for hold repair, repair after the tree and once after global route inside incremental global routing, hold repair in mode `shift`, threshold swaps on the routed wires, a repair round on the routed database only while setup or hold misses, which repairs on the extracted wires and routes the changed nets alone with every other wire kept (or, with `ECO_ROUTE=full`, routes the whole design again after a repair inside incremental global routing), threshold swaps again, a last repair of slew, capacitance and hold in both modes that routes the changed nets alone (`scripts/eco_rounds.sh`, `flow/eco_fix.tcl`), V1 blockages at the clock gates' pin cuts in every detailed route (`flow/pin_cuts.tcl`), and a route of listed nets again beside them for markers that sign-off finds (`flow/eco_cuts.tcl`, `flow/cut_nets.txt`, empty now).
- Hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF per corner, SDC per mode, pin order).
- Every case of rows T14 to T29 of the review of the changed architecture (`doc/design_review.rst`) has a bench run that passes at every lane count, or is a rule for software, a document figure or a case outside the stated rates (T28).
- The project's own checks, each with a test that shows it failing on a bad input, and the SRAM path report (`make sram-paths`).
- Release 1.0 from 30fd68a (`runs/release-1.0.rst`), made on an older RTL; both levels ended SIGNOFF FAIL then.

Open:

- Layout of this RTL and its sign-off at both levels (run K, above). A clean build takes more than one working session at these thread counts: on run J synthesis to the tree took about 35 minutes, the global-route stage 50, the detailed route two hours, the repair round an hour and 50 minutes, the last repair 42 minutes, the listed nets' route 39 and sign-off 23, all at eight threads, and the ECO stage and its sign-off about two and a half hours more. The routes of the repair stages can stop on pins without access point (`DRT-1231`), and each stop costs the route done so far (an hour in run K's rebuild) before the script routes that pin's net too; the ECO stage on run J had one. Run K's pins are listed in `flow/run_k/round_stuck_pins.txt`, which the round reads by default. The lists of such pins found on run E4 and E5 are kept in `flow/run_e/`, which the flow of 770f8cf reads and the current flow does not. Likewise run J's list of nets for the route beside the V1 blockages is kept in `flow/run_j/`, which the flow of 650d949 reads as `flow/cut_nets.txt`.
- The ECO stage's added registers now take the scan-enable net of the nearest scan flop whose net is below the closed tree's largest load count, and a leaf driver of their clock within 14 um that has room, or a new copy of the nearest driver (cf68fd8). A leaf driver that gains registers is sized as the closed tree sizes a cluster of that count. Run up to its repair on run J's database, the stage now gives the added registers 47.6 ps of clock slew and 117.2 ps of scan-enable slew at SS on placement parasitics, where it gave 143.9 and 389.5 ps (`runs/eco-dry-run.rst`). The slew misses of run J's ECO level stand in `signoff/pending` until the stage runs to sign-off on run K.
- Every detailed route of the flow now has V1 blockages around the clock gates' pin cuts (0b45f6b), where run J had them only in the listed nets' route and the ECO level's route; no database of this flow has been checked by sign-off's drc yet. On run J six draws of the deck covered at least 234 of the 396 windows.
- `latency_lines` and the cell count, listed under Status.
- Run K's worst paths, from the AXI master's job and queue registers through the beat pop to the staging units' head lines and back to the W queue, are the ones that every repair stage of this RTL misses first. A variant that takes the pop off the data path passes the bench but needs 56.42% of the outline (`runs/run-k.rst`).
- The repair round's whole-design route (`ECO_ROUTE=full`, no longer the default) has not run since its repair moved inside incremental global routing and its detailed route began to follow those guides (9f0d1f8, 53d2a13).
- A slot whose burst waits behind the hazard window takes turns with a streaming slot and halves its grants (review row T28). The interface states no rate for that case, and no bench run measures it.
- Limits of the review's bench runs: `line_close` fills only 3 of the 8 side-table entries that the staging margin allows, `barrier_clip` cannot show from the ports that the later draw's line was already in the head queue when a burst was cut, and the order checks of `bind_beats` and `overlap_stream` have not been seen to fail on a design with a broken barrier. Mutants, which would show that, are not drawn while `latency_lines` fails.
- CI passed its 13 steps on a fresh clone of 471d660 with an empty home folder in 46.8 minutes, at lower priority beside run K's repair round (37.7 minutes for fab96f4 beside run K's placement and route, and 23.4 minutes for 3eac516 on the former machine); the only later commit changes this file. The requirements aim at 20 minutes; global placement takes most of it, so a busy machine takes it over.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command, 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, for `make model`, the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Running

The test command is `make ci`. It runs `signoff run signoff/anafi_xfb.toml --only lock,design,bench,coverage,mutants`, `make bench-lanes` and the bad-input test of its draw tag assertion (`make test-tag-gap`), the ECO level's `--only lock,design,bench` and its `--early` check on the patched synthesized netlist beside the flow through global placement (`make gpl`, eight threads), then the floorplan and scan check on the globally placed database, the bad-input tests of the flow's own checks, the four-state reset check and its bad-input test, the bad-input test of the threshold swaps' check (`make test-eco-vt`), and `signoff run --early` on the globally placed database. `.ci/run` installs what it uses and calls it.

| Command | Result |
| --- | --- |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with scan stitching, repair and detailed placement |
| `make finish` | clock tree, hold repair, routing, fill, final database, netlist, DEF and GDS under `build/flow/results` |
| `make views` | the hand-off views of the closed design and of the ECO (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) |
| `make eco-bench` | the ECO's RTL and bench, every run at `NUM_LANES` 2, 3 and 4 |
| `make signoff` | everything above from a clean checkout, then `signoff run` of both levels and the project's layout, scan and reset scripts (hours; outside CI) |
| `make signoff-base` | the same for the closed design alone, without the ECO stage |
| `make signoff-eco` | the ECO stage on the closed design's final database as it stands, threshold swaps after its route, its views, `signoff run` of the ECO level and the project's scripts on it |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | both Murphi models (install `rumur` first) |
| `make bench-lanes` | every bench run at `NUM_LANES` 2, 3 and 4 |
| `make cells-lanes` | the flow's synthesis and the unit split at each lane count |

Every stage saves a database under `build/flow` and is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder, and it is never committed. The run records are in `runs/`.
