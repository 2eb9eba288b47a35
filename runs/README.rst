Runs
====

Each run goes through ``make`` with the flow's own scripts and settings, on eight threads. Timing
is at the SS corner in functional mode (``sdc/bisha_dpd_func.sdc``), with the scan flops, clock
gates, 5% derates and the clock uncertainties in, and ideal clocks, since no run has a clock tree
yet. Hold is the worst ideal-clock hold slack at FF, which the clock tree and hold repair will
change. Overflow is the global placer's estimate of congested routing tiles. Area is the cell
area after placement, taps included, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, TAPS
     - stage reached
     - clk_dpd WNS / TNS (ps)
     - clk_obs WNS / TNS (ps)
     - clk_cfg WNS / TNS (ps)
     - hold at FF (ps)
     - overflow
     - area (um2)
     - utilization
     - cells, synthesis / placed
   * - r01
     - 05:42, 3
     - floorplan
     -
     -
     -
     -
     -
     - 10,801 (Liberty, with macros)
     - 54.0% at the swap
     - 72,188 / -
   * - r02
     - 06:08, 3
     - detailed placement, setup repair
     - +0.4 / 0
     - +18.2 / 0
     - +539 / 0
     - -13.2
     - 113 tiles (0.18%)
     - 9,208
     - 54.0% / 53.7%
     - 69,491 / 70,980
   * - r03
     - 06:40, 3
     - detailed placement, setup repair
     - +8.1 / 0
     - +23.5 / 0
     - +549 / 0
     - -14.5
     - 96 tiles (0.15%)
     - 9,075
     - 54.0% / 52.9%
     - 69,356 / 69,193

Records: ``r01.rst`` (the first count, constant rows in the compressor trees), ``r02.rst`` (the
first placement, the ``test_mode`` budget), ``r03.rst`` (the index unit at the wrong end).
