f19: release run of release 1.4
===============================

f19 is ``make signoff`` on a clean clone of commit ``42ed396`` with an empty ``build/``, in a
folder beside the locked limits, on eight threads with detailed routing on twelve; run f18 ran
beside it for part of the time. It reached the GDS in 71 minutes and the end of ``signoff run`` in
84.

Its route ECO repeated f18's line for line (round 1: -49.1 ps at SS and 17 slew pins at FF;
round 2: the 72 loads of ``dpd_path/index/net5771`` split behind five buffers, then +2.9 ps at SS
and no slew pin; ``FLW-0986`` after round 2), and its routed netlist (``6_final.v``) and DEF are
byte-equal to f18's. Every figure of its ``report.json`` equals f18's but the bench's simulation
time. ``signoff run`` ended::

   SIGNOFF PASS bisha_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock check passing. ``make -k checks-routed`` gave the results of f18 (``runs/f18.rst``):
every check passes but the clock report at SS, on the two tree offsets (``clk_obs`` to
``clk_dpd`` 82.5 ps against 80, ``clk_cfg`` to ``clk_obs`` 140.9 ps against 140); the hold-buffer
check passed at once (987, 0, 34 and 0), there being no former run's logs in a clean build. Its
``make views`` stopped at the cross-ratio table for want of the wire estimate, as f18's had; it
was run again in the same clone at commit ``aa657e9``, with the fix of commit ``bea854f``, and
passed: every view read back, the SDC slacks equal to sign-off's. ``signoff run --release`` in that
clone on the same database ended ``SIGNOFF PASS bisha_dpd: 29 passed``.
