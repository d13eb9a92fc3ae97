Anafi-XFB integration
=====================

Anafi-XFB is handed to the chip as one flat ASAP7 block of 175.608 by 219.24 um with 1,397 signal pins on its four edges and its supplies on M9. The chip clocks it with one clock (``clk``), resets it with one asynchronous reset (``rst_n``), feeds its supplies from the bumps above it and connects its seven links to the shader cores, the command and response partners, the visibility-stream writer and L2. What the links carry is specified in the interface document (Anafi-XFB interface), and how the block is built in the specification (Anafi-XFB specification).

Hand-off views
--------------

``make views`` writes the views of the closed database to ``build/flow/views`` and those of the ECO database to ``build/flow/eco/views``. ``make views-base`` and ``make views-eco`` build one level each. Every view is a stage of its own and is rebuilt only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``anafi_xfb.gds``
     - layout, a copy of the GDS of the final stage (the SRAMs are empty cells, as the kit has no layout for them)
   * - ``anafi_xfb.lef``
     - abstract with every pin, the supply straps as pins and the block's area blocked on each layer that it uses
   * - ``anafi_xfb.v``
     - netlist of the final database without taps and fillers, and without supply connections
   * - ``anafi_xfb_ss.lib``, ``anafi_xfb_tt.lib``, ``anafi_xfb_ff.lib``
     - timing models of mode ``func`` with the routed parasitics, one corner each
   * - ``anafi_xfb_ss.spef``, ``anafi_xfb_tt.spef``, ``anafi_xfb_ff.spef``
     - routed parasitics
   * - ``anafi_xfb_func.sdc``, ``anafi_xfb_shift.sdc``
     - constraints of each mode as OpenSTA writes them after reading the block's own files on the routed database
   * - ``source/func.sdc``, ``source/shift.sdc``
     - the block's own constraint files
   * - ``anafi_xfb.pins``
     - pin order

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - SS
     - 0.63 V, 100 C
     - typical view
   * - TT
     - 0.7 V, 25 C
     - typical view
   * - FF
     - 0.77 V, 0 C
     - typical view

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics from one extraction and differ only in their date line. The corners of the views differ only in the standard-cell libraries.

The written SDC files hold the port budgets as numbers against a named register clock pin (``-reference_pin``), the register nearest the mean clock arrival of the routed block. The block's own files compute that pin when they are read, with a procedure of the sign-off tool, so the written files are the ones to read outside the block's flow.

Power
-----

The block's supply pins are its M9 straps. The chip connects to them from above and to nothing else.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - VSS centres
     - VDD centres
   * - M9 (pins)
     - north to south
     - 1.5 um
     - 7.143 um
     - multiples of 7.143 um from the die's west edge
     - halfway between the VSS straps
   * - M8
     - east to west
     - 1.5 um
     - 7.143 um
     - multiples of 7.143 um from the die's south edge
     - halfway between the VSS straps

The pitch is one seventh of the chip's bump pitch of 50 um. VSS bumps stand at multiples of 50 um from the die origin and VDD bumps 25 um off in both axes, so every bump lands on the centre of a strap of its own rail. On the final floorplan there are 24 M9 straps of each net, 31 M8 straps of VDD and 30 of VSS. Below M8 the block has its own grid (M7 straps on a 10.8 um pitch, M5 and M6 straps, M1 and M2 rails, and an M5 grid over each SRAM).

The static IR drop of the block is judged with the chip's supply entering at these feed points. Each bump feeds every M9 strap of its rail that lies within its 16 um pad, through three points 6 um apart along the strap, and a bump with no such strap feeds nothing. A point that would fall beyond the end of its strap is placed 0.5 um inside that end, so each bump on the die's south edge feeds two points on each strap. On the final floorplan that is 16 VDD bumps with 120 feed points and 20 VSS bumps with 140 feed points. ``scripts/power_sources.tcl`` writes the points into the sign-off configuration. The block must stay within 3% on each rail from these points, so the chip's drop up to the bumps comes on top and must be budgeted at the chip level. The block's figure takes 3 mW in each SRAM, the specification's assumption, in place of a figure from the SRAM views, which are typical only, so it is an estimate.

Clock and reset
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Mode ``func``
     - Mode ``shift``
   * - ``clk`` period
     - 937.5 ps
     - 10 ns
   * - Uncertainty inside the block
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
   * - ``scan_en``
     - held low
     - held high
   * - Delay outside the block at every port
     - as in the port table
     - 3.0 ns

