f12: release run of release 1.3
=================================

f12 is one ``make signoff`` on a clean clone of commit ``4b52adb`` with an empty ``build/``
(release 1.2's flow with the hold margins per endpoint kind and corner, the chains reordered after
the tree with the tail fix of ``6bad5d3``, and ``runs/signoff.csv`` with the cell area of try
h09), on eight threads with detailed routing on twelve, on this 15-core machine. It started at
14:57 and ended at 16:41 (103 minutes). The logs give 2.7 minutes for synthesis, 5.5 for global placement, 13.9 for the tree
stage's first step, 8.4 for global route with its repairs, 30.6 for detailed routing with the
route ECO and 3.0 for the final report; ``signoff run`` ended at 16:29, and the project's checks
and the hand-off views followed. The last checks of try h09 and a CI run of the same commit shared
the machine for 16 of f12's first 25 minutes. RTL and testbench are those of release 1.2 (the testbench equal to the locked copy),
and the placed database is the same as in h09, whose first build found the tail fault
(``runs/h09.rst``).

Tree stage
----------

The balance made the same choices as in f11 and h09 (SS, placement parasitics, insertion / skew
/ mean): ``clk_dpd`` 333.5 / 55.7 / 321.8, ``clk_obs`` 395.7 / 67.1 / 366.1, ``clk_cfg``
358.8 / 52.5 / 347.8 ps. The reorder cut the scan hops between leaf groups from 2,786 to 798 and
moved the head of five chains; the budgets against the ``scan_in`` reference (211.6 ps at FF)
are +14.3, +33.8, +33.6, +11.1, +8.3, +4.4, -23.4 and +28.4 ps for chains 0 to 7 (``clk_obs``
chain 6 has no flop near its port that is clocked before the reference).

Hold repair by margin (``flow/hold.tcl``, ``4_2_hold.log`` and ``4_2_hold_slow.log``):

.. list-table::
   :header-rows: 1

   * - corner
     - margin (ps)
     - kinds repaired
     - endpoints found
     - buffers
   * - FF
     - 7
     - all
     - 411
     - 579
   * - FF
     - 11
     - register, register-file input, output, input
     - 145
     - 139
   * - FF
     - 14
     - register-file input, output, input
     - 121
     - 120
   * - FF
     - 15
     - output, input
     - 1
     - 0
   * - FF
     - 19
     - output
     - 0
     - 0
   * - SS
     - 8, 14, 15, 16, 19
     - as the margins give
     - 1 at each of 8, 14 and 15
     - 0

The one endpoint left at FF 15 ps and at SS is the ``test_mode`` check at the root mux, which no
delay can mend (as in every run since f07).

Routing and ECO
---------------

Global route had no overflow; its summary read setup -1.3 ps at SS on ``clk_dpd`` after its
repair. On the extracted wires the route ECO found at FF three endpoints below zero, -9.5 ps in all
(its list names the scan hop into ``dpd_path/tap_gen[1].unit/written_odd[11]`` twice at -3.9 ps
and the head of chain 3, ``gain_odd[16]``, at -1.8 ps) and inserted 8 buffers; at SS it found no hold miss and setup at -7.3 ps
on two endpoints, which its setup repair mended::

   route eco fast after the ECO route: hold 5.2 ps, 0 endpoints below 0 by 0.0 ps in all, setup 208.5 ps
   route eco slow before: hold 6.6 ps, 0 endpoints below 0 by 0.0 ps in all, setup -7.3 ps
   route eco slow after the ECO route: hold 24.1 ps, 0 endpoints below 0 by 0.0 ps in all, setup 2.4 ps

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bisha_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to
compare (N/A); f11's clone lay beside them and its run counted 29. ``signoff run --release`` on the
same database, from a clone of the same commit beside the locked limits (``--out
build/signoff/release``, 12 minutes), ended ``SIGNOFF PASS bisha_dpd: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the lock check passing. Its 280 items are the plain
run's 277 and the lock check's 3, with the same status, and their texts differ only in the output
folder that five of them name.

