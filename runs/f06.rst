f06: refresh path and planned clock structure, placement and tree tries
=====================================================================

This pass put two causes found in f05 right: the compander wires that pulled the actuator shadow
and the index unit east (RTL commit ``8c74d5e``), and a clock tree that the stock builder made
and about 680 lines then reworked. The tree tries ran on two placements: r08's (RTL ``5da5d56``,
tries c01 to c04) and p01's (RTL ``8c74d5e`` with the fixed outline, tries f06, t1 to t3). All
tree figures are at the slow corner with placement parasitics, from ``cts_clocks.txt`` or the
stage log, in ps.

Refresh path at placement
-------------------------

p01 is the first placement of the new RTL, in the fixed 257.094 x 66.15 um outline (starting
utilization 54.21%, 6,785 flops swapped). ``scripts/index_placement.tcl`` read both placed
databases (percentiles of the cell x positions, half-perimeter wire length, and the 20 worst
``clk_dpd`` paths with placement parasitics)::

   r08  dpd_path/index/*   3847 cells, x at 10% 92.1, 50% 179.4, 90% 217.6 um
   r08  dpd_path/shadow/*  2654 cells, x at 10% 176.3, 50% 215.1, 90% 244.1 um
   p01  dpd_path/index/*   3862 cells, x at 10% 81.6, 50% 172.2, 90% 206.2 um
   p01  dpd_path/shadow/*  3106 cells, x at 10% 186.0, 50% 214.3, 90% 235.8 um

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (f05's placement)
     - p01
   * - ``clk_dpd`` to ``clk_dpd`` worst setup slack, placed
     - +2.2
     - +14.3
   * - longest net in the 20 worst ``clk_dpd`` paths (um)
     - 79.4
     - 63.1
   * - half-perimeter wire length (um)
     - 199,651
     - 194,248
   * - index unit, median x (um)
     - 179.4
     - 172.2
   * - staging and active compander copies, median x (um)
     - 215.9 (active copy)
     - 214.5 and 215.0

The change gained 12 ps of placed slack and 2.7% of wire, but the index unit did not move under
the ``in_*`` pins, and the staging copy sits beside the register file. Only 50 refresh wires now
join them, so the wires are no longer the reason. The actuator holds 4,300 um2 of the 8,400 um2
of cells and macros, and the tap columns fill the west half (placed picture). The placer then puts
the loosely tied index stages and shadow where there is room, in the north-east. This stays open.

Clock structure
---------------

The new ``flow/cts_prepare.tcl`` builds the trunk and the groups before the tree builder, and
``flow/cts.tcl`` measures them, hangs the register-file clock pins and balances the groups
(specification, section *Clocking*). Each try changed one step of the construction, chosen from
the group lines of the one before::

   try  placement  change                                           dpd ins/skew/mean   obs ins/skew/mean   cfg ins/skew/mean
   c01  r08        taps of buffer or divider gate copy, 4 quarters  393.6/48.2/380.3   491.6/187.6/458.7   388.0/84.6/368.0
   c02  r08        unit gates copied per quarter                    399.0/59.1/381.0   418.7/92.1/390.9    366.8/62.2/355.3
   c03  r08        spine from the middle, groups over 600 split     343.5/73.6/327.1   390.6/76.4/369.9    363.7/50.6/346.6
   c04  r08        a divider copy beside every group and gate       374.2/91.4/351.6   389.3/79.1/362.4    372.2/60.0/356.1
   f06  p01        as c04, BUFx12f group buffers                    365.7/82.8/349.9   404.5/75.2/373.7    379.0/56.3/361.0
   t1   p01        clk_dpd unit gates behind a buffer               368.3/61.4/351.5   392.4/65.7/371.9    376.5/52.8/358.6
   t2   p01        BUFx24 spine driver, groups over 400 split       358.8/86.0/342.2   395.7/83.3/347.7    379.7/56.1/361.1

c01 showed where the time goes (``clocks/trunk_*`` and tap arrivals read by STA): 61 ps from the
port through the root mux, 137 ps in four trunk stages, 62 ps in a divider gate copy whose output
slewed at 107 ps, and 110 to 150 ps in each tree. The LMS engine's gate then drove 2,023 sinks over
91 um, 4 to 5 levels deep, which set ``clk_obs``'s insertion (491.6) and skew (187.6). Copying the
unit gates per quarter (c02) and splitting large groups (c03) cut both. The copies of the divider
gates at the spine left a second long wire from the copy to its loads, so c04 put a copy beside
every group and unit gate, which brought the three means within 10.8 ps.

f06, the first tree on p01, went on to global route (no overflow, 19.7% used) and was stopped
there: ``clk_dpd`` setup at SS read -58.7 ps, from ``dpd_path/index/radius[5]`` to
``dpd_path/index/slope[4]``, launched at 379.5 ps through group ``clocks_group_1_dpd_1`` and
captured at 308.3 ps through ``clocks_group_2_dpd``. The spine driver had 24 loads and 136.5 fF,
with 132 ps of slew, and the group buffers behind it took 60 to 75 ps. In t2 the arrivals at the
spine itself ranged from 175 to 269 ps along the strip. The spine was therefore replaced by an H
with two branch buffers (t3), and the groups were balanced by the size of their group cell.

t3 replaced the spine by an H (two branch buffers) and balanced the groups by the size of their
group cell. The arrivals at the branch nets then fell within 5 ps of each other (223.5 to 228.5 ps
for the ``clk_dpd`` groups), and the balance step resized 25 group cells::

   t3  as built                 clk_dpd 371.7 / 39.8 / 348.0   clk_obs 393.5 / 71.2 / 378.3   clk_cfg 372.7 / 50.4 / 357.7
   t3  groups balanced          clk_dpd 369.4 / 35.3 / 357.4   clk_obs 394.6 / 71.0 / 382.9   clk_cfg 369.6 / 46.1 / 359.3

Skew and the spread of the means (25.5 ps) met their targets, insertion on ``clk_obs`` and
``clk_cfg`` too. ``clk_dpd``'s insertion (369.4 against 350) did not: the port and root mux take
61 ps and the H 167 ps before any group. Hold repair at FF inserted 4,537 buffers for 3,569
endpoints (f05: 2,615 for 1,323), because the margin rose from 10 to 15 ps and most endpoints are
scan hops. Of the 12 register-file clock pins, 6 came 20 to 40 ps ahead of their flops.

At global route t3 read ``clk_dpd`` -43.8 ps at SS, again from ``radius[10]`` to ``slope[9]`` in
the index unit, a data path of 792 ps with a 26-load buffer of 77 ps, inside one group
(launch and capture 20 ps apart after pessimism removal). t4 repaired setup once more on the
global-route parasitics (``flow/route_report.tcl``): 50 cells resized and 2 buffers reached
+11.1 ps, and after the incremental reroute the summary read -15.1 ps (``clk_obs`` +7.0). t3 was
stopped in detailed routing in favour of t4.

The index fence
---------------

The index stage 5 path is long because the index unit is spread over 124 um. p02 is p01 with an
exclusive fence for the index unit alone (``flow/place_regions.tcl``, 12.9 um wide from
13.3 um, 494.7 um2 at 60%)::

   p02  dpd_path/index/*          3751 cells, x at 10% 14.2, 50% 19.3, 90% 24.8 um
   p02  dpd_path/shadow/staging*   320 cells, x at 10% 3.3, 50% 26.7, 90% 35.5 um
   p02  dpd_path/shadow/comp_*     320 cells, x at 10% 4.9, 50% 26.3, 90% 35.0 um
   p02  half-perimeter wire length 200372 um, clk_dpd worst setup slack +13.8 ps placed

With the index unit held under the ``in_*`` pins, the staging and active copies followed it west
on their own, and only the refresh register and its multiplexer stayed by the register file, as
planned. A first try that fenced the shadow too (inclusive region) failed detailed placement with
64 cells outside it, among them the refresh registers, which belong by the register file.

Trunk wire rule
---------------

t4 was routed with the trunk and the divider-copy nets at double width and spacing. The first
detailed route stopped improving at 21 to 39 violations from iteration 12 on, all but two of them
Rect Only faults on ``clocks_trunk_east``, ``clocks_trunk_west`` and ``clocks_obs_copy_3`` at M4
and M5 vias, for example::

   violation type: Rect Only
        srcs: net:clocks_trunk_east
        bbox = (157.6320, 23.9520) - (157.6560, 23.9790) on Layer M5

t4 was stopped there, and the trunk keeps the default rule, on M5 and above like every clock net.
