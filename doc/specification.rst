Anafi-XFB specification
=======================

Anafi-XFB is the transform-feedback capture unit of the binning pass. Four shader cores stream captured vertices to it in chunks. The block puts the chunks back into API order, packs each vertex's components into up to four bound feedback buffers, and writes the resulting 32-byte lines to L2 through a 256-bit AXI4 write master that it shares with the visibility-stream writer. Bindings, layouts, draw boundaries, queries and fences arrive as packets on a 64-bit command link, and results return on a 64-bit response link. What is seen at the ports is specified in the interface document (Anafi-XFB interface). This document describes how the block is built.

The block is implemented flat in ASAP7 at 1.0667 GHz, with about 68,000 standard cells and 16 SRAM macros. The sign-off level and the top module are both called ``anafi_xfb``.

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
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), 5% OCV on cells and nets, the SRAMs derated as in Memories, TT for power
   * - Reset
     - ``rst_n``, active low, asynchronous to ``clk``
   * - Scan
     - 16 chains, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, shifted on ``clk``

There is one clock domain. The 0.9375 ns period is one eighth of the LPDDR5X-8533 data rate that the L2 side is locked to. ``rst_n`` passes through a two-flop synchronizer (``xfb_reset_sync``) and a registered fan-out tree of two levels, so every unit sees a synchronous, active-high reset of its own. ASAP7 has no scan flop with an asynchronous reset, so no flop in the block uses one, and datapath registers are not reset at all.

The reset reaches the units three cycles after the synchronizer's output and the port registers one cycle later, which is why the interface document allows five edges before the ports fall quiet. The deepest pipeline that reset has to empty is the beat path from the stitcher to the W register, about 12 stages. Its valid bits are all reset together, so the pipeline is empty on the first cycle of internal reset. The minimum ``rst_n`` pulse of 16 cycles covers the two synchronizer stages, the two tree levels and one cycle of internal reset, with margin for the far ends of the links, which share ``rst_n``. The contents of the SRAMs are not cleared, and the pointers that guard them are, so no macro is read before it is written.

Mode ``func`` holds ``scan_en`` at 0 by case analysis and mode ``shift`` holds it at 1. The flow reads the same mode files as sign-off. It repairs the functional paths with ``scan_en`` at 0, and then, in a stage of its own, repairs the scan paths with the constraints of mode ``shift``. Capture runs at the functional clock and is timed in mode ``func``. Every clock gate is an ``xfb_clock_gate`` wrapper around an ASAP7 ICG cell whose test enable is ``scan_en``, and every bank of eight or more flops that share a load enable is gated, except the AW output register (38 flops). An ICG needs 75 to 95 ps of setup at the slow corner and is clocked one leaf stage ahead of its registers, so a gate whose enable comes from an input port in the same cycle eats into that port's budget. The AXI and shader-core ports reach no clock gate: registers that must load on their handshakes are written on a condition that leaves the port out, or have a plain enable. ``cmd_valid`` still reaches the decoder's two buffer gates and ``rsp_ready`` the query unit's response gate, whose paths meet timing with the command and response budgets.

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
     - command items in order, four-way next-chunk compare, read addressing, tags, pacing
   * - ``xfb_crossbar``
     - 1
     - takes the draining core's beat and sends it with its tag to every lane from one copy register set, two register stages, repeat of paced beats
   * - ``xfb_packer_lane``
     - ``NUM_LANES``
     - slot assignment, one or two contexts of shadow settings and vertex state, dword selection and rotation, line merge with byte strobes, bound check, output queue
   * - ``xfb_slot_counters``
     - 1
     - write offset and primitive counts of each slot
   * - ``xfb_staging``
     - 4
     - flop queues and the staging macro, burst forming
   * - ``xfb_axi_master``
     - 1
     - capture and visibility arbitration, hazard window, write-response queues, fences, rebinding barrier
   * - ``xfb_cmd_decode``
     - 1
     - command framing and checks, editing and pending settings sets, range overlap flags, command items with the pacing and barrier marks
   * - ``xfb_query``
     - 1
     - status register, query snapshots, fence and error packets on the response link

``NUM_LANES`` is the sizing parameter of ``anafi_xfb``. It can be 2, 3 or 4, and the block is built with 2. A draw runs at the full rate when it enables no more slots than there are lanes, as described in Lanes and slots.

Size
----

The plan gave about 48,000 standard cells. At RTL freeze the flow's synthesis gave 70,190 standard cells at ``NUM_LANES`` 2, 72,651 at 3 and 76,111 at 4 (runs, Re-spin synthesis), so the block is built with 2 lanes, the value nearest the plan, and the planned size is corrected to the split below. A lane with two contexts costs about 3,700 cells more than a lane with one, so two lanes save only about 6,000 cells against four. The flow's synthesis of the current RTL gives 68,180 standard cells and 20,218 flops at ``NUM_LANES`` 2. Its cell area is given under Floorplan.

The split below is the project's hierarchical count of the current RTL (``make unit-cells``). It maps each unit on its own with the project's script and leaves out the SRAMs, so its total differs from the flow's synthesis. The plan's split by unit added up to 50,500 cells, more than its own estimate of 48,000.

.. list-table:: Cells by unit at ``NUM_LANES`` 2 (hierarchical count of the current RTL)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``xfb_ingress`` (4)
     - 9,128
     - 6,500
   * - ``xfb_stitcher``
     - 1,687
     - 3,000
   * - ``xfb_crossbar``
     - 734
     - 1,000
   * - ``xfb_packer_lane`` (2) and ``xfb_slot_counters``
     - 21,707
     - 22,000
   * - ``xfb_staging`` (4)
     - 14,004
     - 7,000
   * - ``xfb_axi_master``
     - 10,612
     - 6,000
   * - ``xfb_cmd_decode`` and ``xfb_query``
     - 4,471
     - 4,000
   * - reset synchronizer and tree, top-level glue
     - 1,018
     - 1,000
   * - Total
     - 63,361
     - 50,500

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
     - one per slot, a FIFO of up to 64 lines behind the head queue

