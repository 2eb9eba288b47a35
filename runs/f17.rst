f17: the corner with a slew miss leads the next round, stopped in the route ECO
==============================================================================

f17 is ``make signoff`` in run f16's clone moved forward to commit ``c48cb83``, which changes only
``flow/route_eco.tcl``: the stages up to global routing kept f16's databases (``cts: inputs
unchanged``, ``globalroute: inputs unchanged``) and the route stage started again. In the next
round a corner that missed a slew or capacitance limit after the reroute now goes first, and a
hold miss after the reroute starts a round too.

Round 1 repeated f16's (SS setup -49.1 ps, 17 slew pins at FF). Round 2 started::

   [INFO FLW-0909] Route ECO round 2: electrical, setup missed, sessions in the order fast, slow.
   route eco fast before: 17 slew and 0 capacitance violations
   route eco fast after the electrical repair: 17 slew and 0 capacitance violations

The fast session saw the 17 pins on their extracted wire, and ``repair_design`` left every one of
them: it buffers a net by its own estimate of the wire, which puts ``dpd_path/index/net5771``
within the limit. The slow session then repaired setup to +2.9 ps on its estimate, and after the
reroute the block read -44.7 ps at SS and 18 slew pins at FF. The run was stopped in round 3.

Commit ``42ed396`` splits the loads of a net that still misses the slew limit on its extracted
wire after the electrical repair; on f16's routed block, with the new nets on placement estimates,
that split the 72 loads of ``net5771`` behind five buffers and left no slew pin at FF. Run f18
follows.