``clk`` is the only clock. It enters at the south edge and drives the block's own tree, whose smallest and largest insertion delays the timing models give as clock-tree paths. The chip must balance its tree to the block's registers with these delays, because the port budgets count from the mean clock arrival at the block's registers.

``rst_n`` is active low and asynchronous to ``clk``. It reaches only a two-flop synchronizer inside the block, so the chip needs no synchronizer of its own, but it must hold ``rst_n`` low for at least 16 rising edges of ``clk`` with the clock running. The block bounds the path from ``rst_n`` to the first synchronizer flop to one period from the clock edge at the port, with 470 ps outside, and the path has no hold check. The far ends of every link are reset with the same ``rst_n``. What the ports do during and after reset is given in the interface document (Anafi-XFB interface, Reset).

Ports and their registers
-------------------------

Every output comes from a register, except ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast``, which come from two registers through a multiplexer with a registered select, and every input ends at a register or a clock-gate enable within the cycle, so no path crosses the block from an input to an output. The budgets are the delays outside the block, counted from the mean clock arrival at the block's registers, and leave the inside times after 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside
     - Inside
   * - Shader-core links (``scN_*``)
     - west
     - 470 ps
     - 437 ps
   * - Command and response links (``cmd_*``, ``rsp_*``)
     - north
     - 375 ps
     - 532 ps
   * - Visibility-stream input (``vis_*``)
     - east
     - 330 ps
     - 577 ps
   * - AXI4 write master (``axi_*``)
     - east
     - 515 ps
     - 392 ps
   * - Scan ports (``scan_in``, ``scan_out``, ``scan_en``) in mode ``func``
     - south
     - 470 ps
     - 437 ps

The registers are named as in the RTL. N is the core number, and the four ingress units are ``u_ingress0`` to ``u_ingress3``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Registers behind the port
   * - ``scN_data``, ``scN_last``
     - in
     - ``u_ingressN.skid_data``, ``skid_last``, and ``main_data``, ``main_last`` through a 2:1 multiplexer, all behind clock gates that are enabled from registers only
   * - ``scN_valid``
     - in
     - ``u_ingressN.ready``, ``skid_valid``, ``main_valid``
   * - ``scN_ready``
     - out
     - ``u_ingressN.ready``
   * - ``cmd_data``, ``cmd_last``
     - in
     - ``u_cmd_decode.buffer0_data``, ``buffer0_last`` through a 2:1 multiplexer, ``buffer1_data``, ``buffer1_last``
   * - ``cmd_valid``
     - in
     - ``u_cmd_decode.buffer_count``, ``cmd_ready`` and the enables of the clock gates ``buffer0_gate`` and ``buffer1_gate``
   * - ``cmd_ready``
     - out
     - ``u_cmd_decode.cmd_ready``
   * - ``rsp_valid``, ``rsp_data``, ``rsp_last``
     - out
     - ``u_query.rsp_valid``, ``rsp_data``, ``rsp_last``
   * - ``rsp_ready``
     - in
     - the load of ``u_query.rsp_valid`` and ``rsp_last``, the enable of the clock gate ``rsp_gate`` of ``rsp_data``, and the response sequencing registers of ``u_query``
   * - ``vis_awvalid``
     - in
     - ``u_axi_master.window_valid``, ``window_tail``, ``vis_pending``, ``vis_awready`` and the enables of the window entries' clock gates
   * - ``vis_awaddr``, ``vis_awlen``
     - in
     - ``u_axi_master.window_entry[i].page``, ``line``, ``length``
   * - ``vis_awready``
     - out
     - ``u_axi_master.vis_awready``
   * - ``vis_wvalid``
     - in
     - ``u_axi_master.vis_write_pointer``, ``vis_beats``, ``vis_wready`` and the enables of the data buffer's clock gates
   * - ``vis_wdata``, ``vis_wstrb``
     - in
     - ``u_axi_master.vis_entry[i].data``, ``strobe``
   * - ``vis_wready``
     - out
     - ``u_axi_master.vis_wready``
   * - ``vis_bvalid``, ``vis_bresp``
     - out
     - ``u_axi_master.vis_bvalid``, ``vis_bresp``
   * - ``vis_bready``
     - in
     - ``u_axi_master.vis_bvalid``, ``vis_response_head``, ``vis_response_count``, ``vis_pending``, ``vis_awready``
   * - ``axi_awvalid``
     - out
     - ``u_axi_master.axi_awvalid``
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``
     - out
     - ``u_axi_master.aw_vis``, ``aw_address``, ``aw_length``. The fixed fields (``axi_awid[1]``, ``axi_awaddr[4:0]``, ``axi_awlen[7:2]``, ``axi_awsize``, ``axi_awburst``) are constants
   * - ``axi_awready``
     - in
     - ``u_axi_master.axi_awvalid``, ``aw_queue_full``, ``aw_credit``, and the plain load enable of ``aw_vis``, ``aw_address``, ``aw_length``
   * - ``axi_wvalid``
     - out
     - ``u_axi_master.axi_wvalid``
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - ``u_axi_master.w_entry[0]`` and ``w_entry[1]`` through a 2:1 multiplexer selected by the register ``w_read``
   * - ``axi_wready``
     - in
     - ``u_axi_master.axi_wvalid``, ``w_read``, ``w_entry_valid``, ``aw_credit``
   * - ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - in
     - ``u_axi_master.response_valid``, ``response_vis``, ``response_code``
   * - ``axi_bready``
     - out
     - ``u_axi_master.axi_bready``, high whenever the block is out of reset
   * - ``rst_n``
     - in
     - first flop of ``u_reset_sync``
   * - ``scan_in``, ``scan_out``
     - in, out
     - first and last flop of each of the 16 scan chains, stitched in the layout

