Gap layouts beside visibility bursts
====================================

One slot at a line-aligned base that takes the whole vertex at a stride of 22 or 28 dwords fell below one capture line every two cycles beside four-beat visibility bursts that always wait. The bench's ``vis_gap_strides`` run, added for this case, gave these figures on the RTL of f73ca7e at ``NUM_LANES`` 2, 3 and 4:

::

   FIGURE vis_gap_line_cycles_18 1.774
   FIGURE vis_gap_line_cycles_20 1.846
   FIGURE vis_gap_line_cycles_22 2.090
   FIGURE vis_gap_line_cycles_28 2.228
   BENCH FAIL vis_gap_strides: 2.090 cycles a capture line at stride 22 beside four-beat visibility bursts, rated 2.0

Cause
-----

A trace of slot 0's staging at stride 22 (cycle, line arriving, line into F or the macro, macro read, lines in F, untaken lines, macro lines, side entries, hold, pop) shows one period of the pattern:

::

   853 in0 th0 tm0 rd0 hc4 oc3 mc0 sc0 hold0 pop0
   854 in1 th0 tm1 rd0 hc4 oc3 mc0 sc0 hold0 pop0
   855 in1 th0 tm1 rd0 hc4 oc3 mc1 sc0 hold0 pop1
   856 in0 th0 tm0 rd1 hc3 oc0 mc2 sc1 hold1 pop1
   ...
   865 in0 th0 tm0 rd1 hc2 oc2 mc1 sc1 hold1 pop0
   866 in0 th0 tm0 rd0 hc3 oc2 mc0 sc0 hold0 pop0
   867 to 872: no line arrives
   873 in1 th1 tm0 rd0 hc0 oc0 mc0 sc0 hold0 pop0

While a visibility burst holds W for four cycles no line is popped, and the lines that arrive fill the four-line head queue F. The next line goes to the staging macro. It is partial, so it opens a side entry, and the hold rises in the next cycle. Up to seven beats still reach the lanes, and their lines go to the macro too, because a line may enter F only while the macro is empty. The macro's single port refills F only in cycles without an arriving line, and the hold falls when the last side entry closes. The stitcher then takes seven cycles to bring the next line. The period is about 33 cycles for 17 lines.

Area
----

The frozen outline leaves 21,739 um2 for cells, and the RTL of f73ca7e takes 12,118 um2 after the scan swap (55.74%), so about 56 um2 can be added before the 56% of the specification. Each variant below was taken through ``make floorplan THREADS=4`` (or 2) in a clone of f73ca7e with only ``rtl/xfb_staging.v`` changed. The variants are not in the tree.

.. list-table::
   :header-rows: 1

   * - Staging variant
     - Cell area after the scan swap (um2)
     - Utilization
   * - As in f73ca7e (F of four lines)
     - 12,118
     - 55.74%
   * - F of six lines
     - 13,293
     - 61.15%
   * - F of four lines, and arriving lines pass the macro's lines into F behind entries set aside for them
     - 12,214
     - 56.18%
   * - The same with a ninth side entry and the hold at the second entry
     - 12,319
     - 56.67%

Rates
-----

Each variant was simulated with the bench's ``vis_gap`` and ``vis_gap_strides`` runs at four lanes, in a scratch build outside ``make bench-lanes``. The columns give cycles a capture line at each stride with chunks of 32 vertices.

.. list-table::
   :header-rows: 1

   * - Variant
     - 18
     - 20
     - 22
     - 28
   * - f73ca7e
     - 1.774
     - 1.846
     - 2.090
     - 2.228
   * - F of six lines
     - 1.774
     - 1.604
     - 1.578
     - 1.604
   * - Lines pass the macro's lines into F
     - 1.774
     - 1.702
     - 2.085
     - 1.733
   * - The same, hold at the second side entry
     - 1.774
     - 1.753
     - 1.954
     - 1.807
   * - The same, hold at the third or fourth side entry
     - 1.774
     - 2.197 and 2.193
     - 2.044 and 2.263
     - 2.292 and 2.301
   * - f73ca7e staging, visibility grant held back up to 3 cycles while a staging hold is high
     - 1.774
     - 1.846
     - 1.999
     - 1.866
   * - The same with 2, 4, 5 and 7 cycles, and without a limit
     - 1.774
     - 1.846
     - 1.999, 2.022, 2.233, 2.014 and 2.014
     - 1.868, not recorded, not recorded, 1.866 and 1.866
   * - The same with 3 or 7 cycles, also while F holds two or more lines
     - 1.777 and 1.780
     - 2.021 and 2.236
     - 2.045 and 2.337
     - 2.099 and 2.109

With the hold-back limited to cycles in which a capture burst is offered, three cycles gave the same figures within 0.013. Without a limit it stopped: ``vis_gap_slots`` at stride 14 hit the bench's watchdog at 400,000 cycles, so the limit of three cycles also keeps the visibility burst from waiting on capture for good.

A head queue of six lines is the only variant that comes near the share that the eight-beat rule allows (4.338 cycles a vertex at stride 22, against 4.125), but it does not fit the outline. Holding the visibility grant back while F is crowded only idles W. The rate at stride 22 moves by up to 0.2 cycles a line with the length of the hold-back, so the figure depends on where the visibility bursts fall against the spill cycle.

Change
------

The RTL keeps the staging of f73ca7e. The AXI master takes the staging hold as ``capture_hold``, and while it is high and fewer than eight capture beats have been granted since the last visibility grant, it holds the eligible visibility burst back for up to three cycles in which it would otherwise be granted. The lines that the macro refills into F then reach W first. The change adds two flops and a few gates to the master.

``vis_gap_strides`` now also runs stride 22 with chunks of 31, 29, 27 and 23 vertices, which move the visibility bursts against the lines. ``make bench-lanes`` on the changed RTL (scratch clone with the change applied to f73ca7e, then the final files at four lanes):

.. list-table::
   :header-rows: 1

   * - Bench figure
     - f73ca7e
     - Changed RTL
   * - ``vis_gap_strides``, strides 18, 20, 22 and 28, cycles a capture line
     - 1.774, 1.846, 2.090, 2.228
     - 1.774, 1.846, 1.999, 1.866
   * - ``vis_gap_strides``, stride 22 with chunks of 31, 29, 27 and 23
     - not run
     - 2.002, 1.999, 2.004, 1.997
   * - ``vis_gap``, cycles a vertex at stride 22
     - 5.748
     - 5.497
   * - ``vis_stall``, most capture beats ahead of a visibility burst
     - 8
     - 7
   * - Every other figure of ``make bench-lanes``
     - as listed in ``repaired-rtl.rst``
     - unchanged

The new run ``vis_gap_slots`` has two slots each take half the vertex at strides of 9, 10, 11 and 14 dwords beside the same bursts. It gives 1.776, 1.599, 1.544 and 1.519 cycles a capture line at two and four lanes, and a scratch build with the AXI master of f73ca7e gave the same figures within 0.002, so two slots did not show the fault.

The rated rate is met at stride 22 with no margin. The figures of 2.002 and 2.004 lie inside the 1% that the run allows for the edges of its window. The share that the eight-beat rule allows (4.125 cycles a vertex at stride 22) is not reached.

Not run
-------

- The change has not been laid out, and its cell area comes from the next flow run.
- The ECO level's bench has not run on this RTL.