Setup +2.4 ps at SS (``clk_dpd`` to ``clk_dpd``; f11 +2.2), +597.1 ps in shift mode; hold in both
modes +5.2 ps at FF, +12.2 ps at TT and +24.1 ps at SS (f11: +6.9 at FF, +16.5 at TT, +27.2 and
+22.4 at SS); clock slew 28.3 ps at TT; port registers within 7.4, 35.3 and 41.6 ps of their
clock's mean at SS (limits 40.7, 81.4 and 162.8 ps); IR drop 1.58% (9.9 mV); the DRC check
passes (35,121 markers in the rules it leaves out); equivalence, the comparison with the RTL and
the 24 gate simulations pass on the reordered netlist. The record check passed every figure
against ``runs/signoff.csv``.

Against release 1.2 (f11), from ``signoff run``'s figures:

.. list-table::
   :header-rows: 1

   * - figure
     - f11 (release 1.2)
     - f12 (release 1.3)
     - change
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 4,029
     - 846
     - -3,183 (-79%)
   * - placed cells
     - 61,125
     - 57,949
     - -3,176 (-5.2%)
   * - standard-cell area
     - 8,247.5 um2 (f07's record; f11 within 2%)
     - 7,968.0 um2
     -
   * - utilization, routed
     - 56.6%
     - 55.2%
     - -1.4 points
   * - power at SS, workload run (16.6 us)
     - 56.70 mW
     - 56.48 mW
     - -0.22 mW (-0.4%)
   * - wire length
     - 267,759 um (f07's record)
     - 265,190 um
     -

The power falls little: 37.6 mW of the 56.5 mW are the register files' (``macro_power_mw``), and
a hold buffer on a scan hop switches only when its flop's output does.

Own checks
----------

``make -k checks-routed`` passed every check. Clock report at SS::

   PASS clk_dpd insertion 328.8 at dpd_path/tap_gen[1].unit/multiplier/final_tree_q.rows_in[42]$_DFF_P_/CLK (limit 340), skew 56.7 (limit 80), mean 315.5, 3506 flops, 3511 sinks
   PASS clk_obs insertion 388.7 at lms/lag_index/position_pair_q[27]$_DFF_P_/CLK (limit 410), skew 69.6 (limit 80), mean 358.6, 2502 flops, 2509 sinks
   PASS clk_cfg insertion 356.6 at packets/registers/comp_base[27]$_SDFFE_PN0P_/CLK (limit 410), skew 59.1 (limit 80), mean 344.1, 660 flops, 660 sinks
   PASS clk_obs to clk_dpd: launch clock at most 67.4 after the capture clock on 215 crossing endpoints, at lms/bank_wdata_odd[50]$_DFF_P_/CLK to dpd_path/tap_gen[1].unit/written_odd[16]$_DFF_P_/CLK (limit 80)
   PASS clk_cfg to clk_obs: launch clock at most 118.4 after the capture clock on 459 crossing endpoints, at packets/access_request$_SDFF_PN0_/CLK to lms/engine_gate/gate_cell_2_0/CLK (limit 140)

.. list-table::
   :header-rows: 1

   * - figure
     - f11 routed, SS
     - f12 routed, SS
     - f12 routed, FF
   * - ``clk_dpd`` insertion / skew / mean (ps)
     - 330.2 / 56.0 / 317.4
     - 328.8 / 56.7 / 315.5
     - 203.7 / 34.8 / 195.9
   * - ``clk_obs`` insertion / skew / mean (ps)
     - 393.5 / 75.3 / 359.2
     - 388.7 / 69.6 / 358.6
     - 245.5 / 52.7 / 222.4
   * - ``clk_cfg`` insertion / skew / mean (ps)
     - 355.9 / 57.9 / 344.8
     - 356.6 / 59.1 / 344.1
     - 220.4 / 42.4 / 212.8
   * - tree offset, ``clk_dpd`` to ``clk_obs`` / ``clk_cfg`` (ps)
     - -0.7 / -27.6
     - -5.3 / -28.1
     - 2.0 / -11.0
   * - tree offset, ``clk_obs`` to ``clk_dpd`` / ``clk_cfg`` (ps)
     - 74.2 / 15.2
     - 67.4 / 18.7
     - 36.8 / 9.5
   * - tree offset, ``clk_cfg`` to ``clk_dpd`` / ``clk_obs`` (ps)
     - 40.9 / 118.5
     - 42.8 / 118.4
     - 23.4 / 73.4
   * - register-file leads (ps)
     - 52.5 to 97.2
     - 51.9 to 93.8
     - 23.3 to 54.1 (FF)

Every insertion, skew and tree-offset figure lies within its limit, as in f11. The cross-ratio
table (``runs/f12_cross_ratio.rst``) has all 36 figures positive; least crossing setup at SS
113.5 ps (``clk_dpd`` to ``clk_obs``), least crossing hold 9.0 ps at FF (``clk_dpd`` to
``clk_cfg``); within the domains +2.4 / 25.5 ps at SS and 208.5 / 6.8 ps at FF on ``clk_dpd``,
433.3 / 24.1 and 634.0 / 5.2 on ``clk_obs``, 764.5 / 25.5 and 1049.3 / 6.2 on ``clk_cfg``
(setup / hold).

Hold buffers by endpoint kind and repair session (``scripts/hold_buffers.tcl``, buffers /
endpoints that they reach)::

   kind                                 tree FF     tree SS      ECO FF      ECO SS         all
   scan hop (Q/QN to SI)                 133/93         0/0         6/6         0/0      139/98
   register D/SE                        378/339         0/0         1/1         0/0     379/340
   register-file input                  129/204         0/0         0/0         0/0     129/204
   output port                              0/0         0/0         0/0         0/0         0/0
   port input, scan_in head (SI)            6/4         0/0         1/1         0/0         7/5
   port input, other                     192/96         0/0         0/0         0/0     192/96
   total                                838/736         0/0         8/8         0/0     846/743

Against f11 (3,452 / 211 / 163 / 0 / 11 / 192 by the same kinds), the scan hops fell by 3,313 and
the register-file inputs by 34, while the register data pins rose by 168: in f11 the repair at
15 ps put many buffers on a flop's output net ahead of both its SI branch and its functional
loads, and the classification counts such a buffer once, as a scan hop.

What each change saved at the tree stage (buffers inserted at FF, the same placed database):

.. list-table::
   :header-rows: 1

   * - build
     - chains
     - margins
     - hold buffers, tree stage
   * - f11
     - as global placement stitched them
     - 15 ps flat
     - 4,024
   * - h07 (``runs/h08.rst``)
     - reordered along the leaf groups, head kept
     - 15 ps flat
     - 2,990
   * - f12
     - reordered, head from the ``scan_in`` budget
     - per kind and corner
     - 838

The reorder saved 1,034 buffers and the margins, with the new head choice, 2,152 more. The new
head choice was not tried apart from the margins.

The scan shift simulation (8 chains, 6,662 flops, 128 bits through each), the four-state check,
the routed chain checks (one clock per chain, lengths 876 x 4, 833, 833, 834 and 658, every scan
flop on a chain), the SLVT share (0.26%, 152 of 57,949), the floorplan figures (54.38%,
3.984 : 1) and ``make views`` passed.

Weaknesses
----------

- Setup at SS is +2.4 ps after the route ECO, which mended -7.3 ps; the margin against a change
  in routing stays small, as in f11 (+2.2 ps).
- Hold at FF is +5.2 ps (f11 +6.9), the route ECO's margin, and at TT +12.2 ps (f11 +16.5): the
  smaller margins before routing leave less slack after it, as intended, but the ECO now mends
  more by itself if routing moves.
- Chain 6's head budget is -23.4 ps: no ``clk_obs`` flop near its port is clocked before the
  ``scan_in`` reference, so the input kind's margin buys the delay there.
- The margins were derived from runs f08 to f11, whose chains were not reordered. Measured on
  f12 after the release (``runs/hold_shift.rst``, *Release 1.3*), the 5th-percentile shifts lie
  within those figures except at the two timed ``scan_in`` heads at FF (-8.5 ps against -6.0 to
  -4.0), which the input kind's kept 15 ps still covers.
