# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f21](runs/f21_routed.png)

The picture is the routed block of run f21 (die 257.094 x 66.15 um), drawn from its routed
database by `flow/routed_image.py`:
cells in the colour of their unit, signal wires faint in the colour of the unit that drives them,
clock nets in black with the trunk in heavy lines, clock buffers in yellow and clock gates in cyan,
and the six register-file macros along the north edge. `runs/f21_clock_tree.png` shows the clock
tree alone over the placement.

## Status

Release 1.5, the base at `TAPS` = 2, is signed off: run f21, one `make signoff` on a clean clone
of commit `16b5ff0` with an empty `build/`, beside the locked limits, ended `SIGNOFF PASS
bisha_dpd: 29 passed` (the lock and record checks included), every project check and `make views`
passed, and `signoff/pending` is empty. Everything in this section is about release 1.5; the
derivative at three taps has reached global route (next section).

Release 1.5 has the RTL and constraints of release 1.4. Release 1.4 mended two faults of release
1.3 in the RTL: an apply during an LMS pass switched the LMS values at different slots, and a
`STATUS` read at the end of a capture or pass could show neither the ACTIVE bit nor the outcome.
An apply that comes during a pass is held back from the LMS shadows until the pass ends, with
writes to their registers waiting meanwhile, and `STATUS` reads the outcome pulses with the
sticky bits (`doc/interface.rst`, *Configuration and apply* and *Registers*). The bench tests
`apply_pass` and `status_edges` fail on release 1.3's RTL and pass on release 1.4's at both tap
counts.

Before its repair rounds, the route ECO now brings the crossings' tree offsets within the bounds
of the specification (*Clock pairs*) on the extracted wires of the first detailed route, by giving
the clock cell ahead of a pair's worst capture pin a slower master that fits in its place
(`flow/tree_offsets.tcl`). In f21 it made `clkbuf_3_4_0_clocks_group_2_dpd` a `BUFx6f` and
`clocks/delay_1`, the delay cell ahead of the LMS engine's west unit gate, an `HB1xp67`. The
route ECO then repeats its repair on the rerouted, extracted wires while a corner misses, lets the
corner with a slew miss lead the next round, and splits the loads of a net whose extracted wire
misses the slew limit that the electrical repair leaves (`doc/plan.rst`, *Electrical repair by
stage*). Run f20, the same flow's route stage and sign-off on run f16's global-route database,
gave the same figures (`runs/f20.rst`).

Figures below are from f21 (`runs/f21.rst`, `runs/f21_cross_ratio.rst`) unless a row names
another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f21 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 57,874 cells at synthesis (53,059 logic cells), 57,882 placed cells in the routed block (f12: 58,159 and 57,949) | f21 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f21 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.934 x 63.99 um (3.984:1) | f21 |
| starting utilization | 54% | 53.98% at the scan swap (54.16% with taps); 55.15% routed | f21 |
| setup at SS, every clock pair | not negative | least +2.3 ps (`clk_dpd` to `clk_dpd`), every pair positive, least crossing pair +116.0 ps | f21, `runs/f21_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | +5.3 ps at FF, +8.4 ps at TT, +16.6 ps at SS, the same in both modes (f12: +5.2, +12.2, +24.1) | f21 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg`; project targets 340 and 410 ps | 337.9 / 403.0 / 383.9 ps (f12: 328.8 / 388.7 / 356.6); 217.2 / 259.1 / 248.1 ps at FF | f21, own clock report |
| clock skew at SS | 80 ps per domain | 54.0 / 79.9 / 77.0 ps (f12: 56.7 / 69.6 / 59.1) | f21, own clock report |
| tree offset on crossing paths | within the bounds of the specification (*Clock pairs*) | all six within at SS and FF; nearest at SS `clk_obs` to `clk_dpd` 76.3 ps (bound 80) and `clk_cfg` to `clk_obs` 137.1 ps (bound 140), 82.5 and 140.9 ps before the route ECO's tree-offset step | f21, own clock report |
| register-file clock pins | 10 to 150 ps ahead of their flops at SS and FF | all 12 within, 47.9 to 79.4 ps at SS and 20.3 to 43.0 ps at FF | f21, own clock report |
| port registers | within 5% of the period of their clock's mean | 6.1 / 36.3 / 47.4 ps at SS (limits 40.7 / 81.4 / 162.8) | f21 sign-off |
| clock slew | sign-off's 60 ps at TT | 44.6 ps | f21 |
| signal slew | Liberty's and the SDC's limits | passes at SS, TT and FF in both modes, worst 261.5 ps at SS against 320 | f21 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f21 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on a sample of the die's windows, as the tool chose, and left out 35,630 markers in rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f21 |
| SLVT share | at most 28% | 0.28% | f21, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f21 |
| scan | 8 chains, each inside one domain | 8 chains, 6,663 flops, reordered after the tree; shift simulation and the chain checks pass on the routed netlist | f21, own checks |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f21 sign-off |
| mutants | 85% of 30, 70% of 20 control | 96.7% and 80% (29 of 30, 16 of 20; 2 control mutants proved equivalent by sign-off); the survivors are discussed in `doc/verification.rst` | f21 sign-off |
| power | reported | 56.41 mW at SS on the sustained workload run (16.6 us), 37.64 mW of it in the register files (f12: 56.5 mW) | f21 |
| hold buffers | at most 4,400; project target at most 2,000 | 1,021: 987 at the tree stage and 34 in the route ECO (f12: 846) | f21, `scripts/hold_buffers.tcl` |

Closed since release 1.4: the clock report's two tree offsets at SS (`clk_obs` to `clk_dpd` and
`clk_cfg` to `clk_obs`), which release 1.4 missed by 2.5 and 0.9 ps.

Open items:

- `clk_obs` skew at SS is 79.9 ps against 80.
- The route ECO's tree-offset step only slows capture clocks, in place, timed at SS alone; it
  would not mend an offset whose capture cell has no slower master that keeps the other limits
  (`FLW-0913`), and what it costs in hold at FF is left to the repair rounds that follow it.
- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).
  `doc/integration.rst` still gives most figures from runs f07 and f12.
- Setup at SS is +2.3 ps after the route ECO, and hold at FF +5.3 ps, the route ECO's margin; both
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

Release 1.4 is the tag `v1.4` (commit `36a37de`; RTL, constraints and flow of commit `42ed396`,
run f19, `runs/f19.rst`): `SIGNOFF PASS`, not signed off, as the clock report missed two tree
offsets at SS.

Release 1.5 is the tag `v1.5`, on the commit that carries this README. Its RTL, constraints and
flow are those of commit `16b5ff0`, from which run f21 (`make signoff` on a clean clone with an
empty `build/`, `runs/f21.rst`) built every result through sign-off, the project's checks and the
views; later commits change documents, run records and pictures only. The block in release 1.5
is signed off: `SIGNOFF PASS` at `bisha_dpd` in the plain and the `--release` run, nothing
pending, and every project check passes.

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
| `make route`, `make final`, `make signoff-full` | detailed routing with the tree-offset step and the electrical and hold ECO in the routing process, fill, GDS and pictures, and `signoff run` in full |
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; 72 minutes to the GDS and 84 to the end of `signoff run` for run f21 on this 15-core machine, with run f20 beside it for part of the time, 8 threads with 12 for detailed routing, outside CI |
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