Every macro has a single port and sits behind a wrapper (``xfb_sram_256x64``, ``xfb_sram_256x32``, ``xfb_sram_64x256``). Simulation uses the project's own models, which write the data and return the read word one cycle after the address. The Liberty views of the macros are typical only. The kit's own cells run about 1.3 to 1.5 times slower at SS and 0.7 to 0.8 times as fast at FF as at TT (a median of 1.39 and 0.755 over every delay table entry of the LVT, RVT and SLVT libraries), so the constraints of both modes derate the macros by 1.53 late and 0.70 early at every corner, in place of the OCV derate. Every timing figure through a macro is therefore an estimate. The slacks of each macro's read and write paths at SS and FF are reported on their own by the SRAM path report (``make sram-paths``).

The chunk-buffer port is shared by the ingress writes and the stitcher's reads, and reads win. A chunk's beats lie back to back in the ring, so a chunk's start is the ring write pointer when its header arrives and is not stored. A beat becomes readable in the cycle it enters the ingress write register, and the stitcher's read of it comes one cycle later, when the beat is being written to the macro or has just been written. The ingress keeps a copy of the last beat written and returns that copy when the read asks for it, instead of reading the macro. Each beat then uses the port once, and a chunk drained while it arrives runs at one beat a cycle. The copy and the macro word are each gated by a select registered with the read, so an ingress's read data is zero in a cycle that follows no read of it. The stitcher reads one core at a time, and the crossbar takes the OR of the four cores' read data. Ring pointers have a wrap bit, so a full ring differs from an empty one.

The sequence table is written once per chunk and read once per chunk, so its port is never busy. Each table keeps its head and the next entry in registers and prefetches the entry after the next when the head is popped, so neither a chunk switch nor a draw switch costs a cycle.

A staging macro row holds the 256 data bits of one line. The addresses and strobes that a row cannot hold are kept in a side table beside the macro, as described under Staging and the AXI master.

Beat pipeline and command tags
------------------------------

The stitcher handles command items in order. After a query, a fence or a draw that raises the rebinding barrier (Staging and the AXI master) it issues no other such tag for 15 cycles, until the query unit's and the AXI master's busy flags have seen the first one. A draw that raises the barrier because its slot overlaps a slot used since the last barrier is spaced like a draw that follows a ``BIND``. For a draw it compares the registered table heads of the four cores (and the next entry of the core being drained) with the expected draw and chunk index, selects the core and drains that chunk one beat a cycle, cut-through, reading only beats that the ingress has written. A draw's chunks are drained with indices 0 to count minus one.

A command never acts at the stitcher. It becomes a tag on the beat pipeline, carried by the last beat of the previous draw when it is ready by then, or in a slot of its own. A tag therefore costs no cycle in a stream of draws. The settings given between two draws are gathered in the decoder's editing set. A ``DRAW`` copies the editing set into a single pending set, and the draw's tag makes every lane context load the part of the pending set for the slot assigned to it, after the beat that carries the tag. The pending set is not changed again until the lanes have loaded it, so a draw never picks up the settings of a later draw. A ``DRAW`` is copied into the pending set only once the lanes have loaded the set before it, and the stitcher issues the draw's tag only after that copy, so the tag of a draw behind a draw of zero chunks loads that draw's own settings. The copy and the load take longer than the four beats of one vertex, which limits how closely draws can follow each other (Anafi-XFB interface, Performance). The last beat of every draw is marked, and the lanes flush their partial lines on it. A query tag takes a snapshot of the slot counters as the tag leaves the lanes. A fence tag passes through staging to the AXI master.

Lanes and slots
---------------

A lane places the data of one slot at a time. Its state for a slot is held in a context: the shadow settings, the room left in the buffer, the record address, the vertex and primitive state and the open line. Lane l has two contexts when ``NUM_LANES`` is 2 or 3 and l + ``NUM_LANES`` is less than 4, and one context otherwise. With ``NUM_LANES`` 4 every lane has one context and no draw is paced, and the ports behave cycle for cycle as with one fixed lane for each slot.

When a draw's tag reaches the lanes, the slots that the draw enables are numbered from 0 in increasing slot order, and context c of lane l serves the slot numbered ``c * NUM_LANES + l``. A context without a slot is idle for that draw. The lanes form their slots from the enable bits of the pending set two cycles ahead of the tag, together with the sums that the load needs, because the pending set does not change between the ``DRAW`` and the load. For example, with ``NUM_LANES`` 2 and slots 1, 2 and 3 enabled, lane 0 serves slots 1 and 3 and lane 1 serves slot 2.

.. list-table:: Enabled slot numbers served by each lane (context 0, context 1)
   :header-rows: 1

   * - ``NUM_LANES``
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 2
     - 0, 2
     - 1, 3
     -
     -
   * - 3
     - 0, 3
     - 1
     - 2
     -
   * - 4
     - 0
     - 1
     - 2
     - 3

Pacing
~~~~~~

A draw that enables more slots than ``NUM_LANES`` is paced. The decoder marks the draw's item, and while a paced draw is drained the stitcher issues no beat in the cycle after a beat. The crossbar presents each paced beat to every lane twice, first for context 0 and in the next cycle, marked as the repeat, for context 1. A lane with one context ignores the repeat. The last beat of a paced draw carries no tag, and no tag is issued in the cycle after it, so the next tag enters the lanes one cycle after the repeat of that beat at the earliest. Both rules are needed so that every line of the paced draw has left the lanes when the next tag leaves them, as described below. A draw that is not paced drains one beat a cycle with no bubble at chunk switches, and none at draw switches when the earlier draw has at least two vertices.

A draw drains at the rate in the table below for every stride, offset, first dword and base, as long as its enabled slots together make no more than one line a cycle. The column of cycles for each 32-byte line holds for packed records from a line-aligned base.

.. list-table:: Capture rate, enabled slots together taking the whole vertex
   :header-rows: 1

   * - Draw
     - Beats
     - Captured bytes a cycle
     - Cycles for each 32-byte line
   * - Not paced
     - one a cycle
     - 16
     - 2
   * - Paced
     - one every two cycles
     - 8
     - 4

