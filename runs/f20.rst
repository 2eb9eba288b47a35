f20: tree offsets mended in the route ECO
=========================================

f20 is ``make signoff`` in a copy of run f18's folder moved forward to the flow of commit
``16b5ff0`` (``flow/tree_offsets.tcl`` and the tree-offset step of ``flow/route_eco.tcl``): the
stages up to global routing kept f16's databases, whose stage hashes equal a clean build's, and
the route stage, fill, GDS, sign-off, the project's checks and the views ran again, on eight
threads with detailed routing on twelve. Run f21, the release run, repeats it from an empty
``build/``. A first start of f20 timed the offsets with the flow's constraints, which leave
``test_mode`` free, read ``clk_dpd`` through the scan clock's mux (4,813.7 ps of insertion) and
found only the ``clk_cfg`` to ``clk_obs`` pair; it was stopped in round 1, and the session now
reads the functional mode's constraints, as the clock report does.

Tree offsets
------------

The session at SS on the extracted wires of the first detailed route
(``5_2_route_eco_clock.log``)::

   tree offsets before: clk_obs>clk_dpd 82.5 (bound 80); clk_cfg>clk_obs 140.9 (bound 140); ...
     clk_dpd latest 337.9 skew 54.0; clk_obs latest 403.0 skew 79.9; clk_cfg latest 383.9 skew 77.0
   clkbuf_3_4_0_clocks_group_2_dpd (BUFx12f): BUFx8 +11.8 ps and BUFx6f +6.2 ps met every
     condition; BUFx4 (latest clk_dpd register 338.7 ps, slew 60.1 ps), BUFx3 (slew 74.5 ps),
     BUFx2 and the four HB cells (latest register, slew; the HB cells also skew, hold and, for
     HB4xp67, setup) were refused
   [INFO FLW-0914] Tree offset clk_obs>clk_dpd: clkbuf_3_4_0_clocks_group_2_dpd made BUFx6f_ASAP7_75t_L,
     capture clock +6.2 ps, offset 76.3 ps (bound 80).
   clocks/delay_1 (BUFx4): BUFx3 -8.2 ps and BUFx2 -5.1 ps made the offset no smaller (BUFx3 also
     took the clk_obs skew to 83.5 ps); HB1xp67 +6.0, HB2xp67 +19.9 and HB3xp67 +33.5 ps met every
     condition; HB4xp67 took hold at SS to -3.3 ps
   [INFO FLW-0914] Tree offset clk_cfg>clk_obs: clocks/delay_1 made HB1xp67_ASAP7_75t_L,
     capture clock +6.0 ps, offset 137.1 ps (bound 140).
   tree offsets after: clk_obs>clk_dpd 76.3; clk_cfg>clk_obs 137.1; the other four as before
     within 1 ps; latest and skew of every clock unchanged
   [INFO FLW-0915] Route ECO tree offsets: 8 edits replayed, 4 nets rerouted in 4.4 minutes, 0 violations left.

The four rerouted nets (the input and output nets of the two cells) took the same layers as in
f18, M1 to M6, with at most three wire segments more or fewer on a layer. The first cell drives
seven ``clk_dpd`` registers and a load cell of the tree, among them ``written_odd[1]`` and
``written_odd[7]`` of the actuator's second tap unit, which capture the LMS bank writes from the
late ``clk_obs`` leaf of the LMS engine's unit gate; the second is the delay cell of the skew
balance ahead of that unit gate's west copy (``lms/engine_gate/gate_cell_1``), its only load.

Route ECO
---------

The repair rounds repeated f18's course: round 1 -49.1 ps of setup at SS and 17 slew pins at
FF after its reroute; round 2 split the 72 loads of ``dpd_path/index/net5771`` behind five
buffers (``FLW-0910``), then setup +2.3 ps at SS, hold +16.6 ps at SS and +5.3 ps at FF, no slew
or capacitance pin, ``FLW-0986`` after round 2. The worst setup slack at SS is 0.6 ps below f18's
(+2.9 ps); the ``BUFx6f`` swap timed alone on f18's routed database read +2.4 ps.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS bisha_dpd: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` (the folder lies apart from the locked limits), the record check
included. From its ``report.json``: setup +2.3 ps at SS, +116.0 ps at TT, +161.2 ps at FF; hold
+16.6 / +8.4 / +5.3 ps at SS / TT / FF, the same in shift mode; 57,874 cells at synthesis,
57,882 placed, cell area 7,954.1 um2, utilization 55.15%; 266,292 um of wire, 0 router
violations, DRC, LVS and routing pass; power 56.41 mW; IR drop 1.58%; clock slew 44.6 ps at TT;
coverage 99.8% / 98.8%; mutants 96.7% and 80%.

Own checks
----------

``make -k checks-routed`` and ``make views`` passed, every line. The clock report:

- SS: insertion 337.9 / 403.0 / 383.9 ps, skew 54.0 / 79.9 / 77.0 ps; tree offsets
  ``clk_obs`` to ``clk_dpd`` 76.3 ps (bound 80), ``clk_cfg`` to ``clk_obs`` 137.1 ps (bound
  140, now at ``lms/engine_gate/gate_cell_2_0/CLK``), ``clk_cfg`` to ``clk_dpd`` 51.2 (60),
  ``clk_obs`` to ``clk_cfg`` 25.7 (40), ``clk_dpd`` to ``clk_obs`` 2.0 (20), ``clk_dpd`` to
  ``clk_cfg`` -38.4 (20); register-file pins 47.9 to 79.4 ps ahead of their flops;
- FF: insertion 217.2 / 259.1 / 248.1 ps, skew 37.9 / 63.1 / 62.1 ps, offsets 12.4, -20.3, 40.9,
  15.1, 25.8 and 94.3 ps; register-file pins 20.3 to 43.0 ps ahead.

Scan shift (8 chains, 6,663 flops, 128 bits through each), four-state (``clk_obs`` first at edge
5, ``clk_cfg`` at edge 7), chain checks, SLVT share 0.28%, floorplan figures, cross-ratio table
(least crossing setup +116.0 ps, ``clk_dpd`` to ``clk_obs`` at SS) and hold buffers (987 at the
tree stage at FF, 34 in the route ECO at FF, 0 at SS) passed; the views read back, the model
within 10 ps of the flat port timing (largest -8.76 ps).
