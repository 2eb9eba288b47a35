f13: LMS copy and STATUS mend, stopped after the tree stage
============================================================

f13 is ``make signoff`` on a clean clone of commit ``2929e6e`` with an empty ``build/``, the first
run of the RTL of commit ``55819d1``: ``adapt_shadow`` gives the LMS engine a copy of
``MU_SHIFT``, ``LOOP_GAIN``, the compander and the tap delays that it loads only between passes,
with the compander and the tap delays taken from the actuator's active copies, and ``STATUS``
reads the outcome pulses with the sticky bits. It was stopped during global routing, because the
tree stage had missed the ``clk_obs`` skew limit.

Synthesis gave 57,651 instances (release 1.3, f12: 58,159 cells), and the floorplan check read a
starting utilization of 54.30% (7,815.8 um2 of cells with 6,702 scan flops, 71.8 um2 of taps,
970.4 um2 of macros; f12 54.38%). Placement repair ended at +0.8 ps at SS. The tree stage
reported (SS, ps):

.. code-block:: text

   clk_dpd insertion 344.5 skew 58.9 mean 325.5 flops 3506
   clk_obs insertion 394.1 skew 98.3 mean 360.6 flops 2542
   clk_cfg insertion 374.6 skew 60.9 mean 360.3 flops 660
   the choice is undone, as it gives clk_obs skew 98.3 at slow

The earliest ``clk_obs`` registers were the 320 compander and tap-delay copy registers, on the
net ``shadows/copy_clk`` of the copy gate's clone at tap 0 (x = 32.9 um)::

   shadows/copy_clk             clk_obs  driver input 207.0, registers 320: min 295.8 mean 330.4 max 334.7
   lms_engine_gate_gate_cell_3_0 clk_obs  driver input 265.6, registers 335: min 391.1 mean 392.4 max 394.1

The placed database shows why (x of the cells, um, from ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - x, 10th percentile / median / 90th percentile
   * - actuator's active compander copy (``dpd_path/shadow/comp_*``)
     - 320
     - 3.6 / 11.8 / 36.5
   * - LMS copy of the compander (``shadows/comp_*``)
     - 320
     - 8.0 / 29.2 / 37.8
   * - LMS index unit (``lms/lag_index/*``)
     - 3,776
     - 35.3 / 48.9 / 183.2
   * - LMS engine (``lms/*``)
     - 18,573
     - 48.4 / 204.9 / 244.5
   * - apply-edge shadows (``shadows/applied_*``)
     - 36
     - 199.4 / 218.2 / 230.5

The 336 compander wires from the actuator's copy drew the LMS copy and most of the LMS index unit
that reads it to the west end, 150 um from the engine, which left 62 wires between the engine and
its index unit to cross the strip. Their ``clk_obs`` registers hang on the gate clones nearest
the root and arrived 98 ps ahead of the engine's latest, more than the skew step can take back,
and the ``clk_dpd`` insertion rose by 11 ps on f12's tree stage (333.5 ps).

The fix (commit ``3b41934``) is an inclusive region over the capture and LMS zone for the
engine's copy and its index unit, in both configurations (``flow/place_regions.tcl``,
``flow/taps3/place_regions.tcl``), so that they stay beside the engine and the 336 wires cross
the strip instead. Run f14 follows.

Not looked at: routing, sign-off and the own checks after placement, since the run was stopped.
The tree stage's worst hold figure (-4,772.6 ps in ``4_3_setup.log``) was not traced. By its size,
near the 5 ns high phase of ``scan_clk``, it is the root mux's inferred clock gating check on
``test_mode``, which the hold repair leaves alone (``flow/hold.tcl``).
