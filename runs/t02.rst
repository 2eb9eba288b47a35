t02: the derivative's trunk on M6 and M7
========================================

t02 takes the fixes that t01 justified (``runs/t01.rst``) and runs the tree stage on the same
placed database, run d01's, as ``make CONFIG=taps3 FLOW_VARIANT=taps3_t02 cts``:

- ``CLOCK_TRUNK_LAYERS = M6 M7`` in the clock tree section of ``flow/taps3.mk``.
  ``flow/taps3/cts_prepare.tcl`` sets the router's clock range to M6 to M7 in the database, which
  global route reads, and the clock wire estimate to those layers; ``flow/taps3/electrical.tcl``,
  ``hold.tcl`` and ``setup.tcl`` set the estimate again after loading. Every net that drives no
  flop is a clock net to both, so the trunk, the divider copies, the group nets and the upper
  levels of each tree move together, and the leaf nets stay signal nets. No repeater.
- ``flow/taps3/cts.tcl``: a register-file pin that no net within reach puts inside its window
  tries the best six of the nets further off as well.

The stage was stopped once its first database was written, as the derivative's placement moved
to run d02 meanwhile; try t03 runs the whole stage there.

.. list-table::
   :header-rows: 1

   * - figure (tree stage, balanced, SS)
     - t01
     - t02
   * - ``clk_dpd`` insertion / skew / mean (ps)
     - 354.8 / 74.0 / 322.1
     - 327.2 / 63.2 / 303.3
   * - ``clk_obs`` insertion / skew / mean (ps)
     - 397.7 / 64.7 / 370.6
     - 368.9 / 63.5 / 346.4
   * - ``clk_cfg`` insertion / skew / mean (ps)
     - 374.6 / 66.5 / 355.3
     - 349.9 / 55.8 / 332.3
   * - whole clock (``scripts/clock_segments.tcl``, ps)
     - 354.0 / 397.7 / 374.7
     - 326.4 / 368.9 / 349.9
   * - ``clk_dpd`` trunk on the latest path (ps)
     - 162.9
     - 141.0
   * - crossing endpoints under 15 ps at FF, least
     - 126, -16.5 ps
     - 110, -8.2 ps
   * - register-file pins in the window at both corners
     - 16 of 18
     - 17 of 18

The ``clk_dpd`` path keeps its register (``tap_gen[2]``'s multiplier) and loses 21.9 ps on the
trunk: the root net's wire falls from 39.7 to 26.6 ps and the middle buffer's input slew from 121
to 85 ps. The group and local tree lose 5.4 ps more, their upper nets now on M6 and M7. The balance
gave ten of the thirteen ``clk_dpd`` groups a ``BUFx6f``, as in t01, and every group now stays
within the ceiling of 334 ps.

Both pins of the second LMS table now hang on engine gate nets further off and lead their
registers by 62.6 / 28.7 ps (write) and 35.9 / 13.6 ps (read) at SS / FF. The write clock of
``dpd_path/tap_gen[0].unit/odd_bank`` instead leads by 9.3 ps at FF, 0.7 ps under the window: it was
chosen inside the window before the balance, and the ``BUFx6f`` group cells then made its registers
earlier. Its choice, from ``clocks_trunk_files_1``, is release 1.3's rule; t01 had put it on
``clocks_trunk_files_0``.
