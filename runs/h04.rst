h04: balance from the crossing paths, tries h01 to h06
=====================================================

Release 1.1 (run f10) missed ``clk_dpd`` insertion at SS by 1.0 ps (351.0 ps against
350). Its tree stage built the ``clk_dpd`` trees to 329.6 ps and then slowed every
``clk_dpd`` group until the mean arrivals of the three trees lay within 27 ps
(349.8 ps). The tries below replace that step by the choice of the specification
(*Clock trees*, *Balance between the trees*). Each started from f10's placed database,
which is the same database in f07 to f10, and ran the tree stage with the flow of
the time on eight threads. The figures are the tree report's (``cts_clocks.txt``):
SS and FF, placement parasitics, flops only, in ps.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - ``clk_dpd`` insertion / skew / mean, SS
     - crossing endpoints under 15 ps, SS / FF
     - hold buffers
   * - h03
     - release 1.1's means step, timed by the new census
     - 349.8 / 23.0 / 339.9
     - 4 / 148
     - 4,066
   * - h02
     - skew step only
     - 337.9 / 55.1 / 326.3
     - 0 / 109
     - 4,107
   * - h01
     - choice per group, with every endpoint charged to no group (names compared with
       and without the timer's escapes), so each group took its earliest cell
     - 337.4 / 55.1 / 324.8
     - 0 / 98
     - 4,090
   * - h05
     - skew step only, register-file branches
     - 333.6 / 54.0 / 323.6
     - 0 / 56
     - 4,031
   * - h04
     - choice per group, register-file branches
     - 333.5 / 55.7 / 321.8
     - 0 / 47
     - 4,024

h03 repeats f10's tree stage exactly (3,603 hold endpoints, 4,066 buffers), which shows
that the tree stage is repeatable at eight threads. The means step cost 12 ps of
``clk_dpd`` insertion against the skew step alone and gave the most crossing endpoints
under the margin, all but four of them ``clk_obs`` launches into ``clk_dpd`` at FF.

h02 showed why the skew step alone still missed: the tree report's lines as built read
329.6 ps, but the latest ``clk_dpd`` register reached 337.9 ps once the register-file
clock pins were on the trees. Ten of the twelve pins hung on the quarter nets, five of
them through divider copies placed at the pins on the north edge, and their wires
raised the quarter nets' arrival by 16.2, 13.0 and 6.3 ps (quarters 0, 1 and 2). h04
moves those pins to a ``BUFx16f`` of their own beside each quarter buffer, which brought
the quarter nets back to 1.8 to 5.4 ps of the tree as built and moved every lead into
the window at both corners (51.9 to 82.6 ps at SS, 22.6 to 42.8 ps at FF, against 14.1
ps at FF before).

Every crossing endpoint under the margin in every try was a ``clk_obs`` or ``clk_cfg``
launch into ``clk_dpd``, so no delay cell helps any ``clk_dpd`` group, and the choice
gives each group its earliest cell, a ``BUFx6f`` at most group buffers. h04 at global
route: no overflow, setup +10.1 ps after the global-route repair.

h06 ran the committed scripts of the release (commit ``d35d3d1``) to the balance and made the
same choice as h04, group for group, without undoing it; it was stopped there. The hold
buffers of h04 by kind (``scripts/hold_buffers.tcl`` on its tree-stage database): 3,449 on
scan hops, 210 at register data pins, 163 at register-file inputs, 10 on ``scan_in`` chain
heads and 192 on other input ports, all from the repair at FF.
