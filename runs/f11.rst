f11: release run of release 1.2
=================================

f11 is one ``make signoff`` on a clean clone of commit ``d35d3d1`` with an empty ``build/``
(release 1.1's flow with the balance from the crossing paths, the register-file branch buffers,
the tree offset check and the hold buffer table, and an empty pending list), on eight threads
with detailed routing on twelve, on this 15-core machine. It started at 08:27 and ended at
10:11 (104 minutes). The logs give 2.5 minutes for synthesis, 4.2 for global placement, 13.3 for
the tree stage's first step (4.5 more than f10, for the census of the balance), 9.5 for global
route with its repairs, 31.5 for detailed routing with the route ECO, and 3.3 for the final
report. Tries of the flow shared the machine for the first 40 minutes. The placed database is
the same file as in f07 to f10, and the tree stage made the same choices, group for group, as
try h04 (``runs/h04.rst``).

Tree, routing and ECO
---------------------

At SS on placement parasitics the balanced trees read ``clk_dpd`` 333.5 / 55.7 / 321.8,
``clk_obs`` 395.7 / 67.1 / 366.1 and ``clk_cfg`` 358.8 / 52.5 / 347.8 ps (insertion / skew /
mean), with 47 crossing endpoints under the 15 ps margin at FF and none at SS. Hold repair at
FF inserted 4,024 buffers for 3,472 endpoints. Global route had no overflow. The route ECO
found no slew or capacitance miss, and at SS a scan hop 8.7 ps short of hold and setup 1.1 ps
short, both mended::

   route eco slow before: hold -8.7 ps, 1 endpoints below 0 by -8.7 ps in all, setup -1.1 ps
   route eco slow before: lms/weighted_carry_q[9]$_DFF_P_/SI -8.7
   route eco slow after the ECO route: hold 18.6 ps, 0 endpoints below 0 by 0.0 ps in all, setup 2.2 ps
   route eco fast after the ECO route: hold 6.9 ps, 0 endpoints below 0 by 0.0 ps in all, setup 225.8 ps

Sign-off
--------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bisha_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +2.2 ps at SS (``clk_dpd`` to ``clk_dpd``, +8.7 ps in f10), hold +6.9 ps at FF in both
modes, +27.2 ps at SS (functional) and +22.4 ps at SS (shift), +16.5 ps at TT; clock slew
27.9 ps at TT; port registers within 7.8, 36.8 and 41.9 ps of their clock's mean at SS
(limits 40.7, 81.4 and 162.8 ps); IR drop 1.58% (9.9 mV); power 56.7 mW at SS on the workload
run; 61,125 placed cells at 56.6% utilization; the DRC check passes (35,173 markers in the rules
it leaves out). The record check compared against the figures recorded from f07 and passed
every one.

``signoff run --release`` on the same database (``--out build/signoff/release``, 16 minutes)
ended ``SIGNOFF PASS bisha_dpd: 29 passed`` with the same checks not applicable. Its 251 items
have the same status as the plain run's, and their texts differ only in the output folder that
five of them name, so it reported nothing that the plain run did not.

Own checks
----------

``make -k checks-routed`` and ``make views`` passed every check. The clock report at SS::

   PASS clk_dpd insertion 330.2 at dpd_path/tap_gen[1].unit/multiplier/final_tree_q.rows_in[42]$_DFF_P_/CLK (limit 340), skew 56.0 (limit 80), mean 317.4
   PASS clk_obs insertion 393.5 at lms/pair_entry[1]$_DFF_P_/CLK (limit 410), skew 75.3 (limit 80), mean 359.2
   PASS clk_cfg insertion 355.9 at packets/registers/comp_base[27]$_SDFFE_PN0P_/CLK (limit 410), skew 57.9 (limit 80), mean 344.8
   PASS clk_obs to clk_dpd: launch clock at most 74.2 after the capture clock on 215 crossing endpoints (limit 80)
   PASS clk_cfg to clk_obs: launch clock at most 118.5 after the capture clock on 459 crossing endpoints (limit 140)

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage, SS
     - routed, SS
     - routed, FF
   * - ``clk_dpd`` insertion / skew / mean (ps)
     - 333.5 / 55.7 / 321.8
     - 330.2 / 56.0 / 317.4
     - 210.8 / 40.0 / 197.6
   * - ``clk_obs`` insertion / skew / mean (ps)
     - 395.7 / 67.1 / 366.1
     - 393.5 / 75.3 / 359.2
     - 246.1 / 51.8 / 223.3
   * - ``clk_cfg`` insertion / skew / mean (ps)
     - 358.8 / 52.5 / 347.8
     - 355.9 / 57.9 / 344.8
     - 220.1 / 41.0 / 213.8
   * - tree offset, ``clk_dpd`` to ``clk_obs`` / ``clk_cfg`` (ps)
     - -4.0 / -12.2
     - -0.7 / -27.6
     - 5.2 / -11.5
   * - tree offset, ``clk_obs`` to ``clk_dpd`` / ``clk_cfg`` (ps)
     - 57.5 / 13.3
     - 74.2 / 15.2
     - 43.4 / 9.5
   * - tree offset, ``clk_cfg`` to ``clk_dpd`` / ``clk_obs`` (ps)
     - 34.0 / 113.7
     - 40.9 / 118.5
     - 21.5 / 73.0
   * - register-file leads (ps)
     - 51.9 to 82.6
     - 52.5 to 97.2
     - 23.5 to 56.5

