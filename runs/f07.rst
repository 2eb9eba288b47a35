f07: release run, make signoff on a clean clone
=================================================

f07 is one ``make signoff`` on a clean clone of commit ``5f6c748`` with an empty ``build/``
(RTL ``8c74d5e``, the index fence, the planned clock tree, setup repair at global route and the
route ECO), on eight threads with detailed routing on twelve. It started at 18:40 and reached
``signoff run`` at about 20:00. The logs give 2.5 minutes for synthesis, 5.6 for global placement,
17.7 for the tree stage's first step (tree, balance and register-file pins), 9.5 for global route
with its setup repair, 32.0 for detailed routing with the route ECO, and 3.3 for the final report;
``signoff run`` took 11.7 minutes.

Placement and tree
------------------

The scan netlist filled 54.21% of the fixed core (6,662 scan flops after stitching, 54.38% with
the taps), and the index fence held 3,915 cells in 12.9 um. The tree as built and after the
balance step (slow corner, placement parasitics, insertion / skew / mean in ps)::

   as built          clk_dpd 390.6 / 38.8 / 375.1   clk_obs 419.0 / 64.2 / 396.8   clk_cfg 415.2 / 70.6 / 393.6
   groups balanced   clk_dpd 387.1 / 30.8 / 378.4   clk_obs 419.0 / 59.8 / 402.9   clk_cfg 415.2 / 61.4 / 398.4

Hold repair at FF inserted 5,253 buffers for 3,657 endpoints, and the setup pass ended at
+20.1 ps. Global route had no overflow, and after its setup repair read, with both corners
loaded::

   clk_dpd setup_slow 0.3 hold_slow -64.6 hold_fast -3.2
   clk_obs setup_slow 11.3 hold_slow -90.2 hold_fast -123.5
   clk_cfg setup_slow 398.5 hold_slow -74.7 hold_fast -117.6

(the hold figures of a two-corner session are not sign-off's; see ``flow/cts.tcl``).

Route ECO
---------

The first detailed route ended with 0 violations. The ECO's one-corner sessions, on extracted
wires with the flow's constraints::

   route eco slow before: hold 18.1 ps, 0 endpoints below 0 by 0.0 ps in all, setup 6.5 ps
   route eco fast before: hold 1.1 ps, 0 endpoints below 0 by 0.0 ps in all, setup 213.9 ps
   [INFO FLW-0980] Route ECO at the fast corner: 18 cells added or changed, 36 nets touched.
   [INFO FLW-0983] Route ECO: 36 nets rerouted in 7.3 minutes, 0 violations left.
   route eco fast after the ECO route: hold 5.2 ps, 0 endpoints below 0 by 0.0 ps in all, setup 213.9 ps
   route eco slow after the ECO route: hold 20.2 ps, 0 endpoints below 0 by 0.0 ps in all, setup 6.5 ps

Sign-off
--------

``make signoff`` ran ``signoff run`` with the empty pending list of ``5f6c748``::

   FAIL  electrical   9 of 13 items passed, 137 s
        fail slew/func/SS: 43 pins over; worst lms/engine_gate/gate_cell_3_3/SE 0.3722 ns (at most 0.32)
        fail slew/func/FF: 18 pins over; worst dpd_path/shadow/_5908_/A1 0.3265 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 142 s
   PASS  clocks       16 of 16 items passed, 396 s
   FAIL  record       16 of 19 items passed, 0 s
   SIGNOFF FAIL bisha_dpd (not signed off): 27 passed; failed: electrical, record

Every other check passed: lock, placement, size, grid, structure, design, coverage, crossings,
parasitics, corners, lvs, macros, routing, constrained, exceptions, sdc, equiv, bench, power,
gatesim, ir, rtl, drc, mutants and goals. ``record`` failed because the figures moved from those
recorded on f05 (cell area 8,247.5 against 7,985.4 um2, wire 267,760 against 258,980 um, 839
excepted endpoints against 1,479, since the compander's 336 held flops no longer have a
multicycle path).

The slew misses have two causes, read in the routed database. At SS, ``scan_en`` reaches the
``SE`` pins of the unit-gate copies in three quarters of the strip and of shadow flops over one
buffered net (``net5029``, 59 loads over 162 x 38 um from a ``BUFx5``). At FF, a 65-load
enable net in the actuator shadow (``dpd_path/shadow/net4623`` from a ``BUFx10``) is 6.5 ps over.
``repair_design`` last ran on placement estimates before the tree, and the route ECO repairs
hold and setup only. Both are in ``signoff/pending`` (commit ``d06ea03``), and ``signoff run
signoff/bisha_dpd.toml -j 6 --record`` on the same database then gave the verdict below.

::

   PASS  slack        42 of 42 items passed
   OPEN  electrical   9 of 13 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bisha_dpd (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - f05
     - f07
   * - setup at SS, worst pair
     - +7.8 ps
     - +6.5 ps
   * - hold at FF / SS / TT
     - -3.6 / -3.6 (shift) / met
     - +5.2 / +15.1 (shift) / +14.5 ps
   * - clock slew at TT (sign-off)
     - 101.7 ps on 22 pins over 60
     - 27.7 ps, passes
   * - signal slew
     - 0.349 ns on the clock mux's select
     - 0.372 ns at SS on 43 pins (``scan_en``), 0.3265 ns at FF on 18
   * - clock report at SS, insertion ``clk_dpd`` / ``clk_obs`` / ``clk_cfg``
     - 378.9 / 494.0 / 380.1 ps
     - 395.0 / 425.7 / 410.7 ps
   * - skew at SS
     - 63.0 / 86.8 / 11.3 ps
     - 39.5 / 77.7 / 67.7 ps
   * - mean arrivals within
     - 63.1 ps (SS), 31.4 ps (FF)
     - 20.8 ps (SS), 10.6 ps (FF)
   * - register-file pins 20 to 40 ps ahead (SS)
     - 0 of 12
     - 5 of 12
   * - placed cells
     - 59,010
     - 62,135
   * - utilization, start / routed
     - 54.17% / 55.3%
     - 54.21% / 56.9%
   * - power at SS on the workload
     - 55.9 mW
     - 56.7 mW
   * - IR drop
     - 1.57%
     - 1.58% (9.9 mV)

Own checks (``make -k checks-routed``): scan shift passes through 8 chains (6,662 flops, 128 bits
through each); the four-state check passes (``clk_obs`` first at edge 5, ``clk_cfg`` at edge 7,
every divider gate copy following its first one); starting utilization 54.38% with taps, aspect
3.984 : 1; SLVT 0.34% (211 of 62,135 cells). The clock report fails at SS (insertion on
``clk_dpd`` and ``clk_obs``, 7 of 12 register-file pins outside their lead) and at FF (11 of 12
pins, where the lead shrinks with the faster cells). The cross-ratio table
(``f07_cross_ratio.rst``) has all 36 figures positive, the least setup +6.5 ps and the least hold
+5.2 ps, both from ``clk_dpd`` to ``clk_dpd``. ``make views`` built and read back every view
(``PASS views``), with the model within 5.63 ps of flat timing at the ports (tolerance 10 ps).

Pictures
--------

``f07_routed.png`` (the routed block) and ``f07_clock_tree.png`` (the clock tree over the
placement) are the ``routed_units.png`` and ``clock_tree.png`` that ``make final`` drew in this
run with ``flow/routed_image.tcl`` and ``flow/routed_image.py``.
