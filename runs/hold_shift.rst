Hold slack from the tree stage to the routed block
==================================================

The tree stage repairs hold at FF and then at SS with a 15 ps margin on placement parasitics,
and the route ECO repairs again with 5 ps on extracted parasitics. The figures below give, per
endpoint kind, how far the extracted hold slack of the routed block lies from the estimate of
the tree stage, so that the pre-route margin can be set per kind and per corner.

``scripts/hold_shift.tcl`` timed every hold endpoint of a run in the two modes of sign-off
(``sdc/bisha_dpd_func.sdc`` and ``sdc/bisha_dpd_shift.sdc``, propagated clocks) twice: on
``4_cts.odb`` with parasitics estimated from placement as ``flow/parasitics.tcl`` sets them, and
on ``6_final.odb`` with ``6_final.spef``. The shift of an endpoint is its routed slack less its
tree-stage slack. Mean, 5th percentile (nearest rank) and minimum are taken over the endpoints
whose tree-stage slack lies within 40 ps of the 15 ps margin (-25 to 55 ps), and a negative
shift means that the routed block has less slack than the estimate promised. The script ran at
SS and FF on the results of f08 to f11 (``release_build2`` to ``release_build5``), read-only,
on two threads with one database in memory at a time. Each run and corner took 146 to 170 s,
about 30 s for each tree-stage mode and 50 s for each routed mode. The logs are kept under
``/var/cache/bisha_dpd/holdshift/`` (``f11_SS.log`` and so on), and the table was written from
them.

Shift by kind
-------------

Figures in ps. The window column gives the f11 endpoints in the window and the endpoints of that
kind timed in both databases. The last column gives the lowest and highest 5th percentile of
f08, f09, f10 and f11.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - kind
     - window, f11
     - mean / p5 / min, f11
     - p5, f08 to f11
   * - SS
     - func
     - scan hop (SI)
     - 2,965 of 6,654
     - -0.1 / -2.1 / -15.3
     - -2.4 to -2.1
   * - SS
     - func
     - register D/SE
     - 602 of 6,643
     - +1.6 / -2.0 / -11.6
     - -6.1 to -2.0
   * - SS
     - shift
     - scan hop (SI)
     - 1,554 of 3,251
     - -0.2 / -1.9 / -14.3
     - -2.4 to -1.8
   * - SS
     - shift
     - scan_in head (SI)
     - 0 of 3
     - none
     - +2.0 to +3.0 (f08 and f10, one endpoint each)
   * - SS
     - shift
     - register D/SE
     - 322 of 3,099
     - -0.2 / -2.0 / -5.2
     - -3.3 to -1.9
   * - FF
     - func
     - scan hop (SI)
     - 6,652 of 6,654
     - 0.0 / -1.8 / -13.8
     - -1.9 to -1.8
   * - FF
     - func
     - register D/SE
     - 4,714 of 6,643
     - +0.4 / -2.9 / -17.2
     - -3.7 to -2.2
   * - FF
     - func
     - register-file input
     - 319 of 320
     - +3.7 / -5.3 / -7.2
     - -5.3 to -1.6
   * - FF
     - func
     - output port
     - 5 of 69
     - -1.0 / -4.5 / -4.5
     - -9.0 to -4.5
   * - FF
     - shift
     - scan hop (SI)
     - 3,251 of 3,251
     - -0.1 / -1.5 / -12.6
     - -1.7 to -1.5
   * - FF
     - shift
     - scan_in head (SI)
     - 3 of 3
     - +1.2 / -4.0 / -4.0
     - -6.0 to -4.0
   * - FF
     - shift
     - register D/SE
     - 1,976 of 3,099
     - 0.0 / -1.7 / -12.7
     - -2.2 to -1.7
   * - FF
     - shift
     - register-file input
     - 24 of 24
     - +0.2 / -3.8 / -5.3
     - -4.8 to -2.3
   * - FF
     - shift
     - output port
     - 0 of 3
     - none
     - -4.3 (f08, one endpoint)

