Anafi-XFB interface
===================

Anafi-XFB has one clock (``clk``), one reset input (``rst_n``) and seven links. Every link uses valid/ready handshakes: a transfer happens at a rising edge of ``clk`` at which both valid and ready are high. A valid output stays high, with its payload unchanged, until its transfer. Every output is driven from a register, except ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast``, which come from one of two registers through a multiplexer with a registered select. Every data input is registered before it is used. The block never drops a transfer that it has accepted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 0.9375 ns in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs
   * - ``scN_valid``
     - in
     - 1
     - west
     - Shader core N beat valid (N is 0 to 3)
   * - ``scN_ready``
     - out
     - 1
     - west
     - Shader core N beat ready
   * - ``scN_data``
     - in
     - 128
     - west
     - Shader core N beat
   * - ``scN_last``
     - in
     - 1
     - west
     - Final data beat of a chunk
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - north
     - Command beat handshake
   * - ``cmd_data``
     - in
     - 64
     - north
     - Command beat
   * - ``cmd_last``
     - in
     - 1
     - north
     - Final beat of a command packet
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - north
     - Response beat handshake
   * - ``rsp_data``
     - out
     - 64
     - north
     - Response beat
   * - ``rsp_last``
     - out
     - 1
     - north
     - Final beat of a response packet
   * - ``vis_aw*``
     - in (``vis_awready`` out)
     - 40 (addr), 8 (len), 3 (size), 2 (burst)
     - east
     - Visibility-stream write address channel
   * - ``vis_w*``
     - in (``vis_wready`` out)
     - 256 (data), 32 (strb), 1 (last)
     - east
     - Visibility-stream write data channel
   * - ``vis_b*``
     - out (``vis_bready`` in)
     - 2 (resp)
     - east
     - Visibility-stream write response channel
   * - ``axi_aw*``
     - out (``axi_awready`` in)
     - 2 (id), 40 (addr), 8 (len), 3 (size), 2 (burst)
     - east
     - AXI4 write address channel to L2
   * - ``axi_w*``
     - out (``axi_wready`` in)
     - 256 (data), 32 (strb), 1 (last)
     - east
     - AXI4 write data channel to L2
   * - ``axi_b*``
     - in (``axi_bready`` out)
     - 2 (id), 2 (resp)
     - east
     - AXI4 write response channel from L2

The west pins are placed from north to south in core order (core 0 northmost). ``scan_out`` is driven by the scan chains, which are inserted after synthesis. In the RTL it is tied low and ``scan_in`` is unused.

Shader-core links
-----------------

A core sends its captured vertices in chunks. A chunk is one header beat followed by four data beats for every vertex, and ``scN_last`` is high on the final data beat only. A vertex is 16 dwords (64 bytes). Dword ``j`` of a vertex is in data beat ``j / 4`` of that vertex, at bits ``32*(j%4)+31`` to ``32*(j%4)``.

.. list-table:: Chunk header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Draw sequence number
   * - 31:16
     - Chunk index within the draw
   * - 36:32
     - Vertex count minus one (1 to 32 vertices)
   * - 40
     - Last chunk of the draw
   * - others
     - Reserved, sent as zero and ignored

The chunks of one core arrive in API order, that is in increasing index within a draw and in increasing draw order. A draw's chunks can be spread over any of the cores, and chunks of different cores interleave freely. Draw sequence numbers are compared modulo 1024. A core must not run ahead of the oldest chunk that has not been drained by more than 511 draw numbers or 32,767 chunks, so that every comparison is unambiguous.

Each core has a 4 KB ring of 256 beats and a table of 256 chunk entries. ``scN_ready`` falls when either is full and the link's two input registers also hold a beat each, so a core with nothing drained can send 258 data beats. A core can always send a whole chunk of up to 129 beats once the stitcher has drained enough of the ring.

Command link
------------

Commands are packets of one or two 64-bit beats, with ``cmd_last`` on the final beat. The opcode is in bits 3:0 of the first beat. Commands take effect in the order they arrive, relative to the draws that they follow and precede.