Visibility-stream writer and L2
-------------------------------

The visibility-stream writer reaches L2 only through this block. It must send INCR bursts of one to four beats of 32 bytes (``vis_awsize`` 5, ``vis_awburst`` 1), aligned to 32 bytes and inside one 4 KB page. The block accepts a burst on ``vis_aw`` only while fewer than 16 visibility bursts wait for their L2 write response and fewer than 32 wait for their ``vis_b`` handshake. It sends a burst to L2 with ``axi_awid`` 1 once all its W beats are inside the block, and returns the responses on ``vis_b`` in the order in which the bursts were accepted. Capture lines have priority on the W channel, and a waiting visibility burst goes after at most eight consecutive capture beats.

L2 must keep the write responses of one ID in order, and may return the two IDs in either order. The block holds ``axi_bready`` high whenever it is out of reset. Capture bursts use ID 0 and carry one to four consecutive 32-byte lines inside one 4 KB page. A capture burst that overlaps a visibility burst accepted earlier waits until that burst's write response has returned, so the capture data remains. The outcome of every other case where the two sources meet on one address is given in the interface document (Anafi-XFB interface, Visibility stream and L2).

Timing models
-------------

The timing models are written by OpenSTA's ``write_timing_model``, one corner in each session, from mode ``func`` with the routed parasitics. Each gives setup and hold of every input against ``clk``, clock-to-output of every output as a table over its load, and the smallest and largest insertion delays of the clock tree.

The models leave out the following, which the chip must take from elsewhere:

- On-chip variation (5% on cells and nets), the derates of the SRAMs (1.53 late and 0.70 early) and the block's clock uncertainty do not enter the models.
- The port budgets are in the written SDC files only.
- The models are written with ideal input transitions, because OpenSTA counts the clock port's driving cell into every arc. On the routed layout of the first full pass (Runs, First full pass) at SS, a ``BUFx2_ASAP7_75t_L`` driving ``clk`` added about 55 ps to every clock-to-output arc and to the insertion delays, and moved setup and hold by about 40 ps.
- Every setup and hold check is a single value, independent of the input transition.
- Mode ``shift`` is not modelled, and ``scan_en`` has no arc. The arcs of ``scan_in`` and ``scan_out`` are those of mode ``func``, so shift timing at the chip comes from ``anafi_xfb_shift.sdc``.
- ``rst_n`` has no hold check, as in the block's constraints, and its one-period bound appears as an ordinary setup check.

Estimates
---------

The SRAMs have only a typical Liberty view, which is used at every corner with the macros derated by 1.53 late and 0.70 early, the spread of the kit's own cells between TT and the slow and fast corners. The following figures therefore rest on it and are estimates: the static IR drop, which takes 3 mW in each SRAM in place of a figure from the views, the internal setup and hold slack of paths through the SRAMs, and, through the typical pin capacitance of the SRAMs' clock pins, the clock-tree insertion delays in the timing models at SS and FF.

Pin order
---------

The pin order file has one line for each signal pin, with six fields separated by spaces: the pin name, its edge (N, E, S or W), its position along that edge counted from 1, the metal layer, and the x and y of the centre of the pin shape in um from the die origin. The position counts from the west end of the north and south edges and from the south end of the east and west edges. The supply pins are not in the file. ``make pin-order`` writes it with ``scripts/pin_order.tcl``, which stops without writing the file when a pin is unplaced or off the die edge, or when the block has no signal pins (``make test-pin-order`` shows both).

