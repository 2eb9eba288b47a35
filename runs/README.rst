Runs
====

Each run goes through ``make`` with the flow's own scripts and settings, on eight threads (twelve
for detailed routing). For the placement runs (r..) timing is at the SS corner in functional mode
(``sdc/bisha_dpd_func.sdc``) with ideal clocks, hold is the worst ideal-clock hold slack at FF,
overflow is the global placer's estimate of congested tiles, and area is the cell area after
placement, taps included. For f01 the figures are after global routing with the flow's
constraints. For the runs to GDS (f02 on) every figure is ``signoff run``'s on the routed block:
setup WNS / TNS at SS per capture clock (the worst of the pairs captured by that clock, from the
project's cross-ratio table), the worst hold at FF in functional mode, the router's and the DRC
deck's markers, sign-off's ``cell_area_um2`` and ``utilisation_pct``, and its ``placed_cells``.
The configuration is ``base`` (``TAPS`` = 2) or ``taps3``, the derivative at three taps; its
placements are d.., its tree-stage tries t... For those tries the figures are after the tree stage
with placement parasitics, from the project's cross-ratio table, and d03's are the flow's summary
after global route (hold at FF on ``clk_dpd``).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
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
     - ``TAPS`` = 3, before RTL freeze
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
     - ``TAPS`` = 3, before RTL freeze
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
     - ``TAPS`` = 3, before RTL freeze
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
     - base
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
     - base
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
     - base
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
     - base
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
     - base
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
     - base
     - GDS and full sign-off (from r07's placement, first tree)
     - -14.9 / -188 (16 endpoints)
     - +105.9 / 0
     - +393.3 / 0
     - -61.0 (33 endpoints)
     - 0
     - 0 (router); DRC check passes
     - 8,123
     - 54.2% / 56.2%
     - 57,883 / 60,981 (sign-off's ``placed_cells``)
   * - r08
     - base
     - detailed placement, setup repair (the grid of ``5ecde33``)
     - +2.2 / 0
     - +5.7 / 0
     - +554.6 / 0
     - -13.5
     - -
     -
     - 7,635
     - 54.2% / 52.8%
     - 57,883 / 57,411
   * - f03
     - base
     - GDS and full sign-off (from r08, commit ``5ecde33``)
     - -11.6 / -47.7 (15 endpoints)
     - +128.5 / 0
     - +526.6 / 0
     - -8.2 (70 endpoints); -44.6 at SS in shift mode
     - 0
     - 0 (router); DRC check passes
     - 8,155
     - 54.2% / 56.4%
     - 57,883 / 61,344
   * - f04
     - base
     - GDS and full sign-off (from r08, commit ``81a7c36``)
     - -1.1 / -1.1 (1 endpoint)
     - +118.3 / 0
     - +522.5 / 0
     - -10.1 (2 endpoints); -3.9 at SS in shift mode
     - 0
     - 0 (router); DRC check passes
     - 7,986
     - 54.2% / 55.3%
     - 57,883 / 59,032
   * - f05
     - base
     - GDS and full sign-off (from r08, commit ``0e53585``)
     - +7.8 / 0
     - +116.1 / 0
     - +510.0 / 0
     - -3.6 (3 endpoints); -3.6 at SS in shift mode
     - 0
     - 0 (router); DRC check passes
     - 7,985
     - 54.2% / 55.3%
     - 57,883 / 59,010
   * - p01
     - base
     - detailed placement (commit ``8c74d5e``, fixed outline)
     - +14.3 / 0
     - +41.1 / 0
     - +561.0 / 0
     - -13.2
     -
     -
     - 7,690
     - 54.2% / 53.1%
     - 58,165 / 57,872
   * - t4
     - 2
     - global route, from p01 with try t3's tree, setup repaired at global route
     - -15.1 / -
     - +7.0 / -
     - +394.3 / -
     -
     - 0
     -
     -
     -
     -
   * - p02
     - base
     - global route, p01 with the index fence, setup repaired at global route
     - -1.7 / -
     - +10.4 / -
     - +392.5 / -
     -
     - 0
     -
     -
     -
     -
   * - f07
     - base
     - GDS, ``make signoff`` on a clean clone of ``5f6c748``, the release run
     - +6.5 / 0
     - +148.4 / 0
     - +533.4 / 0
     - +5.2
     - 0
     - 0 (router); DRC check passes
     - 8,247
     - 54.2% / 56.9%
     - 58,159 / 62,135
   * - f08
     - base
     - GDS, ``make signoff`` on a clean clone of ``371ce50``; sign-off stopped by a net and a
       cell of one name
     - +15.9 / 0
     - +102.0 / 0
     - +505.5 / 0
     - +5.3
     - 0
     - 0 (router); DRC check passes
     - 8,191
     - 54.2% / 56.6%
     - 58,159 / 60,923
   * - f09
     - base
     - GDS, ``make signoff`` on a clean clone of ``2bb2f9c``; sign-off failed equiv and rtl on the
       LMS table's clock pins
     - +1.8 / 0
     - +106.4 / 0
     - +501.9 / 0
     - +5.8
     - 0
     - 0 (router); DRC check passes
     - 8,207
     - 54.2% / 56.7%
     - 58,159 / 61,259
   * - f10
     - base
     - GDS, ``make signoff`` on a clean clone of ``fc11d67``, the release run of release 1.1;
       ``SIGNOFF PASS``
     - +8.7 / 0
     - +104.3 / 0
     - +504.8 / 0
     - +5.1
     - 0
     - 0 (router); DRC check passes
     - 8,201
     - 54.2% / 56.7%
     - 58,159 / 61,168
   * - f11
     - base
     - GDS, ``make signoff`` on a clean clone of ``d35d3d1``, the release run of release 1.2;
       ``SIGNOFF PASS``, and ``SIGNOFF PASS`` with ``--release``
     - +2.2 / 0
     - +109.6 / 0
     - +521.4 / 0
     - +6.9
     - 0
     - 0 (router); DRC check passes
     - 8,198
     - 54.2% / 56.6%
     - 58,159 / 61,125
   * - h09
     - base
     - GDS, ``make signoff`` of the tree stage with margins per endpoint kind and the chains
       reordered (commit ``de78682``); ``SIGNOFF FAIL`` on equivalence and gate simulation, a
       functional load moved at a chain's tail (``h09.rst``)
     - +1.9 / 0
     - 
     - 
     - +5.1
     - 0
     - 0 (router); DRC check passes
     - 7,968
     - 54.2% / 55.2%
     - 58,159 / 57,951
   * - f12
     - base
     - GDS, ``make signoff`` on a clean clone of ``4b52adb``, the release run of release 1.3;
       ``SIGNOFF PASS``
     - +2.4 / 0
     - +113.5 / 0
     - +520.9 / 0
     - +5.2
     - 0
     - 0 (router); DRC check passes
     - 7,968
     - 54.2% / 55.2%
     - 58,159 / 57,949
   * - f13
     - base
     - stopped in global routing after the tree stage (RTL of ``55819d1``, LMS copy from the
       actuator); tree stage ``clk_obs`` skew 98.3 ps
     -
     -
     -
     -
     -
     -
     -
     - 54.30% / -
     - 57,651 / -
   * - f14
     - base
     - stopped in detailed placement (``DPL-0036`` on 42 cells of the LMS copy region)
     -
     -
     -
     -
     - 2.06% of tiles (global placement)
     -
     -
     -
     -
   * - f15
     - base
     - GDS, ``make signoff`` on a clean clone of ``86f6275`` (held-back apply); ``SIGNOFF FAIL``
       on slack, electrical and record
     - -49.1 / -515.9 (the index unit; the other pairs not read)
     -
     -
     -
     -
     - DRC check passes
     -
     - 54.16% / -
     - 57,874 / -
   * - f16
     - base
     - GDS on a clean clone (route ECO in rounds, ``5ecc1cb`` / ``c11d848``); sign-off stopped after
       the route ECO missed in every round
     - -29.3 / - (after round 3)
     -
     -
     -
     - 0
     -
     -
     - 53.98% / -
     - 57,874 / -
   * - f17
     - base
     - route stage on f16's global route (``c48cb83``), stopped in round 3 of the route ECO
     - -44.7 / - (after round 2)
     -
     -
     -
     - 0
     -
     -
     - 53.98% / -
     - 57,874 / -
   * - f18
     - base
     - GDS, route stage and ``make signoff`` on f16's global route (``42ed396``, load split);
       ``SIGNOFF PASS``
     - +2.9 / 0
     - +116.0 / 0
     - +506.0 / 0
     - +5.3
     - 0
     - 0 (router); DRC check passes
     - 7,954
     - 54.16% / 55.1%
     - 57,874 / 57,882
   * - f19
     - base
     - GDS, ``make signoff`` on a clean clone of ``42ed396``, the release run of release 1.4;
       ``SIGNOFF PASS``, routed netlist and DEF byte-equal to f18's
     - +2.9 / 0
     - +116.0 / 0
     - +506.0 / 0
     - +5.3
     - 0
     - 0 (router); DRC check passes
     - 7,954
     - 54.16% / 55.1%
     - 57,874 / 57,882
   * - f20
     - base
     - GDS, route stage and ``make signoff`` on f16's global route (``16b5ff0``, tree offsets
       mended in the route ECO); ``SIGNOFF PASS``, every own check passes
     - +2.3 / 0
     - +116.0 / 0
     - +507.1 / 0
     - +5.3
     - 0
     - 0 (router); DRC check passes
     - 7,954
     - 54.16% / 55.1%
     - 57,874 / 57,882
   * - f21
     - base
     - GDS, ``make signoff`` on a clean clone of ``16b5ff0``, the release run of release 1.5;
       ``SIGNOFF PASS``, every own check passes, routed netlist and DEF byte-equal to f20's
     - +2.3 / 0
     - +116.0 / 0
     - +507.1 / 0
     - +5.3
     - 0
     - 0 (router); DRC check passes
     - 7,954
     - 54.16% / 55.1%
     - 57,874 / 57,882
   * - d01
     - taps3
     - detailed placement, setup repair
     - +3.5 / 0
     - +53.7 / 0
     - +537 / 0
     - -14.4
     - 911 tiles (1.43%)
     -
     - 9,155
     - 54.0% / 53.2%
     - 69,592 / 70,044
   * - d02
     - taps3
     - detailed placement, setup repair, packet fence
     - +0.5 / 0
     - +21.9 / 0
     - +523 / 0
     - -14.2
     - 1,100 tiles (1.73%)
     -
     - 9,158
     - 54.0% / 53.2%
     - 69,592 / 70,031
   * - t01
     - taps3
     - tree stage of release 1.3 on d01's placement (try)
     - +20.8 / 0
     -
     -
     -
     -
     -
     -
     -
     - 69,592 / -
   * - t03
     - taps3
     - tree stage, trunk on M6 and M7, on d02's placement (try)
     - +19.7 / 0
     - +112.8 / 0
     - +498.4 / 0
     - +6.9
     -
     -
     -
     -
     - 69,592 / -
   * - t04
     - taps3
     - tree stage and global route (try)
     - +20.5 / 0
     - +112.8 / 0
     - +509.0 / 0
     - +6.9
     - 0
     -
     -
     -
     - 69,592 / -
   * - d03
     - taps3
     - global route, the committed flow of ``ab0755f``
     - -3.9 / -3.9
     - +4.7 / 0
     - +396 / 0
     - -1.8
     - 0
     -
     - 9,564
     - 54.0% / 55.3%
     - 69,592 / 73,006

Hold repair before routing, at FF with a 15 ps margin from f07 on and 10 ps before, inserted
2,646 buffers for 1,314 endpoints in f04, 2,615 for 1,323 in f05, 5,253 for 3,657 in f07,
4,118 for 3,598 in f08, 4,156 for 3,595 in f09, 4,066 for 3,603 in f10 and 4,024 for 3,472 in
f11. The route ECO added 4 in f10 and 5 in f11. By kind in f11 (``scripts/hold_buffers.tcl``):
3,452 on scan hops, 211 at register data pins, 163 at register-file inputs, 11 on ``scan_in``
chain heads and 192 on other input ports. From h09 on the repair before routing gives each endpoint
kind a margin of its own at each corner (specification, *Hold repair*) after the chains are
reordered: 838 buffers for 736 endpoints at the tree stage and 8 in the route ECO in f12, 139 of
them on scan hops, 379 at register data pins, 129 at register-file inputs, 7 on ``scan_in`` chain
heads and 192 on other input ports.

Records: ``r01.rst`` (the first count, constant rows in the compressor trees), ``r02.rst`` (the
first placement, the ``test_mode`` budget), ``r03.rst`` (the index unit at the wrong end),
``r04.rst`` and ``r05.rst`` (regions for the index and packet units, given up), ``r06.rst`` (the
two-tap placed result, with its layout picture ``r06_placed.png``), ``f01.rst`` (the first clock
tree and global route), ``f02.rst`` (r07's placement, five tries of the clock-tree script, the
first GDS and sign-off), ``f03.rst`` (r08's placement with the denser grid, sign-off, the four
tries of a post-route hold ECO), ``f04.rst`` (the third GDS and sign-off, with its picture
``f04_routed.png`` and cross-ratio table), ``f05.rst`` (the fourth GDS and sign-off, with
``f05_routed.png`` and ``f05_cross_ratio.rst``), ``f06.rst`` (the refresh path at placement, the
tries of the planned clock tree c01 to t4, the index fence p02, the trunk wire rule), ``f07.rst``
(the release run of release 1.0, with ``f07_routed.png``, ``f07_clock_tree.png`` and
``f07_cross_ratio.rst``), ``g31.rst`` (the clock tries g01 to g31 built from the latency budget,
with the budget's output ``clock_budget.rst``), ``f08.rst`` (the first release run of the new
trees, stopped at sign-off by a naming fault), ``f09.rst`` (the second, with
``f09_cross_ratio.rst``, failed equivalence on the LMS table's clock pins), ``f10.rst`` (the release
run of release 1.1, with ``f10_routed.png``, ``f10_clock_tree.png`` and ``f10_cross_ratio.rst``),
``h04.rst`` (the tries h01 to h06 of the balance from the crossing paths, with the latency budget
``clock_budget.rst`` from ``clock_segments.csv``), ``f11.rst`` (the release run of release 1.2, with ``f11_routed.png``, ``f11_clock_tree.png`` and ``f11_cross_ratio.rst``),
``hold_shift.rst`` (hold slack from the tree stage to the routed block per endpoint kind in f08 to
f11), ``h08.rst`` (the tries h07 and h08 of chains reordered after the tree and a scan-hop margin), ``h09.rst`` (the first build with the margins per endpoint kind and the reordered chains, whose
reorder moved a functional load), ``f12.rst`` (the release run of release 1.3,
with ``f12_routed.png``, ``f12_clock_tree.png`` and ``f12_cross_ratio.rst``), ``f13.rst`` and
``f14.rst`` (the LMS copy of the first mend of the apply during a pass, stopped after the tree
stage and in detailed placement), ``f15.rst`` (the held-back apply through sign-off, not signed
off, with ``f15_routed.png``), ``f16.rst`` and ``f17.rst`` (the route ECO in rounds, which did
not converge), ``f18.rst`` (the load split, ``SIGNOFF PASS`` and not signed off, with ``f18_routed.png``,
``f18_clock_tree.png`` and ``f18_cross_ratio.rst``), ``f19.rst`` (the release run of release
1.4), ``f20.rst`` (the tree offsets mended in the route ECO) and ``f21.rst`` (the release run of
release 1.5, the current result, with ``f21_routed.png``, ``f21_clock_tree.png`` and
``f21_cross_ratio.rst``). ``signoff.csv`` holds the main figures of the last ``signoff run --record``.
For the derivative: ``d01.rst`` (the first placement, and the base's stage hashes before and after
the configuration), ``d02.rst`` (the packet unit fenced under its pins, with ``d02_placed.png``),
``t01.rst`` to ``t04.rst`` (the trial tree and the trunk on M6 and M7, with the budget
``clock_budget_taps3.rst`` from ``clock_segments_taps3.csv``), ``t05.rst`` (trunk nets on M4 in
global route), ``d03.rst`` (the committed flow through global route, with ``d03_clock_tree.png``),
``taps_checks.rst`` (each own check against the other configuration) and ``settings_check.rst``
(the base's settings against release 1.3's).

The DRC check of ``signoff run`` runs the kit's deck on a sample of the die's windows (37 of 182
in runs f02 to f12) and leaves out rules that stock blocks also break (16,564 markers in 17
rules in f02, 35,664 in 16 rules in f05, 35,157 in 16 rules in f07, 35,084 in f08, 35,088 in f09,
35,172 in f10, 35,173 in f11, 35,174 in h09 and 35,121 in f12, read
from its notes);
"DRC check passes" above means that check's verdict, not a clean run of the deck on the whole die.
