t04: the derivative's tree stage and global route
=================================================

t04 is t03 (``runs/t03.rst``) with a fix for each of its two faults, on the same placed database
(run d02, ``24a48d13``), as ``make CONFIG=taps3 FLOW_VARIANT=taps3_t04 cts`` and then
``globalroute``:

- ``flow/taps3/clock_balance.tcl``: no choice of the balance from the crossing paths takes a group
  more than 65 ps ahead of the latest group of 50 registers or more, the skew step's own rule.
- ``flow/taps3/cts.tcl``: once the register-file pins have moved to the branch of their quarter, a
  pin outside its window tries the other branches and keeps the best.

The tree stage took 24 minutes to its first database and 32 in all, global route 10.5, with
``CLOCK_TRUNK_LAYERS = M6 M7`` and the base's balance ceiling of 334 ps. The sessions after the
tree set the trunk layers' estimate in copies of ``electrical.tcl``, ``hold.tcl`` and
``setup.tcl``; run d03 moves that setting into the derivative's ``parasitics.tcl`` and gives the
derivative a ceiling of its own.

Tree stage
----------

The balance kept its choice this time: ten ``clk_dpd`` groups take a ``BUFx6f``, the unit gate
of one register keeps the skew step's ``HB2xp67``, and the seven registers at the east end
(``clocks_group_3_dpd``) take an ``HB4xp67``. ``clocks_group_2_dpd`` has no cell within the
ceiling of 334 ps and stays as built (335.3 ps). Two register-file pins were tried on the other
branches after the move; both write clocks of the first tap now hang on ``clocks_trunk_files_0``.

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - t01 (d01)
     - t02 (d01)
     - t03 (d02)
     - t04 (d02)
   * - ``clk_dpd`` insertion / skew / mean, tree report (ps)
     - 354.8 / 74.0 / 322.1
     - 327.2 / 63.2 / 303.3
     - 335.3 / 73.4 / 306.0
     - 335.3 / 64.6 / 304.5
   * - ``clk_obs`` insertion / skew / mean (ps)
     - 397.7 / 64.7 / 370.6
     - 368.9 / 63.5 / 346.4
     - 364.8 / 71.0 / 340.9
     - 364.8 / 71.0 / 340.9
   * - ``clk_cfg`` insertion / skew / mean (ps)
     - 374.6 / 66.5 / 355.3
     - 349.9 / 55.8 / 332.3
     - 374.1 / 54.5 / 363.7
     - 374.1 / 54.5 / 363.7
   * - whole clock, ``scripts/clock_segments.tcl`` (ps)
     - 354.0 / 397.7 / 374.7
     - 326.4 / 368.9 / 349.9
     - 336.4 / 365.3 / 373.1
     - 336.4 / 365.3 / 373.1
   * - crossing endpoints under 15 ps at FF before repair, least
     - 126, -16.5 ps
     - 110, -8.2 ps
     - 142, -25.5 ps
     - 117, -6.5 ps
   * - register-file pins in the window at SS and FF
     - 16 of 18
     - 17 of 18
     - 17 of 18
     - 18 of 18
   * - hold buffers, FF / SS
     - 1,323 / 0
     -
     - 985 / 0
     - 917 / 0

The tree report reads insertion over the flops with both corners loaded, the whole clock over
every sink at SS alone. In t04 at FF the tree report gives 205.9 / 47.1 / 181.7, 217.3 / 46.3 /
202.6 and 224.8 / 42.3 / 218.8 ps.

Clock report (``scripts/clock_report.tcl`` on ``4_cts.odb``, placement parasitics, the limits
being those of the tree stage), SS::

   PASS clk_dpd insertion 336.4 at dpd_path/shadow/load_delay[0]$_SDFF_PN0_/CLK (limit 340), skew 67.0 (limit 80), mean 304.1, 4279 flops, 4286 sinks
   PASS clk_obs insertion 365.3 at shadows/mu_shift[3]$_SDFF_PN0_/CLK (limit 410), skew 72.2 (limit 80), mean 340.4, 2587 flops, 2598 sinks
   PASS clk_cfg insertion 373.1 at packets/registers/loop_gain[20]$_SDFFE_PN0P_/CLK (limit 410), skew 53.7 (limit 80), mean 363.0, 665 flops, 665 sinks
   FAIL clk_cfg to clk_dpd: launch clock at most 72.4 after the capture clock on 62 crossing endpoints, at packets/registers/comp_base[75]$_SDFFE_PN0P_/CLK to dpd_path/shadow/refresh_word[5]$_DFF_P_/CLK (limit 60)
   FAIL clk_cfg to clk_obs: launch clock at most 167.9 after the capture clock on 464 crossing endpoints, at packets/access_request$_SDFF_PN0_/CLK to lms/engine_gate/gate_cell_1/CLK (limit 140)

