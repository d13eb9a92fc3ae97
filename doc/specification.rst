Anafi-XFB specification
=======================

Anafi-XFB is the transform-feedback capture unit of the binning pass. Four shader cores stream captured vertices to it in chunks. The block puts the chunks back into API order, packs each vertex's components into up to four bound feedback buffers, and writes the resulting 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. Bindings, layouts, draw boundaries, queries and fences arrive as packets on a 64-bit command link, and results return on a 64-bit response link. What is seen at the ports is specified in the interface document (Anafi-XFB interface). This document describes how the block is built.

The block is implemented flat in ASAP7 at 1.0667 GHz, with about 48,000 standard cells planned and 16 SRAM macros. The sign-off level and the top module are both called ``anafi_xfb``.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock
     - ``clk``, 0.9375 ns in mode ``func``, 10 ns in mode ``shift``
   * - Uncertainty
     - 30 ps setup, 8 ps hold, in both modes
   * - Corners
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), 5% OCV on cells and nets, TT for power
   * - Reset
     - ``rst_n``, active low, asynchronous to ``clk``
   * - Scan
     - 16 chains, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, shifted on ``clk``

There is one clock domain. The 0.9375 ns period is one eighth of the LPDDR5X-8533 data rate that the L2 side is locked to. ``rst_n`` passes through a two-flop synchronizer (``xfb_reset_sync``) and a registered fan-out tree of two levels, so every unit sees a synchronous, active-high reset of its own. ASAP7 has no scan flop with an asynchronous reset, so no flop in the block uses one, and datapath registers are not reset at all.

The reset reaches the units three cycles after the synchronizer's output and the port registers one cycle later, which is why the interface document allows five edges before the ports fall quiet. The deepest pipeline that reset has to empty is the beat path from the stitcher to the W register, about 12 stages. Its valid bits are all reset together, so the pipeline is empty on the first cycle of internal reset. The minimum ``rst_n`` pulse of 16 cycles covers the two synchronizer stages, the two tree levels and one cycle of internal reset, with margin for the far ends of the links, which share ``rst_n``. The contents of the SRAMs are not cleared, and the pointers that guard them are, so no macro is read before it is written.

Mode ``func`` holds ``scan_en`` at 0 by case analysis and mode ``shift`` holds it at 1. The flow's own constraints leave ``scan_en`` free, so that shift paths get hold repair. Capture runs at the functional clock and is timed in mode ``func``. Every clock gate is an ``xfb_clock_gate`` wrapper around an ASAP7 ICG cell whose test enable is ``scan_en``, and every bank of eight or more flops that share a load enable is gated.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``xfb_ingress``
     - 4
     - link handshake, header and length checks, ring writes, write-register bypass, sequence table with registered head and next entry
   * - ``xfb_stitcher``
     - 1
     - command items in order, four-way next-chunk compare, read addressing, tags
   * - ``xfb_crossbar``
     - 1
     - selects the draining core's beat and sends it with its tag to every lane, two register stages
   * - ``xfb_packer_lane``
     - ``NUM_LANES``
     - shadow settings, dword selection and rotation, line merge with byte strobes, write offset, bound check, primitive counts
   * - ``xfb_staging``
     - 4
     - flop queues and the staging macro, burst forming
   * - ``xfb_axi_master``
     - 1
     - capture and visibility arbitration, hazard window, write-response queues, fences, rebinding barrier
   * - ``xfb_cmd_decode``
     - 1
     - command framing and checks, editing and pending settings sets, command items
   * - ``xfb_query``
     - 1
     - status register, query snapshots, fence and error packets on the response link

``NUM_LANES`` is the sizing parameter. It is 4, one lane for each buffer slot.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Chunk buffer
     - ``fakeram_256x64``
     - 8
     - two per core on one address, a ring of 256 beats of 128 bits (4 KB)
   * - Sequence table
     - ``fakeram7_256x32``
     - 4
     - one per core, a ring of entries {draw 10, index 16, vertex count minus one 5, last 1}
   * - Staging
     - ``fakeram7_64x256``
     - 4
     - one per slot, a FIFO of up to 64 full lines with consecutive addresses

