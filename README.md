# Anafi-XFB

Anafi-XFB is the transform-feedback capture unit of a tile-based mobile GPU's binning pass. It takes captured vertices from four shader cores over 128-bit links, puts their chunks back into API order, packs each vertex into up to four bound feedback buffers and writes 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. It is one flat block in ASAP7 at 1.0667 GHz (0.9375 ns) with 16 SRAM macros.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture is the final database of run J (`runs/repaired-rtl.rst`, RTL of 50479a9), drawn by `scripts/layout_image.py` from the DEF of the finish stage with taps and fillers left out. The chunk-buffer and sequence-table macros stand in four rows on the west side, and the four staging macros form the column east of the centre, with the packer lanes west of it and the AXI master along the east edge.

## Status

**Neither level is signed off.** A level is signed off when `make signoff` from a clean checkout gives SIGNOFF PASS at both levels and the project's scripts pass. Each miss below stands in `signoff/pending`.

- The closed design `anafi_xfb` is laid out to GDS on the RTL of this commit (run J, `make signoff THREADS=8` from a clean checkout of 50479a9, continued with the flow of later commits as `runs/repaired-rtl.rst` tells). Its sign-off, `signoff run` on the final database of the flow of this commit, ends **SIGNOFF OPEN**: 22 checks pass, among them slack (setup +6.4 ps at SS, hold +5.0 ps at FF in both modes), electrical, clocks, DRC, LVS, routing, IR drop, power, equivalence, RTL, crossings and constraints, and the project's layout, SRAM-path, scan and reset scripts pass (`scripts/signoff.sh` also counts the sign-off step as passed, since the command exits with 0 on OPEN). The open checks are bench, coverage, mutants, gatesim and goals, all from the one bench run that fails on `latency_lines` (below); no check fails. The run's figures are in `runs/signoff.csv` and `runs/excerpts/run-j-signoff.txt`.
- The first sign-off of run J's final database failed DRC on two V1.S.2 markers. The router had dropped a V1 on the M1 finger of a clock gate's clock pin 20.6 nm corner to corner from the pin's own V1, where the technology LEF allows 18 nm and the rule deck asks 23. A stage after the electrical repair (`flow/eco_cuts.tcl`) routes the nets that `flow/cut_nets.txt` lists again while V1 blockages stand around every clock gate's pin cuts (`flow/pin_cuts.tcl`), with timing unchanged. The deck runs on 80 of the die's 396 windows. Five further draws on the same database (`signoff run --only drc --seed 2` to `6`) each passed `drc`; the six draws together cover at least 234 of the 396 windows, counted by the extent of the cells in each, and the rest have not been checked. The main route and the repair round route without the blockages; the ECO level's whole-design route has them from this commit.
- The ECO level `anafi_xfb_eco` has not been built on a database of this RTL.
- The bench run `latency,four_slots,latency_lines` fails on `latency_lines`. Four slots that each close two lines on the final beat take 18 cycles at `NUM_LANES` 4 (bound 16) and 21 cycles in a paced draw at 2 and 3 lanes (bound 20). A layout that closes two lines a beat in every slot takes 30 cycles at 3 lanes and 45 at 4. While a run fails, `signoff` measures neither coverage nor mutants, the gate-level runs of the same run fail as well, and the goal on `bench_latency_cycles` has no figure, since that figure comes from the same run. All five stand in `signoff/pending`.
- One slot whose records leave gaps keeps one capture line every two cycles beside four-beat visibility bursts that always wait, but not the share of W that the eight-beat rule allows. The bench's `vis_gap_strides` run gives 1.774, 1.846, 1.999 and 1.866 cycles a capture line at strides of 18, 20, 22 and 28 dwords at every lane count, so stride 22 meets the rated 2.0 with no margin (5.497 cycles a vertex, where the eight-beat rule allows 4.125), and chunks of other sizes at stride 22 give 1.997 to 2.004, within the run's 1% window allowance. The slot's four-line head queue fills while a visibility burst holds W, and a queue of six lines, which reaches 4.34 cycles a vertex, takes 61.2% of the frozen outline (`runs/gap-layout-rate.rst`).
- The flow's synthesis gives 68,109 standard cells against the planned 48,000 (run J; `signoff` counts 68,093), and staging takes 14,004 cells in the project's unit count of run I's RTL, whose staging this RTL keeps, against the 13,000 aimed at.
- After a BIND the decoder settles its slot-pair overlap flags one pair a cycle, and a draw that does not follow a BIND waits until all are settled. A reading of the RTL suggested that four BINDs in consecutive cycles could delay the next draw by a cycle. The bench's `bind_draw` run sends a DRAW right behind four BINDs and sees its first line 16 cycles after the DRAW handshake, as with settled flags, at every lane count. A second draw sent while the flags are still settling has no run of its own.

