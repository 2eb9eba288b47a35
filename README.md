# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f19](runs/f18_routed.png)

The picture is the routed block of runs f18 and f19 (die 257.094 x 66.15 um; the two runs' routed
netlists and DEF files are byte-equal), drawn from its routed database by `flow/routed_image.py`:
cells in the colour of their unit, signal wires faint in the colour of the unit that drives them,
clock nets in black with the trunk in heavy lines, clock buffers in yellow and clock gates in cyan,
and the six register-file macros along the north edge. `runs/f18_clock_tree.png` shows the clock
tree alone over the placement.

## Status

Release 1.4, the base at `TAPS` = 2, passes `signoff run` (`SIGNOFF PASS` at `bisha_dpd`) and is
not signed off: the project's clock report misses two tree offsets at SS, which `signoff/pending`
lists with their figures and bounds. Everything in this section is about release 1.4; the
derivative at three taps has reached global route (next section).

Release 1.4 mends two faults of release 1.3 in the RTL: an apply during an LMS pass switched the
LMS values at different slots, and a `STATUS` read at the end of a capture or pass could show
neither the ACTIVE bit nor the outcome. An apply that comes during a pass is now held back from
the LMS shadows until the pass ends, with writes to their registers waiting meanwhile, and
`STATUS` reads the outcome pulses with the sticky bits (`doc/interface.rst`, *Configuration and
apply* and *Registers*). The bench tests `apply_pass` and `status_edges` fail on release 1.3's RTL
and pass on release 1.4's at both tap counts.

The route ECO repeats its repair on the rerouted, extracted wires while a corner misses, lets the
corner with a slew miss lead the next round, and splits the loads of a net whose extracted wire
misses the slew limit that the electrical repair leaves (`doc/plan.rst`, *Electrical repair by
stage*). Run f19 is one
`make signoff` on a clean clone of commit `42ed396` with an empty `build/`, beside the locked
limits, on 8 threads with detailed routing on 12 on this 15-core machine: `SIGNOFF PASS
bisha_dpd: 29 passed`, the lock and record checks included, and `signoff run --release` on the
same database ended as given under *Releases*. Run f18, the same commit's route stage and sign-off
on run f16's global-route database, gave byte-equal routed netlist and DEF and the same sign-off
figures; its records are `runs/f18.rst` and `runs/f18_cross_ratio.rst`. Every project check
passes on that database except the clock report at SS, on the two tree offsets in the table below.

Figures below are from f19 (equal to f18's) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f19 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 57,874 cells at synthesis (53,059 logic cells), 57,882 placed cells in the routed block (f12: 58,159 and 57,949) | f19 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f19 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.934 x 63.99 um (3.984:1) | f19 |
| starting utilization | 54% | 53.98% at the scan swap (54.16% with taps); 55.15% routed | f19 |
| setup at SS, every clock pair | not negative | least +2.9 ps (`clk_dpd` to `clk_dpd`), every pair positive, least crossing pair +116.0 ps | f18, `runs/f18_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | +5.3 ps at FF, +8.4 ps at TT, +16.6 ps at SS, the same in both modes (f12: +5.2, +12.2, +24.1) | f19 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg`; project targets 340 and 410 ps | 337.9 / 403.0 / 383.9 ps (f12: 328.8 / 388.7 / 356.6); 217.2 / 259.1 / 248.1 ps at FF | f18, own clock report |
| clock skew at SS | 80 ps per domain | 54.0 / 79.9 / 77.0 ps (f12: 56.7 / 69.6 / 59.1) | f18, own clock report |
| tree offset on crossing paths | within the bounds of the specification (*Clock pairs*) | **two over**: `clk_obs` to `clk_dpd` 82.5 ps against 80 and `clk_cfg` to `clk_obs` 140.9 ps against 140 at SS; the other four pairs within at SS, all six within at FF | f18, own clock report |
| register-file clock pins | 10 to 150 ps ahead of their flops at SS and FF | all 12 within, 45.0 to 77.8 ps at SS and 18.4 to 42.8 ps at FF | f18, own clock report |
| port registers | within 5% of the period of their clock's mean | 6.1 / 35.9 / 47.4 ps at SS (limits 40.7 / 81.4 / 162.8) | f19 sign-off |
| clock slew | sign-off's 60 ps at TT | 44.7 ps | f19 |
| signal slew | Liberty's and the SDC's limits | passes at SS, TT and FF in both modes, worst 261.5 ps at SS against 320 | f19 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f19 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on a sample of the die's windows, as the tool chose, and left out 35,630 markers in rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f19 |
| SLVT share | at most 28% | 0.28% | f18, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f19 |
| scan | 8 chains, each inside one domain | 8 chains, 6,663 flops, reordered after the tree; shift simulation and the chain checks pass on the routed netlist | f18, own checks |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f19 sign-off |
| mutants | 85% of 30, 70% of 20 control | 96.7% and 80% (29 of 30, 16 of 20; 2 control mutants proved equivalent by sign-off); the survivors are discussed in `doc/verification.rst` | f19 sign-off |
| power | reported | 56.41 mW at SS on the sustained workload run (16.6 us), 37.64 mW of it in the register files (f12: 56.5 mW) | f19 |
| hold buffers | at most 4,400; project target at most 2,000 | 1,021: 987 at the tree stage and 34 in the route ECO (f12: 846) | f18, `scripts/hold_buffers.tcl` |

Closed since release 1.3: the two RTL faults above (issue of an apply during an LMS pass, and
`STATUS` at the end of a capture or pass), with their tests; the route ECO's miss on its own
reroute; `make views`, which had stopped at the cross-ratio table since commit `ab0755f` for want
of the wire estimate.

Open items:

- The two tree offsets at SS over their bounds (targets table; `signoff/pending`): `clk_obs` to
  `clk_dpd` at `lms/bank_wdata_odd[35]` to `dpd_path/tap_gen[1].unit/written_odd[1]`, and
  `clk_cfg` to `clk_obs` at `packets/access_request` to the LMS engine's clock gate. The bounds
  protect the setup budgets of the crossings; those two pairs have +401.3 and +969.1 ps of setup
  at SS. The offsets are 66.8 and 129.4 ps at the tree stage and grow in routing (`runs/f18.rst`).
- `clk_obs` skew at SS is 79.9 ps against 80.
- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).
  `doc/integration.rst` still gives most figures from runs f07 and f12.
