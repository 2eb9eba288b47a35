d03: three taps, placement, tree stage and global route from the committed flow
===============================================================================

d03 builds the derivative with ``make CONFIG=taps3 report`` and ``make CONFIG=taps3 globalroute``
in its own variant, on the flow of commit ``ab0755f``: run d02's floorplan and placement, the
tree of try t04 (``runs/t04.rst``) with the trunk layers' estimate in the derivative's
``parasitics.tcl`` and a balance ceiling of 339 ps, and the base's global route. The tree took
17 minutes and global route 7, on eight threads with a four-thread try beside them.

The placed database is byte-equal to d02's (SHA-256 ``24a48d13``), which shows that the clock
estimate of the new ``parasitics.tcl`` changes nothing before the tree.

.. image:: d03_clock_tree.png

The picture is drawn by ``scripts/tree_image.tcl`` and ``flow/routed_image.py`` from
``5_1_grt.odb``: the clock nets along their global-route guides, the trunk in heavy lines,
clock buffers yellow and clock gates cyan, over the cells in the colour of their unit.

Clocks
------

Insertion, skew and mean over the flops of each clock (``scripts/clock_report.tcl``, late
arrivals; the tree stage on placement parasitics with the trunk layers' estimate, global route
on global-route parasitics):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - tree stage, SS
     - tree stage, FF
     - global route, SS
     - global route, FF
   * - ``clk_dpd`` insertion / skew / mean
     - 337.8 / 67.2 / 305.5
     - 207.6 / 48.3 / 182.8
     - 365.9 / 84.4 / 317.6
     - 232.0 / 64.3 / 192.1
   * - ``clk_obs`` insertion / skew / mean
     - 366.5 / 72.4 / 341.6
     - 219.1 / 47.4 / 203.5
     - 381.5 / 77.1 / 352.5
     - 229.8 / 50.7 / 211.2
   * - ``clk_cfg`` insertion / skew / mean
     - 374.4 / 54.1 / 364.2
     - 225.7 / 42.3 / 219.7
     - 387.5 / 59.2 / 377.8
     - 236.9 / 47.7 / 230.8
   * - limits
     - 340 / 410, skew 80
     - 340 / 410, skew 80
     - 345 / 415, skew 80
     - 345 / 415, skew 80

The tree stage meets its limits. After global route ``clk_dpd`` reads 365.9 ps and 84.4 ps of
skew at SS, over the routed limits of 345 and 80 ps. Two causes are known. The estimate from
the global route reads long: on the base's databases of the same flow it gave 347.7 / 412.4 /
368.9 ps where the tree stage gave 333.3 / 394.9 / 357.2 ps and the routed block 330.1 / 393.5 /
360.0 ps. And the router leaves three trunk nets largely on M4 although their clock range is M6
to M7 (``runs/t05.rst``: clocks_trunk_root 70.7 um, clocks_trunk_middle_west 71.2 um,
clocks_trunk_middle_east 88.3 um on M4 in try t04). Detailed routing was not started.

Tree offsets on crossing paths, the launch clock's latest arrival after the capture clock's on
the worst setup path of each pair (bounds of the specification, *Clock pairs*)::

   tree stage SS  FAIL clk_cfg to clk_dpd: launch clock at most 72.3 after the capture clock on 62 crossing endpoints (limit 60)
   tree stage SS  FAIL clk_cfg to clk_obs: launch clock at most 168.4 after the capture clock on 464 crossing endpoints (limit 140)
   global route SS  FAIL clk_cfg to clk_dpd: launch clock at most 75.2 after the capture clock on 62 crossing endpoints (limit 60)
   global route SS  FAIL clk_cfg to clk_obs: launch clock at most 176.0 after the capture clock on 464 crossing endpoints (limit 140)