Every timing figure through an SRAM is an estimate, since the macro views are typical only. The macros are derated 1.53 late and 0.70 early at every corner, which bounds the kit's own cells between TT and SS or FF (runs up to F used 1.10 and 0.90). `make sram-paths` reports the read and write path slacks of each macro on their own.

Function figures come from `make bench-lanes` and from the sign-off of run J. Layout figures come from the second sign-off run on run J's final database (`runs/repaired-rtl.rst`, `runs/excerpts/run-j-signoff.txt`) unless a row says otherwise. Run E5 (`runs/respin-flow.rst`) was built from the former RTL (ceb378f) with the former SRAM derate and a bench without the runs that failed then; its figures are given for comparison only.

| Target (specification) | This RTL, run J | Run E5, former RTL (comparison) |
| --- | --- | --- |
| Clock 0.9375 ns, setup at SS with 5% OCV and 30 ps uncertainty | WNS +6.4 ps, sign-off (TT +104.8 ps, FF +140.8 ps) | WNS +7.0 ps, sign-off |
| Hold at SS and FF with 8 ps uncertainty | FF +5.0 ps, TT +14.0 ps, SS +18.0 ps in both modes, sign-off | FF +2.7 ps in both modes, sign-off |
| Slew, capacitance and fanout | all 13 items pass in sign-off; no pin over its slew or capacitance limit at SS in the flow's last extraction | worst slew 286.5 ps against 320 ps |
| Register clock slew within 60 ps, port-register skew | 59.2 ps; port-register skew 35.4 ps; register skew 99.4 ps at SS (sign-off) | 51.7 ps at TT; port-register skew 44.2 ps |
| SRAM clock 0 to 100 ps ahead of its launching registers (estimate) | 18.4 to 59.2 ps at SS, 4.3 to 31.6 ps at FF (`make layout-figures` on the final database) | 16.6 to 47.4 ps at SS |
| Static IR drop within 3% per rail at 3 mW per SRAM | 1.92% (13.4 mV), sign-off | VDD 1.84%, VSS 1.58% |
| DRC, routing and LVS | DRC, routing and LVS pass in sign-off (80 of 396 windows drawn by the deck, and five more draws pass, at least 234 windows in all); the first sign-off run found two V1.S.2 markers, which the listed nets' route took away | no marker, no open net |
| Throughput, at most 2.0 cycles per 32-byte line | 2.000 (`bench_line_cycles`) | 2.000 |
| One slot beside visibility bursts, 2.0 cycles a line, visibility in the beats left | 2.000 and a share of 0.500 with four-beat and with one-beat bursts; the writer alone 1.000 cycle a beat | 3.017 and 0.663; 2.000 and 0.250; 1.333 to 2.000 cycles a beat |
| One slot with gaps beside visibility bursts that always wait, one line every two cycles | 1.774 to 1.999 cycles a line at strides 18 to 28 with chunks of 32; 1.997 to 2.004 at stride 22 with other chunk sizes (`vis_gap_strides`) | not run |
| Any stride, 4 cycles a 64-byte vertex | 3.995 to 4.002 at strides 18 to 28 (`gap_strides`) | 4.049 to 6.745 |
| Four slots enabled, 4.0 cycles a line at 2 lanes | 4.001 | 4.001 |
| Capture-to-write latency, at most 16 cycles (draws not paced) | 13 at 2 and 3 lanes, 15 at 4; `latency_lines` misses (above) | 15 |
| Overlapping bindings, later draw's data remains | 0 stale dwords (`overlap`) | 128 of 367 stale |
| About 48,000 cells (plan) | 68,109 in the flow's synthesis (68,093 as `signoff` counts), 78,986 placed | 70,190 in synthesis, 78,942 after layout |
| Outline at 56%, die at most 38,500.5 um2 | 55.71% (12,112 um2 of cells after the scan swap); die 175.608 x 219.24 um = 38,500.3 um2, 14,343.6 um2 of cells placed | 55.7%; the same die |
| Coverage and mutants | not measured while `latency_lines` fails | 100% lines and branches; mutants 100%, control 95% |
| SLVT at most 32% of cells, 16 scan chains | 1.8%; 16 chains of 1,266 to 1,267 flops shift on the final netlist | 1.1%; 16 chains shift |
| Primitive-drop ECO, same targets, under 3% of instances changed | not built | ECO level of run E4: 2.28%, hold and slew missed |
| No control output unknown after reset | passes on the RTL and the final netlist | passes on RTL and netlist |