- Setup at SS is +2.9 ps after the route ECO, and hold at FF +5.3 ps, the route ECO's margin; both
  are met with little margin.
- An apply held back during a pass blocks the packet port for a write to an LMS register until
  the pass ends (design review row 58, accepted). The bench checks none of the design review's
  rows 19 to 21 and 24 exactly, nor the `ACT_SRST` output edges (it allows a 32-edge zone).
- The hold margins come from runs whose chains were not reordered (`runs/hold_shift.rst`).
- The starting means printed by the skew step of the tree stage can be off, which affects only a
  group that keeps no cell (`runs/f11.rst`).
- The message id FLW 990 is used twice in the flow (the index fence's report in
  `flow/place_regions.tcl` and a chain fork error in `flow/scan_reorder.tcl`).

## Derivative at three taps

The derivative `bisha_dpd_taps3` is the same RTL at `TAPS` = 3, with nine register files and a
768-cycle LMS pass, chosen by the build configuration (`make CONFIG=taps3 ...`, the define
`BISHA_DPD_TAPS=3`, `design_taps3.json`, `signoff/bisha_dpd_taps3.toml`, `flow/taps3.mk` and the
derivative's stage scripts in `flow/taps3/`). It is not released: it has reached global route.
Figures are from commit `ab0755f` (runs d02 and d03, and try t04) and the bench run of the
derivative's configuration; `doc/plan.rst` (*Derivative at three taps*) derives its outline,
zones, pins and clock trees.

| item | target | derivative |
|---|---|---|
| bench | pass, `lms_cycles` exactly 768 | every run passes: 768 cycles, latency 18, 1000 samples per 1000 cycles; coverage 99.8% lines, 99.3% branches; mutants 90% and 80% (27 of 30, 16 of 20) |
| cells at synthesis | ceiling 104,000 | 69,592 (7,654 flops) |
| outline | 4:1 at 54% on the scan netlist | core 282.852 x 70.470 um (4.014:1, 54.01%), die 285.012 x 72.630 um (20,700.4 um2); the die area is not yet a locked goal |
| placed timing at SS | within 5% of the period (`clk_dpd` no worse than -40 ps) | +0.5 / +21.9 / +523 ps, no failing endpoint (d02) |
| clock insertion / skew at SS, tree stage | 340 / 410 ps, 80 ps | 337.8 / 366.5 / 374.4 ps, 67.2 / 72.4 / 54.1 ps (d03) |
| clock insertion / skew at SS, global route | routed 345 / 415 ps, 80 ps | 365.9 / 381.5 / 387.5 ps, 84.4 / 77.1 / 59.2 ps on global-route parasitics: `clk_dpd` over (d03) |
| tree offsets | bounds of *Clock pairs* | `clk_cfg` to `clk_dpd` 72.3 ps (bound 60) and to `clk_obs` 168.4 ps (bound 140) at SS; the rest pass, all pass at FF (d03) |
| register-file clock pins | 10 to 150 ps at SS and FF | all 18 within (d03) |
| hold buffers | at most 2,000 | 929 (d03) |
| global route | no overflow | no overflow, 55.3% utilization (d03) |
| static IR drop, estimate before routing | 2.5% | 2.2% with 16.5 mW of register files (`scripts/ir_estimate.tcl`, d03) |

Open for the derivative: the `clk_dpd` insertion and skew after global route, where three trunk
nets take M4 against their M6-M7 clock range (`runs/t05.rst`); the two `clk_cfg` tree offsets,
from the packet unit's clock gate at the east end fed over 138 um from its divider copy in the middle (`runs/d03.rst`); the
mutants 10 and 15 that survive only at three taps (`doc/verification.rst`); the die area goal in
the derivative's locked limits; detailed routing, sign-off, hand-off views of its own and its
integration notes. The flow's settings for the derivative keep the base's stage inputs
byte-equal (`runs/d01.rst`), and `make settings` holds the base's clock and floorplan settings
to release 1.3's.

## Releases

Release 1.0 is the tag `v1.0` (run f07, not signed off: signal slew and clock insertion open).
Release 1.1 is the tag `v1.1` (run f10, `SIGNOFF PASS`, not signed off: `clk_dpd` insertion at SS
1.0 ps over its target). Release 1.2 is the tag `v1.2` (run f11 on commit `d35d3d1`, signed off).

Release 1.3 is the tag `v1.3` (run f12 on commit `4b52adb`, signed off; `runs/f12.rst`).

Release 1.4 is the tag `v1.4`, on the commit that carries this README. Its RTL, constraints and
flow are those of commit `42ed396`, from which run f19 (`make signoff` on a clean clone with an
empty `build/`, `runs/f19.rst`) built every result through sign-off and the project's checks.
Later commits change documents, run records and pictures, the hold-buffer check's message, the
route stage's removal of a former run's ECO logs (nothing to remove in a clean build) and the wire
estimate given to the views' cross-ratio table (`mk/views.mk`); `make views` was run again in f19's
clone at commit `aa657e9`, whose scripts and makefiles are the release commit's, and read every
view back. Release 1.4 is not signed off: it gives `SIGNOFF PASS` at `bisha_dpd` in the plain
and the `--release` run, and the project's clock report misses the two tree offsets at SS that
`signoff/pending` lists.

## Build and test

Required tools, all on the `chip` machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command: `make settings`, then the base and the derivative side by side, each with bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on the placed database; each configuration's output in `build/ci/` |
| `make settings` | holds the base's clock and floorplan settings and stage scripts to release 1.3's (`scripts/base_settings.ref`) |
| `make bench` | `signoff run signoff/bisha_dpd.toml --only lock,design,bench,coverage,mutants`; with `CONFIG=taps3`, the derivative's, into `build/signoff/bench-taps3` |
| `make stage-hashes` | a configuration's stage hashes |
| `make fourstate` | four-state Icarus simulation of the reset and clock start-up |
| `make place`, `make report` | the flow through detailed placement, and the placed timing report and picture |
| `make cts`, `make globalroute` | the planned clock tree with electrical, hold and setup repair, and global routing with an electrical and a setup repair |
| `make route`, `make final`, `make signoff-full` | detailed routing with the electrical and hold ECO in the routing process, fill, GDS and pictures, and `signoff run` in full |
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; 71 minutes to the GDS and 84 to the end of `signoff run` for run f19 on this 15-core machine, with run f18 beside it for part of the time, 8 threads with 12 for detailed routing, outside CI |
| `make views` | the hand-off views from the routed database into `build/views`, each read back (`doc/integration.rst`) |
| `make checks-placed`, `make checks-routed` | the project's own checks on the placed or routed database |

Every target takes `CONFIG=taps3` for the derivative, whose results go to the variant `taps3`
and whose own checks write to `build/checks-taps3`. `build/` holds every result and is rebuilt by
`make` from the committed files; a stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with clocking and the planned clock tree, reset, floorplan
  and derived budgets.
- `doc/interface.rst`: ports, registers, packets, number formats and arithmetic, reset edges,
  and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table, with the review of the compander refresh path.
- `doc/verification.rst`: the testbench runs, the four-state check, coverage, mutants and the
  project's own sign-off scripts.
- `doc/integration.rst`: integration notes and the hand-off views.
- `runs/`: the run table and a record of each run that decided something.
