# Anafi-XFB

Anafi-XFB is the transform-feedback capture unit of a tile-based mobile GPU's binning pass. It takes captured vertices from four shader cores over 128-bit links, puts their chunks back into API order, packs each vertex into up to four bound feedback buffers and writes 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. It is one flat block in ASAP7 at 1.0667 GHz (0.9375 ns) with 16 SRAM macros.

![Routed layout, cells coloured by unit](doc/layout.png)

The picture is the routed design of the first full pass (`runs/first-full-pass.rst`, flow of commit 02bd35f), with taps and fillers left out. The chunk-buffer and sequence-table macros stand in four rows on the west side, and the four staging macros form the column east of the centre. Grey cells are clock, hold and port buffers.

## Status

The design is not signed off. It has been carried to GDS at full size and through one whole `signoff` run in modes `func` and `shift`, which ended with SIGNOFF FAIL: 22 checks passed and routing, DRC, IR drop, slack, clocks and electrical failed. They stand in `signoff/pending` with their figures. The RTL is frozen, and the outline is final.

Figures below come from the first full pass: the databases built by `make signoff` from the flow of commit 02bd35f (RTL unchanged since f4a94f5), judged by `signoff` 1.6d. The design is flat, so the timing that `signoff` reports is flat timing.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Clock 0.9375 ns, setup at SS with 5% OCV and 30 ps uncertainty | WNS -158.3 ps, 619 of 59,108 endpoints, TNS -15.1 ns (missed) | `signoff` slack, first full pass |
| Hold at SS and FF with 8 ps uncertainty | FF -43.4 ps (315 endpoints), SS -22.6 ps (26 endpoints) (missed) | `signoff` slack, first full pass |
| Slew, capacitance and fanout | 58 pins over the 320 ps slew limit at SS, worst 828 ps (missed); capacitance and fanout pass | `signoff` electrical, first full pass |
| Clock slew and port-register skew | 21 register clock pins over 60 ps at TT, worst 125.5 ps (missed); port skew passes | `signoff` clocks, first full pass |
| Power on the workload | 120.8 mW (SRAMs at 3 mW each, typical-only views, so an estimate) | `signoff` power, first full pass |
| Mode `shift` at 100 MHz | setup passes; hold as in `func` (scan inputs) | `signoff` slack, first full pass |
| Throughput, at most 2.0 cycles per 32-byte line | 2.000 (`bench_line_cycles`) | `signoff` bench, first full pass |
| Capture-to-write latency, at most 16 cycles | 15 (`bench_latency_cycles`) | `signoff` bench, first full pass |
| About 48,000 cells | 94,853 synthesized standard cells; 125,955 after the tree, hold repair and routing | trial synthesis; `make layout-figures`, first full pass |
| Outline at 56% utilization after macros, halos and blocked gaps, aspect 1:1 to 1.4:1 | 55.9% at the floorplan; core 193.86 x 242.46 um (1.251), die 196.02 x 244.62 um = 47,950 um2; 64.7% of the free area after routing | `make check-floorplan`, `make layout-figures`, `signoff` placement |
| Pins by edge, west links on M6 in core order | check passes | `make check-floorplan` in `make ci` |
| Signals on M1 to M7, supplies on M8 and M9 | routed so; 3 M4 spacing markers at the staging macro joints and 17 M1 minimum-area markers (missed) | `signoff` routing, first full pass |
| Static IR drop within 3% per rail at 3 mW per SRAM | VDD 3.82% (missed), VSS passes, with the assumed bump grid | `signoff` ir, first full pass |
| DRC and LVS | LVS passes; DRC: 5 M1 minimum-area markers in the sampled windows (missed) | `signoff` drc and lvs, first full pass |
| Full scan, 16 chains, clock gating throughout | 16 chains of 1,782 to 1,783 flops, every chain shifts in simulation of the final netlist; 254 clock gates | `make scan-shift`, first full pass |
| SLVT at most 32% of cells | 1.1% | `make layout-figures`, first full pass |
| No control output unknown after reset | passes on the RTL and on the final netlist | `make x-check`, `make x-check-gate`, first full pass |
| Coverage 90% of lines and branches, mutants | 100% of lines and branches; mutants pass | `signoff` coverage and mutants, first full pass |
| Function, logic and equivalence | bench, gatesim, equiv, rtl, structure and crossings pass | `signoff`, first full pass |

## What is done and what is open

Done:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and the Murphi models of the message protocol and the stitcher (`model/`, `doc/models.rst`, `make model`).
- Full-size RTL of every unit (`rtl/`), simulation models of the macros (`sim/`), the self-checking testbench with twelve runs and its reference model (`tb/`).
- RTL freeze. The outline of the frozen netlist is given in the specification (Floorplan). From freeze on, coverage runs in CI and an RTL change needs a reason from a report, a review finding or a failing test.
- Constraints for both modes (`constraints/`) and the flow from synthesis to GDS (`flow/`, `Makefile`): floorplan, scan swap, power grid to M9, global placement with scan chains stitched by clock branch, repair, clock tree with the SRAM clocks on the register tree, hold repair, routing, fill, GDS, the final netlist, SPEF and abstract LEF.
- The project's own checks, each with a test that shows it failing on a bad input: floorplan and scan targets on the placed database, the layout figures (SLVT share, utilization, clock arrival at port registers and SRAMs), the scan shift simulation of the final netlist, and the four-state reset check on the RTL and on a netlist.

Open, with their figures in `signoff/pending`:

- Setup at SS and hold at SS and FF, and the slew limit. Setup repair and electrical repair do not yet run after the clock tree, and hold repair is not repeated after routing. The worst setup paths end at the clock-gate enables of the staging queues.
- The static IR drop on VDD at the west-edge chunk buffers.
- M1 minimum-area markers from cells that the finish stage removes after routing, three M4 spacing markers at the joints of the abutted staging macros, and 21 register clock pins over the clock slew limit.
- The TIMEOUT status bit has no bench run, and the cell count is about twice the planned 48,000 (`runs/trial-synthesis.rst`).
- The hand-off Liberty views are not written yet.
- The primitive-drop change (ECO).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command, 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and, for `make model`, the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Running

The test command is `make ci`. It runs `signoff run signoff/anafi_xfb.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (`make place`), the floorplan and scan check on the placed database, the bad-input tests of the flow's own checks, the four-state reset check and its bad-input test, and `signoff run --early` on the placed database. `.ci/run` installs what it uses and calls it.

| Command | Result |
| --- | --- |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with scan stitching, repair and detailed placement |
| `make finish` | clock tree, hold repair, routing, fill, final database, netlist, DEF and GDS under `build/flow/results` |
| `make views` | the final SPEF and abstract LEF |
| `make signoff` | everything above from a clean checkout, then `signoff run` in both modes and the project's layout, scan and reset scripts (hours; outside CI) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | both Murphi models (install `rumur` first) |

Every stage saves a database under `build/flow` and is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder, and it is never committed. The run records are in `runs/`.
