f10: release run of release 1.1
=================================

f10 is one ``make signoff`` on a clean clone of commit ``fc11d67`` with an empty ``build/``
(f09's flow with the register-file pins kept below their own gates, and an empty pending list),
on eight threads with detailed routing on twelve, on this 15-core machine. It started at 04:59
and its views were read back at about 06:31 (92 minutes in all). The logs give 1.8 minutes for synthesis, 3.5 for
global placement, 8.7 for the tree stage's first step, 9.5 for global route with its repairs,
27.9 for detailed routing with the route ECO, and 2.8 for the final report. Another run of the
release check and a continuous integration run shared the machine for the first 30 minutes.

Tree, routing and ECO
---------------------

At SS on placement parasitics the balanced trees read ``clk_dpd`` 349.8 / 23.0 / 339.9,
``clk_obs`` 395.7 / 67.1 / 366.1 and ``clk_cfg`` 358.8 / 52.5 / 347.8 ps (insertion / skew /
mean). The LMS table's pins hung on ``lms_engine_gate_gate_cell_2_1``, below the engine's own
gate, at leads of 55.1 and 52.2 ps. Hold repair at FF inserted 4,066 buffers for 3,603
endpoints. The route ECO found no slew or capacitance miss at either corner and rerouted 13
nets for hold::

   route eco slow before: hold 5.9 ps, 0 endpoints below 0 by 0.0 ps in all, setup 8.7 ps
   [INFO FLW-0983] Route ECO: 13 nets rerouted in 6.0 minutes, 0 violations left.
   route eco fast after the ECO route: hold 5.1 ps, 0 endpoints below 0 by 0.0 ps in all, setup 212.2 ps

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed
   PASS  equiv, rtl, gatesim, structure, crossings, slack, clocks, drc, lvs, ir, power, ...
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bisha_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +8.7 ps at SS (``clk_dpd`` to ``clk_dpd``), hold +4.2 ps at SS in shift mode, +5.1 ps at
FF, +7.0 ps at TT; clock slew 27.1 ps at TT; IR drop 1.58% (9.9 mV); power 56.7 mW at SS on
the workload run; 61,168 placed cells at 56.7% utilization; DRC check passes (35,172 markers
in the rules it leaves out). The record check compared against the figures recorded from f07
and passed every one (power 56.651 against 56.702 mW).

Own checks
----------

``make -k checks-routed`` passed every check but one line of the clock report at SS::

   FAIL clk_dpd insertion 351.0 at dpd_path/tap_gen[0].unit/written_odd[33]$_DFF_P_/CLK (limit 350), skew 34.7 (limit 80), mean 334.5
   PASS clk_obs insertion 394.8 at lms/pair_first[31]$_DFFE_PN_/CLK (limit 420), skew 72.0 (limit 80), mean 363.0
   PASS clk_cfg insertion 355.9 at packets/registers/comp_base[27]$_SDFFE_PN0P_/CLK (limit 420), skew 58.5 (limit 80), mean 345.5
   PASS mean arrivals of the three trees within 28.5 (limit 30)
   FF: PASS 218.7 / 247.1 / 220.5 ps, skew 21.7 / 53.2 / 42.0 ps, means within 20.3

Every register-file pin was inside its lead (51.6 to 98.3 ps at SS, 22.9 to 57.2 ps at FF). The
scan shift (8 chains, 6,662 flops), the four-state check, the SLVT share (0.37%), the floorplan
figures (54.38%, 3.984 : 1), the cross-ratio table (all 36 figures positive, least setup
+8.7 ps and least hold +5.1 ps; ``runs/f10_cross_ratio.rst``) and ``make views`` (every view
read back, the constraint copies at sign-off's worst slacks, the model within 7.47 ps of flat
timing) passed.

``clk_dpd`` missed its insertion target by 1.0 ps, against 3.4 ps to spare in f09 and 1.6 ps in
f08. The three runs differ only after the tree stage's register-file pins, and the means rule
holds the ``clk_dpd`` groups within 27 ps of the divided mean (28.5 ps apart here), so the
margin moves by a few ps with the routing. The miss is listed in ``signoff/pending`` under a key
of the project's own check.
