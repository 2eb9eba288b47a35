r03: clean run at three taps
============================

r03 is the first run in which ``make report`` rebuilt everything from the committed scripts and
constraints, with the corrected ``test_mode`` budget and the renamed multicycle paths of r02,
on the RTL as of the top level's three-tap version. It took 21 minutes on eight threads.

Placed timing met on every clock with a single cell resized, because the RTL of this run no
longer had the multiplier's final adder on the critical path. The run decided the next change,
which is in the floorplan, not the logic.

The index unit sits at the wrong end
------------------------------------

The layout picture showed actuator cells at the east end of the strip, beside the packet unit.
By hierarchy, 3,820 cells of ``dpd_path/index`` and 2,671 of ``dpd_path/shadow`` (911 um2 in all)
lay east of 220 um. The index unit reads 336 compander bits from the shadow registers, and the
shadow registers load them from the register file at the east end, so the placer drew both
towards the register file, about 240 um from the ``in_*`` pins. The worst paths show the cost::

   8.1 ps  16 cells   73.2 um  dpd_path/index/radius[6] -> dpd_path/index/offset[14]
  10.5 ps   4 cells  221.5 um  clocks/cfg_phase -> cfg_phase
  13.7 ps   6 cells  282.7 um  clocks/dpd_rst_n -> dpd_path/shadow/comp_brk[103]

The plan puts the index unit under the input pins and the shadows beside their consumers, so
that only the multicycle transfer from the register file crosses the strip. r04 holds both in a
region at the west end of the actuator zone.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
   * - synthesis cells
     - 69,356
   * - instances after placement
     - 69,193
   * - core
     - 282.26 x 70.47 um
   * - utilization at the swap, after placement
     - 54.0%, 52.9%
   * - clk_dpd, clk_obs, clk_cfg WNS
     - +8.1, +23.5, +549 ps
   * - TNS, failing endpoints
     - 0, 0
   * - SLVT
     - 0.0%
   * - routing overflow estimate (global placement)
     - 96 tiles (0.15%)

Hold was not repaired (no clock tree yet) and nothing was routed.
