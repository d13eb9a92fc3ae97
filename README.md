# Anafi-XFB

Anafi-XFB is the transform-feedback capture unit of a tile-based mobile GPU's binning pass. It takes captured vertices from four shader cores over 128-bit links, puts their chunks back into API order, packs each vertex into up to four bound feedback buffers and writes 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. It is one flat block in ASAP7 at 1.0667 GHz (0.9375 ns) with 16 SRAM macros.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture is the routed design of run E5 (`runs/respin-flow.rst`, RTL of ceb378f, flow of 52fcfd7), drawn by `scripts/layout_image.py` from the final DEF with taps and fillers left out. The chunk-buffer and sequence-table macros stand in four rows on the west side, and the four staging macros form the column east of the centre, with the packer lanes west of it and the AXI master along the east edge.

## Status

**The closed design `anafi_xfb` is signed off on run E5: `signoff run signoff/anafi_xfb.toml --record` gave SIGNOFF PASS with 28 checks passed** (`runs/respin-flow.rst`, "Run E5", and `runs/excerpts/run-e5-signoff.txt`), and the project's layout figures, scan shift and reset checks pass on the same database. Run E5 is run E4 with one more stage after the threshold swaps (`flow/eco_fix.tcl`, commit 52fcfd7). That stage buffers every net with a pin over 288 ps of slew or over its capacitance limit in the extracted timing and routes only the changed nets, with every other wire kept, which cleared run E4's 16 slew pins and its capacitance pin. From commit fa24b8f, `signoff run signoff/anafi_xfb.toml --release` judged the same database against the release bars and also gave SIGNOFF PASS (29 checks, record 24 of 24, `runs/excerpts/run-e5-release.txt`). The runs reused the build folder, whose stages up to the threshold swaps are run E4's under the same content keys.

Since run E5 the last repair also repairs hold in both modes (31f689b), so this commit's flow is not the one that signed off. `make signoff` from a clean checkout (run F, `runs/respin-flow.rst`) repeated run E's placement and tree exactly, but its global route gave other figures from the same inputs, so it is a run of its own. When this commit was made it had passed its repair round (whole-design route with 0 markers) and threshold swaps, at +0.7 ps of setup and +4.7 ps of FF hold in the flow's figures, and its last repair then routed 40 nets with 0 markers, leaving setup +0.9 ps, FF hold +5.3 ps in both modes and no pin over a limit. Its finish stage was running, and nothing of it has been signed off.

The ECO level `anafi_xfb_eco` is not signed off. Its stage ran on run E5 up to the route of its last repair, where the router stopped twice on pins without access point and the machine's stop ended it (`runs/eco-dry-run.rst`). Its figures are those of the ECO stage's second run on run E4 (stage of 6c70e86, `runs/eco-dry-run.rst`), made before the closed design changed: 2.28% of the instances changed in sign-off's count, setup +4.2 ps, hold -14.7 ps at FF on 9 endpoints, 11 slew pins (worst 507.6 ps) and one V1.S.2 marker, all listed in `signoff/pending`. Clocks, frozen pins, pin order, outline and placement, equivalence, LVS, routing, IR drop, bench, coverage and mutants passed there. `make signoff` runs the ECO stage on the closed design's database that it builds.

Release 1.0 was made from commit 30fd68a (`runs/release-1.0.rst`) with `signoff run --release` on both levels, before run E5. Both levels ended SIGNOFF FAIL then, `anafi_xfb` on `electrical` alone.

