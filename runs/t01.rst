t01: trial tree of the derivative, release 1.3's trunk stretched
=================================================================

t01 runs the tree stage of release 1.3 unchanged on the derivative's first placement, run d01
(``3_place.odb`` with SHA-256 ``927b5a59``), as ``make CONFIG=taps3 FLOW_VARIANT=taps3_t01 cts``
on eight threads. The trunk is laid out by quarters of the 282.9 um core as in the base, and every
clock net above the leaves is estimated at M5. The tree stage took 23 minutes to its first
database and 30 in all. The figures are at SS with placement parasitics unless a line says
otherwise.

Where the time goes
-------------------

``scripts/clock_segments.tcl`` on t01's ``4_1_cts.odb`` gives the latest register of each clock
(whole clock 354.0, 397.7 and 374.7 ps). Against release 1.2's budget, the ``clk_dpd`` trunk grows
by 16.7 ps and the rest by 3.1 ps:

.. list-table::
   :header-rows: 1

   * - segment (ps)
     - ``clk_dpd`` budget of release 1.2
     - ``clk_dpd`` t01
     - ``clk_obs`` t01
     - ``clk_cfg`` t01
   * - port and root mux
     - 61.9
     - 62.1
     - 62.1
     - 62.1
   * - trunk
     - 146.2
     - 162.9
     - 121.5
     - 121.8
   * - divider copy
     -
     -
     - 82.2
     - 64.4
   * - unit gate
     -
     -
     - 32.6
     -
   * - group cell and root buffer
     - 51.9
     - 52.4
     - 30.7
     - 68.6
   * - local tree
     - 74.0
     - 76.6
     - 68.5
     - 57.8
   * - total
     - 334.0
     - 354.0
     - 397.7
     - 374.7

The ``clk_dpd`` register is ``dpd_path/tap_gen[2].unit/multiplier/product_i[32]``, below
``clocks_group_2_dpd`` in the third quarter. Most of the growth is on the root net: 130 um from
``clocks/trunk_root`` to the buffers at the middle of the strip, 39.7 ps of wire with 121 ps of
slew at the far end, which makes ``clocks/trunk_middle_east`` take 42.7 ps and
``clocks/trunk_divided_east`` 49.8 ps, against 28.9 ps for the root buffer with a sharp input.
The divided clocks add the copies' own wires, up to 109 um and 31.8 ps from an ``ICGx4``.

Trunk ideas on t01's database
-----------------------------

Each idea was timed on a copy of t01's ``4_1_cts.odb`` with the tree as built, only the estimate
or one cell changed (whole clock, ps):

.. list-table::
   :header-rows: 1

   * - change
     - ``clk_dpd``
     - ``clk_obs``
     - ``clk_cfg``
   * - none (t01)
     - 354.0
     - 397.7
     - 374.7
   * - clock nets above the leaves estimated on M6 and M7
     - 327.6
     - 369.7
     - 349.9
   * - as above, and a ``BUFx16f`` repeater for the east half on the root net at 60 um
     - 342.5
     - 384.9
     - 365.0
   * - the same at 75 um
     - 339.8
     - 382.2
     - 362.3
   * - the same at 95 um
     - 339.5
     - 382.0
     - 362.1

On M6 and M7 the root net's wire falls from 39.7 to 26.6 ps and the slew at its far end to 85 ps.
A ``BUFx16f`` driving wire on those layers is fastest per micron at about 175 um (0.29 ps a um,
``rsz::buffer_wire_delay``), and at about 125 um on M5, so the 130 um root net is no longer over
its length, and a repeater costs more cell delay than it saves. The trunk therefore takes the
upper layers and no repeater.

The router and the wire estimate already separate the nets this needs: both treat as clock nets
the 182 nets of release 1.3's tree that drive no flop (the trunk, the divider copies, the group
nets, the register-file buffers and the upper levels of each tree), and a leaf net as a signal net.
In release 1.3's global route those nets had 4.1 mm of guides on M4, 2.2 mm on M5 and 0.5 mm on M6;
routing its ``4_cts.odb`` again with the clock range set to M6 to M7 gave 4.1 mm on M6, 1.9 mm on
M7 and 0.9 mm on each of M4 and M5, most of it the stacks down to the pins, while the leaf nets
stayed on M2 and M3 as before. Release 1.3 routes those nets on M4 to M7, the range that the
platform sets at floorplan: the setting ``MIN_CLK_ROUTING_LAYER = M5`` in the clock tree section
of ``flow/config_route.mk`` reaches no stage.

Register-file clock pins
------------------------

16 of the 18 pins lie in their window of 10 to 150 ps at both corners. The two pins of the second
LMS table, ``lms/master[1].table_macro`` at x = 207 um on the north edge, do not: its write clock
leads its registers by 14.0 ps at SS and 2.0 ps at FF, its read clock by -0.3 and 1.3 ps. Both hang
on leaf nets of the engine gates, since the reach rule of ``flow/cts.tcl`` offers only nets with a
load within 30 um; the engine gate copy of that half, 41 um off, is not offered.

Rest of the tree stage
----------------------

The balance could keep no ``clk_dpd`` group under the ceiling of 334 ps and left
``clocks_group_2_dpd`` as built (latest 354.8 ps). With the balance, insertion / skew / mean were
354.8 / 74.0 / 322.1, 397.7 / 64.7 / 370.6 and 374.6 / 66.5 / 355.3 ps at SS and 226.1 / 53.3 /
198.6, 248.8 / 53.5 / 228.6 and 237.9 / 56.9 / 220.7 ps at FF. Before repair, 126 crossing
endpoints lay under 15 ps of hold at FF, the least -16.5 ps from ``clk_obs`` to ``clk_dpd``. Hold
repair inserted 1,323 buffers at FF (895, 226, 185 and 17 at 7, 11, 14 and 15 ps) and none at SS;
setup after the stage was +20.8 ps.

Not checked on t01: global route, the chain checks and hold buffers by kind.