The tree-stage figures are the tree report's and, for the offsets, the clock report on the
tree-stage database with placement parasitics (try h04, the same database). Routing moved
``clk_dpd`` insertion by -3.3 ps and the ``clk_obs`` to ``clk_dpd`` offset by +16.7 ps, which
leaves that bound 5.8 ps to spare. ``clk_obs`` skew rose from 67.1 to 75.3 ps with routing, 4.7 ps
under its limit, against 72.0 ps in f10.

The cross-ratio table (``runs/f11_cross_ratio.rst``) has all 36 figures positive. Least slack per
crossing pair, ps:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``clk_dpd`` to ``clk_obs``
     - 109.6
     - 53.0
     - 381.0
     - 17.0
   * - ``clk_dpd`` to ``clk_cfg``
     - 521.4
     - 48.0
     - 609.1
     - 12.3
   * - ``clk_obs`` to ``clk_dpd``
     - 394.1
     - 52.8
     - 579.6
     - 10.2
   * - ``clk_obs`` to ``clk_cfg``
     - 1113.0
     - 52.2
     - 1312.5
     - 16.5
   * - ``clk_cfg`` to ``clk_dpd``
     - 340.9
     - 71.3
     - 565.5
     - 16.4
   * - ``clk_cfg`` to ``clk_obs``
     - 920.3
     - 45.5
     - 1238.7
     - 9.5

Within the domains: ``clk_dpd`` +2.2 / 29.1 ps at SS and 225.6 / 9.3 ps at FF, ``clk_obs``
450.2 / 27.2 and 636.3 / 6.9, ``clk_cfg`` 771.3 / 39.5 and 1053.2 / 11.0 (setup / hold).

Hold buffers by endpoint kind and repair session (``scripts/hold_buffers.tcl``, buffers /
endpoints that they reach)::

   kind                                 tree FF     tree SS      ECO FF      ECO SS         all
   scan hop (Q/QN to SI)              3449/3021         0/0         3/3         0/0   3452/3023
   register D/SE                        210/189         0/0         1/1         0/0     211/190
   register-file input                  163/205         0/0         0/0         0/0     163/205
   output port                              0/0         0/0         0/0         0/0         0/0
   port input, scan_in head (SI)           10/6         0/0         0/0         1/1        11/7
   port input, other                     192/96         0/0         0/0         0/0      192/96
   total                              4024/3517         0/0         4/4         1/1   4029/3521

4,029 hold buffers in all against the cap of 4,400 (f10: 4,066 at the tree stage and 4 in the
route ECO). The repair at SS in the tree stage found one endpoint, the test_mode check at the
root mux, which no delay can mend, and inserted none.

The scan shift (8 chains, 6,662 flops), the four-state check, the SLVT share (0.25%), the
floorplan figures (54.38%, 3.984 : 1) and ``make views`` (every view read back, the constraint
copies at sign-off's worst slacks, the model within 5.56 ps of flat timing) passed.

Latency budget against the measured segments (``runs/clock_budget.rst``, ``clk_dpd`` on the
register that the budget follows): port and root mux 61.9 / 61.3 / 60.5, trunk 146.2 / 146.2 /
144.6, group cell and root buffer 51.9 / 51.9 / 52.9, local tree 74.0 / 74.0 / 72.2, total
334.2 / 333.4 / 330.2 ps (budget / tree stage / routed), against the target of 340 ps.

Weaknesses
----------

- Setup at SS is +2.2 ps, against +8.7 ps in f10. The route ECO mended a -1.1 ps path, and the
  release has little margin against a change in routing.
- The ``clk_obs`` to ``clk_dpd`` offset moved 16.7 ps with routing and stands 5.8 ps under its
  bound. The bound protects the setup budget of that pair, whose least setup is 394.1 ps.
- In ``slow_groups`` of ``flow/cts.tcl`` (the skew step), a group's starting mean is read after
  the delay cells of all slowed groups are inserted and before parasitics are estimated again,
  so the starting means printed on the skew lines can be off (found on release 1.1's databases,
  up to 14 ps on a ``clk_dpd`` group). The choice compares each cell after a new estimate, so
  only a group that keeps no cell is affected. The step has not been changed in this release.