Every macro has a single port and sits behind a wrapper (``xfb_sram_256x64``, ``xfb_sram_256x32``, ``xfb_sram_64x256``). Simulation uses the project's own models, which write the data and return the read word one cycle after the address. The Liberty views of the macros are typical only, so every timing figure through a macro carries a 10% derate and is an estimate.

The chunk-buffer port is shared by the ingress writes and the stitcher's reads, and reads win. A chunk's beats lie back to back in the ring, so a chunk's start is the ring write pointer when its header arrives and is not stored. A beat becomes readable in the cycle it enters the ingress write register, and the stitcher's read of it comes one cycle later, when the beat is being written to the macro or has just been written. The ingress keeps a copy of the last beat written and returns that copy when the read asks for it, instead of reading the macro. Each beat then uses the port once, and a chunk drained while it arrives runs at one beat a cycle. Ring pointers have a wrap bit, so a full ring differs from an empty one.

The sequence table is written once per chunk and read once per chunk, so its port is never busy. Each table keeps its head and the next entry in registers and prefetches the entry after the next when the head is popped, so neither a chunk switch nor a draw switch costs a cycle.

The staging macro holds 256 data bits a row and no strobes or address, so only full lines enter it, and only while their addresses follow each other. The macro keeps the address of its oldest line and a count.

Beat pipeline and command tags
------------------------------

The stitcher handles command items in order. After a query, a fence or a rebinding draw it issues no other such tag for 15 cycles, until the query unit's and the AXI master's busy flags have seen the first one. For a draw it compares the registered table heads of the four cores (and the next entry of the core being drained) with the expected draw and chunk index, selects the core and drains that chunk one beat a cycle, cut-through, reading only beats that the ingress has written. A draw's chunks are drained with indices 0 to count minus one.

A command never acts at the stitcher. It becomes a tag on the beat pipeline, carried by the last beat of the previous draw when it is ready by then, or in a slot of its own. A tag therefore costs no cycle in a stream of draws. The settings given between two draws are gathered in the decoder's editing set. A ``DRAW`` copies the editing set into a single pending set, and the draw's tag makes every lane load its slot's part of the pending set after the beat that carries the tag. The pending set is not changed again until the lanes have loaded it, so a draw never picks up the settings of a later draw. The last beat of every draw is marked, and the lanes flush their partial lines on it. A query tag takes a snapshot of the lane counters as the tag leaves the lanes. A fence tag passes through staging to the AXI master.

Staging and the AXI master
--------------------------

Each slot's staging keeps its lines in arrival order in three parts: a flop queue F of four lines at the head, the macro M behind it, and a flop holding queue H of six lines at the tail. A line goes to F while M and H are empty, to M while it is full and follows the line before it, and to H otherwise, where it and every later line of the slot wait until M is empty. Staging raises its hold when H will not be empty or M will have fewer than six free lines, and the stitcher stops issuing beats while any hold is high. The beats already issued by then make at most five more lines in a slot, so H and M always have room and the lanes never stall. The margin is exactly zero, so a stage added between the stitcher and the lanes needs a longer H.

A capture burst holds the consecutive lines already in F, one to four, and never crosses a 4 KB boundary. All capture bursts use AXI ID 0, so L2 completes them in order. Lines of one binding never overlap, so the order between slots matters only across a rebinding. A draw that rebinds a slot holds every line staged after its tag until every line staged before it has been sent.

Visibility bursts use AXI ID 1. A visibility burst enters the 16-entry hazard window when it is accepted on ``vis_aw`` and leaves it at its L2 write response. A capture burst whose range overlaps a valid entry neither requests nor holds the W channel, so the visibility burst ahead of it always proceeds. A visibility burst is granted only when all its beats are inside the block. Capture has priority on W whenever a line is ready, and a waiting visibility burst goes first after eight consecutive capture beats. Write responses go to a queue for each source, so a stalled ``vis_bready`` never stops ``axi_bready``.