The draw that follows a paced draw starts one cycle later than the paced rhythm, because of the tag's extra cycle. The latency bound of 16 cycles applies to draws that are not paced. In a paced draw a chunk that arrives at one beat a cycle falls behind the drain by one cycle for each of its beats, and the repeat delays the draw's last lines by one cycle more, so its latency can exceed 16 cycles by one plus the number of beats of its final chunk ahead of the final beat. A paced draw issues half as many beats, so when the stitcher stops on a hold no more lines of a slot are in flight than in a draw that is not paced.

Output queue and reassignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane closes a line on the beat that writes the line's last dword position (dword 7), whether or not the line's other dwords are written. A line that a vertex's last beat leaves open is closed on that beat only when the next record starts in another line or the next vertex will not be written, and every open line is closed on the last beat of the draw. A line is never closed on any other beat. A beat covers four dwords and so touches at most two lines, and it closes at most those two, so a record of stride 23 from base dword 2 also closes at most two lines on its beat 3. A lane sends at most one line a cycle, with one valid bit for each slot. Lines wait behind the line register in spill entries. A lane with one context has one entry, because a beat closes two lines only at the end of a vertex and the beat after it closes at most one. A lane with two contexts has two, because in a paced draw both contexts can close two lines in consecutive cycles. The staging of slot s takes its line from the lane whose valid bit for slot s is set, and only lanes 0 to s can serve slot s.

While a tag is in the lane's delay stage, lines of later beats may not pass it, and a tag never follows a paced beat closer than the rule above allows. Every line made from a beat ahead of a tag therefore leaves its lane no later than the cycle in which the tag leaves the lanes, three cycles after it entered them, and every line of a later beat leaves after that cycle. Every draw begins with its tag, so when a slot moves to another lane at a draw whose assignment differs from the previous one, the lane that served it has sent its last line of the slot by the cycle in which the tag leaves, and the lane that serves it now sends its first line of the slot one cycle later at the earliest. Lines of one slot reach its staging in order and at most one a cycle, and a reassignment needs no gap between the draws.

Slot counters
~~~~~~~~~~~~~

The counters that live across draws are kept for each slot in ``xfb_slot_counters``, outside the lanes.

.. list-table::
   :header-rows: 1

   * - Counter
     - Bits
     - Change
   * - Primitives written
     - 32
     - plus one for each complete primitive whose vertices were all written in the slot
   * - Primitives generated
     - 32
     - plus one for each complete primitive of a draw that enables the slot
   * - Write offset
     - 30, in dwords
     - plus the stride for each vertex written in the slot

A ``BIND`` of a slot clears all three counters at the tag of the next draw, whether that draw enables the slot or not. The context that serves a slot sends its events with the slot number from the lane's second stage, and the counter unit registers them and updates the counters in the next cycle. A beat's events are then counted by the cycle in which a tag that entered the lanes together with that beat, or after it, leaves the lanes. The query unit takes its snapshot of the four slots' counters in that cycle, so it counts every vertex ahead of the query and none after it. The write offset is also where the slot's next draw starts. At the draw's tag the context that serves the slot loads the counter, or zero when the slot was bound since its last draw. The first beat of a draw's last vertex reaches its context at least three cycles before the next draw's tag enters the lanes, and its offset event is counted three cycles after that, so the load always sees the whole earlier draw.

Staging and the AXI master
--------------------------

Each slot's staging keeps its lines in arrival order in a head queue F of four lines in flops, with the slot's staging macro behind it. Every queued line that is not in F is in the macro, whether it is full or partial and whether or not it follows the line before it. A side table keeps what a macro row cannot hold, the address and the dword strobes of the lines that need them.

.. list-table::
   :header-rows: 1

   * - Structure
     - Entries
     - Entry
     - Occupancy register
   * - Head queue F
     - 4 (``HEAD_DEPTH``)
     - line data (256 bits), line address (35), dword strobes (8), link (1)
     - ``head_count``
   * - Staging macro
     - 64 (``MACRO_DEPTH``)
     - line data (256 bits)
     - ``macro_count``
   * - Side table
     - 8 (``SIDE_DEPTH``)
     - macro row (6 bits), line address (35), dword strobes (8), follow bit (1)
     - ``side_count``

A line from the lane goes to F when the macro holds no line, no refill read is pending and F has room. Otherwise it is written to the macro. Lines are refilled from the macro into F in order. The macro has a single port and a line from the lane always wins it, because the lane cannot be stalled, so a refill read waits for a cycle without an arriving line. F has room when its lines and a pending refill number fewer than four, or when one of its lines is popped in the same cycle, because the popped entry is free at the same edge. A refill read is issued only while F has room, and its data is written into F one cycle after the address.

F is written at its write pointer and read through and-or terms on a one-hot read select, and it never shifts. The read select is gated by the AXI master's pop, so ``beat_data`` and ``beat_strobe`` are zero in a cycle without a pop. The four gated selects carry the synthesis attribute ``keep``, which adds four loads to the pop on its way to the head-room logic. Each entry has a clock gate of its own. Every clock-gate enable in staging comes through a few gates from the unit's registers, the lane's registered ``in_valid`` and the AXI master's pop, which the master decodes from its job and W queue registers. No enable depends on the master's take in the same cycle. The strobes of a line cover whole dwords, so staging keeps one strobe a dword, taken from ``in_strobe[4k]`` for dword k, and widens it again on ``beat_strobe``. The link bit of a line is set when its address is the address of the line before it plus one and it does not start a 4 KB page.

A line written to the macro opens a side-table entry when it is partial or does not follow the line before it. The entry keeps the line's row, address and strobes, and its follow bit, the compare of its address with the line before it. Entries are kept in row order. When a line is refilled, its row is compared with the row of the oldest entry. On a match the line takes its address, strobes and follow bit from that entry, which is then freed, so a refilled partial line that follows the line before it is linked into that line's burst. Otherwise the line is a full line that follows the line before it, and its address is the address of the last line written into F plus one. The free entry at the tail of the side table is written on every macro write and kept only for a line that opens an entry, so the address compare stays out of the clock-gate enables.