.. list-table:: Command packets
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Fields
   * - 1
     - ``BIND``
     - 2
     - beat 0: slot (5:4), size in bytes (63:32); beat 1: base address (39:0)
   * - 2
     - ``LAYOUT``
     - 1
     - slot (5:4), stride in dwords (15:8), offset in dwords (23:16), first input dword (27:24), dword count minus one (31:28)
   * - 3
     - ``DRAW``
     - 1
     - enabled slots (7:4), vertices per primitive (9:8), draw sequence number (25:16), chunk count (47:32)
   * - 4
     - ``QUERY``
     - 1
     - tag (15:8)
   * - 5
     - ``FENCE``
     - 1
     - tag (15:8)
   * - 6
     - ``LIMIT``
     - 1
     - progress limit in cycles minus one (39:20)

Bits not listed are reserved and ignored. The two low bits of a base address and of a size are ignored, so every address in the block is dword aligned. A size must be at most 2\ :sup:`32` − 1,024 bytes, because the write offset is 30 bits in dwords and a stride longer than the record end could otherwise carry it past 2\ :sup:`30` dwords, where it wraps. A binding must also end at or below 2\ :sup:`40` bytes (base plus size at most 2\ :sup:`40`), because the block compares bound ranges without wrapping and would not see that a range running past the top of the address space overlaps one at low addresses. The block checks neither limit.

``BIND`` and ``LAYOUT`` change the settings of a buffer slot. The settings in force when a ``DRAW`` arrives are the ones used for that whole draw, and later ``BIND`` or ``LAYOUT`` commands affect only later draws. ``BIND`` also sets the slot's write offset and both primitive counters to zero, at the start of the next draw. After reset every slot has base 0, size 0, stride 16, offset 0, first dword 0 and 16 dwords, and every counter is zero.

``DRAW`` starts a draw of the given number of chunks, which may be zero. The block drains the draw's chunks with indices 0 to count minus one, in that order, from whichever cores hold them. Successive ``DRAW`` commands may skip draw numbers. A ``DRAW`` may enable no slot, and its chunks are then drained with no write and no count. Vertices per primitive is 1 (points), 2 (lines) or 3 (triangles).

``LIMIT`` sets the number of cycles that a draw may wait for a chunk before ``TIMEOUT`` is raised. The decoder reads commands in order, so a ``LIMIT`` behind a ``DRAW`` that waits for the pending set is read after it. It takes effect when it is read, without waiting for earlier draws to finish, and holds until the next ``LIMIT`` or reset. After reset the limit is 2\ :sup:`20` cycles. A draw counts a cycle as waiting when it has started, the block issues none of its beats and no staging hold stops the issue. A cycle in which pacing holds the issue counts as waiting, so a limit of one cycle raises ``TIMEOUT`` in a paced draw. The count restarts at every issued beat and at every draw start, and ``TIMEOUT`` is raised when it reaches or passes the limit, also when a lower limit is set during a wait.

With the block otherwise idle and the response link ready, the error packet becomes valid between the limit and the limit plus eight cycles after the latest of these cycles:

- the ``DRAW`` handshake plus one cycle for each data beat of the draw taken
- the handshake of each data beat of the draw taken plus one cycle for each later data beat of the draw taken, which for the last beat is its own handshake

In a paced draw both count two cycles for each beat.

``QUERY`` returns the counters of every slot as they stand after every vertex of every earlier draw has been counted, and before any vertex of a later draw. ``FENCE`` returns once every byte that earlier draws write has been written to L2 and L2 has given its write response.

Placement of vertex data
------------------------

For every slot enabled in a draw, every vertex of the draw is placed as follows. Let ``offset_bytes`` be the slot's write offset. The vertex is written when ``offset_bytes + 4*(offset + count) <= size``. Dwords ``first`` to ``first + count - 1`` of the vertex are then written to byte addresses ``base + offset_bytes + 4*(offset + k)`` for ``k`` from 0 to ``count - 1``, and the write offset grows by ``4*stride``. A vertex that does not fit is not written, and the write offset does not change. Bytes of a record that no dword covers are never written.

The vertices of a draw form primitives in groups of ``vertices per primitive``, counted from the draw's first vertex. Vertices left over at the end of a draw form no primitive. For each complete primitive, every enabled slot adds one to its primitives generated, and adds one to its primitives written when all the primitive's vertices were written in that slot. A vertex that was written stays written even when a later vertex of its primitive does not fit. The primitives-dropped counter reads zero. Counters are 32 bits wide and wrap.

Response link
-------------

Responses are packets of 64-bit beats with ``rsp_last`` on the final beat. Beat 0 of every packet holds the type in bits 3:0, the command's tag in bits 15:8 and the status register in bits 24:16.

