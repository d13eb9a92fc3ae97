Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from the plan alone. After the re-spin of the staging units and the lanes, the changed specification was reviewed once more by a reviewer who had only the requirements and the specification (rows T3 to T8), and again after the change to the AXI and ingress port registers and the specification of the primitive-drop change (rows T9 to T13). The later changes to the W arbitration, the visibility data buffer, the staging burst offer, the side table, the overlap barrier, the shared crossbar copy and the ORed read data were reviewed in the same way (rows T14 to T24). Rows T25 and T26 came from bench runs of one slot beside visibility bursts that always wait, and the change that fixed them (the follow-on candidate, the staging hold at a full F and the visibility hold rule) was reviewed in the same way (rows T27 to T29). Rows T1 and T2 came from the stitcher model and the lanes' own checks during the re-spin. A row whose fix reads open is not yet fixed. Its covering run is in the sign-off bench and fails, and the miss stands in ``signoff/pending``. Each finding below was worked through as a concrete case. The covering test is a run of the top-level testbench (``+test=NAME``), a Murphi model (``make model``) or a flow run recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A draw start, query or fence taken at the stitcher one cycle after the previous draw's last read acts before that draw's last vertex reaches the lanes, so the vertex is placed with the next draw's settings and the query and fence answer early.
     - high
     - Commands travel as tags on the beat pipeline. Lanes load their settings and flush at the tag, queries take their snapshot there, and fences complete at the AXI master.
     - ``order``, message model
   * - R2
     - A capture burst granted the W channel finds that it overlaps a visibility burst in the hazard window and waits for its write response, while that burst waits for the W channel.
     - high
     - The hazard compare is part of the capture request. A blocked burst neither requests nor holds the channel.
     - ``hazard``, message model
   * - R3
     - A partial line flushed at a draw end spills into the staging macro during an L2 stall and comes out with every strobe set, overwriting bytes past the bound size.
     - high
     - Only full lines entered the staging macro, and a partial line and every later line of its slot waited in flops. Since the re-spin the macro holds every queued line, and a side table keeps the dword strobes of each partial line and the address at each break.
     - ``layouts``
   * - R4
     - Alternating capture and visibility bursts give capture at most half the W beats, about 2.07 cycles a line against 2.0, and waiting for full bursts pushes latency to about 25 cycles.
     - high
     - Capture takes W whenever a line is ready, and a waiting visibility burst goes after at most eight consecutive capture beats. It is held back for one cycle only for a capture burst that loads into an empty candidate register while W has a beat for the next cycle. A waiting candidate takes the lines that its slot links on meanwhile, staging offers a slot's next burst while the last one is sent, the same slot's next burst loads at the grant, and visibility bursts go back to back from a data buffer of six beats. The runs pass: 2.000 cycles a line in the workload and beside one-beat or four-beat visibility bursts, with a visibility share of 0.500, 1.000 cycle a beat for visibility bursts alone, 3.995 to 4.002 cycles a vertex at strides of 18 to 28 dwords, and a latency of 13 cycles (15 at four lanes).
     - ``workload`` (``line_cycles``), ``latency`` (``latency_cycles``, one and four buffers), ``vis_four``, ``vis_one``, ``vis_alone``, ``gap_strides``
   * - R5
     - A core drained while its chunk arrives needs a write and a read per beat on one port, 3.0 cycles a line, and its last beat is read too late for the latency budget.
     - high
     - The stitcher takes a beat that is still in the ingress write register from that register, so the port is used once per beat.
     - ``order`` (one core carrying whole draws), ``latency``, stitcher model
   * - R6
     - A reset of the block alone leaves AXI bursts half sent, responses arriving against cleared counters and visibility bursts without a response.
     - high
     - ``rst_n`` is specified as the reset of the far end of every link too, and every port is quiet during reset.
     - ``reset``
   * - R7
     - A chunk sent out of order makes the stitcher wait for ever, and the status query behind it is never reached.
     - high
     - The ingress checks each core's order, a stale chunk and a draw without progress for 2\ :sup:`20` cycles are errors, and each error sends one unsolicited error packet. Recovery is by reset.
     - ``errors,timeout``
   * - R8
     - An 8-bit chunk index wraps in a draw of 257 chunks, and chunk 256 is drained as chunk 0.
     - high
     - Chunk indices are 16 bits and a core's lead is bounded at fewer than 512 draws and 32,768 chunks.
     - ``order`` (a draw of more than 256 chunks and the draw number wrapping)
   * - R9
     - An unknown opcode or a reset between the beats of a packet leaves the decoder lost, and a chunk longer than its header shifts every later chunk of its core.
     - medium
     - ``cmd_last`` and ``rsp_last`` frame packets, bad packets are discarded to ``cmd_last``, and chunks are padded or truncated to their header's length, each with an error.
     - ``errors``
   * - R10
     - Four staging macros 187 um tall wall off an east strip of 20 um that cannot hold the queues and their hold buffers.
     - high
     - The strip is about 30 um and the SRAM clocks run slightly early to cut hold buffers.
     - trial placement in ``runs/`` (congestion and east-strip utilization)
   * - R11
     - The outline estimate left out macro halos and blocked gaps, so the cells would sit at 63 to 72% instead of 56%.
     - high
     - Utilization counts halos and blocked gaps as keep-outs, and the outline is derived from them.
     - floorplan check in CI, outline derivation in the specification
   * - L1
     - Lesser points: ring pointers without a wrap bit, a draw start without a chunk count, hazard entries without a clearing event, unbounded visibility responses, capture write errors ignored, combinational readies, shift paths without hold repair, a chain ending on the reset synchronizer, no spare flops in the lanes, west pins below M6.
     - low
     - Each is taken into the specification.
     - ``order``, ``hazard``, ``errors``, floorplan check
   * - S1
     - Full lines with address breaks (a stride of 64 bytes with 32-byte records) enter the staging macro, which keeps no address, and a burst of four queued lines writes them to consecutive addresses.
     - high
     - The macro holds one run of full lines with consecutive addresses. Any other line, and every later line of the slot, waits in flops until the macro is empty, and a burst ends at every address break.
     - ``layouts``
   * - S2
     - A visibility burst is granted W before its data arrives and blocks capture for as long as the writer takes, which can close a loop through stalled shader cores.
     - high
     - A visibility burst is granted only when all its beats are inside the block.
     - ``hazard``, message model
   * - S3
     - Two draws write one region through different slots, and with L2 stalled the second slot's line to an address leaves before the first slot's.
     - high
     - All capture bursts use one AXI ID, and a draw that rebinds a slot holds its lines until every line staged before it has been sent.
     - ``rebind``, message model
   * - S4
     - Seventeen visibility bursts are outstanding, the first has left a 16-entry window while its write is pending, and a capture line to its address overtakes it.
     - high
     - No visibility burst is accepted while 16 lack their L2 write response.
     - ``hazard``, message model
   * - S5
     - Ten commands between two draws each need a tag of their own (2.14 cycles a line), or one tag loads registers that the next draw's commands have already changed.
     - high
     - The settings between two draws form one set, loaded by one tag and kept unchanged until the lanes have loaded it.
     - ``rebind``, ``workload``, message model
   * - T1
     - Staging raised hold with six free rows and side-table entries. With cores at full rate the stitcher issues a beat in each of cycles 3 to 9 and sees hold from cycle 10, and the beats of cycles 3 to 9 reach staging in cycles 9 to 15, seven beats against a margin of six.
     - high
     - The margin is eight lines: seven beats in flight make at most six lines of a slot, and a lane with two contexts holds up to two more in its spill entries. The side table has eight entries.
     - stitcher model, ``make bench-lanes`` (occupancy assertions)
   * - T2
     - In a paced draw whose last beat carries the next draw's tag, the repeat of that beat for context 1 reaches the lanes after the tag, so a line of the paced draw leaves after a query snapshot or a rebinding tag that follows it.
     - high
     - The last beat of a paced draw carries no tag, and no tag is issued in the cycle after it.
     - stitcher model (fault 4), ``order``, ``mixed``
   * - T3
     - The specification did not say when a lane closes a partial line. If a lane closed a record's last line on the beat that writes the record's last dword, two one-vertex draws on one lane would close two lines on consecutive beats behind a tag and overflow its spill entry, and seven beats could close seven lines of a slot, over the staging margin.
     - high
     - The lane closes a line only when its last dword position is written or on the last beat of a vertex, which the RTL already did. The rule is now stated in the specification (Lanes and slots).
     - ``make bench-lanes`` (staging occupancy assertions); no run yet builds the reviewer's layouts
   * - T4
     - After a long ``axi_wready`` stall leaves lines in the staging macro, a slot taking a line every two cycles keeps the single port busy with arrivals, refills get only the remaining cycles, and each partial line that enters the macro raises hold until it reaches the head queue. With a base 16 bytes off a line the reviewer estimates about 60% of the rated throughput until the stream pauses.
     - medium
     - Staging offers a slot's next burst while the beats of the last one are popped, counts a line popped in the same cycle as room in F, and links a refilled partial line that follows the line before it. Hold rises on the first side-table entry, because the single-port macro cannot empty at a line every two cycles unless the stitcher pauses. With one slot taking the whole vertex in draws of 16 vertices from a base 16 bytes off a line, the run measures 2.000 cycles a line before a W stall of 1,000 cycles and 1.995 after it, at every lane count, and passes. Queued lines leave at 1.15 cycles a line, and the cores are taken again 33 cycles after ``axi_wready`` rises.
     - ``stall_rate``
   * - T5
     - The latency bounds hold only for some layouts. Four slots that each close two lines on the final beat put eight lines on W and finish at cycle 18, and layouts that close more than one line a cycle leave tens of lines queued at the final beat.
     - medium
     - open. Four slots that each close two lines on the final beat take 18 cycles at ``NUM_LANES`` 4 (bound 16), with one vertex and with seven, and 21 cycles with one vertex paced at 2 and 3 lanes (bound 20). A layout that closes two lines a beat in as many slots as lanes takes 14 cycles at 2 lanes, 30 at 3 and 45 at 4 (bound 16). The bound is kept as the requirements give it, and the specification names the layouts that exceed it.
     - ``latency_lines``, and ``latency`` for the layouts within the bound
   * - T6
     - Two slots bound before draw D1 over overlapping ranges, D1 writing through one and D2 through the other: D2 follows no BIND, so no barrier orders the slots, and during an L2 stall D2's line can leave before D1's line to the same address, against the interface document's rule that the later draw's data remains.
     - medium
     - The decoder keeps a flag for each pair of slots whose bound ranges share a dword, and the set of slots enabled by draws since the last barrier. A draw raises the rebinding barrier when a ``BIND`` came since the previous draw, or when one of its slots overlaps a different slot in that set. A ``BIND`` marks the flags of its slot's three pairs stale and one comparator settles a stale flag each cycle, so a draw that follows no ``BIND`` waits until no flag is stale. With no ``BIND`` between the draws and L2 stalled, no dword that both draws write keeps D1's data in either case of the run, at every lane count, and the run passes.
     - ``overlap``
   * - T7
     - The progress limit was not specified closely enough to test: a LIMIT behind a DRAW that waits for the pending set is not read, a lowered limit during a wait had no defined outcome, and which cycles count as waiting was not stated.
     - medium
     - The interface document now states that LIMIT is read in command order, that the count is compared as at least the limit, and which cycles count. The stitcher compares at least the limit.
     - ``errors,timeout``
   * - T8
     - No rule said how early a draw's tag may leave relative to the copy of its settings into the pending set, so a draw behind a draw of zero chunks could load the previous settings, or back-to-back short draws would leave bubbles.
     - low
     - The specification now states that a ``DRAW`` is copied into the pending set only after the lanes have loaded the set before it and that its tag follows the copy, so a draw behind a draw of zero chunks loads its own settings, which the run confirms over 32 rounds. The interface document gives the spacing (Performance): a draw of one vertex takes at most eight cycles (7.75 measured), a draw of two vertices or more adds none (0 measured), and a draw of zero chunks adds at most eight (8.00 measured). A stream of one-vertex draws therefore runs at about half the rated rate.
     - ``short_draws``
   * - T9
     - The W channel showed a burst's first beat only after the burst's AW handshake. AXI4 lets L2 hold ``axi_awready`` until it sees ``axi_wvalid``, and against such an L2 the first burst's AW and W wait for each other for ever, so capture, the visibility stream and every fence stop.
     - high
     - A first beat is shown once its burst is in the AW output register, and the interface rule became "presented no later than". The bench's L2 model accepts W beats ahead of their AW and pairs them in order.
     - ``aw_after_w`` (L2 raises ``axi_awready`` only after ``axi_wvalid``), and the ordering check in every run
   * - T10
     - Each burst's first beat spends a cycle in the W queue while its AW handshakes, so back-to-back one-beat bursts of capture and visibility use two W beats in three cycles and the visibility stream gets one beat in six, not the remaining half.
     - medium
     - Fixed with T9: the first beat is shown in the cycle after its push when the AW output register already holds its burst. With one-beat capture bursts at 2.000 cycles a line and one-beat visibility bursts offered back to back, the visibility stream takes 0.500 of the W beats at every lane count.
     - ``vis_share``
   * - T11
     - The specification said only that the ingress data registers are clocked whenever the link could deliver, which read as a main register clocked on every ready cycle, where a stalled beat would be lost.
     - low
     - The specification now gives the enables: the main register is clocked only when it is free and a beat could arrive or waits in the skid, and the skid register only while ready is high and the main register is not free. The RTL already did this.
     - every bench run with ``scN_valid`` toggling (``mixed``, ``backpressure``)
   * - T12
     - ``axi_wlast`` and ``axi_wstrb`` are unknown after reset until the first beat is pushed, since the W queue entries are not reset.
     - low
     - None. AXI4 leaves every W signal undefined while ``axi_wvalid`` is low, and the interface document now says so. The four-state reset check judges the valid and ready outputs.
     - ``make x-check``
   * - T13
     - The write offset is 30 bits in dwords, so a buffer bound with a size near 4 GB and a stride longer than its record end can take its offset to 2\ :sup:`30` dwords, where it wraps and the next draw writes over the buffer's start.
     - low
     - The interface document limits a binding's size to 2\ :sup:`32` − 1,024 bytes, which keeps the offset below the wrap for every stride. The block does not check the limit.
     - none (a rule for software)
   * - T14
     - A visibility burst begins to wait while L2 holds ``axi_wready`` low with ``axi_awready`` high. The W queue holds two capture beats and two four-line capture bursts are already granted, so ten capture beats go ahead of it, against the stated bound of eight. The plan gave no bound on granted bursts that have not yet pushed their beats.
     - medium
     - The job queue has two entries and a grant needs the second free, so at most 2 + 4 + 4 = 10 capture beats go ahead of a waiting visibility burst, and eight with ``axi_wready`` high. Three grants in consecutive cycles cannot occur. The bound is derived in the specification (Staging and the AXI master) and stated in the interface document (Visibility stream and L2). A simulation of the AXI master alone reaches 10 and never more.
     - ``vis_ahead``: with four slots streaming and one visibility burst at a time, at most 10 capture beats go on W ahead of a burst that begins to wait while L2 holds ``axi_wready`` low with ``axi_awready`` high, or right after such a stall, and at most 8 with ``axi_wready`` high, at every lane count. The count runs on W from the later of the burst's last ``vis_w`` beat and the previous visibility burst's last W beat.
   * - T15
     - The performance figures left out visibility traffic, window hazards and later W stalls. One slot at a stride of 22 dwords beside four-beat visibility bursts that always wait needs 0.6875 of the W beats, and the eight-beat rule leaves it 8 of 12, so it cannot drain a beat a cycle. The stall-recovery rates also fail beside visibility bursts, a second stall or a hazard.
     - medium
     - The interface document (Performance) now gives each figure with its conditions: the drain rate with no visibility traffic, one line every two cycles beside visibility bursts for packed records only, the stride-22 case beside four-beat bursts that always wait (now about 4.14 cycles a vertex), and the stall-recovery rates with ``axi_wready`` high after the stall, no waiting visibility burst and no hazard.
     - ``vis_four``, ``vis_one`` (packed records beside visibility bursts), ``stall_rate`` (recovery without visibility traffic), ``vis_gap`` (stride 22 beside four-beat bursts that always wait: 4.143 cycles a vertex at every lane count, against 5.5), ``vis_stall`` (a W stall of 1,000 cycles beside four-beat bursts that always wait: 1.997 cycles a line before it, queued lines leave at 2.00 cycles a line while the slot goes on streaming, the cores are taken again 11 cycles after the release and the stream runs at 1.998, at every lane count). The documents give no recovery figure beside waiting visibility bursts, so ``vis_stall`` judges only the rate before the stall, the beats ahead of each visibility burst (at most 8) and the data.
   * - T16
     - With three-line capture bursts beside four-beat visibility bursts that always wait, capture gets 6 of every 10 W beats, not the stated eight of every twelve.
     - low
     - The specification (Throughput) now says that capture gets as many whole bursts as fit in eight beats: 8 of 12 W beats with bursts of one, two or four lines, 6 of 10 with three-line bursts, and as few as five beats a run with mixed lengths. The simulation of the AXI master alone gives capture shares of 0.667 and 0.600.
     - ``vis_three``: four slots each take the whole vertex at a stride of 32 dwords from dword 4, so every capture burst is a run of three lines, beside four-beat visibility bursts that always wait. Capture takes 0.599 of the W beats at 2 and 4 lanes and 0.600 at 3 (stated 0.600), and every burst in the measured window has three lines but the one cut at its edge.
   * - T17
     - Slots 0 and 1 bound once over overlapping ranges, then two-vertex draws alternating between them with no ``BIND``. Every draw raises the barrier by overlap. The specification spaced such draws 16 cycles apart, while the interface document spaced only a draw that follows a ``BIND`` and promised no lost cycle for two-vertex draws.
     - medium
     - The RTL marks an overlap draw as a rebinding draw, so the stitcher spaces it like one. A scratch run of the testbench at two lanes gives 15.97 cycles a draw for the stream over one range and 8.19 over disjoint ranges. The interface document (Performance) now names both causes of the barrier and gives 16 cycles a draw for such streams, and the specification (Beat pipeline and command tags) says that an overlap draw is spaced like a rebinding draw.
     - ``overlap_stream``: 32 two-vertex draws alternating between slots 0 and 1, bound once over ranges 16 bytes apart, write their first lines 16.00 cycles apart at every lane count. With L2 held over a second such stream, every dword keeps the later draw's data.
   * - T18
     - The latency table put the stitcher's issue at cycle 3, one stage later than the six registers between issue and the staging input in the margin text. Read that way the table predicts 12 cycles for one line, and it was not clear which case gave the measured 15.
     - medium
     - Recounted from the RTL. The stitcher issues in cycle 2, when the beat is in the write register, and the six registers from the issue register to the lane's line register are cycles 3 to 8. F and the candidate register follow at 9, the AW and W registers at 10 and the W handshake at 11. Four slots give 14 and 15 when one slot's last beat closes two lines. The specification (Latency, and the margin under Staging and the AXI master) now uses this one count.
     - ``latency``: 11, 13, 14 and 15 cycles by case at four lanes, 13 worst at two lanes, 17 paced
   * - T19
     - The line-close rule read two ways. One reading let beat 3 of a record of stride 23 from base dword 2 close three lines, which would break the eight-line staging margin.
     - medium
     - The specification (Output queue and reassignment) now says that a line closes on the beat that writes its last dword position, full or partial, and that a vertex's last beat closes the line it leaves open only when the next record starts elsewhere or the next vertex will not be written. A beat touches at most two lines and closes at most two. This is what the RTL does.
     - ``line_close``: records of stride 23 from base dword 2 leave as exactly one W beat for each line that a record touches, 2.875 beats a vertex, with L2 ready and behind three W stalls, at every lane count. Slot 0's staging holds at most 3 side-table entries behind the stalls, and the occupancy assertions of ``make bench-lanes`` check the margin in every run.
   * - T20
     - The specification did not say what happens to the lines of a candidate that a hazard blocks and another slot's burst displaces.
     - low
     - The specification (Staging and the AXI master) now states that a displaced candidate was never taken, so its lines stay untaken and its slot offers them again from the same first line, and that the slot then waits for its turn in the round robin.
     - ``displaced``: in six rounds slot 0's lines wait behind a visibility burst over one of its lines 0 to 9, whose response L2 holds for about 400 cycles, while slot 1's 24 lines and a later visibility burst go ahead. Slot 0 then sends every line once, in bursts that follow each other from its first line (124 lines waited in all, at every lane count).
   * - T21
     - The burst-opening rule left out the rebinding barrier's clip.
     - low
     - The specification (Staging and the AXI master) now states that during a barrier the master cuts a burst to the slot's lines staged before the tag, when the burst is picked and in every cycle that the candidate waits, and that a slot with no such line left is not picked.
     - ``rebind``, ``overlap`` (order across the barrier), ``barrier_clip``: in eight rounds a draw whose slot 0 lines continue the previous draw's addresses behind a ``BIND`` of slot 3 queues behind it with L2 held. No burst holds lines of both draws, every line of the earlier draw goes on W first, and 7 of the 8 earlier draws end in a burst of fewer than four lines at the barrier, at every lane count.
   * - T22
     - The plan column of the specification's cell table adds up to 50,500, and its total row said 48,000.
     - low
     - The total row (Size) now reads 50,500, and the text notes that the plan's split added up to more than its estimate of 48,000.
     - none (a document figure)
   * - T23
     - The specification did not say which ``BIND`` beat writes the range and marks the slot's pairs stale.
     - low
     - The decoder keeps the slot and size from the first beat and acts at the second. The specification (Staging and the AXI master) now says that base and size are written together, and the three pairs marked stale, in the cycle after the second beat is taken.
     - ``bind_beats``: a ``BIND`` moves a slot over another slot's range, from a range elsewhere or from a size of zero, with its two beats sent back to back or 25 to 31 idle cycles apart, and two draws follow it at once with L2 held. The second draw, which follows no ``BIND``, keeps its data in all 870 shared dwords. ``bind_draw``: a ``DRAW`` right behind four ``BIND`` commands writes its first line 16 cycles after its handshake, as it does once the overlap flags have settled, at every lane count.
   * - T24
     - A range that wraps past 2\ :sup:`40` bytes is not seen to overlap a range at the low addresses where its writes land.
     - low
     - The comparator does not wrap. The interface document (Command link) now requires base plus size to be at most 2\ :sup:`40` bytes, and the specification notes why. The block does not check the limit.
     - none (a rule for software)
   * - T25
     - One slot at a line-aligned base takes the whole vertex at a stride of 22 or 28 dwords beside four-beat visibility bursts that always wait. While a burst holds W the slot's four-line head queue fills, its partial lines spill into the staging macro, and the first side-table entry raises the staging hold, which stops the stitcher for about seven cycles each way. The slot got 2.090 cycles a capture line at stride 22 and 2.228 at stride 28, below one line every two cycles.
     - high
     - Staging also raises its hold when F fills with lines that would need side-table entries while a visibility job is queued and no other slot has lines, so the stitcher pauses before the first line spills into the macro. The candidate register loads the same slot's next burst at the grant, so a slot can be granted in consecutive cycles and lines that do not link leave at up to one a cycle (specification, Staging and the AXI master). A visibility hold-back of three cycles, which an earlier fix had added, is removed.
     - ``vis_gap_matrix_low`` and ``vis_gap_matrix_high``: one slot at strides of 17 to 32 dwords from a line-aligned base and from 12 and 28 bytes into a line, 1.509 to 2.000 cycles a capture line at every lane count (2.000 only where the layout makes one line every two cycles). ``vis_gap_strides``: 1.776, 1.599, 1.507 and 1.599 at strides 18, 20, 22 and 28, and 1.506 to 1.512 at stride 22 with chunks of 23 to 31 vertices. ``vis_gap``: 4.143 cycles a vertex at stride 22, against the 4.125 that the eight-beat rule allows. ``vis_gap_slots``: two slots that each take half the vertex give 1.525 to 1.776 cycles a capture line at strides 9 to 14.
   * - T26
     - One slot at a stride of 18 to 31 dwords beside visibility bursts that always wait. The visibility burst was held back while a multi-line capture burst loaded into the empty candidate register, or for up to three cycles while a staging hold was high, even when no granted burst had a beat for W, so W idled beside a visibility burst that had all its beats inside: up to 0.187 of the W cycles with one-beat bursts at stride 22 and 0.137 with four-beat bursts at stride 31.
     - high
     - The visibility burst now waits only while the bursts already granted have a beat for W in the next cycle and a capture burst is loading. Otherwise it is granted, so W never idles beside it.
     - ``vis_idle_gap``: no idle W cycle with L2 ready beside one slot at strides 18, 20, 22, 23, 30 and 31 with bursts of one and four beats, at every lane count. ``vis_idle_packed``: none beside packed records.
   * - T27
     - The specification said that behind the rebinding barrier the burst behind a granted candidate loads as one line, for which the slot's count always has room. When the candidate holds the slot's last lines ahead of the barrier, the line behind it was staged after the barrier, and loading it would send it ahead of an earlier draw's line at the same address.
     - high
     - The text was wrong, not the design. Behind the barrier the burst loads only when the slot's count of lines ahead of the barrier is larger than the number of lines granted, and then as one line (specification, Staging and the AXI master).
     - ``barrier_clip``, ``rebind``, ``overlap_stream``, ``mixed``: no line of a later draw goes ahead of an earlier draw's line. A probe in a scratch copy of the bench counted 5 loads and 2 refusals behind the barrier in ``barrier_clip``, 355 and 13 in the ``rebind`` line and 4 and 7 in ``mixed``.
   * - T28
     - Slot 0's burst overlaps a visibility burst that waits for its L2 response, and slot 1 offers one-line bursts. At each grant of slot 1, slot 0 offers too, so round robin loads slot 0, which is blocked, and slot 1 displaces it in the next cycle. Slot 1 gets one line every two cycles and W idles in between for the whole round trip.
     - medium
     - None. The interface document (Performance) states its rates only while no queued line overlaps a visibility burst in the hazard window, the block keeps making progress, and a slot got at most one grant in two cycles in this case before the follow-on candidate as well. A blocked flag per slot would cost four flops and a change to the pick.
     - ``displaced`` (slot 1 drains while slot 0 waits for the response); no run measures a rate beside a blocked slot.
   * - T29
     - Two sentences of the specification did not match the design. The hold at a full F left out the condition that no other slot has lines, and it claimed that the stitcher pauses before the first line spills, while the beats already issued still bring about three lines into the macro. The visibility hold rule said that the granted bursts have a beat for W in the next cycle, which can be read as a beat shown on W, under which reading W would idle.
     - low
     - Both sentences are corrected: the hold names all four conditions and says that fewer lines spill, and the rule reads a beat to push into the W queue in the next cycle.
     - ``vis_gap_matrix_low``, ``vis_gap_matrix_high``, ``vis_idle_gap``, ``vis_idle_packed``
