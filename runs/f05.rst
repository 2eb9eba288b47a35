f05: fourth pass to GDS, the result of this pass
================================================

f05 runs commit ``0e53585`` from r08's placed database (``make final``): run f04's flow with
``repair_clock_nets -max_wire_length 100`` at the end of ``flow/cts.tcl``. It then ran ``signoff
run signoff/bisha_dpd.toml -j 8 --record`` (with f04's pending list) and ``make -k
checks-routed``. Its GDS, database and figures are the block's current result; the pending list
now holds f05's misses.

Tree, repair and routing
------------------------

The repair of long clock wires put 9 buffers on 6 nets::

   [INFO RSZ-0047] Found 6 long wires.
   [INFO RSZ-0048] Inserted 9 buffers in 6 nets.

Trees as balanced (slow corner, placement parasitics, insertion / skew / mean in ps): clk_dpd
376.7 / 63.2 / 358.5, clk_obs 501.2 / 96.2 / 420.1, clk_cfg 381.9 / 10.7 / 375.5. Setup repair after
the tree ended at +20.1 ps; hold repair at FF found 1,323 endpoints and inserted 2,615 buffers, and
the session at SS one endpoint more; the setup pass after them went from -35.9 to +22.6 ps. Global
route: no overflow, 19.7% used (M2 45.0%), slack with both corners loaded::

   clk_dpd setup_slow -11.4 hold_slow -35.1 hold_fast -0.9
   clk_obs setup_slow 3.5 hold_slow -82.2 hold_fast -113.2
   clk_cfg setup_slow 405.1 hold_slow -5.6 hold_fast -86.8

Detailed routing: 14.6 minutes on 12 threads, no violation, 258,977 um of wire, 566,752 vias.

Sign-off
--------

``SIGNOFF FAIL bisha_dpd (not signed off): 25 passed; failed: slack, electrical; open: clocks``.
The slack check failed partly on three of f04's pending rows under which nothing failed any more
(setup at SS, hold at TT in both modes). Passed: lock, design, bench, coverage, mutants (90% and
75%), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power
(55.9 mW), ir (1.57%, 9.9 mV), drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals.
Figures: 59,010 placed cells, 7,985 um2 of cells, utilization 55.3%, setup slack +7.8 ps at SS.
The misses::

   FAIL  electrical   11 of 13 items passed, 133 s
        fail slew/func/SS: 2 pins over; worst clocks/root_mux/_4_/A2 0.3487 ns (at most 0.32), clocks/root_mux/_2_/Y 0.3396 ns (at most 0.32)
        fail hold/func/FF: -0.003619 ns (at least 0), ports/access_rdata[13]$_DFFE_PP_/QN to ports/access_rdata[15]$_DFFE_PP_/SI; 3 of 13518 endpoints miss, by 0.006357 ns in all
        fail hold/shift/SS: -0.003564 ns (at least 0), scan_in[5] to lms/feedback_sum_i[22]$_DFF_P_/SI; 1 of 13410 endpoints miss, by 0.003564 ns in all
        fail hold/shift/FF: -0.003619 ns (at least 0), ports/access_rdata[13]$_DFFE_PP_/QN to ports/access_rdata[15]$_DFFE_PP_/SI; 3 of 13410 endpoints miss, by 0.006357 ns in all
        fail slew/func/TT: 101.74 ps (at most 60), ports/access_rdata[52]$_SDFFCE_PN0P_/CLK; 22 of 6615 pins over

Against f04: setup met (from -1.1 ps), the worst hold at FF -3.6 ps (from -10.1), clock slew over
its limit on 22 pins at 101.7 ps (from 45 at 196 ps), and a new slew miss on the clock mux's
select: in the database the mux's AO21 stands at x = 107 um and its ``test_mode`` inverter at
x = 7 um::

   clocks/root_mux/_4_/A2 AO21x2_ASAP7_75t_L 107.217 35.523
   clocks/root_mux/_2_/Y INVx1_ASAP7_75t_R 7.09 34.425

Each miss is in ``signoff/pending`` with its figure and cause; f04's rows under which nothing
fails were removed.

Own checks on f05 (``make -k checks-routed``)
---------------------------------------------

Scan shift passes through all eight chains (6,609 flops, 128 bits through each); the four-state
check passes (``clk_obs`` first at edge 5, ``clk_cfg`` at edge 7); SLVT share 0.25% (149 of 59,010
cells); starting utilization 54.17%, aspect 3.984:1; signal wire M2 32.6%, M3 32.1%, M4 26.7%,
M5 2.9%, M6 5.6%, M7 0.1% of 258,900 um. Clock report with extracted parasitics::

   SS: FAIL clk_dpd insertion 378.9 (limit 350), skew 63.0 (limit 80), mean 357.7, 3453 flops
   SS: FAIL clk_obs insertion 494.0 (limit 420), skew 86.8 (limit 80), mean 420.8, 2502 flops
   SS: PASS clk_cfg insertion 380.1 (limit 420), skew 11.3 (limit 80), mean 372.9, 660 flops
   SS: FAIL mean arrivals of the three trees within 63.1 (limit 30)
   FF: PASS clk_dpd insertion 224.7 (limit 350), skew 47.2 (limit 80), mean 207.6, 3453 flops
   FF: PASS clk_obs insertion 293.6 (limit 420), skew 64.7 (limit 80), mean 239.0, 2502 flops
   FF: PASS clk_cfg insertion 228.8 (limit 420), skew 19.9 (limit 80), mean 212.7, 660 flops
   FF: FAIL mean arrivals of the three trees within 31.4 (limit 30)

Cross-ratio table (``runs/f05_cross_ratio.rst``): every setup slack positive, the least +7.8 ps
from clk_dpd to clk_dpd at SS; hold -1.1 ps from clk_dpd to clk_dpd and -3.6 ps from clk_obs to
clk_obs at FF; every pair has paths.

With the new pending list, ``signoff run signoff/bisha_dpd.toml -j 8 --only
slack,electrical,clocks`` on the same database::

   OPEN  electrical   11 of 13 items passed, 130 s
   OPEN  slack        39 of 42 items passed, 131 s
   OPEN  clocks       14 of 16 items passed, 326 s
   SIGNOFF PARTIAL bisha_dpd (not signed off): 0 passed; open: slack, clocks, electrical; ...

A full run on the same database with the new list (``signoff run signoff/bisha_dpd.toml -j 8``,
no ``--record``) then ended::

   OPEN  electrical   11 of 13 items passed, 195 s
   OPEN  slack        39 of 42 items passed, 198 s
   OPEN  clocks       14 of 16 items passed, 415 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN bisha_dpd (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