.. list-table:: Response packets
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Content
   * - 1
     - query result
     - 9
     - beats 1 to 8: for slot ``s``, beat ``1+2s`` holds primitives written (31:0) and primitives generated (63:32), beat ``2+2s`` holds the write offset in bytes (31:0) and primitives dropped (63:32)
   * - 2
     - fence done
     - 1
     - none
   * - 3
     - error
     - 1
     - tag reads zero

Query results return in the order of their queries, and fences in the order of their fences. A query result can return ahead of the response of an earlier fence. An error packet is sent, unrequested, whenever a status bit rises and no error packet reporting it has yet been sent. Packets never interleave.

.. list-table:: Status register (sticky, cleared only by reset)
   :header-rows: 1

   * - Bit
     - Name
     - Raised when
   * - 0
     - ``CHUNK_ORDER``
     - a chunk header's key does not follow the previous header of the same core
   * - 1
     - ``CHUNK_LENGTH``
     - ``scN_last`` is not on data beat four times the vertex count
   * - 2
     - ``CHUNK_STALE``
     - a chunk older than the one the stitcher expects reaches the head of its core's table
   * - 3
     - ``LAST_FLAG``
     - a chunk's last-chunk flag disagrees with the draw's chunk count
   * - 4
     - ``TIMEOUT``
     - a draw waits for a chunk without progress for as many cycles as the progress limit (2\ :sup:`20` after reset)
   * - 5
     - ``CMD_OPCODE``
     - a command has an unknown opcode
   * - 6
     - ``CMD_LENGTH``
     - a command packet's length does not match its opcode
   * - 7
     - ``CMD_FIELD``
     - a ``DRAW`` has vertices per primitive 0, or a ``LAYOUT`` has stride 0, ``offset + count > stride`` or ``first + count > 16``
   * - 8
     - ``WRITE_ERROR``
     - L2 answers a capture burst with a response other than OKAY

A key follows the previous one of its core when it has the same draw and a higher index, or a draw that is 1 to 511 ahead modulo 1024. The first header of a core after reset is accepted with any key. A chunk with the wrong key is still stored. A short chunk is padded with zero beats to its header's length, and the beats of a long chunk beyond that length are discarded, up to and including its ``scN_last`` beat. A command with an error is discarded whole, up to ``cmd_last``. After an error the block's further output is not specified, except that the error packet is sent. Recovery is by reset.

Visibility stream and L2
------------------------

The visibility-stream writer sends INCR bursts of one to four beats of 32 bytes (``vis_awsize`` 5, ``vis_awburst`` 1), aligned to 32 bytes, that do not cross a 4 KB boundary. Other bursts are outside this specification. The block forwards each burst to L2 unchanged with ``axi_awid`` 1 and returns its write response on ``vis_b`` in the order the bursts were accepted.

Captured data leaves as INCR bursts of one to four 32-byte lines with ``axi_awid`` 0, ``axi_awsize`` 5 and ``axi_awburst`` 1. A capture burst never crosses a 4 KB boundary, and its lines are consecutive in address. ``axi_wstrb`` marks exactly the bytes that the placement rules write. ``axi_awvalid`` is high with a burst's address no later than the cycle in which ``axi_wvalid`` rises for its first beat, and the block never waits for ``axi_awready`` before asserting ``axi_wvalid``. Bursts send their W beats in AW order without interleaving. ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast`` are undefined while ``axi_wvalid`` is low, and may be unknown after reset until the first beat. L2 must keep write responses of one ID in order, and can return the two IDs in either order.

.. list-table:: Ordering on L2
   :header-rows: 1

   * - Case
     - Outcome
   * - Two capture writes to one byte in different draws (a buffer rebound over memory that an earlier draw wrote)
     - The later draw's data remains. All capture bursts use one ID, and a draw that follows a ``BIND`` holds its lines until every line staged before it has been sent.
   * - Two slots bound over overlapping ranges, a draw through each
     - The draws are ordered and the later draw's data remains, with no ``BIND`` needed between them.
   * - Two slots bound over overlapping ranges within one draw
     - Not specified.
   * - A capture write to bytes of a visibility burst accepted earlier on ``vis_aw``
     - The capture data remains. The capture burst is not sent until the visibility burst's write response has returned from L2.
   * - A visibility burst accepted after a capture line to the same bytes was formed
     - The order is free, so either data can remain.
   * - A partial line flushed at the end of a draw and the next draw's first line at the same address
     - Both are written. Their strobes do not overlap, so the order does not matter.
   * - A query while a draw is in flight
     - The query counts every vertex of the draws before it and none after it, whatever reaches the lanes first.
   * - A fence while lines are held by L2
     - The fence is answered after the last of those lines has its write response.