.. list-table::
   :header-rows: 1

   * - tree offset, launch to capture (ps)
     - bound
     - t04 SS
     - t04 FF
   * - ``clk_dpd`` to ``clk_obs`` / ``clk_cfg``
     - 20 / 20
     - -0.5 / -20.9
     - 4.0 / -11.9
   * - ``clk_obs`` to ``clk_dpd`` / ``clk_cfg``
     - 80 / 40
     - 42.3 / -8.0
     - 23.6 / -6.6
   * - ``clk_cfg`` to ``clk_dpd`` / ``clk_obs``
     - 60 / 140
     - 72.4 / 167.9
     - 45.8 / 105.1

At FF the clock report passes in full: 206.2 / 47.9 / 181.5, 217.8 / 47.1 / 202.3 and 224.5 /
41.9 / 218.5 ps. The 18 register-file pins lead their registers by 22.6 to 85.3 ps at SS and 12.0
to 46.7 ps at FF. The two offsets from ``clk_cfg`` stay over their bounds at SS, by 12.4 and 27.9
ps (t03: 31.2 and 27.9), as explained in t03.

Hold repair inserted 917 buffers at FF (561, 308, 47 and 1 at 7, 11, 14 and 15 ps) and none at SS,
where the one endpoint left is the ``test_mode`` check at the root mux. By kind
(``scripts/hold_buffers.tcl``): 127 on scan hops, 480 at register data pins, 145 at register-file
inputs, 5 on ``scan_in`` chain heads and 160 on other input ports. The reorder cut the scan hops
between leaf groups from 3,297 to 860; the head budgets against the ``scan_in`` reference are
+15.8, +31.7, +10.2, +10.4, +18.1, +8.7, -5.5 and +9.5 ps for chains 0 to 7.

Slack by pair (``scripts/cross_ratio_slack.tcl``, placement parasitics): before repair the least
crossing setup at SS is 112.8 ps (``clk_dpd`` to ``clk_obs``), the least hold at FF -32.4 ps
(``clk_obs`` to ``clk_obs``) and -7.1 ps on a crossing (``clk_obs`` to ``clk_dpd``). After the
stage setup at SS is +20.5 ps (``clk_dpd``) and hold at FF +6.9 ps (``clk_obs``), the least
crossing hold +11.2 ps (``clk_obs`` to ``clk_dpd``); every pair is positive.

Global route
------------

No overflow (M6 16.0% used, M7 1.2%), 423.0 mm of wire. The flow's summary after the global-route
repair (``route_report.tcl``, global-route parasitics) against release 1.3's::

   t04:  clk_dpd setup_slow -3.8 hold_slow -36.6 hold_fast -2.4
         clk_obs setup_slow 4.7 hold_slow -78.4 hold_fast -103.8
         clk_cfg setup_slow 396.2 hold_slow -56.3 hold_fast -97.4
   f12:  clk_dpd setup_slow -1.2 hold_slow -29.7 hold_fast -4.3
         clk_obs setup_slow 21.1 hold_slow -83.8 hold_fast -112.9
         clk_cfg setup_slow 418.0 hold_slow -70.9 hold_fast -98.6

The hold figures of the divided clocks come from the two corners loaded in one session, as in
release 1.3; hold is judged in the sessions of one corner.

The guides hold the clock range less tightly than a plain global route of the same database:
the 184 clock nets above the leaves have 4.9 mm on M6 and 2.2 mm on M7, but also 1.1 mm on M4 and
1.0 mm on M5, about 0.6 mm of each being the stacks down to the pins. Three trunk nets have long
M4 guides: ``clocks_trunk_root`` 70.7 um (beside 70.7 um on M6), ``clocks_trunk_middle_west`` 71.2
um and ``clocks_trunk_middle_east`` 88.3 um. A plain ``global_route`` of t04's ``4_cts.odb``, with
the same range read from the database, put those three on M6 with 2.8, 2.8 and 20.5 um of M4. Why
the flow's route differs, and what the routed trunk delay is, was not found out: t04 was not
routed in detail.

Not run: detailed route, extraction, the route ECO, sign-off and the chain checks on t04.