## What is done and what is open

Done:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes with the pin table (`doc/integration.rst`), review table (`doc/design_review.rst`) and the Murphi models (`model/`, `doc/models.rst`, `make model`).
- RTL of every unit at full size (`rtl/`), simulation models of the macros (`sim/`), the self-checking testbench and its reference model (`tb/`). `make bench-lanes` runs every bench run at `NUM_LANES` 2, 3 and 4 with the staging occupancy and draw tag assertions.
- The primitive-drop change as a patch on a copy of the RTL and bench (`eco/`, `make eco-rtl`, `make eco-bench`), specified in both documents, with its own sign-off configuration (`signoff/anafi_xfb_eco.toml`: the same limits, a `[frozen]` table whose exceptions `scripts/eco_except.py` writes from the ECO stage's lists, and the 3% goal).
- Constraints by mode, read the same way by the flow and sign-off (`constraints/`); the flow from synthesis to GDS (`flow/`, `Makefile`) with a fixed outline, clock gates at the level of the leaf buffers, a buffer tree for `scan_en`, HB delay cells for hold repair, repair after the tree and once after global route inside incremental global routing, hold repair in mode `shift`, threshold swaps on the routed wires, a repair round on the routed database only while setup or hold misses, which repairs on the extracted wires and routes the whole design again, threshold swaps again, a last repair of slew, capacitance and hold in both modes that routes the changed nets alone (`scripts/eco_rounds.sh`, `flow/eco_fix.tcl`), and a route of listed nets again beside V1 blockages at the clock gates' pin cuts (`flow/eco_cuts.tcl`, `flow/pin_cuts.tcl`, `flow/cut_nets.txt`).
- Hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF per corner, SDC per mode, pin order).
- Every case of rows T14 to T24 of the review of the changed architecture (`doc/design_review.rst`) has a bench run that passes at every lane count, or is a rule for software or a document figure. The last of them, `vis_three`, measures a capture share of 0.599 to 0.600 in three-line bursts beside four-beat visibility bursts that always wait, against the 0.600 of row T16.
- The project's own checks, each with a test that shows it failing on a bad input, and the SRAM path report (`make sram-paths`).
- Release 1.0 from 30fd68a (`runs/release-1.0.rst`), made on the former RTL; both levels ended SIGNOFF FAIL then.

Open:

- Sign-off of the closed design waits only on `latency_lines` (run J, above). A clean build takes more than one working session at these thread counts: on run J synthesis to the tree took about 35 minutes, the global-route stage 50, the detailed route two hours, the repair round an hour and 50 minutes, the last repair 42 minutes, the listed nets' route 39 and sign-off 23, all at eight threads. The routes of the repair stages can stop on pins without access point (`DRT-1231`), and each stop costs a session of up to 40 minutes before the script routes that pin's net too; run J had none. The lists of such pins found on run E4 and E5 are kept in `flow/run_e/`, which the flow of 770f8cf reads and the current flow does not.
- The V1 blockages stand in the ECO level's route and in the listed nets' route, but not in the closed design's main route or its repair round, whose keys would change with them. The list of nets (`flow/cut_nets.txt`) holds the two that sign-off's drc found on run J. Six draws of the deck cover at least 234 of the 396 windows, so other clock gates may have the same V1 in the windows that none of them drew.
- The ECO level on run J's database, whose last sign-off on run E4 missed hold at FF by 14.7 ps, 11 slew pins and one V1.S.2 marker (`runs/eco-dry-run.rst`). The stage has since gained a last repair of slew, capacitance and hold in both modes and the V1 blockages in its route, and neither has reached a sign-off.
- `latency_lines`, the gap-layout rate beside visibility bursts, which meets one line every two cycles with no margin and not the eight-beat share, and the cell count, listed under Status.
- Limits of the review's bench runs: `line_close` fills only 3 of the 8 side-table entries that the staging margin allows, `barrier_clip` cannot show from the ports that the later draw's line was already in the head queue when a burst was cut, and the order checks of `bind_beats` and `overlap_stream` have not been seen to fail on a design with a broken barrier. Mutants, which would show that, are not drawn while `latency_lines` fails.
- CI passed its 13 steps on a fresh clone of 650bdd2 with an empty home folder in 23.6 minutes, beside the first sign-off DRC draws; later commits change only the records and this file. The requirements aim at 20 minutes; global placement takes most of it, so a busy machine takes it over.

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