A visibility burst is accepted on ``vis_aw`` only while fewer than 16 visibility bursts are waiting for their L2 write response and fewer than 32 are waiting for their ``vis_b`` handshake. It is sent to L2 only when all its W beats are inside the block, so that it never holds the W channel while waiting for data. Capture lines have priority on the W channel. A visibility burst waits from the cycle in which all its beats are inside the block and the visibility burst accepted before it has sent its last W beat. From then on, at most ten capture beats go on W ahead of its first beat. Ten occur only when L2 holds ``axi_wready`` low while ``axi_awready`` is high, and with ``axi_wready`` high at most eight go ahead.

Reset
-----

``rst_n`` is the reset of the block and of the far end of every link: the shader cores, the command and response partners, the visibility-stream writer and L2 are reset with it, and each starts after reset at a packet boundary with nothing outstanding. ``rst_n`` must be held low for at least 16 rising edges of ``clk``, with ``clk`` running.

Every valid and ready output is low from the fifth rising edge of ``clk`` at which ``rst_n`` is sampled low. Every ready output rises at the fifth rising edge at which ``rst_n`` is sampled high again, no valid output rises before that edge, and ``axi_bready`` then stays high until the next reset. A transfer offered in the first cycle after ``rst_n`` rises is accepted when its ready rises. Reset clears the settings, counters, status, pointers and queues. The contents of the memories are not cleared and are never read before they are written.

Performance
-----------

The block has ``NUM_LANES`` packer lanes (2, 3 or 4, fixed when it is built). With all four cores streaming, enabled slots that number no more than the lanes, L2 always ready and no visibility traffic, the block drains one beat a cycle, which is 16 captured bytes a cycle or a 64-byte vertex every four cycles, for every stride, offset, first dword and base, as long as the enabled slots together make no more than one line a cycle. With packed records that together take the whole vertex, from a line-aligned base, that is one 32-byte line every two cycles. The visibility stream uses the W beats that capture leaves, and every W beat when capture is idle. Beside visibility bursts, packed records that together take the whole vertex keep one line every two cycles, whether the bursts are of one beat or four. Records that leave gaps make more lines than beats, and beside visibility bursts that always wait they can fall below one beat a cycle, but not below one line every two cycles. One slot at a stride of 17 to 32 dwords, from a line-aligned base or from 12 or 28 bytes into a line, taking the whole vertex, drains 1.51 to 2.00 cycles a line beside four-beat visibility bursts that always wait. At a stride of 22 dwords it needs 0.6875 of the W beats, takes about two thirds of them and drains a vertex in about 4.14 cycles instead of 4. While a visibility burst waits with all its beats inside the block, W carries a beat in every cycle in which L2 is ready. A draw that enables more slots than there are lanes is drained at half that rate, one beat every two cycles, so with such records it writes one 32-byte line every four cycles. Capture-to-write latency, from the handshake of a draw's final data beat to the W handshake of that draw's last line, with every earlier chunk drained, the block otherwise idle and L2 ready, is at most 16 cycles for a draw that enables no more slots than there are lanes. A draw that enables more slots than lanes is drained at half rate, so the beats of its final chunk fall behind the link by one cycle each, and its latency is at most 17 cycles plus the number of beats of its final chunk ahead of the final beat.

A draw raises the rebinding barrier when a ``BIND`` came since the previous draw, or when one of its enabled slots has a range that overlaps a different slot enabled by a draw since the last barrier. A ``QUERY``, a ``FENCE`` and a draw that raises the barrier each start at least 16 cycles after the previous one of them. In a stream of draws that are not paced, raise no barrier and whose data already waits in the rings, a draw of one vertex takes at most eight cycles, a draw of zero chunks adds at most eight cycles, and draws of two vertices or more lose no cycle to the start of the next draw. A paced draw of v vertices takes at most 8v + 1 cycles. A stream of one-vertex or two-vertex draws that each raise the barrier takes 16 cycles a draw. This includes draws with a ``BIND`` before each, and draws that alternate between two slots bound once over overlapping ranges, with no ``BIND`` between them.

