g31: clock trees from a latency budget, tries g01 to g31
=========================================================

Run f07 missed insertion at SS on ``clk_dpd`` (395.0 ps against 350) and ``clk_obs``
(425.7 ps against 420). Its tree stage put the ``clk_dpd`` group cells at 242 to 254 ps:
61 ps through the port and root mux and about 190 ps in four trunk buffers, because the
trunk ran from the clock unit at the west edge to the middle of the strip and back to each
quarter (244 um of wire to a quarter-one group). Below a group, the group buffer drove the
tree builder's own root buffer beside it, a stage that did no work, and three levels of tree
followed.

Every try started from f07's placed database (the placement does not change in this pass)
and ran the tree stage alone with the scripts of the time. The figures are the tree stage's
own lines (``cts_clocks.txt`` and the stage log): SS, placement parasitics, the 5% late
derate, flops only, in ps, before the balance step unless the row says otherwise. The segment
figures come from ``scripts/clock_segments.tcl``.

Segments of f07 and of the last structure
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - segment, latest ``clk_dpd`` register
     - f07, routed
     - g02, tree stage
   * - port and root mux
     - 61.5
     - 61.9
   * - trunk
     - 190.2
     - 180.0
   * - group cell and root buffer
     - 66.2
     - 36.4
   * - local tree
     - 77.1
     - 66.6
   * - total
     - 395.0
     - 344.8

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 8 52 13 13 14

   * - try
     - change from the one before
     - ``clk_dpd`` insertion / mean
     - ``clk_obs`` insertion / mean
     - ``clk_cfg`` insertion / mean
   * - f07
     - four-buffer H from the middle
     - 390.6 / 375.1
     - 419.0 / 396.8
     - 415.2 / 393.6
   * - g01
     - three buffers: root, middle, one per quarter; group buffer and unit-gate root
       buffer removed
     - 363.3 / 334.4
     - 403.4 / 380.6
     - 381.1 / 363.9
   * - g02
     - one middle buffer per half; unit gates keep their root buffer (an ``ICGx4``
       driving 16 second-level buffers took 83 ps in g01)
     - 344.8 / 329.3
     - 395.6 / 377.1
     - 379.4 / 360.5
   * - g03
     - as g02, ``clk_dpd`` group buffers kept
     - 363.0 / 346.8
     - 395.6 / 377.4
     - 380.3 / 361.0
   * - g04, g05, g07
     - tree builder's clustering: size 30 and 60 um, a max-cap derate of 0.3, and a
       ``BUFx12f`` cluster buffer
     - 348.8, 351.3, 346.2
     - 401.9, 397.9, 393.3
     -
   * - g08
     - ``ICGx2`` divider copies ahead of unit gates
     - 344.8 / 329.1
     - 397.8 / 374.1
     - 376.3 / 359.0
   * - g11
     - g08 balanced, ``clk_dpd`` slowed to 25 ps ahead of the divided means
     - 355.1 / 344.8
     - 397.8 / 375.7
     - 375.6 / 359.5
   * - g12, g14
     - inverters (``CKINVDCx20``, ``INVx13``) at the middle and quarters: the repair at
       the end of the tree stage rebuilt the trunk around their input load
     - 403.3, 374.3
     - 478.7, 445.6
     -
   * - g13
     - trunk root on the middle row of the strip
     - 350.3 / 334.4
     - 403.2 / 379.6
     - 381.6 / 364.4
   * - g15
     - a divided branch per half from the root, copies beside their groups
     - 326.2 / 302.0
     - 444.3 / 405.9
     - 396.8 / 387.3
   * - g16
     - copies at the middle of each quarter
     - 326.2 / 302.0
     - 404.2 / 371.4
     - 374.7 / 355.1
   * - g19
     - copies beside the branch buffer, each driving one wire to its group
     - 326.2 / 302.1
     - 396.5 / 362.0
     - 359.6 / 340.1
   * - g22, g25, g26
     - ``ICGx5`` copies; unit-gated divided groups cut at 160 or 220 registers
     - 330.3
     - 393.5 to 395.9 / 360.5 to 363.1
     -
   * - g24
     - group buffers kept everywhere, balance by buffer and delay cells
     - 343.2 / 329.8 balanced
     - 396.5 / 363.9
     - 359.6 / 348.5
   * - g29
     - balance with ceilings and a floor on each clock's mean
     - 351.2 / 339.2 balanced
     - 396.5 / 364.9
     - 359.6 / 348.6
   * - g29
     - register-file pins after the balance, on the quarter nets
     - 361.7 / 347.6 with the pins
     - 396.5 / 366.0
     - 359.6 / 348.6
   * - g31
     - register-file pins before the balance, which then counts their load; the
       floor is met by the groups whose next cell ends earliest
     - 351.3 / 340.3 balanced
     - 396.5 / 366.0
     - 359.6 / 348.6

What limits ``clk_dpd``
-----------------------

From g15 on, the ``clk_dpd`` trees come out at 326 ps, but a divided register passes two clock
gates that a ``clk_dpd`` register does not (the divider copy and its unit gate, about 55 ps at
SS), and the means of the three trees must lie within 30 ps. The divided mean is set by the
four LMS engine unit gates of the east quarter (1,209 registers at 375 to 391 ps), whose copies
stand 100 um from the divided branch buffer. The ``clk_dpd`` groups are therefore slowed to
within 27 ps of the divided mean, which puts their latest group near 345 ps at the tree stage.
None of the cuts of the divided trees (g22, g25, g26) moved that mean by more than 2 ps. The
latency budget of the specification (Clock trees), from the SS Liberty and Elmore wires at M5's
resistance, does not close for this structure (393 ps for ``clk_dpd``), because it reads the
long trunk nets 35 to 55 ps slower than the timer does.

Routed, the same trees read less than at the tree stage, because the timer's placement
estimate takes every clock wire at M5's resistance and the router put the long trunk nets on M5
and M6. Run f08 (``runs/f08.rst``) built try g31's trees from a clean clone and gave, on its
extracted routed database at SS, ``clk_dpd`` 348.4 ps, ``clk_obs`` 386.0 ps and ``clk_cfg``
355.7 ps, skew 32.5 / 66.2 / 59.8 ps and means within 25.4 ps, all within their targets, and
every register-file pin inside its lead at both corners. The ``clk_dpd`` figure has 1.6 ps to
spare, and the means rule leaves no way to take more from it without taking it from the
divided trees first.

Three attempts were judged at global route as well as at the tree stage: g11 (g08's
structure, ``clk_dpd`` setup +4.3 ps at global route, no overflow), f08 (+5.4 ps) and f09
(+2.1 ps).
