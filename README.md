# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f12](runs/f12_routed.png)

The picture is the routed block of run f12 (die 257.094 x 66.15 um), drawn from its routed
database by `flow/routed_image.py`: cells in the colour of their unit, signal wires faint in the
colour of the unit that drives them, clock nets in black with the trunk in heavy lines, clock
buffers in yellow and clock gates in cyan, and the six register-file macros along the north edge.
`runs/f12_clock_tree.png` shows the clock tree alone over the placement.

## Status

The RTL on `main` mends two faults of release 1.3 (an apply during an LMS pass switched the LMS
values at different slots, and a `STATUS` read at the end of a capture or pass could show
neither the ACTIVE bit nor the outcome): an apply that comes during a pass is held back from the
LMS shadows until the pass ends, with writes to their registers waiting meanwhile, and `STATUS`
reads the outcome pulses with the sticky bits (`doc/interface.rst`, *Configuration and apply*
and *Registers*). The bench tests `apply_pass` and `status_edges` fail on release 1.3's RTL and
pass on it at both tap counts. Its layout, run f15 on commit `86f6275` (`runs/f15.rst`), is
**not signed off**: `SIGNOFF FAIL` on setup at SS (-49.1 ps in the actuator's index unit after
the route ECO), on 17 slew pins at FF on the same paths and on the record check, and the own
clock report has two tree offsets over their bounds (82.5 ps against 80, 140.9 against 140).
Runs f13 and f14 (`runs/f13.rst`, `runs/f14.rst`) record the first form of the mend, given up in
layout. The derivative was carried through global route on the same RTL (tree stage at SS:
323.0 / 369.7 / 375.8 ps insertion, 59.0 / 72.3 / 62.4 ps skew); its record is not written.
Until f15's misses are mended, release 1.3 below stays the signed-off release, and the figures
in the rest of this section are release 1.3's.


Release 1.3, the base at `TAPS` = 2, is the signed-off release, and everything in this section is
about it; the derivative at three taps has reached global route (next section).
The base is signed off. Run f12 is one `make signoff` on a clean clone of commit `4b52adb` with an empty
`build/` (RTL of commit `8c74d5e`, testbench equal to the locked copy), on 8 threads with
detailed routing on 12 on this 15-core machine, in 103 minutes. Its `signoff run` ended
`SIGNOFF PASS bisha_dpd: 28 passed`, the record check included (the clone lay apart from the
locked limits, so its lock check had nothing to compare), `signoff run --release` on the same
database from a clone of the same commit beside the locked limits ended
`SIGNOFF PASS bisha_dpd: 29 passed` with the lock check passing, every project check passed on
that database, and the pending list is empty.
Figures below are from f12 unless a row names another run; `runs/f12.rst` records it, beside
release 1.2's run f11.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f12 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 58,159 cells at synthesis (53,287 without buffers and ties), 57,949 placed cells in the routed block (f11: 61,125) | f12 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f12 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.93 x 63.99 um (3.984:1) | f12 |
| starting utilization | 54% | 54.21% at the scan swap (54.38% with taps); 55.2% routed (f11: 56.6%) | f12 |
| setup at SS, every clock pair | not negative | least +2.4 ps (`clk_dpd` to `clk_dpd`), every pair positive, least crossing pair +113.5 ps | f12, `runs/f12_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | +5.2 ps at FF, +12.2 ps at TT, +24.1 ps at SS, the same in both modes (f11: +6.9, +16.5, +22.4) | f12 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg`; project targets 340 and 410 ps | 328.8 / 388.7 / 356.6 ps (f11: 330.2 / 393.5 / 355.9); 203.7 / 245.5 / 220.4 ps at FF | f12, own clock report |
| clock skew at SS | 80 ps per domain | 56.7 / 69.6 / 59.1 ps (f11: 56.0 / 75.3 / 57.9) | f12, own clock report |
| tree offset on crossing paths | within the bounds of the specification (*Clock pairs*) | every pair within, the nearest `clk_obs` to `clk_dpd` at 67.4 ps against 80 (f11: 74.2) | f12, own clock report |
| register-file clock pins | 10 to 150 ps ahead of their flops at SS and FF | all 12 within, 51.9 to 93.8 ps at SS and 23.3 to 54.1 ps at FF | f12, own clock report |
| port registers | within 5% of the period of their clock's mean | 7.4 / 35.3 / 41.6 ps at SS (limits 40.7 / 81.4 / 162.8) | f12 sign-off |
| clock slew | sign-off's 60 ps at TT | 28.3 ps | f12 |
| signal slew | Liberty's and the SDC's limits | passes at SS, TT and FF in both modes | f12 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f12 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on 37 of the die's 182 windows, as the tool chose, and left out 35,121 markers in rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f12 |
| SLVT share | at most 28% | 0.26% | f12, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass on the reordered netlist | f12 |
| scan | 8 chains, each inside one domain | 8 chains, 6,662 flops, reordered after the tree; shift simulation and the chain checks pass on the routed netlist | f12, own checks |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f12 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93.3% and 80%; the 6 survivors are shown equivalent at the ports in `doc/verification.rst` | f12 sign-off |
| power | reported | 56.5 mW at SS on the sustained workload run (16.6 us), f11: 56.7 mW | f12 |
| hold buffers | at most 4,400; project target for release 1.3 at most 2,000 | 846: 838 at the tree stage for 736 endpoints and 8 in the route ECO; 139 on scan hops (f11: 4,029, 3,452 on scan hops) | f12, `scripts/hold_buffers.tcl` |