The table below is generated from the pin order file by ``scripts/pin_table.py`` (``make pin-table``). Each row is a run of bits of one bus that follow each other on one edge and layer, with the step between their positions where they interleave with another bus. The pins are placed in the floorplan stage and fixed from then on, so the table, generated from the placed database of the current flow, gives the final order.

.. pin table start

.. list-table:: Pin order, generated by scripts/pin_table.py from the pin order file
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Layer
     - Centres along the edge (um)
     - Pitch (um)
   * - N
     - 1
     - ``cmd_valid``
     - M5
     - 61.068
     -
   * - N
     - 2
     - ``cmd_ready``
     - M5
     - 61.404
     -
   * - N
     - 3
     - ``cmd_last``
     - M5
     - 61.788
     -
   * - N
     - 4 to 67
     - ``cmd_data[0]`` to ``cmd_data[63]``
     - M5
     - 62.124 to 84.876
     - 0.336 to 0.384
   * - N
     - 68
     - ``rsp_valid``
     - M5
     - 85.260
     -
   * - N
     - 69
     - ``rsp_ready``
     - M5
     - 85.644
     -
   * - N
     - 70
     - ``rsp_last``
     - M5
     - 85.980
     -
   * - N
     - 71 to 134
     - ``rsp_data[0]`` to ``rsp_data[63]``
     - M5
     - 86.364 to 109.116
     - 0.336 to 0.384
   * - E
     - 1 to 63, every 2
     - ``axi_wstrb[31]`` to ``axi_wstrb[0]``
     - M4
     - 1.212 to 20.364
     - 0.576 to 0.624
   * - E
     - 2 to 64, every 2
     - ``vis_wstrb[31]`` to ``vis_wstrb[0]``
     - M4
     - 1.548 to 20.652
     - 0.576 to 0.624
   * - E
     - 65 to 287, every 2
     - ``axi_wdata[255]`` to ``axi_wdata[144]``
     - M4
     - 20.988 to 89.436
     - 0.576 to 0.624
   * - E
     - 66 to 288, every 2
     - ``vis_wdata[255]`` to ``vis_wdata[144]``
     - M4
     - 21.276 to 89.724
     - 0.576 to 0.624
   * - E
     - 289 to 290
     - ``axi_bresp[1]`` to ``axi_bresp[0]``
     - M4
     - 90.060 to 90.348
     - 0.288
   * - E
     - 291 to 292
     - ``axi_bid[1]`` to ``axi_bid[0]``
     - M4
     - 90.636 to 90.972
     - 0.336
   * - E
     - 293
     - ``axi_bready``
     - M4
     - 91.260
     -
   * - E
     - 294
     - ``axi_bvalid``
     - M4
     - 91.596
     -
   * - E
     - 295
     - ``axi_wlast``
     - M4
     - 91.884
     -
   * - E
     - 296
     - ``axi_wready``
     - M4
     - 92.220
     -
   * - E
     - 297
     - ``axi_wvalid``
     - M4
     - 92.508
     -
   * - E
     - 298 to 299
     - ``axi_awburst[1]`` to ``axi_awburst[0]``
     - M4
     - 92.796 to 93.132
     - 0.336
   * - E
     - 300 to 302
     - ``axi_awsize[2]`` to ``axi_awsize[0]``
     - M4
     - 93.420 to 94.044
     - 0.288 to 0.336
   * - E
     - 303 to 310
     - ``axi_awlen[7]`` to ``axi_awlen[0]``
     - M4
     - 94.380 to 96.492
     - 0.288 to 0.336
   * - E
     - 311 to 350
     - ``axi_awaddr[39]`` to ``axi_awaddr[0]``
     - M4
     - 96.828 to 108.828
     - 0.288 to 0.336
   * - E
     - 351 to 352
     - ``axi_awid[1]`` to ``axi_awid[0]``
     - M4
     - 109.164 to 109.452
     - 0.288
   * - E
     - 353
     - ``axi_awready``
     - M4
     - 109.788
     -
   * - E
     - 354
     - ``axi_awvalid``
     - M4
     - 110.076
     -
   * - E
     - 355 to 356
     - ``vis_bresp[1]`` to ``vis_bresp[0]``
     - M4
     - 110.412 to 110.700
     - 0.288
   * - E
     - 357
     - ``vis_bready``
     - M4
     - 110.988
     -
   * - E
     - 358
     - ``vis_bvalid``
     - M4
     - 111.324
     -
   * - E
     - 359
     - ``vis_wlast``
     - M4
     - 111.612
     -
   * - E
     - 360
     - ``vis_wready``
     - M4
     - 111.948
     -
   * - E
     - 361
     - ``vis_wvalid``
     - M4
     - 112.236
     -
   * - E
     - 362 to 363
     - ``vis_awburst[1]`` to ``vis_awburst[0]``
     - M4
     - 112.572 to 112.860
     - 0.288
   * - E
     - 364 to 366
     - ``vis_awsize[2]`` to ``vis_awsize[0]``
     - M4
     - 113.148 to 113.772
     - 0.288 to 0.336
   * - E
     - 367 to 374
     - ``vis_awlen[7]`` to ``vis_awlen[0]``
     - M4
     - 114.108 to 116.268
     - 0.288 to 0.336
   * - E
     - 375 to 414
     - ``vis_awaddr[39]`` to ``vis_awaddr[0]``
     - M4
     - 116.556 to 128.604
     - 0.288 to 0.336
   * - E
     - 415
     - ``vis_awready``
     - M4
     - 128.892
     -
   * - E
     - 416
     - ``vis_awvalid``
     - M4
     - 129.180
     -
   * - E
     - 417 to 703, every 2
     - ``axi_wdata[143]`` to ``axi_wdata[0]``
     - M4
     - 129.516 to 217.692
     - 0.576 to 0.624
   * - E
     - 418 to 704, every 2
     - ``vis_wdata[143]`` to ``vis_wdata[0]``
     - M4
     - 129.804 to 218.028
     - 0.576 to 0.624
   * - S
     - 1 to 15, every 2
     - ``scan_in[0]`` to ``scan_in[7]``
     - M5
     - 3.564 to 72.924
     - 9.888 to 9.936
   * - S
     - 2 to 16, every 2
     - ``scan_out[0]`` to ``scan_out[7]``
     - M5
     - 8.508 to 77.916
     - 9.888 to 9.936
   * - S
     - 17
     - ``rst_n``
     - M5
     - 82.860
     -
   * - S
     - 18
     - ``clk``
     - M5
     - 87.804
     -
   * - S
     - 19
     - ``scan_en``
     - M5
     - 92.748
     -
   * - S
     - 20 to 34, every 2
     - ``scan_in[8]`` to ``scan_in[15]``
     - M5
     - 97.692 to 167.100
     - 9.888 to 9.936
   * - S
     - 21 to 35, every 2
     - ``scan_out[8]`` to ``scan_out[15]``
     - M5
     - 102.684 to 172.044
     - 9.888 to 9.936
   * - W
     - 1 to 128
     - ``sc3_data[0]`` to ``sc3_data[127]``
     - M6
     - 13.520 to 54.224
     - 0.320 to 0.384
   * - W
     - 129
     - ``sc3_last``
     - M6
     - 54.544
     -
   * - W
     - 130
     - ``sc3_ready``
     - M6
     - 54.864
     -
   * - W
     - 131
     - ``sc3_valid``
     - M6
     - 55.184
     -
   * - W
     - 132 to 259
     - ``sc2_data[0]`` to ``sc2_data[127]``
     - M6
     - 67.792 to 108.496
     - 0.320 to 0.384
   * - W
     - 260
     - ``sc2_last``
     - M6
     - 108.816
     -
   * - W
     - 261
     - ``sc2_ready``
     - M6
     - 109.136
     -
   * - W
     - 262
     - ``sc2_valid``
     - M6
     - 109.456
     -
   * - W
     - 263 to 390
     - ``sc1_data[0]`` to ``sc1_data[127]``
     - M6
     - 122.064 to 162.768
     - 0.320 to 0.384
   * - W
     - 391
     - ``sc1_last``
     - M6
     - 163.088
     -
   * - W
     - 392
     - ``sc1_ready``
     - M6
     - 163.408
     -
   * - W
     - 393
     - ``sc1_valid``
     - M6
     - 163.728
     -
   * - W
     - 394 to 521
     - ``sc0_data[0]`` to ``sc0_data[127]``
     - M6
     - 176.336 to 217.040
     - 0.320 to 0.384
   * - W
     - 522
     - ``sc0_last``
     - M6
     - 217.360
     -
   * - W
     - 523
     - ``sc0_ready``
     - M6
     - 217.680
     -
   * - W
     - 524
     - ``sc0_valid``
     - M6
     - 218.000
     -

.. pin table end
