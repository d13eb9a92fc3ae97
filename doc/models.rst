Protocol models
===============

The ordering rules of Anafi-XFB are checked in two Murphi models before the RTL is trusted. The message model follows chunks, commands, tags, lines and bursts from the shader-core links to L2. The stitcher model follows the stitcher, the ingress write path, the sequence tables and the beat pipeline to staging cycle by cycle. Both are checked by rumur and are run with ``make model`` outside CI.

Running
-------

``make -C model`` (target ``model``) translates each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` on four threads and fails when a model reports an error, runs longer than five minutes, or when rumur, cc or timeout is missing. ``make -C model faults`` runs every planted fault and fails unless each one ends with its own report. One variant is run with ``make -C model check MODEL=messages FAULT=3``. Sources, verifiers and logs go to ``build/model``, or to the folder that ``MODEL_BUILD`` names.

.. table:: Results, four threads

   ========== ================ ============ ======== ==============================================
   Model      Scenarios        States       Run time Result
   ========== ================ ============ ======== ==============================================
   messages   42 start states  12,284,070   62 s     no error
   stitcher   82 start states  720,095      138 s    no error, liveness proved
   ========== ================ ============ ======== ==============================================

The first version of the updated stitcher model failed against the staging margin that the specification then gave, as described under Counterexamples. The margin was corrected, and the model now checks the bound of seven beats in flight on which the specification's margin of eight lines rests (Anafi-XFB specification, Staging and the AXI master).

Message model
-------------

The model (``model/messages.m``) holds two shader cores, two draws, two slots, the command decoder, the stitcher, a two-entry beat pipeline, the packer lanes, per-slot staging, the AXI master with its hazard window, L2 and the visibility-stream writer. Each rule is one atomic step of one unit, so every order of steps between units is explored.

Each start state fixes a scenario: draw 0 has one or two chunks, draw 1 has zero, one or two, each chunk holds one vertex, the chunks are spread over the two cores in every way (chunk 0 is on core 0 by symmetry), and the rebinding between the draws is present or absent. The command stream is:

#. BIND slot 0 to line 0 and BIND slot 1 to line 1, two vertex records each.
#. DRAW 0 (points, both slots), then FENCE.
#. LAYOUT slot 0 (a new record layout).
#. With rebinding, BIND slot 0 to line 1 and slot 1 to line 0, so that each slot now covers what the other wrote in draw 0.
#. DRAW 1 (lines, two vertices a primitive, both slots), then QUERY.

A vertex is one 16-byte record, so a line holds two vertices and every draw end flushes a partial line. Without rebinding, draw 1 continues at the write offsets of draw 0 and overruns the bound size, which exercises the drop rule. The visibility-stream writer sends three bursts (two beats at line 0, one beat at line 1, one beat at line 0) with their data beats independently of the addresses, and L2 completes capture and visibility bursts in any relative order while keeping the order within each ID.

.. table:: Sizes against the specification

   =============================== ============= ==============
   Item                            Specification Message model
   =============================== ============= ==============
   Data beats per vertex           4             2
   Chunk-buffer ring               256 beats     2 beats
   Sequence table                  256 entries   2 entries
   Hazard window                   16 bursts     1 burst
   Visibility bursts without vis_b 32            2
   Visibility burst length         1 to 4 beats  1 or 2 beats
   Visibility data buffer          6 beats       2 beats
   Capture burst                   1 to 4 lines  1 or 2 lines
   Capture beats before a grant    8             2
   Staging queue                   64 lines      3 lines
   =============================== ============= ==============

The checks are these:

- Ownership. A sequence-table entry, a ring entry, the pending set and a hazard-window entry are never written while they hold something not yet used, and no queue overruns.
- Data. At the end, every 16-byte unit in L2 holds the value that API order gives it (draw, slot, vertex and layout), units that API order leaves unwritten stay unwritten, and the query snapshot equals the API-order counts.
- Order. Chunks are drained in API order and every beat belongs to the chunk being drained. Beats reach the lanes only after their own draw tag. The fence is answered only after every capture unit of draw 0 has been written. A capture line issued while an overlapping visibility burst is in the window completes after it. The W channel is never held by a visibility burst whose next beat is outside the block, and a waiting visibility burst never sees more than the allowed run of capture beats.
- Deadlock. Every rule except the final one moves the state forward, so the graph has no cycle. The verifier runs with stuck-state detection and only the completed state may have no other successor, so every run can complete.

The cases of the plan review are all reachable: commands decoded well ahead of the data (R1), capture bursts meeting window entries (R2), chunks drained while they arrive (R5), visibility bursts granted only after their data, a visibility burst held back by a full window, one tag per draw with the pending set held until the lanes load it, and the rebinding barrier.

The model leaves out byte strobes below 16 bytes, the 4 KB burst split, address and data widths, enabled-slot masks (both slots are always enabled), fewer lanes than slots, error packets and framing checks, write-response errors, reset, draw-number wrap and more than one barrier in flight.

Stitcher model
--------------

The model (``model/stitcher.m``) is cycle accurate for the stitcher and the ingress write path of two cores. One rule firing is one clock cycle, and the rule set chooses in every cycle whether each core offers a beat, whether the next stitcher item (draw 0, draw 1, a query) arrives, and the value of the staging hold register in the next cycle. Each core has an input register, a write register, an 8-beat ring with wrap-bit pointers in a single-port chunk buffer, a 4-entry sequence table in a single-port macro with a one-cycle read, and the registered head and next entries. Chunks hold one vertex of four beats, and each draw has one or two chunks. A draw may be paced.

Two cores are enough for the compare. The keys of undrained chunks are unique, so at most one of the compares can hit, and every core's compare and register logic is the same. The cases that matter are the current core's next entry against another core's head, and both are present with two cores.

Free stalls at the cores, a free hold and pacing together exceed the five-minute limit, so each start state is one of four kinds.

.. list-table:: Start states of the stitcher model
   :header-rows: 1

   * - Kind
     - Cores and items
     - Hold
     - Paced draws
     - Chunks spread over the cores
     - Start states
   * - 0
     - free
     - low
     - none
     - every way
     - 18
   * - 1
     - free
     - free
     - none
     - all on core 0, or alternating
     - 8
   * - 2
     - free
     - low
     - both, draw 0 or draw 1
     - all on core 0, or alternating
     - 24
   * - 3
     - every cycle
     - free
     - none, both, draw 0 or draw 1
     - all on core 0, or alternating
     - 32

Kind 0 is the model as it stood before hold and pacing. Kinds 1 to 3 have the two draws and no query. Only kind 3 records the beat pipeline, a shift register of issued beats that has no stall, because the lanes cannot be stalled. It is the shortest pipeline that the specification states (Latency): a beat issued in cycle n, the cycle in which the stitcher sees hold, is at the staging input of a slot served by context 0 in cycle n + 6, and of a slot served by context 1 in cycle n + 7, since the repeat of a paced beat follows one cycle later.

The model contains exactly these stalls and bypasses:

- A stitcher read has the chunk-buffer port before an ingress write, and the write register waits.
- When the read pointer equals the write pointer (wrap bit included) and the write register holds a data beat, the stitcher takes that beat from the write register. The beat is still written, but its ring entry counts as drained.
- A prefetch read has the table port before a header write. It refills the head register when it is empty and otherwise the next register, and its data lands in the register that matches its table position after any pop of the same cycle.
- A header written at the read pointer goes straight into the head register, and one written just after it into the next register.
- A chunk's last beat pops the table, so the head register takes the next entry. The compare in the following cycle uses the head registers and reads the first beat in the same cycle.
- A draw item rides on the last beat of the draw before it when it has arrived by then, and otherwise takes a cycle of its own.
- No beat is issued in a cycle in which the staging hold register is high, and an item in a cycle of its own also waits for hold to be low.
- In the cycle after a beat of a paced draw no beat and no item is issued. The last beat of a paced draw carries no item, so the next draw's tag comes two cycles after that beat at the earliest and its first beat one cycle later.

The checks are these: every chunk is drained exactly once and in API order, every beat is read after it is written (from the ring or by bypass) and belongs to the chunk being drained, no beat leaves ahead of its draw tag, no ring or table entry is overwritten before it is drained, the head register always equals its table entry, and from every state the run can still complete (rumur liveness). The absence of bubbles is an invariant on a flag that is set in any cycle in which a draw is draining, neither hold nor pacing stops the stitcher, no beat leaves, and the next beat of the expected chunk is in the ring or in the write register at the read pointer while its table entry is present.

The checks of hold and pacing are these:

- No beat is issued in a cycle in which the stitcher sees hold.
- No beat is issued in the cycle after a paced beat, because a lane would then take two beats in one cycle.
- No tag rides on the last beat of a paced draw or is issued in the cycle after it.
- Beats reach the staging input in the order in which they were issued, each exactly once (kind 3).
- For a slot in every pair of contexts that it can have in the two draws, the beats that reach its staging in the last cycle with hold low and in the following cycles while hold stays high number at most seven, the bound of beats in flight that the specification's staging margin assumes (kind 3).

The model counts beats, and every beat is taken to make one line in every slot. It leaves out the crossbar and lanes (line forming, spill entries, the tag delay stage, and the order of a slot's lines when it moves to another lane), staging, the skid buffers (a core's ready is its free input register), the 15-cycle spacing of guarded tags, the progress counter, chunks of more than one vertex, the 256-entry sizes and the draw-number wrap. Free stalls at the cores meet either hold or pacing but not both, and the staging margin is checked only with the cores at full rate, which gives the densest issue.

Decisions
---------

Writing the models required the following rules, which the specification did not fix.

- BIND changes only the base and size of its slot and marks the slot rebound. LAYOUT changes only the layout. When the lanes load a set, each rebound slot restarts its write offset and its primitive counts.
- A DRAW carries a barrier when a slot rebound since the previous DRAW has a range that overlaps the range of another slot in the previous draw's set. The RTL is stricter and puts a barrier on every draw that follows a BIND. The model's decoder compares the ranges at once, whereas the RTL settles the overlap flags over up to six cycles after a BIND and holds a draw that follows no BIND until they are settled, which the model leaves out. Bindings of one draw that overlap each other are outside the API rules, so their order is free.
- The query snapshot register and the fence register are each one deep. A second query or fence tag waits until the register is free (in the RTL it waits at the stitcher).
- Query and fence responses carry their tags. The order of a query result against a fence response is free.
- The fence keeps a mark per slot (lines staged before its tag) and is answered when every slot has that many lines with write responses. A single count over all slots is not enough, because lines of different slots leave staging out of their staging order.
- A capture burst is granted only while the master can still track its write response. A capture burst is granted only if it keeps the run of capture beats within the limit of eight while a visibility burst waits, otherwise the visibility burst goes first.
- The visibility data buffer holds at least one longest burst, because a burst is granted only with all its beats inside the block. The model's two beats are that bound. The RTL's six beats (Anafi-XFB specification, AXI master) also let bursts follow each other one beat a cycle, which the model does not check.
- Ring space is freed one beat at a time as the stitcher drains it. The beat pipeline stops when a slot's staging queue cannot take two more lines (a flushed partial line and a new one). In the RTL the stitcher stops issuing beats instead, and staging has room for the lines still in flight.
- The stitcher sees the staging hold register in the cycle in which it is high, with no register of its own in between. An item in a cycle of its own waits for hold to be low like a beat, although a tag makes no line.
- The first beat of a paced draw may follow the last beat of a draw that is not paced in the next cycle, because that beat passes the lanes once.
- The staging margin is counted in beats, from the beat that reaches staging in the last cycle with hold low, with one line for each beat in a slot.

Counterexamples
---------------

.. list-table:: Counterexamples found while writing the models
   :header-rows: 1

   * - Counterexample
     - Rule that now prevents it
   * - Capture bursts granted faster than L2 answered overran the master's response tracking.
     - A capture burst is granted only while the master can track its write response.
   * - LAYOUT, then BIND of the same slot, wrote draw 1 with the layout of draw 0.
     - BIND changes only base and size, so the slot keeps the layout that LAYOUT set.
   * - Lanes that waited for empty staging hid a missing barrier, because every slot's lines left before the next line formed.
     - Staging takes two lines a slot before the lanes stall, so lines of both slots wait together.
   * - Two draws of one chunk on different cores, cores at full rate, nothing paced. The stitcher issues a beat in each of cycles 3 to 9 and hold is high from cycle 10. The beat of cycle 3 reaches staging in cycle 9, the last with hold low, and the beats of cycles 4 to 9, one in each of the six registers between the stitcher and the staging input, reach it in cycles 10 to 15. That is seven beats against the margin of six, whose reason counts five beats already issued.
     - The staging margin is eight lines: the seven beats make at most six lines of a slot, and a lane with two contexts can hold two more in its spill entries. The model checks the seven beats.

Each planted fault is selected by the constant ``fault`` and must be reported by rumur.

.. list-table:: Planted faults
   :header-rows: 1

   * - Model
     - ``fault``
     - Fault
     - Report
     - States
   * - messages
     - 1
     - a granted capture burst holds W while the window blocks it (R2)
     - deadlock: the capture line at line 0 holds W and waits for the response of the visibility burst at line 0, which waits for W
     - 1,700,514
   * - messages
     - 2
     - no rebinding barrier
     - final memory differs: draw 0's slot 1 line completes after draw 1's slot 0 line at line 1
     - 10,183,796
   * - messages
     - 3
     - DRAW does not wait for the lanes to load the pending set
     - pending set overwritten before the lanes loaded it
     - 9,602
   * - messages
     - 4
     - fence answered once its lines are issued
     - fence answered before an earlier capture completed
     - 230,063
   * - messages
     - 5
     - visibility burst granted before its data is inside
     - W held by a burst whose data is outside the block
     - 115
   * - stitcher
     - 1
     - ring occupancy computed without the wrap bit
     - ring entry overwritten before drain
     - 289,108
   * - stitcher
     - 2
     - no prefetch into the head and next registers
     - bubble while a beat of the expected chunk waits
     - 349,965
   * - stitcher
     - 3
     - the stitcher sees hold through a register of its own, a cycle late
     - slot takes more beats after hold than the staging margin
     - 448,953
   * - stitcher
     - 4
     - the last beat of a paced draw carries the next tag
     - tag enters the lanes before the repeat of a paced beat
     - 172,506
   * - stitcher
     - 5
     - a paced draw issues a beat every cycle
     - lane takes two beats in one cycle
     - 25,820
   * - stitcher
     - 6
     - the last beat of a chunk ignores hold
     - beat issued in a cycle where hold is seen
     - 79,251
   * - stitcher
     - 7
     - hold stops the read but not the read pointer and beat count
     - beat lost, repeated or out of order before staging
     - 229,669