Closed since release 1.2: hold buffers, 846 against 4,029 (target at most 2,000). The
repair before routing gives each endpoint kind (scan hop, register, register-file input, output
port, anything an input port reaches) a margin of its own at FF and SS, derived from the shift
between the placement estimate and the extracted slack in runs f08 to f11 with its spread
(specification, *Hold repair*: FF 7 / 11 / 14 / 19 / 15 ps, SS 8 / 16 / 14 / 19 / 15 ps), in place
of a flat 15 ps; and each scan chain is reordered after the tree within itself, along the tree's
leaf groups, with its head chosen against the `scan_in` arrival (specification, *Scan*). The
reorder alone saved 1,034 buffers at the tree stage (try h07), the margins and the head choice
2,152 more (`runs/f12.rst`). Placed cells fell by 3,176 and power at SS by 0.22 mW (0.4%: the
register files draw 37.6 of the 56.5 mW). Closed in release 1.2: `clk_dpd` insertion at SS, by
the balance from the crossing paths (`runs/f11.rst`).

Open items:

- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).
- Setup at SS is +2.4 ps after the route ECO mended -7.3 ps, and hold at FF +5.2 ps, the route
  ECO's margin; both are met with little margin (`runs/f12.rst`, *Weaknesses*).
- The hold margins come from runs whose chains were not reordered. Measured on f12 after the
  release, every kind's shift lies within the figures the margins were set from, except the two
  timed `scan_in` heads at FF (-8.5 ps, inside the input kind's 15 ps with the ECO's 5;
  `runs/hold_shift.rst`). Chain 6's head stands 23.4 ps after the `scan_in` reference
  (`runs/f12.rst`).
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

Release 1.3 is the tag `v1.3`, on the commit that carries this README. Its RTL, constraints and
flow are those of commit `4b52adb`, from which run f12 (`make signoff` on a clean clone with an
empty `build/`) built every result, the hand-off views included. Later commits change documents,
run records, the pictures and a probe of the reorder's tail rule (`tests/scan_reorder`). The
block in release 1.3 is signed off: `SIGNOFF PASS` at `bisha_dpd` in the plain and the
`--release` run, every project check passing and nothing pending.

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
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; 103 minutes for run f12 on this 15-core machine, 8 threads with 12 for detailed routing, outside CI |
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