A fence records how many lines each slot holds when its tag arrives. It is answered when those lines have been sent and every capture burst that carried them has its write response.

Throughput
----------

A vertex is 64 bytes, four beats of 16 bytes. The stitcher drains one beat a cycle with no bubble at chunk or draw switches, which is 16 bytes a cycle, or one 32-byte line every two cycles when the enabled slots together take the whole vertex. Each core's link can deliver one beat a cycle, so with four cores streaming the drain rate is the limit. A chunk header is consumed at the ingress and never reaches the beat pipeline.

On the W channel capture then uses one beat in two, and the visibility-stream writer takes the remaining beats. Capture has priority whenever a line is ready, so capture is never held for more than the length of the one visibility burst (at most four beats) that had the channel when its line formed. The flop queues absorb that wait.

Latency
-------

Capture-to-write latency runs from the handshake of a draw's final data beat to the W handshake of that draw's last line, with every earlier chunk drained, the block otherwise idle and L2 ready.

.. list-table::
   :header-rows: 1

   * - Step (drain caught up, write-register bypass)
     - Cycle after capture
   * - Beat handshake on ``scN_*``
     - 0
   * - Input register, then write register
     - 1 to 2
   * - Stitcher issues the read
     - 3
   * - Read data from the ingress copy register
     - 4
   * - Crossbar select, then the lane's copy
     - 5 to 6
   * - Lane selection, rotation and line merge
     - 7 to 8
   * - Staging queue F, AW and W registers, W handshake
     - 9 to 11

With four slots bound, the draw end flushes up to four lines, one from each slot, which leave on the W channel one after another, so the last handshake comes three cycles later, at cycle 14, or 15 when a slot's last beat closes two lines. The budget is 16 cycles. The testbench measures 15 cycles, the worst over one and four slots bound.

Errors
------

The status bits, their causes and the recovery are listed in the interface document. The ingress checks each header's key against the previous header of its core and each chunk's length against its header. The stitcher checks for stale chunks at the table heads and for last-chunk flags that disagree with the draw's chunk count, and counts cycles without progress. The decoder checks opcodes, packet lengths and fields. The AXI master checks capture write responses. Every error sets a sticky status bit, and the query unit sends one unsolicited error packet for each rise.

A core may lead the oldest undrained chunk by fewer than 512 draws and 32,768 chunks. Draw numbers are 10 bits and chunk indices 16 bits, so within that lead a comparison of two keys modulo 1024 draws and 65,536 chunks cannot alias.

Port timing
-----------

Every input and output has a register at the port. The port budgets, the delay outside the block as a share of the 937.5 ps period, leave the time inside the block that the table gives, after 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - Shader-core links
     - 470 ps
     - 437 ps
   * - Command and response links
     - 375 ps
     - 532 ps
   * - Visibility-stream input
     - 330 ps
     - 577 ps
   * - AXI4 write master
     - 515 ps
     - 392 ps

The inside time covers the port buffer, the wire to the port register and its setup (inputs), or its clock-to-output, the wire and the port buffer (outputs). The tightest case, 392 ps on the AXI outputs, allows about 200 um of wire, so the AXI output registers are placed in the east strip. In mode ``shift`` every port has 3.0 ns outside. Budgets count from the mean clock arrival at the registers.

``rst_n`` is asynchronous and has no budget of its own. Its path to the first synchronizer flop is bounded to one period from the clock edge at the port, with 470 ps outside, and has no hold check.

Floorplan
---------

The die is a rectangle taller than wide, with a height-to-width ratio from 1.0 to 1.4. Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band, one row per core, core 0 at the north
     - the two chunk-buffer macros facing each other across a channel that holds that core's ingress logic, the first mirrored with its pins east and flush with the west core edge, the second with its pins west; the sequence table east of them, mirrored, with its pins facing the stitcher
   * - Centre band
     - stitcher and crossbar beside the sequence tables, command decoder and query unit under the north pins, packer lanes north to south in slot order
   * - East band
     - the four staging macros in a column, mirrored so their pins face the east strip, which holds the staging queues, the AXI master, the hazard window and the visibility-stream registers

