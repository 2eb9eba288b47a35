f15: the held-back apply through sign-off, not signed off
=========================================================

f15 is ``make signoff`` on a clean clone of commit ``86f6275`` with an empty ``build/`` (the RTL
of ``0a135fe`` with the assertion fix of ``86f6275``, whose synthesized netlist is byte-equal to
``0a135fe``'s), on eight threads with detailed routing on twelve, in 139 minutes with the
derivative's run beside it. Starting utilization 54.16% (floorplan check), 57,874 cells at
synthesis, cell area 7,953.5 um2, power 56.41 mW.

``signoff run`` ended::

   FAIL  electrical   11 of 13 items passed
   FAIL  slack        41 of 42 items passed
   FAIL  record       18 of 19 items passed
   SIGNOFF FAIL bisha_dpd (not signed off): 25 passed; failed: slack, electrical, record

- slack: setup at SS -49.1 ps, ``dpd_path/index/radius[4]`` to ``dpd_path/index/base[2]`` (the
  compander stage of the actuator's index unit), 17 of 13,659 endpoints, -515.9 ps in all.
- electrical: 17 pins over the 320 ps slew limit at FF in both modes, worst
  ``dpd_path/index/_4881_/A2`` at 325.1 ps, on the same paths.
- record: the setup slack moved from the recorded +6.5 ps.

The route ECO read setup +2.9 ps at SS on the placement estimate of the nets it changed and
-49.1 ps after its own detailed route, so the miss arose in the ECO's rerouting of nets of the
index unit; the path was not traced further. Every other group passed: bench, coverage and
mutants, equivalence, RTL and gate simulation (24 runs), crossings, clocks, LVS, DRC, routing,
IR and power.

The project's clock report on the routed block (SS): ``clk_dpd`` 337.9 / 54.0 ps, ``clk_obs``
403.0 / 79.9 ps, ``clk_cfg`` 383.9 / 77.0 ps (insertion / skew, limits 340 / 410 and 80), all
register-file pins within 10 to 150 ps; two tree offsets over their bounds, ``clk_obs`` to
``clk_dpd`` 82.5 ps (80) and ``clk_cfg`` to ``clk_obs`` 140.9 ps (140). At FF every figure
passes. Hold buffers 1,020 (987 at the tree stage, 33 in the route ECO). The cross-ratio table of
the views failed on the setup miss, so the hand-off views of f15 are incomplete.

Open: the setup and slew miss in the index unit after the route ECO, and the two tree offsets.
Release 1.3 stays the signed-off release.
