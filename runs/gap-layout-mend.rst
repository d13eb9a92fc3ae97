Gap layouts beside visibility bursts, second repair
====================================================

The visibility hold-back of ``gap-layout-rate.rst`` kept one capture line every two cycles only at the strides and chunk sizes that its runs measured. The bench's new runs ``vis_gap_matrix_low`` and ``vis_gap_matrix_high`` take one slot at every stride from 17 to 32 dwords, from a line-aligned base and from 12 and 28 bytes into a line, one draw of 900 vertices in chunks of 1 to 32, beside four-beat visibility bursts that always wait, and judge each layout against 2.0 cycles a line plus 7 cycles over the lines measured. ``vis_idle_gap`` and ``vis_idle_packed`` count W cycles without a beat while L2 is ready and a visibility burst has had all its beats inside for four cycles. On the RTL of 650d949 (commit 536c6b5) they gave, at ``NUM_LANES`` 2, 3 and 4 alike:

::

   vis_gap_matrix_low: 9 of 24 layouts over, worst stride 24 from 12 bytes into a line, 2.187 cycles a line
   vis_gap_matrix_high: 16 of 24 layouts over, worst stride 30 from a line-aligned base, 2.364 cycles a line
   vis_idle_gap: 5,815 idle W cycles, idle share up to 0.187 (one-beat bursts, stride 22) and 0.137 (four-beat bursts, stride 31)

Cause
-----

A cycle trace of slot 0 at stride 30 from a line-aligned base (a scratch copy of the bench with a probe of the staging and master registers, not in the tree) showed a period of 26 cycles for 11 lines. Three things set it:

- The candidate register never picked the slot whose burst it held, so one slot was granted at most every other cycle. At stride 30 most lines do not link, every burst is one line, and the slot could not exceed one line in two cycles even with W free.
- While a visibility burst held W, F filled with the granted and the next lines, the next partial line went to the macro and opened a side-table entry, and the hold stopped the stitcher for about 14 cycles. The lines still in flight went to the macro too, whose port refills F only in cycles without an arriving line, and after the hold fell the stitcher needed 7 cycles to bring the next line, so F ran dry and visibility bursts were granted in the gaps.
- The hold-back and the one-cycle hold for a multi-line burst loading into the empty candidate register held the visibility burst even when no granted burst had a beat for W, which idled W.

Fix
---

Commit f613938 changes ``xfb_staging`` and ``xfb_axi_master``:

- While the master holds a slot's burst as its candidate, staging shows the burst behind it (``offer_held``), and at the grant that burst loads into the register when no other slot offers one. Behind the rebinding barrier it loads as one line.
- Staging raises its hold also when F fills with lines that would open side-table entries while a visibility job is queued and no other slot has lines (``vis_ahead`` from the master). The stitcher pauses before the first line spills, and the lines in flight find room in F as it drains.
- The visibility burst waits only while a capture burst loads into the empty candidate register and the granted bursts have a beat for W in the next cycle. The three-cycle hold-back is removed.
- A held candidate grows by the one line a cycle that staging reports (``burst_grows``), in place of a second run decoder, to keep the area inside the outline.

Three variants were tried on the way and not kept. Raising the hold at a full F for any slot stopped the stitcher while a slot waited behind the hazard window or a W stall with packed records, and ``displaced`` and the ``layouts`` drain check failed (224 staged lines took 844 cycles). Raising it while any visibility job was queued cut the three-line runs of ``vis_three`` short at three lanes (capture share 0.637 against the stated 0.600, 102 bursts not of three lines). Letting arriving lines pass the macro's lines into F behind entries set aside for them reached the rate too, but took 12,323 um2 after the scan swap (56.68%).

Results
-------

``make bench-lanes`` at ``NUM_LANES`` 2, 3 and 4 on f613938: every run passes but ``latency,four_slots,latency_lines``, which fails on ``latency_lines`` as before. The figures are the same at every lane count.

