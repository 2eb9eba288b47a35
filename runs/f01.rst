f01: first clock tree and routing
=================================

f01 takes the placed database of r04 (``TAPS`` = 2, 58,644 instances, placed timing clk_dpd
-10.1 ps and clk_obs +0.8 ps with ideal clocks) through the clock tree, timing repair, global and
detailed routing, fill and GDS in variant ``full``. The stages are ``make -f Makefile -f
mk/route.mk cts globalroute route final FLOW_VARIANT=full``, with the settings in
``flow/config_route.mk``.

Three attempts at the clock tree stage failed before the one recorded in the table. Each
fix went into the next attempt.

The tree builder's latency balance
----------------------------------

The tree builder treats the clock gates as macro sinks and balances them against the registers
with chains of delay buffers. On the r03 database used to try the hook, it put 34 BUFx12f
ahead of the clk_obs divider gate, and cloned the divider gates (``clone_1_clocks/obs_gate``)
so that the divided clock defined on the first gate reached three registers::

   767.6 ^ delaybuf_67_clk_dpd/Y (BUFx12f_ASAP7_75t_L)
  1011.7 ^ clocks/obs_gate/gate_cell/GCLK (ICGx1_ASAP7_75t_L)
  1395.9 ^ lms/lag_index/position_pair_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

``flow/cts.tcl`` now merges any gate clone back into its gate, takes the delay chains out (56
on r04), drives each divider gate's output with one BUFx12f beside it, and balances the
registers below each gate towards the latest group's mean with BUFx4 delay cells at the heads
of their subtrees.

Hold with two corners
---------------------

The first attempt (f01a) repaired setup and hold after the tree with both corners loaded. Setup
ended at one failing endpoint, and hold began with::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -4709.509 | -93289.078 | clocks/root_mux/_3_/B

The worst is the inferred clock-gating check of the mapped clock mux, which test_mode, a static
pin, cannot meet. About 560 of the other 2,593 endpoints came from the divided clocks, which take
the slow corner's latency up to their gates at the fast corner too (2,032 remained with the fast
corner alone). The run was stopped. Setup is
now repaired with both corners in the tree step, and hold in a session of its own with the fast
corner alone (``flow/hold.tcl``), with the nets into the mux kept from the repair.

Two crashes
-----------

f01b and f01c ended right after setup repair, when the script measured the trees again with
the divided clocks deleted::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   10# sta::dbNetwork::vertexId(sta::Pin const*) const
   12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

Once the tree is built, the port budgets hang on reference pins of the divided clocks, so
those clocks can't be deleted after the constraints are read again. The trees are now measured
before that. f01b also tried a non-default rule at double width and spacing for the clock
trunks, which the tool did not accept (``ODB-1009``, ``Layer 0.048 not found``). It is left out,
so the clock nets route on M5 to M7 at default width.

Clock trees
-----------

Arrivals of the rising edge at the flops, at the slow corner with placement parasitics and the
clock wires estimated on M5 (``build/flow/reports/asap7/bisha_dpd/full/cts_clocks.txt``). The
clocks are measured with clk_dpd alone, because a flop behind a gate also carries the divided
clock's arrival.

.. list-table::
   :header-rows: 1

   * - clock
     - as built: insertion / skew / mean (ps)
     - balanced: insertion / skew / mean (ps)
     - target
   * - clk_dpd
     - 348.5 / 39.0 / 323.2
     - 607.8 / 104.0 / 528.7
     - 350 / 80
   * - clk_obs
     - 500.8 / 141.9 / 476.1
     - 629.3 / 166.0 / 486.4
     - 420 / 80
   * - clk_cfg
     - 490.0 / 117.8 / 424.9
     - 546.0 / 70.2 / 496.2
     - 420 / 80

The balance brought the three means within 42 ps of each other (from 153 ps) with 33 delay
cells, but overshot on clk_dpd, whose skew rose from 39 to 104 ps. No target is met. As built,
the root mux costs about 150 ps ahead of the first buffer and the cascaded gates 30 to 50 ps
each, so the divided trees start late whatever the balance does.

The register-file clock pins were meant to be 20 to 40 ps early. They came out 14 to 69 ps late,
because the script chose a net by its loads' arrival and the wire to the macro pin added more
than that::

  capture/capture_buffer/storage/wclk clk_dpd on clknet_5_27_0_clk_root_regs: arrival 586.1, registers 517.0 (159)
  lms/master\[0\].table_macro/storage/rclk clk_obs on clknet_leaf_37_lms\/gated_clk: arrival 508.8, registers 489.5 (60)

A buffer of its own beside each macro pin, fed from a net about one stage earlier, is the
next step.

Timing after the tree
---------------------

Setup repair with both corners began at -403 ps (187 endpoints, TNS -6.4 ns) and ended with one
failing endpoint, the LMS engine gate's enable, at -162 ps (70 buffers, 225 cells resized, 200 of
them to a faster threshold). The gate's clock pin sits at the top of a 1,848-register subtree, so
its enable has that much less time than with ideal clocks. The RTL owners have it.

Hold repair at FF alone started from 2,032 endpoints (TNS -37.6 ns) and met all but the root mux's
gating check with 4,836 hold buffers (+3.9% area). That check, -4,712 ps, is left to the
constraints.

Global route
------------

Global routing on M2 to M7 has no overflow, with 21.4% of the derated resources used (M2 45.8%)
and 388,801 um of wire::

   Total          2370238        507722           21.42%             0 /  0 /  0

The slack with global-route parasitics (``global_route_summary.txt``, both corners in one
session) is not near closure::

   clk_dpd setup_slow -128.0 hold_slow -62.8 hold_fast -9.4
   clk_obs setup_slow -196.1 hold_slow -55.0 hold_fast -98.8
   clk_cfg setup_slow 388.8 hold_slow -43.7 hold_fast -87.7

The worst clk_dpd path is the apply enable from ``clocks/cfg_phase`` to the actuator shadows,
which carries two of the new hold buffers (``hold9285``, ``hold9286``), since the fast-corner
hold session could not see slow-corner setup. The worst clk_obs path is the engine gate's enable
again (-196 ps). The hold misses at the slow corner follow from the long balanced trees, where 5%
derates on 500 to 600 ps of unshared latency come to 50 to 60 ps. The fast-corner figures of the
divided clocks carry the two-corner error described above.

Detailed routing was not started, because timing was not near closure. The fixes for the next
run are: no delay cells on the clk_dpd branch (balance the divided branches by moving their
gates earlier instead of delaying clk_dpd), a buffer of its own for each register-file clock
pin, and a setup repair with both corners after the fast-corner hold session, so that hold
buffers on setup-critical paths are sized or moved.

Not done or not checked: detailed routing, fill, GDS, the layout picture, the sign-off run and
its pending list, the non-default rule on the clock trunks, and a clock report on extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 placed
     - f01 after global route
   * - instances
     - 58,644
     - 64,981
   * - cells without taps
     -
     - 62,478
   * - cell area, taps included
     - 7,735 um2
     - 8,321.6 um2
   * - utilization, macros included
     - 53.4%
     - 56.9%
   * - SLVT
     -
     - 0.6%
   * - clk_dpd / clk_obs / clk_cfg setup WNS
     - -10.1 / +0.8 / +564 ps (ideal clocks, functional constraints)
     - -128.0 / -196.1 / +388.8 ps (propagated clocks, flow constraints)
   * - hold at FF, clk_dpd
     - -14.4 ps (ideal clocks)
     - -9.4 ps
   * - routing overflow
     - 571 tiles (placer's estimate)
     - 0 (global router)
