d02: three taps, packet unit fenced under its pins
==================================================

d02 repeats d01 with an exclusive fence over the packet zone (``flow/taps3/place_regions.tcl``),
from 270.1 um to the east edge of the core, which holds the 4,171 cells of the packet unit at
57% of the fence. Everything else is d01's. Global placement took 5.0 minutes on eight threads
and the whole placement 9 minutes.

.. image:: d02_placed.png

Macros are dark grey, the actuator blue, the LMS engine red, the capture unit orange, the packet
unit green, the adaptation shadows purple, the port arbiter brown and the clock and reset unit
pink. The LMS datapath now lies under and beside the master macros, with the adaptation shadows
and the port arbiter against the packet fence. The tap sum sits under tap 1 (x mean 93 um, the
``out_*`` pins from 88 to 118 um).

The worst ``clk_obs`` path moved from the LMS engine to the capture unit's start flag, which
crosses from the capture unit beside the capture buffer to the LMS sequencer::

   21.9 ps   12 cells    73.4 um  capture/input_started$_SDFFE_PP0P_/QN -> lms/sequence_step[1]$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - d01
     - d02
   * - instances after placement (cells, macros)
     - 70,044 (66,845, 9)
     - 70,031 (66,832, 9)
   * - cell area, utilization after placement
     - 9,154.6 um2, 53.2%
     - 9,157.8 um2, 53.2%
   * - clk_dpd WNS / TNS at SS
     - +3.5 / 0 ps
     - +0.5 / 0 ps
   * - clk_obs WNS / TNS at SS
     - +53.7 / 0 ps
     - +21.9 / 0 ps
   * - clk_cfg WNS / TNS at SS
     - +537.4 / 0 ps
     - +523.0 / 0 ps
   * - hold at FF, ideal clocks, before repair
     - -14.4 ps
     - -14.2 ps
   * - global placement overflow (tiles)
     - 911 (1.43%)
     - 1,100 (1.73%)
   * - wire length after detailed placement
     - 229.7 mm
     - 245.9 mm
   * - SLVT share
     - 0.0%
     - 0.0%

Timing is at SS in functional mode with ideal clocks, scan flops, clock gates, 5% OCV and the
setup uncertainty of each clock (``flow/report_placed.tcl``). The fence costs 7% of wire length
and 32 ps on the worst ``clk_obs`` path, and keeps the packet unit in the 13.8 um zone under its pins. d02
is the derivative's placement from here on. Global routing overflow is read after the tree stage,
not here.