Every other pair passes at SS, and every pair passes at FF. The late launches are the packet
unit's registers (``packets/registers/*``, ``packets/access_request``) at 360 to 375 ps, at the
east end of the strip. Their clock gate, ``packets/registers/register_gate`` at x = 275.9 um,
takes its clock from the divider copy ``clocks/cfg_gate/gate_cell_2`` at x = 138.0 um, over a
138 um net (t03 measured 111 ps of slew at the gate's input). A branch for the divider copies of
the east quarter at that quarter's middle, timed on t03's database, took only 8 and 4 ps off the
two offsets (``runs/t03.rst``).

The picture also shows the leaf buffers of the packet registers in a column at x = 269.5 um,
against the west edge of the exclusive fence at 270.1 um, which no cell outside the group may
enter. Try d04 made the fence an inclusive region and ran the tree stage again: the placement
and the tree came out the same (``clk_cfg`` 375.3 ps, the leaf buffers again at 269.5 um), so
d04 was stopped after the tree and the fence kept. The leaf buffers are at most 14 um across from
their registers, so they are not the cause of the offsets.

The 18 register-file clock pins lie in their window of 10 to 150 ps at both corners: 22.5 to
85.6 ps at SS and 11.5 to 47.0 ps at FF at the tree stage, 25.7 to 77.7 and 12.1 to 43.4 ps
after global route.

Hold and setup
--------------

Before hold repair 124 crossing endpoints lay under the 15 ps margin at FF (107 of them from
``clk_obs`` to ``clk_dpd``, the least -7.0 ps) and one at SS (13.0 ps). The worst hold at FF
before repair was -32.8 ps (``clk_obs`` to ``clk_obs``). Hold buffers by kind
(``scripts/hold_buffers.tcl`` on ``4_cts.odb``, buffers / endpoints)::

   kind                                 tree FF     tree SS         all
   scan hop (Q/QN to SI)                 129/99         0/0      129/99
   register D/SE                        485/498         0/0     485/498
   register-file input                  150/288         0/0     150/288
   output port                              0/0         0/0         0/0
   port input, scan_in head (SI)            5/3         0/0         5/3
   port input, other                     160/96         0/0      160/96
   total                                929/984         0/0     929/984

929 buffers against the target of at most 2,000 (release 1.3: 838 at the tree stage).

After the tree stage (``scripts/cross_ratio_slack.tcl`` on ``4_cts.odb``, placement
parasitics) every clock pair is positive: setup at SS least +20.3 ps (``clk_dpd`` to
``clk_dpd``), hold at FF least +6.8 ps (``clk_obs`` to ``clk_obs``). After the global route's
repairs the flow's summary reads setup at SS -3.9 ps on ``clk_dpd``, +4.7 ps on ``clk_obs`` and
+396.2 ps on ``clk_cfg``, and hold at FF -1.8 ps on ``clk_dpd`` (release 1.3 at the same point:
-1.2 and -4.3 ps, mended by the route ECO). Its hold figures of the divided clocks come from the
flow's scan clock groups, as in the base.

Global route, area and drop
---------------------------

Global route ended with no overflow on any layer (usage M2 38.9%, M3 32.4%, M4 16.9%, M5 3.6%, M6
16.0%, M7 1.2%) and 423,003 um of wire. The database holds 73,006 cells, 9,564.2 um2 of cells
and 1,455.6 um2 of macros, 55.3% of the core (release 1.3 at the same point: 55.2%).

``scripts/ir_estimate.tcl`` on ``4_cts.odb`` (vectorless power at SS, 130 mW in all, with the
register files at 16.5 mW) reads a worst static drop of 12.6 mV on VDD and 13.7 mV on VSS (2.0%
and 2.2% of 0.63 V, limit 2.5%). The same script on release 1.3's tree stage reads 11.8 and
10.2 mV, where sign-off gave 9.9 mV on the routed block, so the estimate reads high.

Checks on ``4_cts.odb``: the chain checks pass (7,525 scan flops on 8 chains, 1,069 to 1,070
under ``clk_dpd``, 861 to 862 under ``clk_obs``, 663 under ``clk_cfg``). Equivalence, the scan
shift simulation and sign-off were not run on the tree-stage database.
