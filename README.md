# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f05](runs/f05_routed.png)

The picture is the routed block of run f05 (254.93 x 63.99 um core, die 257.15 x 66.15 um), drawn
from its GDS: signal wires on M2 to M7 over the M5 to M9 supply straps, the six register-file
macros along the north edge.

## Status

Routed, with a GDS, **not signed off**: only `SIGNOFF PASS` from the `signoff` command signs the
block off. `signoff run signoff/bisha_dpd.toml` in full on run f05 (commit `0e53585`, RTL of
commit `5da5d56`) ends `SIGNOFF OPEN`: 26 checks pass, and slack, electrical and clocks are open
on the items of `signoff/pending`, by a few ps of hold, by clock slew on 22 pins and by slew on the
clock mux's select. The RTL is frozen at
commit `5da5d56` (see *Bisha-DPD specification*, RTL freeze). Figures below are from run f05
unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f05 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 | 57,883 cells at synthesis (52,867 without buffers and ties), 59,010 placed cells in the routed block | f05 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f05 |
| outline | 4:1 strip | core 254.93 x 63.99 um (3.984:1), die 257.15 x 66.15 um | f05 |
| starting utilization | 54% | 54.17% at the scan swap; 55.3% routed | f05 |
| setup at SS, every clock pair | not negative | least +7.8 ps (`clk_dpd` to `clk_dpd`), every pair positive | f05 |
| hold at SS, TT, FF, both modes | not negative | -3.6 ps at FF on 3 endpoints (scan hops), -3.6 ps at SS in shift mode on 1 (missed) | f05 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg` | 379 / 494 / 380 ps (missed on `clk_dpd` and `clk_obs`); within the limits at FF | f05, own clock report |
| clock skew at SS | 80 ps per domain | 63 / 87 / 11 ps (missed on `clk_obs`) | f05, own clock report |
| mean arrivals of the three trees | within about 30 ps | 63 ps at SS, 31 ps at FF (missed) | f05, own clock report |
| register-file clock pins | 20 to 40 ps before their registers | 25 to 95 ps after them on the `clk_obs` bank pins (missed) | f03 tree report |
| clock slew | sign-off's 60 ps | 101.7 ps on 22 pins at TT (missed) | f05 |
| signal slew | Liberty's and the SDC's limits | 0.349 ns against 0.32 ns on the clock mux's select (missed) | f05 |
| static IR drop | at most 2.5% per rail | 1.57% (9.9 mV) | f05 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on 37 of the die's 182 windows, as the tool chose, and left out 35,664 markers in 16 rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f05 |
| SLVT share | at most 28% | 0.25% | f05, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f05 |
| scan | 8 chains, each inside one domain | 8 chains, 6,609 flops, shift simulation passes on the routed netlist | f05, own check |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | `make bench` (in CI) |
| mutants | 85% of 30, 70% of 20 control | 90% and 75% (8 survivors listed) | f05 sign-off |
| power | reported | 55.9 mW at SS on the workload | f05 |

Open items:

- Hold is 3.6 ps short at FF on three scan hops and at SS in shift mode on one scan input
  (`signoff/pending`). Hold is repaired on placement parasitics before routing; a post-route hold
  ECO was tried four times and is not in the flow, because the detailed router restarted on every
  net each time (`runs/f03.rst`, `flow/eco.tcl`).
- Clock trees (`runs/f02.rst` to `runs/f05.rst`): each divided tree is a gate plus a full tree
  below it, so `clk_obs` arrives 63 ps after `clk_dpd` on average at SS; insertion at SS is over
  its target on `clk_dpd` (379 ps) and `clk_obs` (494 ps), `clk_obs` skew is 87 ps; the `clk_obs`
  register-file pins come late, not early; 22 clock pins see up to 102 ps of slew at TT.
- The clock mux's `test_mode` inverter and its AO21 stand 100 um apart in f05, which gives its
  select 0.349 ns of slew at SS.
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
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF) and `make -k checks-routed`; about 90 minutes on 8 to 12 threads, from the stage times of runs r08 and f05 (not yet run as one command), outside CI |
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
