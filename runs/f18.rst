f18: the held-back apply to SIGNOFF PASS
========================================

f18 is ``make signoff`` in run f16's clone moved forward to commit ``42ed396``, which changes only
``flow/route_eco.tcl`` from f17: the stages up to global routing kept f16's databases (their stage
hashes equal a clean build's of ``42ed396``; run f19, a clean clone, repeats it from an empty
``build/``), and the route stage, fill, GDS and every check ran again, on eight threads with
detailed routing on twelve.

Route ECO
---------

::

   round 1  SS setup -49.1 ps, FF 17 slew pins   (as f15, f16 and f17)
   [INFO FLW-0909] Route ECO round 2: electrical, setup missed, sessions in the order fast, slow.
   [INFO FLW-0910] Route ECO at the fast corner: 72 loads of dpd_path/index/net5771 split behind 5 buffers.
   round 2  SS setup +2.9 ps, hold +16.6 ps; FF hold +5.3 ps, no slew or capacitance pin
   [INFO FLW-0986] Route ECO: setup, hold, slew and capacitance met at both corners after round 2.

Round 2 changed 6 cells (the five split buffers and one hold buffer) and rerouted 8 nets in
4.8 minutes with no router violation left; the slow session of round 2 found nothing to repair.

Sign-off
--------

``signoff run`` ended ``SIGNOFF PASS bisha_dpd: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` (the clone lay apart from the locked limits, so the lock check had
nothing to compare), the record check included. Figures from its ``report.json``:

- setup +2.9 ps at SS (``clk_dpd`` to ``clk_dpd``), +115.9 ps at TT, +161.4 ps at FF; hold +16.6
  ps at SS, +8.4 ps at TT, +5.3 ps at FF, the same in shift mode; every crossing pair at least
  +116.0 ps of setup at SS (``runs/f18_cross_ratio.rst``);
- 57,874 cells at synthesis (53,059 logic cells, 6,792 registers), 57,882 placed cells, cell area
  7,954.3 um2, utilization 55.15%, die 257.094 x 66.15 um;
- 266,292 um of wire, 0 router violations, DRC check passes (35,630 markers left out in the rules
  that stock blocks also break), LVS and routing pass;
- power 56.41 mW on the workload run (16.6 us), 37.64 mW of it in the register files; IR drop
  1.58% (9.9 mV);
- coverage 99.8% lines, 98.8% branches; mutants 96.7% and 80% (control).

Own checks
----------

``make -k checks-routed`` on the routed database: scan shift simulation, the four-state check,
the chain checks, SLVT share (0.28%), floorplan figures (54.16% at the start, 3.984 : 1) and the
cross-ratio table passed. The clock report passed at FF and failed at SS on two tree offsets, as
in f15 (the clock nets are routed before the route ECO and are the same)::

   FAIL clk_obs to clk_dpd: launch clock at most 82.5 after the capture clock on 215 crossing
        endpoints, at lms/bank_wdata_odd[35]$_DFFE_PP_/CLK to dpd_path/tap_gen[1].unit/written_odd[1]$_DFF_P_/CLK (limit 80)
   FAIL clk_cfg to clk_obs: launch clock at most 140.9 after the capture clock on 459 crossing
        endpoints, at packets/access_request$_SDFF_PN0_/CLK to lms/engine_gate/gate_cell_1/CLK (limit 140)

SS insertion 337.9 / 403.0 / 383.9 ps and skew 54.0 / 79.9 / 77.0 ps passed. The bounds protect the
setup budgets of the crossings (specification, *Clock pairs*); the setup slack of those two pairs
at SS is +401.3 and +969.1 ps. At the tree stage, on placement parasitics, the same offsets were
66.8 and 129.4 ps (run f16); routing added 15.7 and 11.5 ps.

The hold-buffer check first failed on run f17's round-3 log, left cut off in the same build
(commit ``0a4ca22`` records it as seen to fail; the route stage now removes the last run's ECO
logs); with that log moved out it passed: 987 at the tree stage at FF, 0 at SS, 34 in the route
ECO at FF (33 in round 1, 1 in round 2), 0 at SS. ``make views`` first stopped at the cross-ratio
table, which lacked the wire estimate (``PARASITICS_FILE``) since commit ``ab0755f``; with commit
``bea854f``'s fix it passed: every view read back, the SDC slacks equal to sign-off's, the model
within 10 ps of the flat port timing (largest -8.76 ps).

Open: the two tree offsets at SS.
