# Anafi-XFB

Anafi-XFB is the transform-feedback capture unit of a tile-based mobile GPU's binning pass. It takes captured vertices from four shader cores over 128-bit links, puts their chunks back into API order, packs each vertex into up to four bound feedback buffers and writes 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. It is one flat block in ASAP7 at 1.0667 GHz (0.9375 ns) with 16 SRAM macros.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture is the placed design of run C (`runs/respin-flow.rst`, RTL of ceb378f), drawn by `scripts/layout_image.py` from the placed DEF with taps left out. The chunk-buffer and sequence-table macros stand in four rows on the west side, and the four staging macros form the column east of the centre, with the packer lanes west of it and the AXI master along the east edge.

## Status

The design is not signed off, and no sign-off run has judged the layout of the current RTL. Since the first full pass, the staging units keep their queued lines in the staging macro (39,504 cells down to 13,836), `NUM_LANES` builds at 2, 3 and 4 and is set to 2, the TIMEOUT limit is programmable, the outline is fixed in the floorplan script, no AXI or shader-core handshake reaches a clock-gate enable, and a burst's first W beat no longer waits for the AW handshake, which deadlocked against an L2 that waits for `axi_wvalid` (design review T9). The re-spun design has been carried through the clock tree and global routing (runs A to D in `runs/respin-flow.rst`). Run D reached the sixth pass of detailed routing, where 1,266 markers remained, nearly all of them rectangle-only markers on the clock tree's doubled wires, which the router cannot clear. The tree's rule now doubles spacing only, and run E, with that rule, had 3,880 markers after its first optimization pass and 2,603 after its second, none of them on the tree, against run D's 7,092 and 6,049. Run E did not finish detailed routing in its session, so the repair round on the routed database, the final views and the sign-off run have not yet run on the current RTL.

Functional figures come from `signoff run --only lock,design,bench,coverage,mutants` in CI on a fresh clone of db258e3, whose RTL, bench and ECO patch this commit keeps. The visibility stream's share of W beats is 0.5 at 2.000 cycles a capture line (`bench_vis_share`), and draws of one vertex take 7.75 cycles (`bench_draw_cycles_one_vertex`). Layout figures are the flow's own, from runs D and E (RTL of ceb378f, which this commit's RTL equals; run E has the flow of this commit), and are estimates until a sign-off run replaces them. The first full pass of the earlier RTL (`runs/first-full-pass.rst`) is the only complete sign-off run so far.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Clock 0.9375 ns, setup at SS with 5% OCV and 30 ps uncertainty | WNS -33.0 ps, TNS -194.3 ps after global-route repair (missed, flow estimate); run D -25.6 ps | run E, global route |
| Hold at SS and FF with 8 ps uncertainty | SS 17.9 ps, FF -3.5 ps after global route (missed at FF, flow estimate, before the routed repair round); run D 8.0 ps at FF | run E, global route |
| Slew, capacitance and fanout | not measured on this RTL | sign-off not run |
| Register clock slew within 60 ps at TT, port-register skew | 49.6 ps at SS after the tree; skew 88.3 ps at SS over all registers | run E, clock tree |
| Static IR drop within 3% per rail at 3 mW per SRAM | not measured on the current grid | sign-off not run |
| DRC, routing and LVS | not measured on this RTL; 2,603 router markers after the second optimization pass | run E, detailed routing not finished |
| Throughput, at most 2.0 cycles per 32-byte line (slots no more than lanes) | 2.000 (`bench_line_cycles`) | `signoff` bench, db258e3 |
| Four slots enabled, 4.0 cycles a line at 2 lanes | 4.001 (`bench_line_cycles_four_slots`) | `signoff` bench, db258e3 |
| Capture-to-write latency, at most 16 cycles (draws not paced) | 15 (`bench_latency_cycles`); paced draws 17 against their own bound | `signoff` bench, db258e3 |
| About 48,000 cells (plan) | 70,190 standard cells at `NUM_LANES` 2 in the flow's synthesis; the plan is corrected in the specification (Size) | `runs/respin-synthesis.rst` |
| Outline at 56% after macros, halos and blocked gaps, aspect 1:1 to 1.4:1, die at most 47,950.5 um2 | 55.68%; core 173.448 x 217.08 um (1.252), die 175.608 x 219.24 um = 38,500 um2 | floorplan stage, run C |
| Coverage and mutants | 100% lines and branches; mutants 100%, control mutants 95% (survivor 105, reasoned harmless) | `signoff` coverage and mutants, db258e3 |
| SLVT at most 32% of cells, full scan in 16 chains | 0.3% after placement; 16 chains of 1,249 to 1,250 flops | run C, placement and `make check-floorplan` |
| Primitive-drop ECO, same targets, under 3% of instances changed | 2.21% of instances; setup of the change's endpoints met, all endpoints -11.5 ps (the closed design's own `aw_credit` paths) at placement parasitics; bench 12 of 12 runs at `NUM_LANES` 2, 3 and 4 | ECO dry run 13 (`runs/eco-dry-run.rst`), `make eco-bench`, `signoff/anafi_xfb_eco.toml` `--only lock,design,bench` |
| No control output unknown after reset | passes on the RTL | `make x-check`, this commit |