The shader-core links cross the first chunk-buffer column on M6, the only horizontal signal layer above the macros' obstructions. Gaps between macros that are too short for tapped rows are placement blockages.

Utilization is the scan-inserted synthesized cell area over the core area left after the macros, their halos and the blocked gaps. The outline is set for 56%: the core area is the macro area, the halos and the blocked gaps plus the cell area divided by 0.56. The macros take 13,247 um2 (eight of 16.72 by 42.0 um, four of 8.36 by 42.0 um and four of 33.25 by 46.8 um). Each has a 2 um halo, clipped at the core edge and between abutting macros, which takes 2,575 um2, and the floorplan leaves no gap too short for tapped rows. The trial netlist has 17,422 um2 of cells after the scan swap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core area, 13,247 + 2,575 + 17,422 / 0.56
     - 46,933 um2
   * - Core, at a height-to-width ratio of 1.25 on the site and row grid
     - 193.86 by 242.46 um
   * - Die
     - the core plus 1.08 um on every side
   * - West band
     - chunk-buffer rows 18.6 um apart, a 16 um ingress channel between the two chunk buffers of a core
   * - East band
     - an abutted column of the four staging macros and a 30 um strip east of it
   * - Centre band
     - 72.8 um wide

The RTL is frozen, and the outline above is final. The frozen netlist is the trial netlist, with the same 17,422 um2 of cells after the scan swap, so the derivation gives the same core of 193.86 by 242.46 um (ratio 1.251) and a die of 196.02 by 244.62 um, or 47,950 um2. From freeze on, an RTL change needs a reason from a report, a review finding or a failing test.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
   * - West
     - four shader-core links, core 0 northmost, on M6
     - 524
   * - North
     - command and response links
     - 134
   * - East
     - visibility-stream input and AXI4 write master
     - 704
   * - South
     - clock, reset and scan
     - 35

Power and clock tree
--------------------

M1 and M2 carry the standard-cell rails. M5 and M6 carry straps, with a macro grid on M5 over each SRAM, and M7 joins them to M8 and M9, which carry the chip's power and hold the block's supply pins. Signals use M1 to M7. The static IR drop must stay within 3% on VDD and on VSS with 3 mW in each SRAM. It is judged with the chip's bumps taken as a 50 um grid for each rail, VSS at multiples of 50 um from the die origin and VDD offset by 25 um in both axes. Each bump feeds the nearest M9 strap of its rail through a 16 um pad, given as three feed points 6 um apart (``scripts/power_sources.tcl`` writes them into the sign-off configuration).

The clock enters at the south edge. The tree is built with M5 wire parasitics, and the SRAM clock pins are taken off the stock macro branch and put on the register tree, clocked about 30 to 50 ps ahead of the registers that drive them to reduce hold buffering at their inputs. At the slow corner each SRAM's lead over the mean arrival of those registers must lie between 0 and 100 ps. Each clock gate is clocked ahead of its registers, since its branch lies below it, by about 100 ps for a small branch and up to 210 ps for a staging queue gate of 323 registers. Placement repair therefore sees the gates 100 ps and the SRAMs 40 ps ahead of the registers, so that gate enables and SRAM inputs are closed before the tree is built. The scan chains are stitched one clock branch at a time, so that a scan path crosses between gated branches only where a chain moves on to the next branch (254 such steps in 28,526 scan flops). LVT is the main flavour and gives the flops and clock buffers. SLVT is used only where repair needs it and stays at or below 32% of cells.

Implementation
--------------

OpenROAD-flow-scripts synthesizes the RTL. The project's own OpenROAD stages then run the floorplan, scan flop swap, power grid, placement with scan stitching by clock branch, clock tree, routing, fill and GDS, each saving a database. ``signoff`` judges the result with the configuration ``signoff/anafi_xfb.toml``, which includes the specification's limits. The design is flat, so the timing that ``signoff`` reports is flat timing.
