# Anafi-XFB

Anafi-XFB is the transform-feedback capture unit of a tile-based mobile GPU's binning pass. It takes captured vertices from four shader cores over 128-bit links, puts their chunks back into API order, packs each vertex into up to four bound feedback buffers and writes 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. It is one flat block in ASAP7 at 1.0667 GHz (0.9375 ns) with 16 SRAM macros.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture is the routed design of run E4 (`runs/respin-flow.rst`, RTL of ceb378f, flow of a0c1f67), drawn by `scripts/layout_image.py` from the final DEF with taps and fillers left out. The chunk-buffer and sequence-table macros stand in four rows on the west side, and the four staging macros form the column east of the centre, with the packer lanes west of it and the AXI master along the east edge.

## Status

Release 1.0 was made from commit 30fd68a (`runs/release-1.0.rst`): `signoff run --release` on both levels, with CI passing on a fresh clone of that commit. **Neither level is signed off.** `anafi_xfb` ended SIGNOFF FAIL on `electrical` alone (16 slew pins, one capacitance pin). `anafi_xfb_eco` ended SIGNOFF FAIL on `slack` (hold -14.7 ps at FF), `electrical` (11 slew pins) and `drc` (one V1.S.2 marker). Every failing item stands in `signoff/pending` with its figure and cause, and both record checks passed. The figures below come from the runs of that commit's build: run E4 for the closed design and the ECO stage's second run on it.

The design is not signed off. Run E4 took the current RTL (ceb378f) from run E's routed database through one repair round, which repairs on the extracted wires and then again on new global routes before it routes the whole design, and through threshold swaps that need no routing. Its sign-off (`make signoff-base`, flow of a0c1f67, then `signoff run` again with the pending list of 49512fe) ended SIGNOFF OPEN with only `electrical` open. It meets setup at SS (+7.2 ps, output setup +5.3 ps), hold in both modes (+2.7 ps at FF), DRC with no V1.S.2 marker, LVS with no open net, routing, IR drop, clocks, parasitics, placement, structure, equivalence, macros, power, corners, gate simulation, bench, coverage and mutants. It misses the slew limit on 16 pins (worst 553 ps) and the capacitance limit on one pin (23.33 fF against 23.04 fF), both listed in `signoff/pending`. The project's layout figures, scan shift and reset checks pass on it, with every SRAM 16.6 to 47.4 ps ahead of its launching registers.

The ECO level is not signed off either. The ECO stage (stage of 6c70e86) ran on run E4's database (`runs/eco-dry-run.rst`, "Second stage run on run E4"): it changed 2.28% of the instances in sign-off's count, routed the whole design with no violation, and 36 threshold swaps after the route took its setup from -38.4 ps to +3.4 ps. Its sign-off (`signoff run signoff/anafi_xfb_eco.toml`, then the pending list of this commit) leaves `slack`, `electrical` and `drc` open: hold -14.7 ps at FF on 9 endpoints, 11 slew pins (worst 507.6 ps) and one V1.S.2 marker, all listed in `signoff/pending`. Setup (+4.2 ps), clocks, frozen pins, pin order, outline and placement, equivalence, LVS, routing, IR drop, bench, coverage and mutants pass, and the project's scan shift, layout figures and reset checks pass on it. The stage's first run on run E4 forked two scan chains; the stage now walks the chains before it inserts a flop.

Functional figures come from that sign-off run and from CI on a fresh clone of db258e3 (`signoff run --only lock,design,bench,coverage,mutants`), whose RTL and bench behaviour this commit keeps. The visibility stream's share of W beats is 0.5 at 2.000 cycles a capture line (`bench_vis_share`), and draws of one vertex take 7.75 cycles (`bench_draw_cycles_one_vertex`).

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Clock 0.9375 ns, setup at SS with 5% OCV and 30 ps uncertainty | WNS +7.2 ps between registers, output setup +5.3 ps (met) | sign-off of run E4 |
| Hold at SS and FF with 8 ps uncertainty | met, FF +2.7 ps in both modes | sign-off of run E4 |
| Slew, capacitance and fanout | 16 pins over 320 ps at SS, worst 553 ps, and one pin at 23.33 fF against 23.04 fF (missed); fanout passes | sign-off of run E4 |
| Register clock slew within 60 ps at TT, port-register skew | 51.7 ps; port-register skew 44.2 ps at SS against 46.9 ps; register insertion 318.2 ps mean at SS, skew 88.6 ps | sign-off of run E4, `make layout-figures` |
| SRAM clock 0 to 100 ps ahead of its launching registers | 16.6 to 47.4 ps at SS | `make layout-figures` on run E4 |
| Static IR drop within 3% per rail at 3 mW per SRAM | VDD 1.84%, VSS 1.58% | sign-off of run E4 |
| DRC, routing and LVS | 0 judged markers in 80 of 396 windows; no open net; 0 router markers | sign-off of run E4 |
| Throughput, at most 2.0 cycles per 32-byte line (slots no more than lanes) | 2.000 (`bench_line_cycles`) | `signoff` bench, db258e3 and run E4 |
| Four slots enabled, 4.0 cycles a line at 2 lanes | 4.001 (`bench_line_cycles_four_slots`) | `signoff` bench, db258e3 |
| Capture-to-write latency, at most 16 cycles (draws not paced) | 15 (`bench_latency_cycles`); paced draws 17 against their own bound | `signoff` bench, db258e3 |
| About 48,000 cells (plan) | 70,190 standard cells at `NUM_LANES` 2 in the flow's synthesis, 78,923 after layout; the plan is corrected in the specification (Size) | `runs/respin-synthesis.rst`, `make layout-figures` on run E4 |
| Outline at 56% after macros, halos and blocked gaps, aspect 1:1 to 1.4:1, die at most 47,950.5 um2 | 55.68%; core 173.448 x 217.08 um (1.252), die 175.608 x 219.24 um = 38,500 um2 | floorplan stage, run C |
| Coverage and mutants | 100% lines and branches; mutants 100%, control mutants 95% (survivor 105, reasoned harmless) | sign-off of run E4 |
| SLVT at most 32% of cells, full scan in 16 chains | 1.1% of 78,923 cells; 16 chains, every chain shifts in gate simulation | `make layout-figures`, `make scan-shift` on run E4 |
| Primitive-drop ECO, same targets, under 3% of instances changed | 2.28% of instances in sign-off; setup +4.2 ps at SS; hold -14.7 ps at FF, 11 slew pins and one V1.S.2 marker (missed); 16 scan chains shift; bench 12 of 12 runs at `NUM_LANES` 2, 3 and 4 | sign-off of the ECO level of run E4 (second stage run), `make scan-shift`, `make eco-bench` |
| No control output unknown after reset | passes on the RTL and on run E4's netlist | `make x-check`, `make x-check-gate` |

