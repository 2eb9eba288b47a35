# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f10](runs/f10_routed.png)

The picture is the routed block of run f10 (die 257.094 x 66.15 um), drawn from its routed
database by `flow/routed_image.py`: cells in the colour of their unit, signal wires faint in the
colour of the unit that drives them, clock nets in black with the trunk in heavy lines, clock
buffers in yellow and clock gates in cyan, and the six register-file macros along the north edge.
`runs/f10_clock_tree.png` shows the clock tree alone over the placement.

## Status

Routed, with a GDS, and `SIGNOFF PASS` at `bisha_dpd`, but **not signed off**: the project's clock
report misses the `clk_dpd` insertion target at SS by 1.0 ps (351.0 ps against 350). Run f10 is
one `make signoff` on a clean clone of commit `fc11d67` with an empty `build/` (RTL of commit
`8c74d5e`), on 8 threads with detailed routing on 12 on this 15-core machine, in 92 minutes. Its
`signoff run` ended `SIGNOFF PASS bisha_dpd: 29 passed`, the record check included, and every
project check passed but that one line (`signoff/pending` lists it). Figures below are from f10
unless a row names another run; `runs/f10.rst` records it, and `runs/f08.rst` and `runs/f09.rst`
the two release runs before it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f10 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 58,159 cells at synthesis (53,287 without buffers and ties), 61,168 placed cells in the routed block | f10 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f10 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.93 x 63.99 um (3.984:1) | f10 |
| starting utilization | 54% | 54.21% at the scan swap (54.38% with taps); 56.7% routed | f10 |
| setup at SS, every clock pair | not negative | least +8.7 ps (`clk_dpd` to `clk_dpd`), every pair positive | f10, `runs/f10_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | least +4.2 ps at SS (shift), +5.1 ps at FF, +7.0 ps at TT (shift) | f10 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg` | 351.0 / 394.8 / 355.9 ps (`clk_dpd` missed by 1.0 ps; 346.6 ps in f09, 348.4 ps in f08); 218.7 / 247.1 / 220.5 ps at FF | f10, own clock report |
| clock skew at SS | 80 ps per domain | 34.7 / 72.0 / 58.5 ps | f10, own clock report |
| mean arrivals of the three trees | within 30 ps | 28.5 ps at SS, 20.3 ps at FF | f10, own clock report |
| register-file clock pins | 10 to 150 ps ahead of their flops at SS and FF | all 12 within, 51.6 to 98.3 ps at SS and 22.9 to 57.2 ps at FF | f10, own clock report |
| clock slew | sign-off's 60 ps at TT | 27.1 ps | f10 |
| signal slew | Liberty's and the SDC's limits | passes at SS, TT and FF in both modes | f10 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f10 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on 37 of the die's 182 windows, as the tool chose, and left out 35,172 markers in rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f10 |
| SLVT share | at most 28% | 0.37% | f10, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f10 |
| scan | 8 chains, each inside one domain | 8 chains, 6,662 flops, shift simulation passes on the routed netlist | f10, own check |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f10 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93.3% and 80%; the 6 survivors are shown equivalent at the ports in `doc/verification.rst` | f10 sign-off |
| power | reported | 56.7 mW at SS on the sustained workload run (16.6 us) | f10 |
| hold buffers | recorded | 4,066 hold buffers for 3,603 endpoints (f07: 5,253 for 3,657) | f10 |

Closed since run f07: signal slew (the enable distribution of `flow/test_distribution.tcl` and
the electrical repairs after the tree, at global route and in the route ECO), clock insertion at
SS on `clk_obs` (the trunk with divided branches and the balance of `doc/plan.rst`, section
*Clocking*; the tries are in `runs/g31.rst`; `clk_dpd` met it in f08 and f09 and is 1.0 ps over
in f10), the register-file clock
pins (a lead of 10 to 150 ps derived from the paths, chosen at both corners), and the hand-off
shift constraints, which now give sign-off's worst slacks (`doc/integration.rst`). The index
unit's exclusive fence is part of the floorplan (`doc/plan.rst`, *Floorplan*, gives its reason
and size).

Open items:

- `clk_dpd` insertion at SS: 351.0 ps in f10 against 350 ps (346.6 in f09, 348.4 in f08, 395.0
  in f07). The means rule sets it: a divided register passes two clock gates more than a
  `clk_dpd` register, the divided mean is set by the LMS engine's unit gates in the east quarter,
  and the `clk_dpd` groups are slowed to within 27 ps of it. The tries and what limits them are
  in `runs/g31.rst`.
- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).

## Releases

Release 1.0 is the tag `v1.0` (run f07, not signed off: signal slew and clock insertion open).

Release 1.1 is the tag `v1.1`, on the commit that carries this README. Its RTL, constraints and
flow are those of commit `fc11d67`, from which run f10 (`make signoff` on a clean clone with an
empty `build/`) built every result, the hand-off views included; later commits change only the
pending list, documents and run records. Sign-off gives `SIGNOFF PASS` at `bisha_dpd`, but the
block in release 1.1 is not signed off, because the project's clock report misses the `clk_dpd`
insertion target by 1.0 ps.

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
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; 92 minutes for run f10 on this 15-core machine, 8 threads with 12 for detailed routing, outside CI |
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
