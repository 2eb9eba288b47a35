Runs
====

Each run goes through ``make`` with the flow's own scripts and settings, on eight threads. Timing is at the SS corner in functional mode (``sdc/bisha_dpd_func.sdc``), with the scan flops, clock
gates, 5% derates and the clock uncertainties in, and ideal clocks, since no run has a clock tree
yet. Hold is the worst ideal-clock hold slack at FF, which the clock tree and hold repair will
change. Overflow is the global placer's estimate of congested routing tiles. Area is the cell
area after placement, taps included, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - TAPS
     - stage reached
     - clk_dpd WNS / TNS (ps)
     - clk_obs WNS / TNS (ps)
     - clk_cfg WNS / TNS (ps)
     - hold at FF (ps)
     - overflow
     - DRC markers
     - area (um2)
     - utilization
     - cells, synthesis / placed
   * - r01
     - 3
     - floorplan
     -
     -
     -
     -
     -
     -
     - 10,801 (Liberty, with macros)
     - 54.0% at the swap
     - 72,188 / -
   * - r02
     - 3
     - detailed placement, setup repair
     - +0.4 / 0
     - +18.2 / 0
     - +539 / 0
     - -13.2
     - 113 tiles (0.18%)
     -
     - 9,208
     - 54.0% / 53.7%
     - 69,491 / 70,980
   * - r03
     - 3
     - detailed placement, setup repair
     - +8.1 / 0
     - +23.5 / 0
     - +549 / 0
     - -14.5
     - 96 tiles (0.15%)
     -
     - 9,075
     - 54.0% / 52.9%
     - 69,356 / 69,193
   * - r04
     - 2
     - detailed placement, setup repair
     - -10.1 / -28.1
     - +0.8 / 0
     - +564 / 0
     - -14.4
     - 571 tiles (1.09%)
     -
     - 7,735
     - 54.0% / 53.4%
     - 57,924 / 58,644
   * - r05
     - 2
     - detailed placement, setup repair
     - -30.5 / -553
     - +43.1 / 0
     - +495 / 0
     - -14.5
     - 613 tiles (1.17%)
     -
     - 7,821
     - 54.0% / 53.9%
     - 57,924 / 59,482
   * - r06
     - 2
     - detailed placement, setup repair
     - +1.5 / 0
     - +9.0 / 0
     - +553 / 0
     - -14.7
     - 243 tiles (0.46%)
     -
     - 7,694
     - 54.0% / 53.1%
     - 57,924 / 58,063
   * - f01
     - 2
     - global route (from r04's placement), clock tree, setup and hold repair
     - -128.0 / -
     - -196.1 / -
     - +388.8 / -
     - -9.4
     - 0
     -
     - 8,322
     - 54.0% / 56.9%
     - 57,924 / 64,981
   * - r07
     - 2
     - detailed placement, setup repair (RTL of ``5da5d56``)
     - +8.2 / 0
     - +24.5 / 0
     - +557 / 0
     - -14.0
     - -
     -
     - 7,636
     - 54.2% / 52.8%
     - 57,883 / 57,423
   * - f02
     - 2
     - GDS and full sign-off (from r07's placement, first tree)
     - -14.9 / -188 (16 endpoints)
     - +105.9 / 0
     - +393.3 / 0
     - -61.0 (33 endpoints)
     - 0
     - 0 (router); DRC deck clean
     - 8,123
     - 54.2% / 56.2%
     - 57,883 / 60,981 (sign-off's ``placed_cells``)

Records: ``r01.rst`` (the first count, constant rows in the compressor trees), ``r02.rst`` (the
first placement, the ``test_mode`` budget), ``r03.rst`` (the index unit at the wrong end),
``r04.rst`` and ``r05.rst`` (regions for the index and packet units, given up), ``r06.rst`` (the
two-tap placed result, with its layout picture ``r06_placed.png``), ``f01.rst`` (the first clock
tree and global route). f01's figures are after global routing, with propagated clocks and the
flow's constraints (``sdc/bisha_dpd_flow.sdc``), and its overflow is the global router's.
