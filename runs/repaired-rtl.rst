Repaired RTL: run G
===================

Run G is the first layout of the RTL whose W arbitration, burst offering, gap layouts and overlapping bindings were repaired, with the SRAM views derated 1.53 late and 0.70 early. It is ``make signoff THREADS=12`` in a fresh clone of 6af39d4 with an empty build folder. Later commits up to the one that records it change only the bench lists, ``signoff/pending``, the documents and the run records, none of which is an input of a layout stage.

RTL and constraint changes
--------------------------

The bench gained four runs that fail on the former RTL and pass on this one, and the runs ``stall_rate`` and ``overlap`` now pass. ``make bench-lanes`` gives the same figures at ``NUM_LANES`` 2, 3 and 4 unless noted.

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Former RTL (ceb378f)
     - This RTL
   * - One slot beside four-beat visibility bursts, cycles a line and visibility share (``vis_four``)
     - 3.017 and 0.663
     - 2.000 and 0.500
   * - One slot beside one-beat visibility bursts, visibility share (``vis_one``)
     - 0.250, with 619 idle W cycles
     - 0.500, no idle W cycle
   * - Visibility writer alone, cycles a beat for bursts of 1 to 4 beats (``vis_alone``)
     - 2.000, 1.500, 1.333, 1.500
     - 1.000 for every length
   * - One slot at strides 18 to 28 dwords, cycles a vertex (``gap_strides``)
     - 4.049 to 6.745
     - 3.995 to 4.002
   * - Latency from 28 bytes into a line, strides 19 to 22 (``gap_strides``)
     - 17 to 19 cycles
     - 13 cycles
   * - Cycles a line before and after a W stall (``stall_rate``)
     - 2.089 and 2.086
     - 2.000 and 1.995
   * - Dwords that keep the earlier draw's data (``overlap``, both cases)
     - 128 of 367, and 2 of 6
     - 0
   * - ``latency_lines``, four slots closing two lines on the final beat
     - 18 cycles at 4 lanes, 21 paced at 2 and 3 (bounds 16 and 20)
     - unchanged
   * - ``latency_lines``, two lines a beat in every slot, 3 and 4 lanes
     - 34 and 46 cycles
     - 30 and 45 cycles

The flow's synthesis gives 74,058 standard cells against 70,190, and 12,780 um2 of cells after the scan swap against 12,104. The visibility data buffer's two more entries take about 1,430 cells, and the decoder's overlap flags about 1,400. The frozen outline therefore holds 58.8% instead of 55.7%:

::

   outline: macros 13247 um2, halos and blocked gaps 2666 um2, 21739 um2 left for cells
   outline: utilization 58.79% (cell area 12780 um2 after the scan swap), height to width 1.252

The floorplan stage used to stop above 56%. The outline never grows, so the stage now builds it and the floorplan check lists the figure in ``signoff/pending``.

Placement and the tree
----------------------

Placement repair left -10.7 ps at ``u_axi_master.candidate_end[5]`` with ideal clocks (the former RTL, placed with the same derates in a separate session, left +0.6 ps). A waiting candidate now takes the lines that its slot links on, so ``candidate_end`` is loaded every cycle from the pick or from the held slot's length.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run F (former RTL)
     - Run G
   * - Register insertion delay, mean at SS
     - 357.5 ps
     - 356.4 ps
   * - Register skew at SS / FF
     - 88.3 ps / not recorded
     - 104.0 ps / 75.5 ps
   * - Worst register clock slew at SS
     - not recorded
     - 57.2 ps
   * - SRAM lead over its launching registers
     - two SRAMs outside 0 to 100 ps (-5.3 ps at SS, -4.5 ps at FF)
     - 12.2 to 40.8 ps at SS, 6.6 to 28.2 ps at FF
   * - Setup WNS / TNS at SS after repair
     - -10.9 / -25.6 ps
     - -29.0 / -133.2 ps
   * - Hold WNS at SS / FF after repair
     - 22.3 / 11.0 ps
     - 27.6 / 15.0 ps
   * - Hold buffers
     - 5,322
     - 4,670

The worst paths after the tree run from the ``axi_wready`` port into ``u_axi_master.aw_credit`` (-39.7 ps, a port budget of 515 ps into a register clocked 68 ps ahead of the mean arrival) and into ``lanes[0].u_lane.contexts[0].room`` (-27.4 ps).

Global route
------------

The global router left no overflow. M3 is the fullest layer at 61% and M2 takes 52%.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run F (former RTL)
     - Run G
   * - Setup WNS / TNS at SS before repair
     - -62.2 / -3,077.7 ps
     - -64.0 / -9,961.6 ps
   * - Setup WNS / TNS at SS after the second repair
     - -32.6 / -85.3 ps
     - -49.9 / -203.4 ps
   * - Hold WNS at FF after the second repair
     - -3.1 ps
     - -16.1 ps (TNS -101.9 ps)
   * - Cells after the stage
     - 78,502
     - 84,432

The shift repair added 196 cells and left FF hold in mode shift at +2.5 ps after its whole global route, with 84,628 cells. Detailed routing started about 80 minutes after synthesis.
