# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f09](runs/f09_routed.png)

The picture is the routed block of run f09 (die 257.094 x 66.15 um), drawn from its routed
database by `flow/routed_image.py`: cells in the colour of their unit, signal wires faint in the
colour of the unit that drives them, clock nets in black with the trunk in heavy lines, clock
buffers in yellow and clock gates in cyan, and the six register-file macros along the north edge.
`runs/f09_clock_tree.png` shows the clock tree alone over the placement.

## Status

Routed, with a GDS, **not signed off**: only `SIGNOFF PASS` from the `signoff` command signs the
block off. Run f09 is one `make signoff` on a clean clone of commit `2bb2f9c` with an empty
`build/` (RTL of commit `8c74d5e`), on 8 threads with detailed routing on 12 on this 15-core
machine, in 86 minutes. Its `signoff run` ended `SIGNOFF FAIL`, 25 checks passed, on four:
equiv and rtl, because the tree stage hung the LMS table's two clock pins on the net ahead of the
LMS engine's unit gate, which is not yet gated by that unit's enable (fixed in commit `0c16d24`);
electrical, only because the four slew rows of `signoff/pending` no longer matched a miss (every
slew, capacitance and fan-out item passed; the rows are removed in `fc11d67`); and record (power
58.9 mW against 56.7 recorded from f07). Every project check passed on f09's routed database.
Figures below are from f09 unless a row names another run; `runs/f09.rst` records it. Run f10,
the same from a clean clone of `fc11d67`, was not finished when this README was written.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f09 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 58,159 cells at synthesis (53,287 without buffers and ties), 61,259 placed cells in the routed block | f09 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f09 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.93 x 63.99 um (3.984:1) | f09 |
| starting utilization | 54% | 54.21% at the scan swap (54.38% with taps); 56.7% routed | f09 |
| setup at SS, every clock pair | not negative | least +1.8 ps (`clk_dpd` to `clk_dpd`), every pair positive | f09, `runs/f09_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | least +5.8 ps at FF, +16.8 ps at TT, +22.3 ps at SS (shift) | f09 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg` | 346.6 / 389.2 / 356.7 ps (all three within); 215.4 / 246.0 / 220.4 ps at FF | f09, own clock report |
| clock skew at SS | 80 ps per domain | 29.3 / 67.7 / 59.4 ps | f09, own clock report |
| mean arrivals of the three trees | within 30 ps | 26.9 ps at SS, 18.4 ps at FF | f09, own clock report |
| register-file clock pins | 10 to 150 ps ahead of their flops at SS and FF | all 12 within, 46.9 to 91.3 ps at SS and 20.9 to 51.7 ps at FF | f09, own clock report |
| clock slew | sign-off's 60 ps at TT | 33.1 ps | f09 |
| signal slew | Liberty's and the SDC's limits | passes at SS, TT and FF in both modes (sign-off failed electrical only on the four stale pending rows) | f09 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f09 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on 37 of the die's 182 windows, as the tool chose, and left out 35,088 markers in rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f09 |
| SLVT share | at most 28% | 0.29% | f09, own check |
| equivalence, gate simulation | pass | gatesim (24 runs) passes; equiv and rtl fail on the LMS table's two clock pins (above), and rtl on 615 registers downstream of that table | f09 |
| scan | 8 chains, each inside one domain | 8 chains, 6,662 flops, shift simulation passes on the routed netlist | f09, own check |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f09 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93.3% and 80%; the 6 survivors are shown equivalent at the ports in `doc/verification.rst` | f09 sign-off |
| power | reported | 58.9 mW at SS on the sustained workload run (16.6 us) | f09 |
| hold buffers | recorded | 4,156 hold buffers for 3,595 endpoints (f07: 5,253 for 3,657) | f09 |

Closed since run f07: signal slew (the enable distribution of `flow/test_distribution.tcl` and
the electrical repairs after the tree, at global route and in the route ECO), clock insertion at
SS on `clk_dpd` and `clk_obs` (the trunk with divided branches and the balance of
`doc/plan.rst`, section *Clocking*; the tries are in `runs/g31.rst`), the register-file clock
pins (a lead of 10 to 150 ps derived from the paths, chosen at both corners), and the hand-off
shift constraints, which now give sign-off's worst slacks (`doc/integration.rst`). The index
unit's exclusive fence is part of the floorplan (`doc/plan.rst`, *Floorplan*, gives its reason
and size).

Open items:

- Equivalence: f09's LMS table clock pins (fixed in `0c16d24`, to be shown by run f10).
- `clk_dpd` insertion has 3.4 ps to spare at SS in f09 (346.6 ps against 350). The means rule
  sets it: a divided register passes two clock gates more than a `clk_dpd` register, and the
  `clk_dpd` trees are slowed to within 27 ps of the divided mean (`runs/g31.rst`).
- Record: f09's power (58.9 mW on the workload run) is 3.9% over the 56.7 mW recorded from f07,
  more than the check allows; the figures are recorded again from the next run that passes.
- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).

## Releases

Release 1.0 is the tag `v1.0` (run f07, not signed off: signal slew and clock insertion open).
Release 1.1 is not tagged: f09, the last finished `make signoff`, failed equivalence.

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
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; 86 minutes for run f09 on this 15-core machine, 8 threads with 12 for detailed routing, outside CI |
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