A capture burst opens at the first line in F that no burst has taken yet and holds the linked lines behind it that are already in F, one to four, so it never crosses a 4 KB boundary and never waits for the macro. While the rebinding barrier is raised, the AXI master cuts the offered burst to the slot's lines staged before the barrier's tag that are not yet taken. The cut is applied when the burst is picked into the candidate register and again in every cycle in which the candidate waits, and a slot with no such line left is not picked. Taken lines stay in F until their beats are popped, so a slot's next burst is offered while the beats of the one before it are sent. When every line in F has been taken, a line that arrives into F is offered as a burst in the same cycle, since it lands in F at the same edge. ``lines_queued`` counts the lines of a slot that are not yet taken into a burst, including a line that arrives in the current cycle. All capture bursts use AXI ID 0, so L2 completes them in order.

Lines of one binding never overlap, so the order between slots matters only where two bound ranges overlap. The decoder keeps a flag for each of the six pairs of slots, set when both sizes are non-zero and the two ranges (base to base plus size) share a dword. A ``BIND`` acts at its second beat, the packet's final beat with the base address. In the cycle after that beat is taken, the base and the size (held from the first beat) are written together and the three pairs of the slot are marked stale, so a pair is never compared against half a binding. One comparator settles the lowest stale pair in each cycle from the registered ranges, and a pair compared in the cycle of a ``BIND`` to one of its slots stays stale. Every pair is therefore settled at most six cycles after the last ``BIND``. Ranges a and b overlap when ``base_a + size_a - base_b - 1`` and ``base_b + size_b - base_a - 1`` are both not negative, and the comparator takes each sign from a carry-save stage and a ripple carry chain, which fit in the cycle. The sums are 40 bits in dwords and do not wrap, so a range that runs past 2\ :sup:`40` bytes is not seen to overlap a range at the addresses where its writes wrap. The interface document excludes such bindings. The decoder also keeps the set of slots enabled by draws since the last barrier. A draw raises the rebinding barrier when a ``BIND`` came since the previous draw, or when one of its enabled slots overlaps a different slot in that set. A draw that follows a ``BIND`` raises the barrier whatever the flags hold, so it does not wait for them. Any other draw waits in the decoder until no pair is stale, so its barrier is decided from settled flags. A draw that raises the barrier replaces the set with its own enabled slots, and any other draw adds its slots to the set. The barrier holds every line staged after the draw's tag until every line staged before it has been sent. Only a ``BIND`` clears a slot's write offset and counters.

Staging raises its registered hold when, after the current cycle's arrivals, refills and releases, the macro will have fewer than eight free rows or the side table will hold any entry. The stitcher stops issuing beats while any hold is high. Eight is the margin. Seven beats can still reach staging after the last cycle with hold low: the beat issued in that cycle and one in each of the six registers from the issue register to the lane's line register, which is the staging input (cycles 3 to 8 in the latency table). The stitcher model's counterexample (Anafi-XFB protocol models) shows all seven. Their 112 bytes close at most six lines of one slot, four full lines and one partial line at each of at most two vertex ends, and a lane with two contexts can hold two more lines in its spill entries. A cycle with hold low therefore starts with at most 56 lines in the macro and an empty side table, and the eight lines that can still arrive fit in both. A stage added between the stitcher and the staging input needs a larger margin.

Staging also raises the hold when F will be full, the last line to arrive was partial or did not follow the line before it, a visibility burst holds an entry of the AXI master's job queue, and no other slot has lines that are not yet taken. A visibility burst then keeps the slot's lines off W for four cycles, and the lines that arrive meanwhile spill into the macro and open side-table entries. With the hold raised at a full F the stitcher pauses about as soon as the first line spills, so fewer lines spill and most of the lines still in flight find room in F as it drains. This condition only adds cycles with hold high, so the margin above still holds. Full lines that follow each other do not raise it, so the lines of packed records queue in the macro without stopping the stitcher while a slot waits behind the hazard window or a W stall.

The hold on the first side-table entry is needed because the macro has a single port. While the macro holds lines, every arriving line must pass through it as well, and a refill read gets only a cycle without an arriving line, so at a line every two cycles or faster the macro cannot empty unless the stitcher pauses. A line with an entry (partial, or not following the line before it) holds the stitcher until it has been refilled, and that is the pause. With one slot streaming after a W stall, a hold from the first entry gives 1.995 cycles a line, a hold from the second 1.994 with one entry more, a hold from the third 2.066 and one from the ninth 2.070. The side table has the hold threshold plus the margin, because every line that can still arrive after the last cycle with hold low may need an entry:

``SIDE_DEPTH`` = ``SIDE_HOLD`` + ``MARGIN`` = 0 + 8 = 8 entries

After L2 has held W, a slot that goes on streaming receives a line every two cycles and refills a line from the macro in each cycle without an arrival. It therefore keeps the lines queued during the stall until its stream pauses, and its line rate is the same as before the stall. The stitcher stays held after the stall until every line with a side-table entry has been refilled into F, at most 64 lines at two cycles each, and the head queue, the registered hold and the ingress take 16 cycles more.

.. list-table::
   :header-rows: 1

   * - Register
     - Worst case
     - Reason
   * - ``head_count``
     - 4
     - a line enters F only while F has room for it, counting a pending refill and a line popped in the same cycle
   * - ``macro_count``
     - 64
     - at most 56 lines in a cycle with hold low, and at most eight more lines
   * - ``side_count``
     - 8
     - empty in a cycle with hold low, since hold rises on the first entry, and at most eight more lines

Visibility bursts use AXI ID 1. A visibility burst enters the 16-entry hazard window when it is accepted on ``vis_aw`` and leaves it at its L2 write response. Its beats wait in the visibility data buffer, and it is granted only when all its beats are inside the block and not reserved by a visibility burst granted before it, so visibility bursts go back to back. Write responses go to a queue for each source, so a stalled ``vis_bready`` never stops ``axi_bready``.

