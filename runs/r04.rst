r04: two taps, index unit held at the west end
==============================================

The top level now has ``TAPS`` = 2 (four gain banks, one master table, the capture buffer). r04
synthesizes it and, following r03, holds the index unit and the actuator's shadow registers in
a region at the west end of the actuator zone, under the ``in_*`` pins.

The netlist has 57,924 cells (``dpd_path`` 30,931, ``lms`` 19,436, ``packets`` 4,121, ``capture``
1,522, ``shadows`` 1,344, ``ports`` 479, ``clocks`` 79), 6,738 flip-flops and 8,229 um2 of Liberty
area. The core is 254.99 x 63.99 um at 54.0% on the scan netlist.

Two attempts failed in detailed placement before the run completed::

   [WARNING DPL-0008] Region placement check failed (41).
   [ERROR DPL-0033] detailed placement checks failed.

First the region was 24 um wide at 67% utilization, then, 32 um wide, 34 shadow flops were still
left 50 nm across its east edge, which was not on the site grid. The region now spans the first
32 um of the actuator with its edges on the site grid.

Result
------

The index unit and the shadows stayed at the west end, but the register file and the adaptation
shadows followed them there, and the LMS spread west behind them, so the configuration bus
still did not cross the strip. The worst paths lengthened inside the narrow index region::

   -10.1 ps  17 cells  201.6 um  dpd_path/index/radius[1] -> dpd_path/index/offset[5]

Setup repair reached +0.001 ps, and the full legalization after it lost 10 ps. The congestion
estimate rose to 571 overflowed tiles (1.09%), against 96 (0.15%) in r03.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
   * - clk_dpd WNS / TNS / failing endpoints
     - -10.1 ps / -28.1 ps / 5
   * - clk_obs, clk_cfg WNS
     - +0.8, +564 ps
   * - hold at FF, ideal clocks
     - -14.4 ps
   * - instances after placement, SLVT
     - 58,644, 0.1%
   * - utilization after placement
     - 53.4%

The next run holds the packet unit at the east end as well, and legalizes only the cells that
repair touches.