Functional figures come from the sign-off of run E5 and from CI on a fresh clone of db258e3 (`signoff run --only lock,design,bench,coverage,mutants`), whose RTL and bench behaviour this commit keeps. The visibility stream's share of W beats is 0.5 at 2.000 cycles a capture line (`bench_vis_share`), and draws of one vertex take 7.75 cycles (`bench_draw_cycles_one_vertex`).

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Clock 0.9375 ns, setup at SS with 5% OCV and 30 ps uncertainty | WNS +7.0 ps between registers, output setup +5.2 ps (met) | sign-off of run E5 |
| Hold at SS and FF with 8 ps uncertainty | met, FF +2.7 ps in both modes | sign-off of run E5 |
| Slew, capacitance and fanout | met: worst slew 286.5 ps at SS against 320 ps, worst capacitance 16.62 fF against 23.04 fF; fanout passes (run E4 had 16 slew pins and one capacitance pin over) | sign-off of run E5 |
| Register clock slew within 60 ps at TT, port-register skew | 51.7 ps; port-register skew 44.2 ps at SS against 46.9 ps; register insertion 318.1 ps mean at SS, skew 88.6 ps | sign-off of run E5, `make layout-figures` |
| SRAM clock 0 to 100 ps ahead of its launching registers | 16.6 to 47.4 ps at SS | `make layout-figures` on run E5 |
| Static IR drop within 3% per rail at 3 mW per SRAM | VDD 1.84%, VSS 1.58% | sign-off of run E5 |
| DRC, routing and LVS | 0 judged markers in 80 of 396 windows; no open net, no short; 0 router markers | sign-off of run E5 |
| Throughput, at most 2.0 cycles per 32-byte line (slots no more than lanes) | 2.000 (`bench_line_cycles`) | `signoff` bench, db258e3 and run E5 |
| Four slots enabled, 4.0 cycles a line at 2 lanes | 4.001 (`bench_line_cycles_four_slots`) | `signoff` bench, db258e3 |
| Capture-to-write latency, at most 16 cycles (draws not paced) | 15 (`bench_latency_cycles`); paced draws 17 against their own bound | `signoff` bench, db258e3 |
| About 48,000 cells (plan) | 70,190 standard cells at `NUM_LANES` 2 in the flow's synthesis, 78,942 after layout; the plan is corrected in the specification (Size) | `runs/respin-synthesis.rst`, `make layout-figures` on run E5 |
| Outline at 56% after macros, halos and blocked gaps, aspect 1:1 to 1.4:1, die at most 47,950.5 um2 | 55.68%; core 173.448 x 217.08 um (1.252), die 175.608 x 219.24 um = 38,500 um2 | floorplan stage, run C |
| Coverage and mutants | 100% lines and branches; mutants 100%, control mutants 95% (survivor 105, reasoned harmless) | sign-off of run E5 |
| SLVT at most 32% of cells, full scan in 16 chains | 1.1% of 78,942 cells; 16 chains, every chain shifts in gate simulation | `make layout-figures`, `make scan-shift` on run E5 |
| Primitive-drop ECO, same targets, under 3% of instances changed | 2.28% of instances in sign-off; setup +4.2 ps at SS; hold -14.7 ps at FF, 11 slew pins and one V1.S.2 marker (missed); 16 scan chains shift; bench 12 of 12 runs at `NUM_LANES` 2, 3 and 4 | sign-off of the ECO level of run E4 (second stage run, before run E5), `make scan-shift`, `make eco-bench` |
| No control output unknown after reset | passes on the RTL and on run E5's netlist | `make x-check`, `make x-check-gate` |

## What is done and what is open