.. list-table::
   :header-rows: 1

   * - Figure
     - 650d949
     - f613938
   * - ``vis_gap_matrix_low`` and ``_high``, cycles a capture line, worst
     - 2.364 (25 of 48 layouts over)
     - 2.000 (stride 24 and 32 from a line-aligned base, whose own rate that is); 1.509 to 1.884 elsewhere
   * - The same layouts beside one-beat bursts, and strides 18, 22, 26 and 30 beside two- and three-beat bursts, worst
     - not run
     - 2.000 (one beat, strides 24 and 32 from a line-aligned base), 1.779 (two beats), 1.778 (three beats)
   * - ``vis_gap``, cycles a vertex at stride 22
     - 5.497
     - 4.143 (the eight-beat rule allows 4.125)
   * - ``vis_gap_strides``, strides 18, 20, 22 and 28
     - 1.774, 1.846, 1.999, 1.866
     - 1.776, 1.599, 1.507, 1.599
   * - ``vis_gap_strides``, stride 22 with chunks of 31, 29, 27 and 23
     - 2.002, 1.999, 2.004, 1.997
     - 1.509, 1.512, 1.506, 1.507
   * - ``vis_gap_slots``, strides 9, 10, 11 and 14
     - 1.776, 1.599, 1.544, 1.519
     - 1.776, 1.599, 1.544, 1.525
   * - ``vis_idle_gap``, idle W cycles
     - 5,815
     - 0
   * - ``gap_strides``, cycles a vertex at strides 18 to 28
     - 3.995 to 4.002
     - 3.995 to 4.000
   * - ``gap_latency_cycles`` at strides 19 to 22
     - 13
     - 11
   * - ``stall_rate``: drain, recovery
     - 1.15 cycles a line, 33 cycles
     - 1.00 cycles a line, 29 cycles
   * - ``vis_stall``: queued lines after the stall, cores taken again
     - 1.85 cycles a line, 10 cycles
     - 2.00 cycles a line, 11 cycles
   * - ``vis_three`` capture share
     - 0.599 to 0.600
     - 0.599 to 0.600
   * - Every other figure of ``make bench-lanes``
     - as in ``repaired-rtl.rst``
     - unchanged

In ``vis_stall`` the slot goes on streaming after the stall, so its queued lines stay in the macro and leave at the rate of the stream, one line every two cycles, which is what the specification states for that case. A scratch variant without the follow-on load gave 1.80 cycles a line there, so the change comes from the follow-on load. Stride 14 in ``vis_gap_slots`` is 0.006 cycles a line slower.

The flow's synthesis and floorplan (``make floorplan THREADS=2`` in scratch clones) give these cell areas after the scan swap:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cell area (um2)
     - Utilization
   * - 650d949 (run J)
     - 12,112
     - 55.71%
   * - follow-on candidate and no hold-back
     - 12,120
     - 55.75%
   * - the same with lines passing the macro's lines into F
     - 12,323
     - 56.68%
   * - follow-on candidate with a second run decoder, hold at a full F
     - 12,195
     - 56.10%
   * - f613938
     - 12,104
     - 55.68%
   * - 1763fae (run K)
     - 12,126
     - 55.78%

Sign-off's gate-level simulation (``signoff run --only gatesim``) on run K's synthesized netlist of 1763fae passes every bench run but ``latency,four_slots,latency_lines``, which fails on ``latency_lines`` as at the RTL level.

Not run
-------

- Two-beat and three-beat visibility bursts run at strides 18, 22, 26 and 30 only, beside one slot.
- The RTL has not been laid out to the end. Run K's clock-tree stage on f613938 read -24.5 ps at SS after repair on ``u_axi_master.candidate_end``, from ``w_entry_valid`` through the grant, the follow-on select and the sum of line and length. Commit 1763fae forms both sums from early signals and lets the grant select between them, with the same bench figures, and run K was started again from it (``runs.rst``).
