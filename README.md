# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f04](runs/f04_routed.png)

The picture is the routed block of run f04 (254.93 x 63.99 um core, die 257.15 x 66.15 um), drawn
from its GDS: signal wires on M2 to M7 over the M5 to M9 supply straps, the six register-file
macros along the north edge.

## Status

Routed, with a GDS, **not signed off**: only `SIGNOFF PASS` from the `signoff` command signs the
block off. `signoff run signoff/bisha_dpd.toml` in full on run f04 (commit `81a7c36`, RTL of
commit `5da5d56`) ended `SIGNOFF FAIL` with 26 checks passed and two failed, slack and clocks;
each failing item is now listed with its figure and cause in `signoff/pending`, which the run
did not yet have. The RTL is frozen at commit
`5da5d56` (see *Bisha-DPD specification*, RTL freeze). Figures below are from runs f04 and r08
unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f04 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 | 57,883 cells at synthesis (52,867 without buffers and ties), 59,032 placed cells in the routed block | f04 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f04 |
| outline | 4:1 strip | core 254.93 x 63.99 um (3.984:1), die 257.15 x 66.15 um | f04 |
| starting utilization | 54% | 54.17% at the scan swap; 55.3% routed | f04 |
| setup at SS, every clock pair | not negative | -1.1 ps on `clk_dpd` to `clk_dpd` (1 endpoint), every other pair positive (missed) | f04 |
| hold at SS, TT, FF, both modes | not negative | -10.1 ps at FF from `clk_cfg` to `clk_obs` (2 endpoints), -3.9 ps at SS in shift mode (1 endpoint), -1.1 ps at TT (missed) | f04 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg` | 390 / 506 / 392 ps (missed on `clk_dpd` and `clk_obs`) | f04, own clock report |
| clock skew at SS | 80 ps per domain | 68 / 89 / 27 ps (missed on `clk_obs`) | f04, own clock report |
| mean arrivals of the three trees | within about 30 ps | 66 ps at SS, 34 ps at FF (missed) | f04, own clock report |
| register-file clock pins | 20 to 40 ps before their registers | 25 to 95 ps after them on the `clk_obs` bank pins (missed) | f03 tree report |
| clock slew | sign-off's 60 ps | 196 ps on 45 pins at TT (missed) | f04 |
| static IR drop | at most 2.5% per rail | 1.57% (9.9 mV) | f04 |
| DRC, LVS, routing | clean | clean; 0 router violations; ASAP7 has no antenna rules | f04 |
| SLVT share | at most 28% | 0.24% | f04, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f04 |
| scan | 8 chains, each inside one domain | 8 chains, 6,609 flops, shift simulation passes on the routed netlist | f04, own check |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | `make bench` (in CI) |
| mutants | 85% of 30, 70% of 20 control | 90% and 75% (8 survivors listed) | f04 sign-off |
| power | reported | 55.9 mW at SS on the workload | f04 |

Open items:

- Timing is a few ps short (`signoff/pending`): setup -1.1 ps at SS on one reset-fanout path,
  hold -10.1 ps at FF on the `clk_obs` reset register at the west end, whose clock arrives over a
  long leaf wire, and -3.9 ps at SS in shift mode on one scan input. A post-route hold ECO was
  tried four times and is not in the flow: the detailed router restarted on every net each time
  (`runs/f03.rst`).
- Clock trees (`runs/f02.rst`, `runs/f04.rst`): each divided tree is a gate plus a full tree below
  it, so `clk_obs` arrives 66 ps after `clk_dpd` on average at SS; insertion is over its target on
  `clk_dpd` (390 ps) and `clk_obs` (506 ps); the `clk_obs` register-file pins come late, not early;
  45 clock pins see up to 196 ps of slew at TT on long leaf wires. The repair of long clock wires
  (`flow/cts.tcl`) follows from f04.
- Eight mutants survive the bench; each is listed with its reason in `doc/verification.rst`.
- The locked limits give `cells = 104000`, twice the specification's 52,000 instances; the
  bound it sets on the synthesized netlist is looser than the specification, not tighter.

## Build and test

Required tools, all on the `chip` machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, GNU make.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/bisha_dpd.toml --only lock,design,bench,coverage,mutants` |
| `make fourstate` | four-state Icarus simulation of the reset and clock start-up |
| `make place`, `make report` | the flow through detailed placement, and the placed timing report and picture |
| `make cts`, `make globalroute` | the clock tree with setup and hold repair, and global routing |
| `make route`, `make final`, `make signoff-full` | detailed routing, fill and GDS, and `signoff run` in full |
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF) and `make -k checks-routed`; about 75 minutes on 8 to 12 threads, outside CI |
| `make checks-placed`, `make checks-routed` | the project's own checks on the placed or routed database |

`build/` holds every result and is rebuilt by `make` from the committed files; a stage is redone
when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with clocking, reset, floorplan and derived budgets.
- `doc/interface.rst`: ports, registers, packets, number formats and arithmetic, reset edges,
  and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench runs, the four-state check, coverage, mutants and the
  project's own sign-off scripts.
- `doc/integration.rst`: integration notes.
- `runs/`: the run table and a record of each run that decided something.