## What is done and what is open

Done:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes with the pin table (`doc/integration.rst`), review table (`doc/design_review.rst`, rows up to T13) and the Murphi models (`model/`, `doc/models.rst`, `make model`).
- RTL of every unit at full size (`rtl/`), simulation models of the macros (`sim/`), the self-checking testbench and its reference model (`tb/`). `make bench-lanes` runs every bench run at `NUM_LANES` 2, 3 and 4 with the staging occupancy and draw tag assertions, and the runs that stand in `signoff/pending`.
- The primitive-drop change as a patch on a copy of the RTL and bench (`eco/`, `make eco-rtl`, `make eco-bench`), specified in both documents, with its own sign-off configuration (`signoff/anafi_xfb_eco.toml`: the same limits, a `[frozen]` table and the 3% goal).
- Constraints by mode, read the same way by the flow and sign-off (`constraints/`); the flow from synthesis to GDS (`flow/`, `Makefile`) with a fixed outline, clock gates at the level of the leaf buffers, a buffer tree for `scan_en`, HB delay cells for hold repair, repair after the tree and twice after global route, hold repair in mode `shift`, and a repair round on the routed database.
- Hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, pin order), built so far only from the first full pass's database.
- The project's own checks, each with a test that shows it failing on a bad input.

Open:

- Detailed routing to the end, the routed repair round, the final views and `make signoff` on the current RTL. Setup (-33.0 ps at global route in run E) and FF hold (-3.5 ps) are missed before the routed repair round, and slew, clock slew, IR drop, DRC and routing are not yet judged; `signoff/pending` lists them. One `make signoff` from a clean checkout is expected to take about five and a half hours, two and a half of them in detailed routing (`runs/respin-flow.rst`, run E).
- The ECO's layout stage (`eco-layout`) finds the changed endpoints by comparing the frozen and patched netlists and copies their cones into the database. Dry runs on run D's globally routed database, stopped before routing (`runs/eco-dry-run.rst`), took the change from 3.02% of the instances to 2.21% (goal under 3%) and setup at SS on the endpoints that the change drives from -449.7 ps to met. A frozen endpoint behind the write offset that the change loads misses by 0.09 ps, and the closed design's own `aw_credit` paths keep their -11.5 ps. The stage has not yet run on a routed database. The patch relies on a draw's tag reaching the lanes at least five cycles after its settings are copied into the pending set. The testbench asserts this in `make bench-lanes` and `make eco-bench`, where the shortest gap in every run at 2, 3 and 4 lanes is exactly five cycles, and `make test-tag-gap` shows the assertion failing on a crossbar that skips a tag stage.
- Review findings T4 to T6, whose runs fail against stated rules and stand in `signoff/pending`: the rated line rate in draws that end on a partial line (2.089 cycles a line, `stall_rate`), the latency bound when the final beat closes more than one line in a slot (18 cycles at four lanes, `latency_lines`), and overlapping bindings without a BIND between draws (`overlap`), whose fix in the command decoder was tried and costs more cells than the fixed outline leaves (Design review, T6).
- Staging is 836 cells above the 13,000 aimed at (`runs/respin-synthesis.rst`).
- CI took 27 minutes 3 seconds on a fresh clone of db258e3 with an empty home folder (11 steps passed), beside a detailed route on eight threads, against the 20 aimed at. Global placement takes most of it.
- Release 1.0.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command, 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, for `make model`, the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Running

The test command is `make ci`. It runs `signoff run signoff/anafi_xfb.toml --only lock,design,bench,coverage,mutants`, `make bench-lanes` and the bad-input test of its draw tag assertion (`make test-tag-gap`), the ECO level's `--only lock,design,bench` and its `--early` check on the patched synthesized netlist beside the flow through global placement (`make gpl`, eight threads), then the floorplan and scan check on the globally placed database, the bad-input tests of the flow's own checks, the four-state reset check and its bad-input test, and `signoff run --early` on the globally placed database. `.ci/run` installs what it uses and calls it.

| Command | Result |
| --- | --- |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with scan stitching, repair and detailed placement |
| `make finish` | clock tree, hold repair, routing, fill, final database, netlist, DEF and GDS under `build/flow/results` |
| `make views` | the hand-off views of the closed design and of the ECO (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) |
| `make eco-bench` | the ECO's RTL and bench, every run at `NUM_LANES` 2, 3 and 4 |
| `make signoff` | everything above from a clean checkout, then `signoff run` in both modes and the project's layout, scan and reset scripts (hours; outside CI) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | both Murphi models (install `rumur` first) |
| `make bench-lanes` | every bench run at `NUM_LANES` 2, 3 and 4 |
| `make cells-lanes` | the flow's synthesis and the unit split at each lane count |

Every stage saves a database under `build/flow` and is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder, and it is never committed. The run records are in `runs/`.
