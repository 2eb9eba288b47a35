f08: release run of the new clock trees, stopped by a naming fault
===================================================================

f08 is one ``make signoff`` on a clean clone of commit ``371ce50`` with an empty ``build/``
(the trees of ``runs/g31.rst``, the enable distribution and the electrical repairs, RTL
``8c74d5e``), on eight threads with detailed routing on twelve. It started at 02:21 and
reached ``signoff run`` at about 03:25. The logs give 2.5 minutes for synthesis, 4.7 for
global placement, 11.4 for the tree stage's first step, 10.2 for global route with its
repairs, 30.4 for detailed routing with the route ECO, and 3.2 for the final report.

Tree, routing and ECO
---------------------

The tree stage repeated try g31 to the tenth of a ps (``clk_dpd`` 351.3 / 23.7 / 340.3,
``clk_obs`` 396.5 / 68.3 / 366.0, ``clk_cfg`` 359.6 / 52.5 / 348.6 ps, insertion / skew /
mean at SS on placement parasitics). Hold repair at FF inserted 4,118 buffers for 3,598
endpoints (f07: 5,253 for 3,657). Global route had no overflow, its electrical repair left
no slew or capacitance miss on global-route parasitics, and ``clk_dpd`` setup read +5.4 ps
there. The route ECO's sessions::

   route eco slow before: hold 23.5 ps, 0 endpoints below 0 by 0.0 ps in all, setup 15.4 ps
   route eco slow before: 77 slew and 0 capacitance violations
   route eco slow after the electrical repair: 0 slew and 0 capacitance violations
   [INFO FLW-0983] Route ECO: 39 nets rerouted in 7.6 minutes, 0 violations left.
   route eco fast after the ECO route: hold 5.3 ps, 0 endpoints below 0 by 0.0 ps in all, setup 205.2 ps
   route eco fast after the ECO route: 57 slew and 0 capacitance violations
   route eco slow after the ECO route: 44 slew and 0 capacitance violations

Sign-off
--------

::

   ERROR rtl, structure, crossings, equiv, power, ir, gatesim: final.v:265667: Cannot add cell
         `\scan_en_feed_0' because a signal with the same name was already created
   FAIL  parasitics   10 of 60743 loaded nets have no or partial parasitics: scan_en_feed_2, ...
   FAIL  electrical   slew 44 pins at SS, 45 at TT, 57 at FF; worst
         lms/lag_index/position_pair_q[9]$_DFF_P_/SE 0.3466 ns at SS
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc, lvs, routing, macros, corners, constrained, sdc, exceptions, bench, mutants ...
   SIGNOFF FAIL bisha_dpd (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
         crossings, power, ir, parasitics, electrical, record

Both faults are in the new enable distribution (``flow/test_distribution.tcl``). It named each
buffer's output net after the buffer, and the written Verilog then declared ten names
(``scan_en_feed_0`` to ``test_mode_quarter_1``) as both a net and a cell, which every Yosys and
Icarus read of the netlist refused; the project's scan-shift and four-state checks stopped on
the same lines. And the tree-stage repair, which bounds slew and capacitance but not fan-out,
left up to 82 scan-enable pins on one ``BUFx24`` net. Routed on M2 and M3 at 46 and 36 ohm/um
with 80 to 98 fF of pins, those nets reached 0.35 ns at SS and 0.37 ns at FF, although the
driver's own output slew was 13 ps. Commit ``2bb2f9c`` names the nets apart and cuts each
quarter's loads into parts of at most 24 with a buffer each (414 nets, at most 23 loads, on
this placement).

Own checks
----------

The clock report ran on the routed block with extracted parasitics::

   PASS clk_dpd insertion 348.4 at dpd_path/tap_gen[0].unit/written_odd[33]$_DFF_P_/CLK (limit 350), skew 32.5 (limit 80), mean 333.5, 3506 flops, 3511 sinks
   PASS clk_obs insertion 386.0 at lms/lag_index/position_pair_q[27]$_DFF_P_/CLK (limit 420), skew 66.2 (limit 80), mean 358.9, 2502 flops, 2509 sinks
   PASS clk_cfg insertion 355.7 at packets/registers/comp_base[27]$_SDFFE_PN0P_/CLK (limit 420), skew 59.8 (limit 80), mean 345.6, 660 flops, 660 sinks
   PASS mean arrivals of the three trees within 25.4 (limit 30)

and at FF 217.4 / 243.3 / 218.9 ps, skew 21.5 / 49.3 / 42.1 ps, means within 18.0 ps. Every
register-file pin lay in its 10 to 150 ps lead, from 52.7 to 92.8 ps at SS and from 23.8 to
53.5 ps at FF. The cross-ratio table had all 36 figures positive. The scan-shift and four-state
checks failed to compile the netlist, as above.
