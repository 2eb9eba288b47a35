r06: two taps, placed result
============================

r06 is the placed result of the two-tap block: ``make report`` from an empty stage record, on
the RTL as of the two-tap top level, with the flow as committed (no placement regions, setup
repair followed by legalization of only the cells that repair touched). It took 28 minutes on
eight threads, 11 of them in global placement.

.. image:: r06_placed.png

Macros are dark grey, the actuator blue, the LMS engine red, the capture unit orange, the
packet unit green, the adaptation shadows purple, the port arbiter brown and the clock and reset
unit pink. The gain banks face each other in pairs along the north edge, and the capture buffer
faces the master table. As in r03, the index unit and the actuator's shadow registers sit at
the east end beside the register file (see r05).

Worst path
----------

::

   Startpoint: dpd_path/tap_gen[1].unit/multiplier/final_tree_i.rows_in[8]$_DFF_P_
   Endpoint: dpd_path/tap_gen[1].unit/multiplier/product_i[29]$_DFF_P_
        759.0   data arrival time
        760.4   data required time
          1.5   slack (MET)

This is the complex multiplier's final adder: 18 cells, 81 um of wire, no SLVT. Repair found 28
violating endpoints after detailed placement and closed them with 17 swaps to SLVT and one
upsized cell.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
   * - synthesis cells, flops
     - 57,924, 6,738
   * - instances after placement (logic, taps and end cells, macros)
     - 58,063 (55,594, 2,463, 6)
   * - core, die
     - 254.99 x 63.99 um, 257.15 x 66.15 um
   * - utilization at the swap, after placement
     - 54.0%, 53.1%
   * - clk_dpd WNS / TNS
     - +1.5 / 0 ps
   * - clk_obs WNS / TNS
     - +9.0 / 0 ps
   * - clk_cfg WNS / TNS
     - +553 / 0 ps
   * - hold at FF, ideal clocks
     - -14.7 ps
   * - SLVT
     - 17 cells (0.03%)
   * - overflowed routing tiles (global placement)
     - 243 (0.46%)
   * - scan chains
     - 4 x 862 or 863 (clk_dpd), 3 x 833 or 834 (clk_obs), 1 x 658 (clk_cfg)

The floorplan and scan check and the placed-design checks pass, and the early sign-off run
gives SIGNOFF PARTIAL on both the globally placed and the detailed placed database, with lock,
placement, constrained, exceptions and sdc passing.

Not done here: the clock tree, hold repair, routing and the sign-off timing with propagated
clocks and extracted parasitics. The macros' views are typical only, so every figure that
depends on them is an estimate.
