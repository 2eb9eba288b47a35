f16: the route ECO in rounds, stopped at sign-off
=================================================

f16 is ``make signoff`` on a clean clone of commit ``077ccb3`` with an empty ``build/`` on a new
machine of the same kind (15 cores), on eight threads with detailed routing on twelve, nothing
beside it. The clone was moved forward to commit ``c11d848`` while the tree stage ran, before the
route stage started; from ``077ccb3`` to ``c11d848`` only ``flow/route_eco.tcl``,
``scripts/hold_buffers.tcl`` and documents changed, so every stage before routing had the inputs
of run f15 (commit ``86f6275``). It reached the GDS in 75 minutes; its ``signoff run`` was stopped
after two groups, because the route ECO had already missed.

The stages before routing repeated f15. The scan swap read 53.98% utilization (``FLW-0903``,
7,835.3 um2 of cells and 970.4 um2 of macros in a 254.934 x 63.990 um core), and the tree stage
ended with the figures of f15's tree stage to the tenth of a ps (SS, ps)::

   clk_dpd insertion 331.8 skew 49.3 mean 323.2 flops 3506
   clk_obs insertion 401.9 skew 71.2 mean 369.6 flops 2503
   clk_cfg insertion 367.2 skew 58.0 mean 351.2 flops 660

On the tree-stage database with placement parasitics the project's clock report
(``scripts/clock_report.tcl``, SS) passed every line; the tree offsets were 66.8 ps for
``clk_obs`` to ``clk_dpd`` (bound 80) and 129.4 ps for ``clk_cfg`` to ``clk_obs`` (bound 140),
against 82.5 and 140.9 ps on f15's routed block. Global routing had no overflow, and its setup
repair ended at -5.1 ps on ``clk_dpd`` at SS on the global-route estimate.

Route ECO
---------

Commit ``5ecc1cb`` repeats the route ECO while a corner misses after the reroute, up to three
rounds (``flow/route_eco.tcl``). The slow session went first in every round. Figures after each
reroute (extracted wires, one corner a session)::

   round 1  SS setup -49.1 ps, FF 17 slew pins   (f15's result)
   round 2  SS setup -29.9 ps, FF 21 slew pins
   round 3  SS setup -29.3 ps, FF 15 slew pins
   [WARNING FLW-0987] Route ECO: misses remain after 3 rounds.

Each slow session repaired setup to +2.8 or +2.9 ps on its estimate, and each reroute took it
back. On the routed block the worst path at SS (slack -29.3 ps) runs from
``dpd_path/index/radius[4]`` to ``dpd_path/index/base[2]``; 95.7 ps of it is the wire of one net,
``dpd_path/index/net5771``, which a ``BUFx16f`` (``wire5778``) drives into 72 loads over 15 x
31 um of the index fence (57.5 fF), arriving at 287.8 ps of slew at SS, just under the 288 ps at
which the ECO's electrical repair (10% margin) acts. The slow session's setup repair resized
loads of that net in each round, so the net lost its wires; the fast session, which runs second,
then saw it on placement estimates and found no slew miss, and after the reroute the FF slew
limit was missed again on its loads.

Commit ``c48cb83`` lets a corner that missed a slew or capacitance limit lead the next round, so
that its electrical repair sees the routed wire, and counts a hold miss after the reroute as a
miss too. Run f17 is that commit's route stage on f16's global-route database (the stage hashes
of every earlier stage are equal).

Open: the tree offsets of the routed block, which f16 did not reach.