The capture candidate register holds the burst of one slot, picked round robin among the slots that offer one. A candidate that waits takes the lines that its slot links on in the meantime, within the barrier's clip and the 4 KB page. While its burst is held in the register, a slot offers the burst behind it, counted from the length that the candidate holds. When the candidate is granted and no other slot offers a burst, that burst loads into the register at the same edge, so one slot can be granted in consecutive cycles and gets up to a line a cycle even when its lines do not link. While the rebinding barrier is active it loads only when the slot's count of lines ahead of the barrier is larger than the number of lines granted, and then as one line, so it never holds a line staged after the barrier. A held candidate grows by at most one line a cycle, because lines enter F one a cycle. A candidate whose range overlaps a valid window entry is not granted, and it stays in the register unless another slot offers a burst to take its place. A displaced candidate was never taken, so its lines stay in F untaken and its slot offers them again from the same first line. The slot then waits for its turn in the round robin like any other. It never holds back the visibility grant, so the visibility burst ahead of it always proceeds.

Capture takes W whenever a line is ready, within the eight-beat rule. A visibility burst is eligible from the first cycle in which it is the oldest burst not yet granted and all its beats are inside the block. While a visibility burst is eligible, a capture burst is granted only when the run of capture beats granted since the last visibility grant stays at eight or fewer with it. Capture bursts granted before then are not held back.

The bound on capture beats ahead of a visibility burst counts from a later cycle. A visibility burst waits from the cycle in which all its beats are inside the block and the visibility burst accepted before it has sent its last W beat. It is eligible from then until its grant. W carries beats in grant order, so every capture beat that goes on W during the wait belongs to a burst granted after the previous visibility grant and counts in the run. If a capture burst is granted during the wait, the run stays at eight or fewer, and so do the beats ahead. Otherwise only bursts granted before the wait go ahead. The job queue has two entries and a burst is granted only when the second is free, so at most two granted bursts are waiting to push their beats, and the W queue can hold two beats of an earlier burst. At most

``2 + 4 + 4`` = 10 capture beats

therefore go on W from the start of the wait to the visibility burst's first beat. Ten are reached when L2 holds ``axi_wready`` low with ``axi_awready`` high, so the W queue is full while two four-line bursts, granted before the visibility burst became eligible, wait behind it. A simulation of the AXI master alone, with four slots always offering bursts, random W stalls and sparse visibility bursts, reaches 10 and never more, and 8 with ``axi_wready`` always high, whether or not ``axi_awready`` stalls. The testbench's ``vis_ahead`` run builds the case at the ports and reaches the same two figures. In a cycle without a capture grant the eligible visibility burst is granted, unless all of the following hold, in which case it is held back for that one cycle:

- the candidate register is empty and a capture burst is loading into it, which can be granted in the next cycle
- fewer than eight capture beats have been sent since the last visibility grant
- the bursts already granted still have a beat to push into the W queue in the next cycle

When nothing else is ready for W the visibility burst goes, so W never idles while a visibility burst is eligible.

The visibility data buffer has six entries (``VIS_BEATS``). A burst of n beats is granted at the earliest in the cycle after its last beat is written and pushes one beat a cycle from the cycle after that, so each beat is held for n + 1 cycles after its write. ``vis_wready`` is registered, so a freed entry is written again one cycle after its push at the earliest. An entry is then busy for n + 2 cycles from one write to the next, and one beat a cycle needs n + 2 entries:

``VIS_BEATS`` = 4 + 2 = 6 entries for bursts of four beats

Five entries give 1.25 cycles a beat with four-beat bursts.

The W channel is fed from a two-entry queue. A beat is pushed into the entry at the write pointer when the queue is not full. The pushed beat is the OR of the visibility data buffer's entry under a rotating one-hot read select, taken only for a visibility job, and the four slots' ``beat_data``, of which only the popped slot's is non-zero. ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast`` show the entry at the read pointer, so ``axi_wready`` moves only the pointers, the valid flags and ``axi_wvalid``. A first beat of a burst waits at the head with ``axi_wvalid`` low until the burst has entered the AW output register, so ``axi_awvalid`` is high with its address no later than the beat is shown, and the W channel never waits for ``axi_awready``, which L2 may hold until it sees ``axi_wvalid``. The AW channel keeps an output register with a skid register behind it. The skid register takes every granted burst, and the output register has a plain load enable, because its load depends on ``axi_awready``. The shader-core ingress keeps ``scN_valid`` out of its data gates in the same way. The main register is clocked when it is free (empty, or its beat is taken in this cycle) and either the skid holds a beat or ``scN_ready`` is high. The skid register is clocked when ``scN_ready`` is high and the main register is not free. Only the valid flags follow ``scN_valid``, so a cycle without a beat loads a register that is then marked empty, and a held beat is never overwritten.

A fence records how many lines each slot holds when its tag arrives. It is answered when those lines have been sent and every capture burst that carried them has its write response.

Throughput
----------

A vertex is 64 bytes, four beats of 16 bytes. The stitcher drains one beat a cycle with no bubble at chunk switches or after a draw of two vertices or more, which is 16 bytes a cycle, or one 32-byte line every two cycles with packed records from a line-aligned base that together take the whole vertex. Each core's link can deliver one beat a cycle, so with four cores streaming the drain rate is the limit. A chunk header is consumed at the ingress and never reaches the beat pipeline.

On the W channel capture uses one beat for each line that it writes, one beat in two with packed records, and the visibility-stream writer takes the remaining beats, or every beat when capture is idle. Capture takes W whenever a line is ready, within the eight-beat rule given under Staging and the AXI master. With packed records the flop queues absorb the waits for visibility bursts, and capture keeps one line every two cycles beside them.

Beside visibility bursts that always wait, the eight-beat rule gives capture as many whole bursts as fit in eight beats between two visibility bursts. That is eight beats with bursts of one, two or four lines, and six with bursts of three lines, so beside four-beat visibility bursts capture has 8 of every 12 W beats in the first case and 6 of every 10 in the second. Mixed burst lengths can end a run at five beats (one line, then four, and the next burst of four waits). The simulation of the AXI master alone gives a capture share of 0.667 with four-line bursts and 0.600 with three-line bursts.

