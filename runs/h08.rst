h08: hold buffers from chains reordered after the tree, tries h07 and h08
========================================================================

Release 1.2 (run f11) inserted 4,029 hold buffers, 3,452 of them on scan hops
(``scripts/hold_buffers.tcl``). Global placement stitches each chain by location in 5 um
columns, before the tree exists, so a hop often joins two leaf groups of the tree: in f11's
tree 2,786 of the 6,654 hops run between two leaf nets. The repair before routing gives every
endpoint 15 ps of margin at FF and SS, while the extracted hold slack of a scan hop lies within
1.5 to 2.4 ps of the placement estimate at the 5th percentile in f08 to f11
(``runs/hold_shift.rst``).

Both tries start from f11's placed database (the same file as in f07 to f11) with the scripts
of release 1.2 and two options of the tree stage that the release flow leaves unset:

- ``SCAN_REORDER=1`` (``flow/scan_reorder.tcl``) reorders each chain after the balance and
  before hold repair, within the chain that global placement stitched, so that membership,
  domain and length stay fixed. The leaf groups of a chain are visited from the one nearest the
  chain's first flop, the nearest group next, and each group is walked from its flop nearest
  the last one. The chain's first flop keeps the ``scan_in`` side.
- ``HOLD_HOP_MARGIN=5`` (``flow/hold.tcl``) repairs every endpoint to 5 ps first and then, with
  the hold checks of the scan hops disabled, every other endpoint to the flow's 15 ps. The
  ``scan_in`` chain heads keep 15 ps.

.. list-table::
   :header-rows: 1

   * - try
     - options
     - hops between leaf groups
     - hold endpoints found at FF
     - hold buffers at the tree stage
   * - f11
     - none (release 1.2)
     - 2,786
     - 3,472
     - 4,024
   * - h07
     - ``SCAN_REORDER=1``
     - 798
     - 2,683
     - 2,990
   * - h08
     - ``SCAN_REORDER=1 HOLD_HOP_MARGIN=5``
     - 798
     - 337 at 5 ps, then 452 at 15 ps
     - 944 (495 and 449)

The repair at SS found one endpoint in every try, the ``test_mode`` check at the root mux, and
inserted nothing. On h07's tree-stage database the chain checks
(``scripts/check_chains_routed.tcl``) passed (8 chains, one clock each, lengths 876 x 4,
833, 833, 834 and 658) and the scan shift simulation of its netlist passed (128 bits through
each chain). Equivalence and sign-off were not run on either try.

h08 was then routed with the flow of release 1.2 (global route without overflow, setup +10.8 ps
after its repair). On the extracted wires, before the route ECO, hold was -3.7 ps at FF (4
endpoints below zero, three of them scan hops) and -3.8 ps at SS (one scan hop), against +0.9 and
-8.7 ps in f11. The route ECO inserted 22 hold buffers at FF and 1 at SS and ended at +5.0 ps of
hold at FF, +13.5 ps at SS and +2.3 ps of setup at SS, so h08 has 967 hold buffers in all::

   route eco fast before: hold -3.7 ps, 4 endpoints below 0 by -10.5 ps in all, setup 204.1 ps
   route eco fast after the ECO route: hold 5.0 ps, 0 endpoints below 0 by 0.0 ps in all, setup 203.7 ps
   route eco slow before: hold -3.8 ps, 1 endpoints below 0 by -3.8 ps in all, setup 2.5 ps
   route eco slow after the ECO route: hold 13.5 ps, 0 endpoints below 0 by 0.0 ps in all, setup 2.3 ps

These are the flow's own figures with its constraints; sign-off did not run on h08.

What is left for release 1.3: the margins per kind and per corner derived from the shifts with
their spread, a margin of their own for the port inputs, the chain heads budgeted against the
``scan_in`` arrival, the classification before and after, and a release run.
