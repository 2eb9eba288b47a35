# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f11](runs/f11_routed.png)

The picture is the routed block of run f11 (die 257.094 x 66.15 um), drawn from its routed
database by `flow/routed_image.py`: cells in the colour of their unit, signal wires faint in the
colour of the unit that drives them, clock nets in black with the trunk in heavy lines, clock
buffers in yellow and clock gates in cyan, and the six register-file macros along the north edge.
`runs/f11_clock_tree.png` shows the clock tree alone over the placement.

## Status

Signed off. Run f11 is one `make signoff` on a clean clone of commit `d35d3d1` with an empty
`build/` (RTL of commit `8c74d5e`, testbench equal to the locked copy), on 8 threads with
detailed routing on 12 on this 15-core machine, in 104 minutes. Its `signoff run` ended
`SIGNOFF PASS bisha_dpd: 29 passed`, the record check included, `signoff run --release` on the
same database ended `SIGNOFF PASS` as well, every project check passed on that database, and the
pending list is empty. Figures below are from f11 unless a row names another run; `runs/f11.rst`
records it, and `runs/h04.rst` the tries that chose its clock balance.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f11 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 58,159 cells at synthesis (53,287 without buffers and ties), 61,125 placed cells in the routed block | f11 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f11 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.93 x 63.99 um (3.984:1) | f11 |
| starting utilization | 54% | 54.21% at the scan swap (54.38% with taps); 56.6% routed | f11 |
| setup at SS, every clock pair | not negative | least +2.2 ps (`clk_dpd` to `clk_dpd`), every pair positive, least crossing pair +109.6 ps | f11, `runs/f11_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | least +6.9 ps at FF (both modes), +22.4 ps at SS (shift), +16.5 ps at TT | f11 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg`; project targets 340 and 410 ps | 330.2 / 393.5 / 355.9 ps (351.0 / 394.8 / 355.9 in f10); 210.8 / 246.1 / 220.1 ps at FF | f11, own clock report |
| clock skew at SS | 80 ps per domain | 56.0 / 75.3 / 57.9 ps | f11, own clock report |
| tree offset on crossing paths | within the bounds of the specification (*Clock pairs*) | every pair within, the nearest `clk_obs` to `clk_dpd` at 74.2 ps against 80 | f11, own clock report |
| register-file clock pins | 10 to 150 ps ahead of their flops at SS and FF | all 12 within, 52.5 to 97.2 ps at SS and 23.5 to 56.5 ps at FF | f11, own clock report |
| port registers | within 5% of the period of their clock's mean | 7.8 / 36.8 / 41.9 ps at SS (limits 40.7 / 81.4 / 162.8) | f11 sign-off |
| clock slew | sign-off's 60 ps at TT | 27.9 ps | f11 |
| signal slew | Liberty's and the SDC's limits | passes at SS, TT and FF in both modes | f11 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f11 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on 37 of the die's 182 windows, as the tool chose, and left out 35,173 markers in rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f11 |
| SLVT share | at most 28% | 0.25% | f11, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f11 |
| scan | 8 chains, each inside one domain | 8 chains, 6,662 flops, shift simulation passes on the routed netlist | f11, own check |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f11 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93.3% and 80%; the 6 survivors are shown equivalent at the ports in `doc/verification.rst` | f11 sign-off |
| power | reported | 56.7 mW at SS on the sustained workload run (16.6 us) | f11 |
| hold buffers | at most 4,400 | 4,029: 4,024 at the tree stage for 3,472 endpoints and 5 in the route ECO; 3,452 on scan hops (f10: 4,066 and 4) | f11, `scripts/hold_buffers.tcl` |

Closed since release 1.1: `clk_dpd` insertion at SS. The balance no longer slows every
`clk_dpd` group until the means of the three trees lie within 27 ps. Each group takes the delay
cell that leaves the fewest crossing endpoints under the hold-repair margin (specification,
*Clock trees*, *Balance between the trees*), and the register-file clock pins of each quarter
hang on a trunk buffer of their own. The clock report checks the tree offset on crossing paths
(specification, *Clock pairs*) where it checked the 30 ps window on the means, and the latency
budget is calibrated on the timer (`runs/clock_budget.rst`: 334.2 ps for `clk_dpd` against 340).

Open items:

- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).
- Setup at SS is +2.2 ps (+8.7 ps in f10), and `clk_obs` skew at SS is 75.3 ps against 80; both
  are met with little margin (`runs/f11.rst`, *Weaknesses*).
- The starting means printed by the skew step of the tree stage can be off, which affects only a
  group that keeps no cell (`runs/f11.rst`).
- Hold buffers: 4,029 in f11, 3,452 of them on scan hops. Chains reordered along the tree's leaf
  groups with a scan-hop margin of 5 ps gave 944 at the tree stage and 967 after the route ECO in
  try h08 (`runs/h08.rst`), not yet through sign-off.

## Releases

Release 1.0 is the tag `v1.0` (run f07, not signed off: signal slew and clock insertion open).
Release 1.1 is the tag `v1.1` (run f10, `SIGNOFF PASS`, not signed off: `clk_dpd` insertion at SS
1.0 ps over its target).

Release 1.2 is the tag `v1.2`, on the commit that carries this README. Its RTL, constraints and
flow are those of commit `d35d3d1`, from which run f11 (`make signoff` on a clean clone with an
empty `build/`) built every result, the hand-off views included. Later commits change documents,
run records and the latency budget's scripts, move the scan chain checks into a script of their
own that also runs on the routed database (`make check-chains-routed`), and add two options of
the tree stage for the next release's tries (`SCAN_REORDER`, `HOLD_HOP_MARGIN`, `runs/h08.rst`),
which are unset in the release flow and leave its commands unchanged. The block in
release 1.2 is signed off: `SIGNOFF PASS` at `bisha_dpd` in the plain and the `--release` run,
every project check passing and nothing pending.

## Build and test

Required tools, all on the `chip` machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/bisha_dpd.toml --only lock,design,bench,coverage,mutants` |
| `make fourstate` | four-state Icarus simulation of the reset and clock start-up |
| `make place`, `make report` | the flow through detailed placement, and the placed timing report and picture |
| `make cts`, `make globalroute` | the planned clock tree with electrical, hold and setup repair, and global routing with an electrical and a setup repair |
| `make route`, `make final`, `make signoff-full` | detailed routing with the electrical and hold ECO in the routing process, fill, GDS and pictures, and `signoff run` in full |
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; 104 minutes for run f11 on this 15-core machine, 8 threads with 12 for detailed routing, outside CI |
| `make views` | the hand-off views from the routed database into `build/views`, each read back (`doc/integration.rst`) |
| `make checks-placed`, `make checks-routed` | the project's own checks on the placed or routed database |

`build/` holds every result and is rebuilt by `make` from the committed files; a stage is redone
when the content of its inputs changes.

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
