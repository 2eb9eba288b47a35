r01: first synthesis at three taps
==================================

The first full synthesis of ``bisha_dpd`` with ``TAPS`` = 3 sets the cell count from which the
tap count is chosen, and the core size that follows from it. It ran through the floorplan and
stopped there, because the count showed a fault in the netlist itself.

Synthesis maps without SLVT (``*_SL`` in the synthesis stage's ``DONT_USE_CELLS``). An earlier
synthesis of the actuator alone with SLVT allowed had mapped 17,782 of its 44,720 cells (40%) to
SLVT, well past the limit of 28% before any repair. Without SLVT the same actuator had 44,681
cells, so SLVT is left to repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``dpd_path`` (actuator)
     - 43,560
   * - ``lms``
     - 20,297
   * - ``packets``
     - 4,323
   * - ``capture``
     - 1,522
   * - ``shadows``
     - 1,355
   * - ``ports``
     - 479
   * - ``clocks``
     - 79
   * - top level
     - 573
   * - total
     - 72,188

The netlist holds 7,733 flip-flops (6 with asynchronous reset), 7 clock gates, 9 macros and
12,671 buffers and inverters, with 10,801 um2 of Liberty area. One tap column (``tap_gen[k]``)
is about 10,940 cells.

Constant rows in the compressor trees
-------------------------------------

The floorplan's tie repair reported::

   [INFO RSZ-0042] Inserted 3701 tie TIELOx1_ASAP7_75t_L instances.

Of these ties, about 3,400 drive full-adder and XNOR inputs inside the ``row_compressor`` instances
(2,028 in the complex multipliers' ``tree_i`` and ``tree_q``, 694 in the two ``position_tree``
instances, 390 in the interpolation trees). The trees are handed zero rows, and with every
module kept in synthesis the constants could not be folded. The fix is to flatten the
``row_compressor`` instances into their parents before synthesis (``flow/synth_canonicalize.tcl``),
which r02 does.
