r02: first placement with timing repair
=======================================

r02 takes the RTL as of the first complete top level, with the compressor trees flattened into
their parents at synthesis (see r01), through global placement, scan stitching, detailed
placement and setup repair. It is the first run with placed timing.

Synthesis
---------

Flattening the trees removed 2,697 cells and 132 flops that only carried constants. The netlist
has 69,491 cells, 7,601 flops and 10,042 um2 of Liberty area (r01: 72,188 cells, 10,801 um2). The
floorplan's dead-logic pass then removed 123 flops that drive nothing (listed for the RTL in the
timing findings), and the core came out at 281.99 x 70.47 um for 54.0% on the scan netlist.

A bad constraint
----------------

The first setup repair on the flow's constraints began with::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -1820.522 | -9370.5 | -25517.8 | 201 | pkt_out_valid

``test_mode`` had an input delay against ``clk_dpd``, so its combinational path through the reset
gating to ``pkt_out_valid`` was timed in one ``clk_dpd`` period against the packet port's 1,790 ps
output budget. The path exists only while ``test_mode`` changes, which it never does. The repair
was stopped, and ``test_mode`` now has the scan ports' budget against ``scan_clk``, which keeps the
divider gates' test pins constrained and never meets a functional clock. The rest of r02 ran
with a rewritten constraints file for the placement steps only (``test_mode`` false to the
outputs), so its repair log is not the one a clean ``make`` gives. r03 is.

The multicycle paths into the shadow registers named the register file's internal value names,
which synthesis replaces by the output names (``tap_delay``, ``comp_brk`` and so on). The placed
design's constraint check caught it::

   FAIL read_sdc: [WARNING STA-0349] instance 'packets/registers/tap_delay_value*' not found.

The exceptions were renamed after r02's placement and pass in the early sign-off run.

Placed timing
-------------

After global placement the worst paths were the complex multipliers' final adders (15 to 19 cells,
up to 130 um of wire), at -100 ps with 103 failing endpoints. Setup repair closed them with 271 swaps
to SLVT and 62 upsized cells.

.. list-table::
   :header-rows: 1

   * - clock
     - after global placement
     - after repair
   * - clk_dpd WNS / TNS
     - -99.9 / -2,712 ps
     - +0.4 / 0 ps
   * - clk_obs WNS
     - +18.0 ps
     - +18.2 ps
   * - clk_cfg WNS
     - +538 ps
     - +539 ps

Not checked here: hold (the clock tree is not built, ideal clocks give -13 ps at FF) and routing.