One slot whose records leave gaps makes more than a line every two cycles and comes close to that share. While a visibility burst holds W, the slot's lines wait in its head queue, and the staging hold at a full F (Staging and the AXI master) pauses the stitcher before they spill into the macro. The candidate register takes the slot's next burst in the cycle of each grant, so lines that do not link leave at up to one a cycle. The testbench's ``vis_gap_matrix_low`` and ``vis_gap_matrix_high`` runs take one slot at every stride from 17 to 32 dwords, from a line-aligned base and from 12 and 28 bytes into a line, with the whole vertex taken, one draw of 900 vertices in chunks of 1 to 32 and four-beat visibility bursts that always wait. They give these rates in cycles a capture line, the same at every lane count. Each layout runs again beside one-beat visibility bursts, and strides of 18, 22, 26 and 30 dwords beside two-beat and three-beat bursts, and none of these runs is slower than one line every two cycles (worst 2.000 with one-beat bursts at strides 24 and 32 from a line-aligned base, 1.779 with two-beat and 1.778 with three-beat bursts).

.. list-table::
   :header-rows: 1

   * - Stride (dwords)
     - Line-aligned base
     - 12 bytes into a line
     - 28 bytes into a line
   * - 17
     - 1.884
     - 1.884
     - 1.883
   * - 18
     - 1.778
     - 1.780
     - 1.777
   * - 19
     - 1.683
     - 1.685
     - 1.685
   * - 20
     - 1.600
     - 1.600
     - 1.600
   * - 21
     - 1.570
     - 1.571
     - 1.571
   * - 22
     - 1.509
     - 1.509
     - 1.509
   * - 23
     - 1.696
     - 1.696
     - 1.697
   * - 24
     - 2.000
     - 1.726
     - 1.728
   * - 25
     - 1.870
     - 1.869
     - 1.870
   * - 26
     - 1.545
     - 1.833
     - 1.833
   * - 27
     - 1.870
     - 1.869
     - 1.870
   * - 28
     - 1.600
     - 1.724
     - 1.726
   * - 29
     - 1.574
     - 1.609
     - 1.873
   * - 30
     - 1.509
     - 1.833
     - 1.833
   * - 31
     - 1.696
     - 1.696
     - 1.697
   * - 32
     - 2.000
     - 1.726
     - 1.728

Strides of 24 and 32 dwords from a line-aligned base make one line every two cycles at one beat a cycle and keep that rate. The runs judge each layout against 2.0 cycles a line plus 7 cycles over the lines measured, because the window opens and closes on capture handshakes and a capture run between two visibility bursts is at most eight lines. At a stride of 22 dwords from a line-aligned base the slot takes 0.663 of the W beats, 4.143 cycles a vertex for a longer draw against the 4.125 that the eight-beat rule allows (``vis_gap``). The ``vis_gap_strides`` run repeats strides 18, 20, 22 and 28 with chunks of 32 vertices (1.776, 1.599, 1.507 and 1.599 cycles a capture line) and stride 22 with chunks of 31, 29, 27 and 23 (1.506 to 1.512). Two slots that each take half the vertex at strides of 9, 10, 11 and 14 dwords give 1.776, 1.599, 1.544 and 1.525 cycles a capture line together (``vis_gap_slots``).

While a visibility burst waits with all its beats inside the block, W carries a beat in every cycle in which L2 is ready. The ``vis_idle_gap`` run checks this beside one slot at strides of 18, 20, 22, 23, 30 and 31 dwords, and ``vis_idle_packed`` beside packed records, each with visibility bursts of one beat and of four, and neither finds an idle cycle. ``vis_idle_gap`` also judges the capture rate of its layouts (worst 1.778 cycles a line).

Latency
-------

Capture-to-write latency runs from the handshake of a draw's final data beat to the W handshake of that draw's last line, with every earlier chunk drained, the block otherwise idle and L2 ready.

.. list-table::
   :header-rows: 1

   * - Step (drain caught up, write-register bypass)
     - Cycle after capture
   * - Beat handshake on ``scN_*``
     - 0
   * - Input register
     - 1
   * - Write register, and the stitcher issues the beat
     - 2
   * - Issue register (``read_enable``), the read at the ingress
     - 3
   * - Read data from the ingress copy register
     - 4
   * - Crossbar select register, then the copy register shared by the lanes
     - 5 to 6
   * - Lane stage-2 register, then the line register, which is the staging input
     - 7 to 8
   * - Staging queue F, and the candidate register, which is granted
     - 9
   * - AW output register and W queue entry
     - 10
   * - W handshake
     - 11

A draw whose last beat closes one line therefore ends at cycle 11. With four slots bound, the draw end flushes up to four lines, one from each slot, which leave on the W channel one after another, so the last handshake comes three cycles later, at cycle 14, or at cycle 15 when one slot's last beat closes two lines. The budget is 16 cycles. It is exceeded when the final beat closes two lines in each of four slots, because eight lines then leave one after another, and when a layout closes more than one line a cycle, because lines then queue during the draw (Design review, T5). The testbench's ``latency`` run measures these cycles at ``NUM_LANES`` 4: 11 for one slot from a line-aligned base, 13 for one slot from a base off a line, 14 for four slots and 15 for four slots when one of them closes two lines on the last beat. Its worst case is 15 at four lanes and 13 at two, where four slots are paced. The paced cases are reported separately against their own bound (17 cycles at two lanes).

Errors
------

The status bits, their causes and the recovery are listed in the interface document. The ingress checks each header's key against the previous header of its core and each chunk's length against its header. The stitcher checks for stale chunks at the table heads and for last-chunk flags that disagree with the draw's chunk count, and counts cycles without progress. The decoder checks opcodes, packet lengths and fields. The AXI master checks capture write responses. Every error sets a sticky status bit, and the query unit sends one unsolicited error packet for each rise.

