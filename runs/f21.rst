f21: release run of release 1.5
===============================

f21 is ``make signoff`` on a clean clone of commit ``16b5ff0`` with an empty ``build/``, in a
folder beside the locked limits, on eight threads with detailed routing on twelve; run f20 ran
beside it for its first 25 minutes. It reached the GDS in 72 minutes and the end of ``signoff
run`` in 84.

Its route ECO repeated f20's line for line: the tree-offset session made
``clkbuf_3_4_0_clocks_group_2_dpd`` a ``BUFx6f`` (``clk_obs`` to ``clk_dpd`` 82.5 to 76.3 ps at
SS) and ``clocks/delay_1`` an ``HB1xp67`` (``clk_cfg`` to ``clk_obs`` 140.9 to 137.1 ps), and
rerouted their four nets with no router violation (``FLW-0915``, 4.6 minutes); round 1 left
-49.1 ps at SS and 17 slew pins at FF, round 2 split the 72 loads of
``dpd_path/index/net5771`` behind five buffers and ended at +2.3 ps of setup at SS, ``FLW-0986``
after round 2. Its routed netlist (``6_final.v``) and DEF are byte-equal to f20's.

Sign-off
--------

``signoff run`` ended::

   SIGNOFF PASS bisha_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock and record checks passing. Figures from its ``report.json``: setup +2.3 ps at SS
(``clk_dpd`` to ``clk_dpd``), +116.0 ps at TT, +161.2 ps at FF; hold +16.6 / +8.4 / +5.3 ps at SS /
TT / FF, the same in shift mode; every crossing pair at least +116.0 ps of setup at SS
(``runs/f21_cross_ratio.rst``); 57,874 cells at synthesis (53,059 logic cells, 6,792 registers),
57,882 placed cells, cell area 7,954.1 um2, utilization 55.15%; 266,292 um of wire, 0 router
violations, DRC check passes (35,630 markers left out in the rules that stock blocks also break),
LVS and routing pass; power 56.41 mW on the workload run, 37.64 mW of it in the register files; IR
drop 1.58% (9.9 mV); clock slew 44.6 ps at TT; coverage 99.8% lines, 98.8% branches; mutants
96.7% and 80% (control).

``signoff run --release`` on the same database, with its own output folder, ended ``SIGNOFF PASS
bisha_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``signoff run
--record`` on it wrote ``runs/signoff.csv``.

Own checks
----------

``make -k checks-routed`` and ``make views`` inside ``make signoff`` passed, every line, with the
results of f20 (``runs/f20.rst``). The clock report at SS: insertion 337.9 / 403.0 / 383.9 ps
(limits 340 / 410 / 410), skew 54.0 / 79.9 / 77.0 ps (limit 80); tree offsets ``clk_dpd`` to
``clk_obs`` 2.0 (bound 20), ``clk_dpd`` to ``clk_cfg`` -38.4 (20), ``clk_obs`` to ``clk_dpd``
76.3 (80), ``clk_obs`` to ``clk_cfg`` 25.7 (40), ``clk_cfg`` to ``clk_dpd`` 51.2 (60) and
``clk_cfg`` to ``clk_obs`` 137.1 ps (140); the 12 register-file clock pins 47.9 to 79.4 ps ahead
of their flops. At FF: insertion 217.2 / 259.1 / 248.1 ps, skew 37.9 / 63.1 / 62.1 ps, offsets
12.4, -20.3, 40.9, 15.1, 25.8 and 94.3 ps, register-file pins 20.3 to 43.0 ps ahead.

Scan shift: 8 chains, 6,663 flops, 128 bits through each. Four-state: ``clk_obs`` first at edge
5, ``clk_cfg`` at edge 7. Chain checks, SLVT share (0.28%, 163 of 57,882 cells), floorplan
figures (54.16% at the start, 3.984 : 1), the cross-ratio table (``runs/f21_cross_ratio.rst``)
and the hold buffers (987 at the tree stage at FF, 0 at SS, 34 in the route ECO at FF, 0 at SS)
passed. ``make views`` read every view back, the SDC slacks equal to sign-off's and the model
within 10 ps of the flat port timing (largest -8.76 ps).