At SS no register-file input or output port lies in the window in any run. The least routed
hold slack of f11 is 27.2 ps at SS and 6.9 ps at FF, both at ``lms/product_entry[2]`` (D) in
functional mode, the same as the hold slack of the cross-ratio table (``runs/f11_cross_ratio.rst``).

The mean shift is within 2 ps of zero for scan hops and register data in every run, and +0.2
to +4.8 ps for the register-file inputs at FF. In f11 the 5th percentile is -1.5 to -2.9 ps for
scan hops and register data, and the lowest of the four runs is -6.1 ps (f10, register data at
SS). Register-file inputs at FF reach -5.3 ps, and the output ports and chain heads at FF -4 to
-9 ps, where the percentile rests on the lowest one or two endpoints. Single endpoints lose up
to 21.5 ps (f08, register data at FF), so a margin set from the 5th percentile leaves about one
endpoint in twenty of the window to the route ECO.

Release 1.3 (run f12)
---------------------

After the margins were set from f08 to f11, the script ran on f12 (``release_build6``), whose
chains are reordered after the tree and whose tree stage repairs to the margins per kind. The
window is still 40 ps around 15 ps. Figures in ps, window / mean / p5 / min, and the least
routed slack of the kind; logs ``/var/cache/bisha_dpd/holdshift/f12_SS.log`` and
``f12_FF.log``::

   corner mode   kind                  window   mean    p5     min  least routed
   FF     func   scan hop (SI)           6651   -0.1   -1.2  -14.6    5.2
   FF     func   register D/SE           4682   +0.3   -2.6  -15.2    5.9
   FF     func   register-file input      320   +4.0   -3.9   -6.4    9.1
   FF     func   output port                1   -0.9   -0.9   -0.9   53.3
   FF     shift  scan hop (SI)           3275   -0.1   -1.2  -14.6    6.8
   FF     shift  scan_in head (SI)          2   -6.0   -8.5   -8.5   10.8
   FF     shift  register D/SE           1972   -0.1   -2.0  -12.2    9.9
   FF     shift  register-file input       24   +1.0   -2.7   -2.7   14.9
   SS     func   scan hop (SI)           5669   -0.1   -1.5  -12.2   24.1
   SS     func   register D/SE            546   +0.7   -3.0  -11.2   28.3
   SS     shift  scan hop (SI)           2783   -0.1   -1.4   -7.5   25.5
   SS     shift  scan_in head (SI)          1   +2.9   +2.9   +2.9   40.9
   SS     shift  register D/SE            302   -0.7   -3.0   -5.9   33.0

Every 5th percentile of f12 lies within the worst of f08 to f11 from which the margins were
taken (scan hops -1.2 and -1.5 against -1.9 and -2.4, register data -2.6 and -3.0 against -3.7
and -6.1, register-file inputs -3.9 against -5.3), except the two timed ``scan_in`` heads at FF in
shift mode, at -8.5 ps against -6.0 to -4.0; with the route ECO's 5 ps that is 13.5 ps, inside the
input kind's 15 ps. The heads are the endpoints whose margin was kept rather than derived.

What the figures do not cover
-----------------------------

In shift mode the timer passes no rising ``scan_clk`` edge through any of the 39 clock gates,
because ``scan_en`` and ``test_mode`` hold their SE pins at 1 and the timer takes the gates'
CLK to GCLK arcs as disabled by that constant (``report_disabled_edges``). Only 3,254 of the 6,662 SI pins (3 of the 8 chain heads) therefore
have a hold check in shift mode, and the flops behind clock gates are measured in functional
mode alone. In functional mode ``scan_in`` is held at 0, so the chain heads have no check
there. Both counts are the same in every run.

No endpoint was timed in one database only in any run, because the route ECO places its
buffers ahead of an endpoint and keeps the pin's name. The shift includes the route ECO's own
repair (3, 0, 4 and 5 hold buffers in f08 to f11), which is not separated out. The tree-stage
slacks are timed with the sign-off constraints, not with ``sdc/bisha_dpd_flow.sdc`` that the
repair used. The spread between f08 and f11 mixes the changes between those releases with the
scatter of the flow, and no run was repeated to separate the two.