When L2 holds ``axi_wready`` low while lines are queued, the queued lines leave once ``axi_wready`` rises. The rates below hold while ``axi_wready`` stays high after it rises, no visibility burst waits and no queued line overlaps a visibility burst in the hazard window. With one or two slots holding queued lines, the lines of each slot leave at one line every two cycles or faster, and with three or four the W channel carries one line a cycle. A slot that goes on streaming keeps its queued lines until its stream pauses, at the line rate it had before the stall. With one slot enabled, the block takes shader-core beats again no later than 144 cycles after ``axi_wready`` rises. Waiting visibility bursts, a further W stall or a hazard add their own cycles to these figures.

Primitive drop in the ECO design
--------------------------------

The ECO design is the frozen design with one late change: a primitive that would overrun its buffer's bound size is dropped whole, and the drop is counted in the query result. This section is the reference for the ECO design. Everything else in this document holds for both designs.

In the frozen design every vertex is decided alone by the rule in Placement of vertex data. A primitive that crosses the bound therefore has its leading vertices written and the rest not, and primitives dropped reads zero.

In the ECO design every enabled slot decides once for each group of ``n`` vertices (``n`` is vertices per primitive), counted from the draw's first vertex as in Placement of vertex data. The decision is taken at the group's first vertex and holds for the other vertices of the group. Let ``offset_bytes`` be the slot's write offset at that first vertex. The group fits when

``offset_bytes + 4*((n - 1)*stride + offset + count) <= size``

that is, when its last vertex would be written under the vertex rule of the frozen design. ``stride``, ``offset`` and ``count`` are the slot's ``LAYOUT`` values in dwords and ``size`` is the slot's bound size in bytes. When a record fills its stride (``offset + count = stride``) the rule reads ``offset_bytes + 4*n*stride <= size``. A primitive whose last dword ends exactly at ``size`` fits, and one whose last dword would end one dword beyond it is dropped.

.. list-table:: Outcome in one slot
   :header-rows: 1

   * - Group
     - Vertices written
     - Write offset
     - Counters
   * - complete primitive that fits
     - all ``n``, placed as in Placement of vertex data
     - grows by ``4*stride`` for each vertex
     - generated and written grow by one
   * - complete primitive that does not fit
     - none
     - unchanged
     - generated and dropped grow by one
   * - vertices left over at the end of a draw, where a whole primitive fits
     - all of them
     - grows by ``4*stride`` for each vertex
     - none
   * - vertices left over at the end of a draw, where a whole primitive does not fit
     - none
     - unchanged
     - none

Vertices left over at the end of a draw form no primitive and are counted in neither design. The block cannot tell at the first vertex of a group that the draw will end before the group is complete, so the ECO design decides a left-over group like a whole primitive. It differs from the frozen design here only when the left-over vertices would fit on their own but a whole primitive would not, in which case the frozen design writes them and the ECO design does not.

The decision is made for each slot from that slot's own write offset, layout and size. A primitive that does not fit in one slot is dropped from that slot only, and it is still written to every other enabled slot in which it fits. Within one draw the layout and ``n`` are fixed, so once a slot drops a primitive it drops every later primitive of that draw, and the primitives that a slot writes in a draw are the draw's first ones. Note that the graphics APIs drop a primitive from every buffer when any buffer would overflow, and this block does not. A driver that needs the API behaviour can size the buffers so that every enabled buffer holds the same number of primitives, or it can query before and after the draw and take the smallest increase of primitives written over the enabled slots as the number of the draw's primitives that every buffer holds.

.. list-table:: Primitives dropped in the query result (beat ``2+2s``, bits 63:32)
   :header-rows: 1

   * - Property
     - Frozen design
     - ECO design
   * - Value
     - zero
     - complete primitives of draws that enable slot ``s`` and were not written in it
   * - Width
     - 32 bits
     - 32 bits, wrapping modulo 2\ :sup:`32`
   * - Cleared
     - never changes
     - by reset, and by a ``BIND`` of the slot at the next draw, together with the slot's other counters

Every complete primitive of the ECO design is either written or dropped in each enabled slot, so in every query result primitives generated equals primitives written plus primitives dropped, modulo 2\ :sup:`32`. A query counts drops with the same cut as the other counters: every primitive of the draws before it and none after it.