## What is done and what is open

Done:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes with the pin table (`doc/integration.rst`), review table (`doc/design_review.rst`, rows up to T13) and the Murphi models (`model/`, `doc/models.rst`, `make model`).
- RTL of every unit at full size (`rtl/`), simulation models of the macros (`sim/`), the self-checking testbench and its reference model (`tb/`). `make bench-lanes` runs every bench run at `NUM_LANES` 2, 3 and 4 with the staging occupancy and draw tag assertions, and the runs that stand in `signoff/pending`.
- The primitive-drop change as a patch on a copy of the RTL and bench (`eco/`, `make eco-rtl`, `make eco-bench`), specified in both documents, with its own sign-off configuration (`signoff/anafi_xfb_eco.toml`: the same limits, a `[frozen]` table whose exceptions `scripts/eco_except.py` writes from the ECO stage's lists, and the 3% goal). The bench asserts the five-cycle gap between a draw's pending set and its tag at each lane that the change relies on (`make test-tag-gap` shows it failing on a shortened crossbar).
- Constraints by mode, read the same way by the flow and sign-off (`constraints/`); the flow from synthesis to GDS (`flow/`, `Makefile`) with a fixed outline, clock gates at the level of the leaf buffers, a buffer tree for `scan_en`, HB delay cells for hold repair, repair after the tree and twice after global route, hold repair in mode `shift`, a repair round on the routed database that repairs on the extracted wires, moves SRAM clock buffers whose lead is outside 10 to 90 ps, repairs again on new global routes and routes the whole design, and threshold swaps on the routed wires (`scripts/eco_rounds.sh`).
- Hand-off views of the closed design and of the ECO (`make views`: GDS, LEF, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF per corner, SDC per mode, pin order), built from run E4's final database and from the ECO stage's second run on it; they carry their misses.
- The project's own checks, each with a test that shows it failing on a bad input.
- Release 1.0 from 30fd68a: `signoff run --release` on both levels, recorded in `runs/release-1.0.rst` with an excerpt in `runs/excerpts/release-1.0.txt`. Both ended SIGNOFF FAIL on their listed items.

Open:

- Closure of the routed design (`signoff/pending`): 16 slew pins (worst 553 ps at SS) and one capacitance pin (`hold17179`, 23.33 fF against 23.04 fF) on run E4. The round repairs them on its global routes, which read the resistance of long lane-to-staging nets low, and they need buffers or larger drivers and therefore a route after the threshold swaps. A fix round of its own on the routed database has not been run (about two hours of detailed routing).
- The ECO level (`signoff/pending`): hold -14.7 ps at FF, mostly on paths of the closed design whose clock skew moved when the stage routed the whole design again, 11 slew pins on lane-to-staging nets, and one V1.S.2 marker, which each whole-design route moves. The stage has no repair after its route apart from threshold swaps; it hangs added registers on the nearest leaf driver of their clock without a load limit (the first run put 21 on one driver and failed clock slew; the second passed).
- Review findings T4 to T6, whose runs fail against stated rules and stand in `signoff/pending`: the rated line rate in draws that end on a partial line (2.089 cycles a line, `stall_rate`), the latency bound when the final beat closes more than one line in a slot (18 cycles at four lanes, `latency_lines`), and overlapping bindings without a BIND between draws (`overlap`). Branch `respin-2` holds the fixes for `stall_rate` (staging offers a slot's next burst while its last one is sent, 2.000 cycles a line at every lane count, about twice as many AW bursts in a one-slot stream) and `overlap` (a compare of bound ranges on 4 KB pages at BIND). On that branch the bench passes at 2, 3 and 4 lanes apart from `latency_lines`, the function groups of sign-off pass, and the flow's floorplan stage passes at 55.89% of the outline; it has had no layout run, since any RTL change needs the whole flow again (about six hours). `latency_lines` stays open: its eight-line cases need a pipeline two cycles shorter, and its dense layouts at three and four lanes close more lines than the W channel can carry within 16 cycles in any design.
- Staging is 836 cells above the 13,000 aimed at (`runs/respin-synthesis.rst`).
- CI passed on a fresh clone of 1744682 with an empty home folder (13 steps) in 19.8 minutes with the machine otherwise idle, on 30fd68a in 28 minutes beside the two release runs, and on 6c70e86 in 24 minutes beside the ECO stage's detailed route. The requirements aim at 20; global placement takes most of it, so a busy machine takes it over.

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
