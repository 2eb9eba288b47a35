f04: third pass to GDS
======================

f04 runs commit ``81a7c36`` from r08's placed database (``make final``): the slew repair after the
divider gates move, hold repaired at FF and then at SS, and both setup passes to a margin of
20 ps. It then ran ``signoff run signoff/bisha_dpd.toml -j 8 --record`` and ``make -k
checks-routed``. It decided the repair of long clock wires in run f05.

Tree, repair and routing
------------------------

Trees as balanced (slow corner, placement parasitics, insertion / skew / mean in ps): clk_dpd
377.1 / 63.2 / 358.9, clk_obs 487.4 / 82.0 / 420.7, clk_cfg 388.8 / 15.0 / 381.1. The slew repair
ahead of the tree brought clk_obs's mean from 506 to 421 ps. Setup repair after the tree ended at
+20.1 ps; hold repair at FF found 1,314 endpoints and inserted 2,646 buffers (4,960 in f03), the
session at SS found one more endpoint; the setup pass after them went from -37.3 to +22.6 ps.
Global route: no overflow, 19.8% used (M2 45.0%), slack with both corners loaded::

   clk_dpd setup_slow -16.1 hold_slow -37.4 hold_fast 1.2
   clk_obs setup_slow -1.3 hold_slow -81.9 hold_fast -116.8
   clk_cfg setup_slow 415.8 hold_slow -15.5 hold_fast -97.8

Detailed routing: 14.8 minutes on 12 threads, no violation, 259,305 um of wire, 567,534 vias.

Sign-off
--------

``SIGNOFF FAIL bisha_dpd (not signed off): 26 passed; failed: slack, clocks``. Passed: lock,
design, bench, coverage, mutants (90% and 75%), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power (55.9 mW), ir (1.57%, 9.9 mV), drc, lvs, corners,
parasitics, electrical, sdc, constrained, exceptions, goals. Figures: 59,032 placed cells,
7,986 um2 of cells, utilization 55.3%. Failed::

   FAIL  slack        36 of 42 items passed, 140 s
        fail setup/func/SS: -0.001131 ns (at least 0), clocks/dpd_rst_n$_DFF_P_/QN to dpd_path/shadow/comp_brk[126]$_SDFFE_PN1P_/D; 1 of 13518 endpoints miss, by 0.001131 ns in all
        fail hold/func/TT: -0.001065 ns (at least 0), clocks/cfg_rst_n$_DFF_P_/QN to clocks/obs_rst_n$_DFF_P_/D; 1 of 13518 endpoints miss, by 0.001065 ns in all
        fail hold/func/FF: -0.010128 ns (at least 0), clocks/cfg_rst_n$_DFF_P_/QN to clocks/obs_rst_n$_DFF_P_/D; 2 of 13518 endpoints miss, by 0.01239 ns in all
        fail hold/shift/SS: -0.003922 ns (at least 0), scan_in[5] to lms/feedback_sum_i[22]$_DFF_P_/SI; 1 of 13410 endpoints miss, by 0.003922 ns in all
        fail hold/shift/TT: -0.001133 ns (at least 0), clocks/cfg_rst_n$_DFF_P_/QN to clocks/obs_rst_n$_DFF_P_/D; 1 of 13410 endpoints miss, by 0.001133 ns in all
        fail hold/shift/FF: -0.010127 ns (at least 0), clocks/cfg_rst_n$_DFF_P_/QN to clocks/obs_rst_n$_DFF_P_/D; 2 of 13410 endpoints miss, by 0.01239 ns in all
   FAIL  clocks       14 of 16 items passed, 372 s
        fail slew/func/TT: 196.21 ps (at most 60), clocks/obs_sync/stage_first$_DFF_PN0_/CLK; 45 of 6615 pins over

The hold miss at FF is the capture clock's last wire: the register ``clocks/obs_rst_n`` sits at
the west end, on a level-3 net of the clk_obs tree whose buffer stands at x = 148 um and whose 24
loads span x = 4 to 193 um::

     12   46.8455    0.0181    0.0177    0.2446 ^ clkbuf_3_4_0_clk_obs_regs/Y (BUFx12f_ASAP7_75t_L)
                     0.1240    0.0415    0.2860 ^ clocks/obs_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same long leaf wires give the clock slew of 196 ps at TT (45 pins). ``flow/cts.tcl`` now ends
with ``repair_clock_nets -max_wire_length 100`` (run f05).

Own checks on f04 (``make -k checks-routed``)
---------------------------------------------

Scan shift and the four-state check pass as on f03; SLVT share 0.24% (140 of 59,032 cells);
starting utilization 54.17%, aspect 3.984:1. Clock report with extracted parasitics::

   SS: FAIL clk_dpd insertion 390.1 (limit 350), skew 67.5 (limit 80), mean 365.5, 3453 flops
   SS: FAIL clk_obs insertion 505.5 (limit 420), skew 89.1 (limit 80), mean 431.3, 2502 flops
   SS: PASS clk_cfg insertion 392.3 (limit 420), skew 26.6 (limit 80), mean 386.3, 660 flops
   SS: FAIL mean arrivals of the three trees within 65.8 (limit 30)
   FF: PASS clk_dpd insertion 230.6 (limit 350), skew 49.5 (limit 80), mean 211.7, 3453 flops
   FF: FAIL clk_obs insertion 317.0 (limit 420), skew 82.3 (limit 80), mean 245.3, 2502 flops
   FF: PASS clk_cfg insertion 224.8 (limit 420), skew 9.7 (limit 80), mean 220.9, 660 flops
   FF: FAIL mean arrivals of the three trees within 33.5 (limit 30)

Cross-ratio table: setup -1.1 ps from clk_dpd to clk_dpd at SS, hold -10.1 ps from clk_cfg to
clk_obs at FF, as sign-off found.
