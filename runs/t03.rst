t03: the derivative's tree stage on run d02's placement
=======================================================

t03 runs t02's scripts through the whole tree stage on the derivative's placement, run d02
(``3_place.odb`` with SHA-256 ``24a48d13``, the packet unit fenced under its pins), as
``make CONFIG=taps3 FLOW_VARIANT=taps3_t03 cts``, in 23 minutes to the first database and 32 in
all. Figures are at SS with placement parasitics, the clock nets above the leaves on M6 and M7.

The packet fence moves every ``clk_cfg`` register of the packet unit into the east quarter (662
registers against 284 in d01), and seven ``clk_dpd`` registers there now form a group of their
own. ``scripts/clock_segments.tcl`` gives a whole clock of 336.4, 365.3 and 373.1 ps; against t02
the ``clk_dpd`` local tree grows by 10.2 ps (the group of the third quarter spreads over 345
registers) and the ``clk_cfg`` path now runs through the packet unit's register gate, whose
divider copy drives 137 um of wire and gives it 111 ps of input slew.

Two faults of the stage showed:

- The balance from the crossing paths was undone. ``capture_packer_gate_gate_cell_1``, a unit
  gate of one register, had been slowed by the skew step (an ``HB2xp67`` ahead of it, mean 218.6 to
  275.1 ps); the crossing choice gave it a ``BUFx6f`` instead, earliest among equals with no
  endpoint charged, which put the ``clk_dpd`` skew at 100.7 ps, and the whole choice was dropped
  (``the choice is undone, as it gives clk_dpd skew 100.7 at slow``). The stage went on with the
  skew step alone, ``clk_dpd`` at 335.3 ps, 1.3 ps over the ceiling.
- The write clock of ``dpd_path/tap_gen[0].unit/odd_bank`` led its registers by 7.1 ps at FF
  (window 10 to 150 ps). It was chosen on the second quarter net and then moved with that
  quarter's register-file pins to ``clocks/trunk_files_1``, whose wire to the pin at x = 65 um is
  longer; timed on t03's database, the first quarter's branch gives 48.7 / 24.1 ps at SS / FF.

Try t04 takes a fix for each.

Clock report (``scripts/clock_report.tcl`` on ``4_cts.odb``, placement parasitics)::

   PASS clk_dpd insertion 336.4 at dpd_path/shadow/load_delay[0]$_SDFF_PN0_/CLK (limit 340), skew 74.8 (limit 80), mean 305.6, 4279 flops, 4286 sinks
   PASS clk_obs insertion 365.3 at shadows/mu_shift[3]$_SDFF_PN0_/CLK (limit 410), skew 72.2 (limit 80), mean 340.4, 2587 flops, 2598 sinks
   PASS clk_cfg insertion 373.1 at packets/registers/loop_gain[20]$_SDFFE_PN0P_/CLK (limit 410), skew 53.7 (limit 80), mean 363.0, 665 flops, 665 sinks
   FAIL clk_cfg to clk_dpd: launch clock at most 91.2 after the capture clock on 62 crossing endpoints, at packets/registers/parity_clear[1]$_SDFF_PN0_/CLK to dpd_path/parity_seen[1]$_SDFF_PN0_/CLK (limit 60)
   FAIL clk_cfg to clk_obs: launch clock at most 167.9 after the capture clock on 464 crossing endpoints, at packets/access_request$_SDFF_PN0_/CLK to lms/engine_gate/gate_cell_1/CLK (limit 140)

At FF every clock and tree offset passes (``clk_cfg`` to ``clk_dpd`` 47.8 ps, to ``clk_obs``
105.1 ps). The two offsets at SS are over their bounds by 31.2 and 27.9 ps; release 1.3 routed
had 42.8 and 118.4 ps. Both come from the packet unit's registers at the east end, 360 to 374 ps,
against early capture clocks in the west half (the LMS engine gate's copy of the second quarter,
whose clock pin sees 187 ps at its input). A branch for the divider copies of the east quarter at
that quarter's middle, timed on t03's database, took only 8 and 4 ps off them, with 1.5 ps more on
``clk_dpd``, and was not kept.

Hold repair inserted 985 buffers at FF (670, 252, 61 and 2 at 7, 11, 14 and 15 ps) and none at SS.
By kind (``scripts/hold_buffers.tcl``): 126 on scan hops, 519 at register data pins, 175 at
register-file inputs, 5 on ``scan_in`` chain heads and 160 on other input ports. Before repair the
least hold at FF was -32.4 ps (``clk_obs`` to ``clk_obs``), and -25.2 ps on a crossing
(``clk_dpd`` to ``clk_cfg``); after the stage, setup at SS is +19.7 ps (``clk_dpd``) and hold at FF
+6.9 ps (``clk_obs``), every pair positive (``scripts/cross_ratio_slack.tcl``).
