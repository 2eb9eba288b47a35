f14: LMS copy held in the LMS zone, stopped in detailed placement
==================================================================

f14 is ``make signoff`` on a clean clone of commit ``e06b39f``: the RTL of f13 with an inclusive
region over the capture and LMS zone for the LMS engine's copy of the applied values and the
LMS index unit (``flow/place_regions.tcl`` of commit ``3b41934``), the fix that run f13 pointed
to. The flow placed the region's members::

   [INFO FLW-0909] LMS copy region from 135.7 to 217.3 um: 5183 cells, 708.4 um2.

and stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 42 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 42 cells were buffers and gates of the LMS engine and its index unit inside the region.
Global placement had ended at 2.06% overflowed tiles (1,077), and it had answered the region by
moving the other end of the 336 compander wires: in ``3_3_place_gp.odb`` the actuator's active
compander copy (``dpd_path/shadow/comp_*``) lay at x = 100.5 / 112.6 / 125.4 um (10th percentile
/ median / 90th percentile), against 3.6 / 11.8 / 36.5 um in f13, 90 um from the index unit that
reads it every ``clk_dpd`` cycle.

Neither end of the 336 wires between the actuator's copy and the LMS copy can be placed well, so
the copy was given up. Commit ``0a135fe`` holds an apply that comes during a pass back from the
LMS shadows until the pass ends, with writes to their registers waiting meanwhile, and returns
the LMS shadows to release 1.3's source, the register file beside them; the region was taken out
(commit ``82f52a6``). Run f15 follows. The derivative's runs started beside f13 and f14, on the
same commits, were stopped as well.