Done:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes with the pin table (`doc/integration.rst`), review table (`doc/design_review.rst`, rows up to T13) and the Murphi models (`model/`, `doc/models.rst`, `make model`).
- RTL of every unit at full size (`rtl/`), simulation models of the macros (`sim/`), the self-checking testbench and its reference model (`tb/`). `make bench-lanes` runs every bench run at `NUM_LANES` 2, 3 and 4 with the staging occupancy and draw tag assertions, and the runs that stand in `signoff/pending`.
- The primitive-drop change as a patch on a copy of the RTL and bench (`eco/`, `make eco-rtl`, `make eco-bench`), specified in both documents, with its own sign-off configuration (`signoff/anafi_xfb_eco.toml`: the same limits, a `[frozen]` table whose exceptions `scripts/eco_except.py` writes from the ECO stage's lists, and the 3% goal). The bench asserts the five-cycle gap between a draw's pending set and its tag at each lane that the change relies on (`make test-tag-gap` shows it failing on a shortened crossbar).
- Constraints by mode, read the same way by the flow and sign-off (`constraints/`); the flow from synthesis to GDS (`flow/`, `Makefile`) with a fixed outline, clock gates at the level of the leaf buffers, a buffer tree for `scan_en`, HB delay cells for hold repair, repair after the tree and twice after global route, hold repair in mode `shift`, a repair round on the routed database that repairs on the extracted wires, moves SRAM clock buffers whose lead is outside 10 to 90 ps, repairs again on new global routes and routes the whole design, threshold swaps on the routed wires, and a last repair that buffers the nets over the slew or capacitance limit in the extracted timing, repairs hold in both modes and routes the changed nets alone with every other wire kept (`scripts/eco_rounds.sh`, `flow/eco_fix.tcl`).
- Hand-off views of the closed design and of the ECO (`make views`: GDS, LEF, Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF per corner, SDC per mode, pin order), built from run E5's final database and from the ECO stage's second run on run E4; the ECO views carry their misses.
- The project's own checks, each with a test that shows it failing on a bad input.
- Closure of the closed design: run E5 SIGNOFF PASS with the project's scripts passing (`runs/respin-flow.rst`).
- Release 1.0 from 30fd68a: `signoff run --release` on both levels, recorded in `runs/release-1.0.rst` with an excerpt in `runs/excerpts/release-1.0.txt`. Both ended SIGNOFF FAIL on their listed items.

Open:

- `make signoff` from a clean checkout (run F) has not finished: it takes about eight hours, and the global-route stage's second repair does not repeat itself from the same inputs, even on one machine at a fixed thread count, so the result of a clean build is not known in advance. The last repair's route depends on lists of pins where the router stopped with `DRT-1231` on earlier databases (`flow/eco_fix_stuck_pins.txt`, `flow/eco_layout_stuck_pins.txt`). On another database it can stop on new pins, each costing a session of up to 40 minutes before the script routes that pin's net too, four sessions at most.
- The ECO level (`signoff/pending`), signed off last on run E4: hold -14.7 ps at FF, mostly on paths of the closed design whose clock skew moved when the stage routed the whole design again, 11 slew pins on lane-to-staging nets, and one V1.S.2 marker, which each whole-design route moves. The stage now repairs slew, capacitance and hold in both modes after its swaps and routes only those nets (tried on run E4's ECO level: FF hold +5.1 ps, no pin over a limit, 0 router markers), and hangs added registers on leaf drivers with fewer than 32 loads. On run E5 it reached +5.1 ps of setup after the swaps and +5.0 ps of hold in both modes before the route of its last repair, which did not end. A V1.S.2 marker can still come back with each whole-design route.
- Review findings T4 to T6, whose runs fail against stated rules and stand in `signoff/pending`: the rated line rate in draws that end on a partial line (2.089 cycles a line, `stall_rate`), the latency bound when the final beat closes more than one line in a slot (18 cycles at four lanes, `latency_lines`), and overlapping bindings without a BIND between draws (`overlap`). Branch `respin-2` holds the fixes for `stall_rate` (staging offers a slot's next burst while its last one is sent, 2.000 cycles a line at every lane count, about twice as many AW bursts in a one-slot stream) and `overlap` (a compare of bound ranges on 4 KB pages at BIND). On that branch the bench passes at 2, 3 and 4 lanes apart from `latency_lines`, the function groups of sign-off pass, and the flow's floorplan stage passes at 55.89% of the outline; it has been taken through the flow to global route but not routed, since any RTL change needs the whole flow again (about six hours). On the branch, a leaf buffer for each sink that the tree builder leaves alone, an SRAM clock hookup by distance with at most three SRAM buffers a tree net, and the shift and last hold repairs inside incremental global routing took its global-route figures to -7.3 ps of setup at SS and +8.7 ps of hold at FF (-49.5 and -27.7 ps on its first run); its register skew on global routes was 121.7 ps against run E's 88.3 ps after the tree. The tree builder had left seven last-level buffers 33 to 62 um from their sinks, across the SRAM columns. With each of them moved among its sinks (4248f22 on the branch), register skew on global routes is 82.6 ps at SS, but setup TNS went from -139.0 to -586.1 ps and `u_staging0.macro` leads its registers by only 1.1 ps at FF, so that change is not yet taken. `latency_lines` stays open: its eight-line cases need a pipeline two cycles shorter, and its dense layouts at three and four lanes close more lines than the W channel can carry within 16 cycles in any design.
- Staging is 836 cells above the 13,000 aimed at (`runs/respin-synthesis.rst`).
- CI passed on a fresh clone of fa24b8f with an empty home folder (13 steps) in 19.4 minutes beside the release check of run E5, on 1744682 in 19.8 minutes with the machine otherwise idle, on 30fd68a in 28 minutes beside the two release runs, on 6c70e86 in 24 minutes beside the ECO stage's detailed route, on 595a670 in 32.3 minutes beside run F's placement and tree, and on 6099e65 in 30.3 minutes beside its repair round's route. The requirements aim at 20; global placement takes most of it, so a busy machine takes it over.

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