A core may lead the oldest undrained chunk by fewer than 512 draw numbers and 32,768 chunks. Draw numbers are 10 bits and chunk indices 16 bits, so within that lead a comparison of two keys modulo 1024 draws and 65,536 chunks cannot alias.

Port timing
-----------

Every input and output has a register at the port, except ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast``, which are driven from the two W queue entries through a multiplexer whose select is a register. The port budgets, the delay outside the block as a share of the 937.5 ps period, leave the time inside the block that the table gives, after 30 ps of setup uncertainty.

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
     - stitcher and crossbar beside the sequence tables, command decoder and query unit under the north pins, packer lanes north to south in lane order, beside the staging column
   * - East band
     - the four staging macros in a column, mirrored so their pins face the east strip, which holds the staging queues, the AXI master, the hazard window and the visibility-stream registers

The shader-core links cross the first chunk-buffer column on M6, the only horizontal signal layer above the macros' obstructions. Gaps between macros that are too short for tapped rows are placement blockages.

Utilization is the scan-inserted synthesized cell area over the core area left after the macros, their halos and the blocked gaps. The outline is set for 56%: the core area is the macro area, the halos and the blocked gaps plus the cell area divided by 0.56. The macros take 13,247 um2 (eight of 16.72 by 42.0 um, four of 8.36 by 42.0 um and four of 33.25 by 46.8 um). Each has a 2 um halo, clipped at the core edge, which takes 2,666 um2 with the gaps of 0.81 um (three rows) left between the staging macros, and the floorplan leaves no other gap too short for tapped rows. The frozen netlist (``NUM_LANES`` 2) had 12,122 um2 of cells after the scan swap. The outline does not grow with later changes, and the netlist of the current RTL has 12,126 um2 of cells after the scan swap, 55.78% of the same area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core area, 13,247 + 2,666 + 12,122 / 0.56
     - 37,559 um2
   * - Core, at a height-to-width ratio of 1.25 on the site and row grid
     - 173.448 by 217.08 um (37,652 um2, utilization 55.8%)
   * - Die
     - the core plus 1.08 um on every side
   * - West band
     - chunk-buffer rows 12.27 um apart, a 16 um ingress channel between the two chunk buffers of a core
   * - East band
     - a column of the four staging macros with 0.81 um between them, and a 30 um strip east of it
   * - Centre band
     - 52.4 um wide
   * - Smallest core that holds the bands
     - 151.092 by 190.08 um

The RTL was frozen again after the re-spin of the staging units and the lanes, and the outline above is final. It is written into the floorplan script as fixed core and die sizes, so that no later netlist change moves it: a core of 173.448 by 217.08 um (ratio 1.252) and a die of 175.608 by 219.24 um, or 38,500 um2, which replaces the outline of the first freeze (47,950 um2). From freeze on, an RTL change needs a reason from a report, a review finding or a failing test.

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

M1 and M2 carry the standard-cell rails. M5 and M6 carry straps, with a macro grid on M5 over each SRAM, and M7 joins them to M8 and M9, which carry the chip's power and hold the block's supply pins. Signals use M1 to M7. The static IR drop must stay within 3% on VDD and on VSS with 3 mW in each SRAM. It is judged with the chip's bumps taken as a 50 um grid for each rail, VSS at multiples of 50 um from the die origin and VDD offset by 25 um in both axes. Each bump feeds every M9 strap of its rail that lies within its 16 um pad, through three points 6 um apart along the strap, and a bump with no such strap feeds nothing. ``scripts/power_sources.tcl`` writes the points into the sign-off configuration.

The clock enters at the south edge. Every register is clocked straight from a leaf driver placed among a cluster of at most 32 registers: its clock gate, or a copy of that gate, for gated registers, and a leaf buffer for the rest. The tree is built with M5 wire parasitics from the root to the leaf drivers only, so gated and ungated registers lie one stage below the same tree, and no delay chain is needed at the root to match deep gated branches. A gate copy shares the enable and test-enable nets of its gate, so placement repair buffers the enables of every copy. The SRAM clock pins are taken off the root net and get buffers of their own, fed from the tree where the arrival puts each SRAM about 40 ps, one leaf stage, ahead of the registers that launch into it, which reduces hold buffering at its inputs. At the slow corner each SRAM's lead over the mean arrival of those registers must lie between 0 and 100 ps. Placement repair sees the same offsets (the leaf drivers one leaf stage ahead of the registers, the SRAMs 40 ps ahead), so gate enables and SRAM inputs are closed before the tree is built. Clock nets are routed on M4 to M7 at the default width. The clock-tree stage gives double spacing on every layer to every clock net that reaches no register: the tree above the leaf drivers, the nets into the leaf drivers and the SRAM clock nets. A repair round on the routed database, which runs only while setup or hold misses, narrows this to double spacing on M4 to M7 and gives the nets into the leaf drivers the default rule. The nets out of the leaf drivers have the default rule in both cases. The closed design's final database of run J went through one repair round and has the round's rule: 64 clock nets with double spacing on M4 to M7 and 224 nets into the leaf drivers with the default rule. The scan chains are stitched one clock branch at a time. LVT is the main flavour and gives the flops and clock buffers. SLVT is used only where repair needs it and stays at or below 32% of cells.

Implementation
--------------

OpenROAD-flow-scripts synthesizes the RTL. The project's own OpenROAD stages then run the floorplan, scan flop swap, power grid, placement with scan stitching by clock branch, clock tree, routing, fill and GDS, each saving a database. In every detailed route, V1 blockages 5 nm wider on each side stand over the clock gates' own clock-pin cuts, because the technology LEF lets the router place a V1 on the pin's M1 finger 20.6 nm corner to corner from the pin's cut, where the kit's rule deck asks 23 nm (V1.S.2). ``signoff`` judges the result with the configuration ``signoff/anafi_xfb.toml``, which includes the specification's limits. The design is flat, so the timing that ``signoff`` reports is flat timing.

ECO: primitive drop
-------------------

