Clock-tree trial
================

The first run of the clock-tree stage (``flow/cts.tcl``, a development run without hold repair) on the placed database of placement 2 built a tree that is far from usable::

    slow registers: 28528, insertion delay mean 597.6 ps, min 483.0 ps, max 759.7 ps, skew 276.7 ps
    fast registers: 28528, insertion delay mean 364.8 ps, min 290.3 ps, max 488.7 ps, skew 198.4 ps
    slow setup: WNS -257.7 ps, TNS -100644.2 ps
    fast hold: WNS -175.6 ps, TNS -373447.1 ps
    cells 111502 (buffers 11533, clock buffers 3939, SLVT 1.2%)

Two causes show in the reports. First, each of the 254 clock gates gets a subtree of its own with two or three buffer levels below the gate, and the builder balances these gated branches against each other only coarsely, so register arrivals spread over 277 ps at the slow corner. Second, the SRAM clock pins, which the stage takes off the stock macro branch and hangs on the register tree, land on nets whose arrival lies 190 to 600 ps at the slow corner, up to 500 ps ahead of the registers that their read data feeds::

    199.42 source latency u_staging2.macro.memory/clk ^
   -672.91 target latency u_staging2.queue_entry[0].data[159]$_DFF_P_/CLK ^
   -502.07 hold skew

Global routing of that tree showed no overflow (M2 44%, M3 46% used), so routing space is not the limit. The next run must give the SRAM clock pins a defined lead of 30 to 50 ps over the mean register arrival, reduce the depth below the clock gates (fewer, larger leaf buffers, or a trunk to each group of gates), and only then repair hold, since repairing 300 to 500 ps of skew with delay cells would cost thousands of buffers. Detailed routing of this database was started only to time the stage and to test the route and finish scripts, and its result is not a candidate for sign-off.

Second run
----------

The stage then balanced the gated branches against the free ones by hand (63 buffers), gave each SRAM its own buffer on an ungated tree net aimed 40 ps ahead of the registers that drive it, sourced the SDC again after the tree and repaired hold with a 12 ps margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, no repair
     - Second run, hold repaired
   * - Register skew, SS / FF
     - 277 / 198 ps
     - 103 / 65 ps
   * - Mean insertion delay, SS / FF
     - 598 / 365 ps
     - 482 / 284 ps
   * - SRAM clock lead over their launching registers, SS
     - up to 500 ps early, uncontrolled
     - 32 to 54 ps
   * - Setup WNS / TNS, SS
     - -257.7 / -100,644 ps
     - -119.7 / -8,474 ps
   * - Hold WNS / TNS, FF
     - -175.6 / -373,447 ps
     - -47.2 / -17,836 ps
   * - Cells
     - 111,502
     - 140,818

Hold repair added 29,237 buffers and stopped at its 25% limit (RSZ-0064) with about 60 ps still missing at SS. Most of the remaining misses are short scan paths between registers of different gated branches, because the chains are stitched by location without regard to the clock tree. Setup repair after the tree was left out of the stage: with propagated clocks and port budgets on reference pins it made fewer than ten moves in ten minutes. The worst setup paths end at clock-gate enables, which are clocked about 200 ps ahead of their registers.

The ``rst_n`` bound in the functional constraints also shows a false miss after the tree: its input delay counts from the mean register clock arrival, while ``set_max_delay -ignore_clock_latency`` drops the capture latency, so the path is charged 480 to 630 ps of clock latency that it does not have.

Next: order the scan chains by clock-gate group, keep the clock gates near their registers, bound ``rst_n`` without the reference pin, repair setup at global route, and then run detailed routing (expected to take over 90 minutes at this size on six threads).

Not done: detailed routing, extraction, the router's DRC count and every sign-off check after placement.

Third run
---------

Two changes came from the second run. The scan chains are now stitched one clock branch at a time (``flow/scan_stitch.tcl``), so a scan path joins two registers of different gated branches only where a chain moves on to the next branch, 254 times in 28,526 flops. Placement repair now sees each clock gate 100 ps and each SRAM 40 ps ahead of the registers (``flow/place.tcl``), so that the gate enables are worked on before the tree. The ``rst_n`` input delay counts from the clock edge at the port, which removed its false miss (now +402 ps). The run is the one that ``make finish`` built from commit 34ca83f.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Placement setup WNS / TNS, SS, with the gate and SRAM offsets
     - +2.4 / 0 ps (no offsets)
     - -11.9 / -11.9 ps
   * - Register skew, SS / FF
     - 103 / 65 ps
     - 101 / 60 ps
   * - Hold buffers
     - 29,237 (limit reached)
     - 14,226
   * - Setup WNS / TNS, SS
     - -119.7 / -8,474 ps
     - -122.5 / -4,160 ps
   * - Hold WNS / TNS, FF
     - -47.2 / -17,836 ps
     - -27.0 / -1,485 ps
   * - Cells
     - 140,818
     - 125,972

Hold repair still stops short of its margin (RSZ-0064) at 11,149 endpoints found. The worst setup paths still end at clock-gate enables, most of them on the staging queue gates. Those gates each clock 323 registers through two or three buffer levels, so they are clocked about 210 ps ahead of their registers, not the 100 ps that placement assumed::

    545.03 ^ u_axi_master.job_valid[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   1310.19 ^ u_staging3.queue_entry[2].entry_gate.gate/ENA (ICGx1_ASAP7_75t_L)
   1272.67 ^ u_staging3.queue_entry[2].entry_gate.gate/CLK (ICGx1_ASAP7_75t_L)   (937.5 + 335.2)
   -122.48   slack (VIOLATED)

Clock-gate cloning (development run, not kept)
----------------------------------------------

A development copy of the clock-tree stage split every gate with more than 48 registers into copies of about 32 registers each, placed at their registers' centre (797 copies). Skew fell to 74 ps at SS and 48 ps at FF, but setup fell to -314.2 ps (TNS -59,703 ps), because the enables were not buffered again: one NAND2x1 drove twelve gate copies with 857 ps of slew. The copies were still clocked about 166 ps ahead of their registers, since the tree builder still put one or two buffer levels below each. Cloning alone does not recover the enable time. The next attempt is to give placement the lead of each gate from the size of its branch, or to compute the staging and AXI gate enables a cycle earlier in the RTL.
