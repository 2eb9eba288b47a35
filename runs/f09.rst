f09: release run with the enable distribution mended
=====================================================

f09 is one ``make signoff`` on a clean clone of commit ``2bb2f9c`` with an empty ``build/``
(f08's flow with the enable nets named apart from their buffers and cut to at most 24 loads),
on eight threads with detailed routing on twelve, on this 15-core machine. It started at 03:42
and its views were read back at about 05:08 (86 minutes in all). The logs give 2.4 minutes for synthesis, 4.2 for
global placement, 7.5 for the tree stage's first step, 8.2 for global route with its repairs,
28.3 for detailed routing with the route ECO, and 3.1 for the final report.

Tree, routing and ECO
---------------------

At SS on placement parasitics (insertion / skew / mean, ps)::

   as built          clk_dpd 329.6 / 54.6 / 319.1   clk_obs 395.7 / 131.0 / 362.1   clk_cfg 358.8 / 77.4 / 347.7
   balanced          clk_dpd 349.8 / 23.0 / 338.2   clk_obs 395.7 /  67.1 / 365.2   clk_cfg 358.8 / 52.5 / 347.8

The enable distribution gave 414 nets of at most 23 loads. Hold repair at FF inserted 4,156
buffers for 3,595 endpoints. Global route had no overflow, left no slew or capacitance miss on
its parasitics, and read ``clk_dpd`` setup at +2.1 ps. The route ECO::

   route eco slow before: hold 22.9 ps, 0 endpoints below 0 by 0.0 ps in all, setup 1.8 ps
   route eco slow before: 1 slew and 0 capacitance violations
   [INFO FLW-0980] Route ECO at the slow corner: 3 cells added or changed, 5 nets touched.
   [INFO FLW-0983] Route ECO: 5 nets rerouted in 7.1 minutes, 0 violations left.
   route eco fast after the ECO route: hold 5.8 ps, 0 endpoints below 0 by 0.0 ps in all, setup 208.3 ps
   route eco fast after the ECO route: 0 slew and 0 capacitance violations
   route eco slow after the ECO route: 0 slew and 0 capacitance violations

Sign-off
--------

::

   FAIL  electrical   13 of 17 items passed
        fail pending/slew/func/SS: nothing fails under the pending row bisha_dpd:electrical:slew/func/SS: remove the row
        (and the same for slew/shift/SS, slew/func/FF, slew/shift/FF)
   FAIL  equiv        5 of 6 items passed
        fail macros: 2 of 716 macro inputs differ from the synthesised netlist:
        lms.master[0].table_macro.storage/rclk, lms.master[0].table_macro.storage/wclk
   FAIL  rtl          4 of 6 items passed
        fail registers: 615 of 6768 registers' next states differ from the RTL: packets.element_address[0], ...
        fail macros: 2 of 716 macro inputs differ from the RTL: (the same two pins)
   FAIL  record       18 of 19 items passed
        fail power_mw: 58.902, recorded as 56.702 (within 1.13)
   SIGNOFF FAIL bisha_dpd (not signed off): 25 passed; failed: equiv, rtl, electrical, record

Every other check passed: lock, placement, size, grid, structure, coverage, design, crossings,
parasitics, slack, corners, bench, lvs, macros, constrained, clocks, exceptions, sdc, power,
routing, gatesim, ir, drc, mutants and goals. Setup was +1.8 ps at SS (``clk_dpd`` to
``clk_dpd``), hold +5.8 ps at FF, +16.8 ps at TT and +22.3 ps at SS in shift mode, clock slew
33.1 ps at TT, IR drop 1.58%.

The register-file pins are chosen in the tree stage among the nets of their clock. For the LMS
table, whose pins hang below the LMS engine's unit gate, the candidates included the divider copy
net ahead of that gate's copy, which carries ``clk_obs`` not yet gated by the engine's enable, and
its lead there was the nearest to the middle of the window. Equivalence found both pins off their
gate, and the RTL comparison the registers fed by the table. Commit ``0c16d24`` keeps the nets
ahead of unit gates out of the candidates, and a divided pin's own divider copy on ungated
``clk_dpd`` nets only. The slew rows are removed from ``signoff/pending`` in ``fc11d67``.

Own checks
----------

``make -k checks-routed`` passed every check: scan shift (8 chains, 6,662 flops), four-state
(``clk_obs`` first at edge 5, ``clk_cfg`` at edge 7), SLVT share 0.29%, starting utilization
54.38% and aspect ratio 3.984 : 1, the cross-ratio table (all 36 figures positive, least setup
+1.8 ps and least hold +5.8 ps, both ``clk_dpd`` to ``clk_dpd``; ``runs/f09_cross_ratio.rst``),
``make views`` (every view read back, the constraint copies at sign-off's worst slacks, the
model within 6.81 ps of flat timing), and the clock report::

   SS  PASS clk_dpd insertion 346.6 at dpd_path/tap_gen[0].unit/written_odd[33]$_DFF_P_/CLK (limit 350), skew 29.3 (limit 80), mean 332.5
       PASS clk_obs insertion 389.2 at lms/lag_index/position_pair_q[27]$_DFF_P_/CLK (limit 420), skew 67.7 (limit 80), mean 359.4
       PASS clk_cfg insertion 356.7 at packets/registers/comp_base[27]$_SDFFE_PN0P_/CLK (limit 420), skew 59.4 (limit 80), mean 345.3
       PASS mean arrivals of the three trees within 26.9 (limit 30)
   FF  PASS clk_dpd 215.4, clk_obs 246.0, clk_cfg 220.4 ps, skew 19.7 / 52.8 / 42.2 ps, means within 18.4

with every register-file pin inside its lead: 46.9 to 91.3 ps at SS and 20.9 to 51.7 ps at FF
(window 10 to 150 ps).