The late change drops a primitive whole when it would overrun its buffer's bound size, and counts the drop in the query result. What is seen at the ports is given in the interface document (Anafi-XFB interface, Primitive drop in the ECO design). The frozen RTL stays as it is. The ECO level is built from a copy of it with the ECO patch applied (``make eco-rtl``), and it lands on the closed database with the outline, pins and macro placement unchanged, the same targets, and fewer than 3% of the instances added or changed.

Fit decision in the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The change to the lanes is confined to each context's room register. In the frozen design the room is loaded at the draw's tag with the size in dwords less the record end (``offset + count``) and the write offset, and it falls by the stride at every written vertex. Its sign bit is the fit of the next vertex. The room stays within 2\ :sup:`30` dwords of zero, so bits 31 and 30 both hold its sign. The ECO design keeps the arithmetic of bits 30:0 and uses bit 31 for the fit of the next vertex, so the fit signal, the line close and the primitive events keep the logic of the frozen design.

Bit 31 is loaded at the draw's tag with the decision for the draw's first primitive. It is clear when the loaded room holds another ``(n - 1) * stride``, where ``n`` is the draw's vertices per primitive. ``(n - 1) * stride`` is 0, the stride or twice the stride, taken from the pending set. The write offset comes late in the load cycle, through the slot select, so the decision is not taken from the loaded room, whose upper bits come last from its subtraction. The primitive fits when the write offset is at most the limit less the span. The lanes register the span with the other preload sums (``preload_span``), and a cycle later the low nine bits of the limit less the span and the borrow out of them (``preload_fit``, 10 bits). The tag reaches the lanes at least five cycles after the pending set is copied (the stitcher's take and tag issue, two crossbar stages and the lane's tag register), and the decoder copies no other set until the lanes have loaded it, so this third preload stage holds the set of the draw at the load. The upper bits of the limit less the span are then the limit's own less the borrow. At the load, bits 29:9 of the write offset are compared with bits 29:9 of the limit, and when the borrow is set they are also tested for being one below it. That test needs no carry chain: the offset plus one equals the limit when each bit of the sum agrees with the carry formed from the bit below alone. Bits 8:0 of the offset are compared with the registered low bits. The compares are written in groups of seven bits whose results carry the synthesis attribute ``keep``, because the mapper otherwise folds them into chains that miss the cycle. The testbench asserts the five cycles at every lane's draw tag, and that the pending set is that of the tag's draw, in ``make bench-lanes`` and ``make eco-bench``.

At a written vertex that ends a primitive, bit 31 is clear when the room before the step holds ``n * stride``, which decides the next primitive from registers alone. ``n * stride`` is kept in a register of its own (``primitive_stride``), loaded with the shadow settings, so that no adder lies before the compare. At a written vertex inside a primitive, bit 31 is cleared, so the rest of a primitive whose first vertex was written is written as well. A vertex that is not written changes neither the room nor bit 31. A dropped primitive therefore moves neither the room nor the write offset, and because the layout and ``n`` are fixed for the draw, every later primitive of the draw is dropped as well. The load clears ``vertex_index``, so every draw decides its first group afresh.

The fit also closes the open line on a vertex's last beat. By then bit 31 holds the fit of the next vertex, and the line is closed when the next vertex will not be written, as in the frozen design. The written-primitive event still requires every vertex of the primitive to be written, which in the ECO design is the first vertex's decision, so the lanes send no new event.

Drop count in the query unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO design has no drop counter. In every enabled slot each complete primitive is counted as generated and is then either written or dropped, and the generated and written counters are cleared together and wrap together. The number of drops is therefore primitives generated less primitives written, modulo 2\ :sup:`32`, exactly. The query unit forms this difference from its snapshot and sends it in bits 63:32 of the beat that carries a slot's write offset. The snapshot already holds both counters of the slot from one cycle, so the difference has the same cut as the rest of the result.

The beat's own slot select is decoded from ``query_beat`` and fans out to the 96 bits of the result, which leaves too little of the cycle for a 32-bit subtraction behind it. The difference is therefore taken in the cycle of the slot's first beat (``query_beat`` 2s + 1), through a one-hot select of its own (``drop_slot``, decoded from ``query_beat[2:1]`` one cycle late), in thirds of 10, 11 and 11 bits with the borrows out of the lower two. A 16-bit carry chain behind the select still missed the cycle. The same cycle also registers whether the middle third of the two counters is equal. A clock gate that is open in the first beats holds the thirds, and in the second beat, on the way to the response register, the low borrow is taken from the middle third, and the middle borrow, or the low borrow when the middle thirds were equal, from the upper third. Every beat lasts at least one cycle and the snapshot does not change while a query is sent, so the held thirds always belong to the slot of the beat.

A counter of its own in each slot would add 128 counter flops in the slot counters and 128 snapshot flops in the query unit, all new scan flops in the closed layout. The subtraction adds 39 flops (the thirds, two borrows, the equality and ``drop_slot``) and a clock gate. The query unit's cells lie beside it under the north pins, and the fit change lies in the lanes beside the staging column.

.. list-table:: Cells of the ECO design at ``NUM_LANES`` 2 (flow synthesis, and the hierarchical count by unit, of the current RTL with and without the ECO patch)
   :header-rows: 1

   * - Count
     - Frozen
     - ECO
     - Difference
   * - Flat synthesis, macros included
     - 68,196
     - 70,683
     - 2,487 (3.6%)
   * - ``xfb_packer_lane``, lane 0
     - 9,914
     - 10,442
     - 528
   * - ``xfb_packer_lane``, lane 1
     - 9,744
     - 10,282
     - 538
   * - ``xfb_query``
     - 1,342
     - 1,665
     - 323
   * - Hierarchical total
     - 63,361
     - 64,625
     - 1,264 (2.0%)

Each lane context adds 29 flops (the span, the low bits of the limit less the span with their borrow, and ``n * stride``), and the query unit adds 39 flops and a clock gate. The other units count 125 cells fewer in all, although their source is unchanged, which is the mapper's own variation. The flat netlist is optimized across unit boundaries, and its difference is about twice the hierarchical one. Neither figure is the ECO's measure. The instances that the ECO adds, removes or resizes in the closed layout are counted on the database by the ECO stage.
