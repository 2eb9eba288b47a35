f03: second pass to GDS with the kept tree and the denser grid
==============================================================

f03 runs commit ``5ecde33`` from the netlist: the denser supply grid of ``flow/pdn.tcl`` (from run
f02's drop), the clock tree of try 5 in ``runs/f02.rst``, the scan port buffers and the setup pass
that keeps hold buffers. It ran ``make final`` and then ``signoff run signoff/bisha_dpd.toml -j 8
--record`` in full. It decided the slew repair after the divider gates move, the hold pass at the
slow corner and the setup margin of run f04, and that the hold ECO on the routed database is left
out of the flow.

Placement (r08)
---------------

The grid change reran the flow from the floorplan. Placed at SS with ideal clocks::

   clk_dpd setup_wns_ps 2.172623 setup_tns_ps 0.0 failing_endpoints 0 hold_wns_slow_ps 30.197199 hold_wns_fast_ps -13.520799
   clk_obs setup_wns_ps 5.700773 setup_tns_ps 0.0 failing_endpoints 0 hold_wns_slow_ps 33.172009 hold_wns_fast_ps -12.303121
   clk_cfg setup_wns_ps 554.560181 setup_tns_ps 0.0 failing_endpoints 0 hold_wns_slow_ps 38.560684 hold_wns_fast_ps 13.252498
   instances 57411 cells 54942 macros 6 slvt_pct 0.0 cell_area_um2 7635.1 macro_area_um2 970.4 utilization_pct 52.8 core_um 254.93x63.99

Tree, repair and routing
------------------------

Trees as balanced (slow corner, placement parasitics): clk_dpd 376.9 / 62.4 / 358.8, clk_obs
564.1 / 74.4 / 506.0, clk_cfg 389.9 / 15.0 / 382.2 ps (insertion / skew / mean). Hold repair at FF
found 1,515 endpoints and inserted 4,960 buffers; the setup pass after it went from -128.2 to
+3.0 ps. Global route: no overflow, 20.0% of the resources used (M2 45.3%). Detailed routing: 15.4
minutes on 12 threads, no violation, 261,700 um of wire, 579,167 vias.

Sign-off
--------

``SIGNOFF FAIL bisha_dpd (not signed off): 26 passed; failed: slack, electrical``. Passed among
others: ir (1.57%, 9.9 mV, from 7.6% in f02), drc, lvs, routing (0 router violations), equiv, rtl,
gatesim (24 runs), crossings, clocks, sdc, exceptions, power (55.8 mW), mutants (90% and 75%),
coverage. Failed::

   FAIL  electrical   9 of 13 items passed, 173 s
        fail slew/func/SS: 3 pins over; worst clocks/cfg_gate/gate_cell/SE 0.4171 ns (at most 0.32), clocks/obs_gate/gate_cell/SE 0.414 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 180 s
        fail setup/func/SS: -0.011598 ns (at least 0), dpd_path/index/radius[11]$_DFF_P_/QN to dpd_path/index/base[4]$_DFF_P_/D; 15 of 13518 endpoints miss, by 0.04773 ns in all
        fail hold/func/TT: -0.003768 ns (at least 0), fb_q1[0] to capture/feedback_word[48]$_DFF_P_/D; 33 of 13518 endpoints miss, by 0.05306 ns in all
        fail hold/func/FF: -0.008208 ns (at least 0), fb_q1[0] to capture/feedback_word[48]$_DFF_P_/D; 70 of 13518 endpoints miss, by 0.3166 ns in all
        fail hold/shift/SS: -0.044567 ns (at least 0), scan_in[6] to lms/sample_y[27]$_DFF_P_/SI; 1 of 13410 endpoints miss, by 0.04457 ns in all
        fail hold/shift/FF: -0.006199 ns (at least 0), packets/request_header[8]$_DFFE_PP_/QN to lms/master_raddr[6]$_DFF_P_/D; 6 of 13410 endpoints miss, by 0.01757 ns in all

Causes and the fixes in f04:

- Slew: the divider gates moved about 160 and 195 um east before the tree, which left long wires
  on ``test_mode`` (their SE pins) and on the divider enables. ``flow/cts_prepare.tcl`` now runs
  ``repair_design`` after the moves.
- Setup at SS: the index unit's compander stage lost 10 to 30 ps between the setup pass and
  sign-off. Both setup passes now repair to a margin of 20 ps.
- Hold at SS in shift mode: a scan input reaching a ``clk_obs`` register, whose clock arrives later
  at SS than at FF; hold is now also repaired in a session with the slow corner alone.
- Hold at TT and FF (up to -8 ps): routing parasitics against the placement estimate that hold
  repair used.

The hold ECO that was meant to mend the last of these on the routed database did not work, and is
not part of the flow (``flow/eco.tcl``, which no make target runs, as the last try left it):

.. list-table::
   :header-rows: 1

   * - try
     - database
     - what the stage did
     - result
   * - 1
     - f02, margin 20 ps
     - extracted parasitics, ``repair_timing -hold`` at FF (707 buffers), ``detailed_placement``,
       incremental global route, ``detailed_route``
     - the legaliser moved 9,123 cells; routing reached ``Completing 30% with 75539 violations``
       and was stopped
   * - 2
     - f02, margin 5 ps
     - the same with every unchanged cell locked around ``detailed_placement``
     - 493 cells changed; ``[ERROR GRT-0116] Global routing finished with congestion`` at the end
       of the incremental global route
   * - 3
     - f03
     - a full ``global_route`` of the routed block before the incremental one
     - 142 cells changed; ``Completing 100% with 1410237 violations``, then
       ``checkConnectivity break`` on 309 nets and a crash (exit 139)
   * - 4
     - f03
     - the incremental global route with ``-allow_congestion``
     - ``Completing 30% with 554709 violations``; stopped

In each try the detailed router began again on every net rather than on the changed ones.

Own checks on f03 (``make -k checks-routed``)
---------------------------------------------

Scan shift passes through all eight chains (6,609 flops, 128 bits through each); the four-state
check passes (``clk_obs`` first at edge 5, ``clk_cfg`` at edge 7, 78 and 39 rising edges); SLVT
share 0.21% (126 of 61,344 cells); starting utilization 54.17%, aspect 3.984:1; signal wire
M2 32.2%, M3 32.3%, M4 26.6%, M5 2.9%, M6 5.9%, M7 0.1% of 261,624 um. Clock report with the
extracted parasitics::

   SS: FAIL clk_dpd insertion 379.5 (limit 350), skew 68.0 (limit 80), mean 353.5, 3453 flops
   SS: FAIL clk_obs insertion 549.2 (limit 420), skew 55.0 (limit 80), mean 512.0, 2502 flops
   SS: PASS clk_cfg insertion 382.7 (limit 420), skew 12.5 (limit 80), mean 377.0, 660 flops
   SS: FAIL mean arrivals of the three trees within 158.5 (limit 30)
   FF: PASS clk_dpd insertion 222.8 (limit 350), skew 49.8 (limit 80), mean 202.5, 3453 flops
   FF: PASS clk_obs insertion 315.4 (limit 420), skew 44.5 (limit 80), mean 282.6, 2502 flops
   FF: PASS clk_cfg insertion 238.1 (limit 420), skew 29.2 (limit 80), mean 214.7, 660 flops
   FF: FAIL mean arrivals of the three trees within 80.1 (limit 30)

Cross-ratio table: setup -11.6 ps from clk_dpd to clk_dpd at SS and hold -6.2 ps from clk_cfg to
clk_obs at FF, as sign-off found; every other pair positive.
