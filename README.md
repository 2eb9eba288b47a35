# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![placed layout, run r06](runs/r06_placed.png)

The picture is the placed design of run r06 (254.99 x 63.99 um core, macros dark), coloured by
unit, with the gain banks and the actuator in the west half and the capture buffer, the master
table, the LMS engine and the packet unit to the east.

## Status

Placed, not routed, not signed off. The RTL, the reference model and the testbench are complete
at full size and pass; the flow runs through detailed placement with placed setup met at SS on
every clock (ideal clocks). The clock tree, routing, GDS and the full sign-off run are the next work.
Figures come from commit `40614f4` (RTL of commit `7f04c85`).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 | 57,924 cells at synthesis, 58,063 instances placed | r04, r06 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | r06 |
| outline | 4:1 strip | 254.99 x 63.99 um core (3.98:1) | r06 |
| starting utilization | 54% | 54.0% at the scan swap, 53.1% placed | r06 |
| placed setup at SS, clk_dpd | within about 5% (41 ps) before the tree | WNS +1.5 ps, TNS 0 | r06 |
| placed setup at SS, clk_obs / clk_cfg | within about 5% | +9.0 ps / +553 ps | r06 |
| SLVT share | at most 28% | 0.0% | r06 |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | `make bench` |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 | `make bench` |
| setup and hold after the tree, every clock pair | positive at SS and FF | setup -196 ps, hold -99 ps after global route (missed) | f01 |
| skew, insertion delay | 80 ps; 350 ps and 420 ps | 104 / 166 / 70 ps; 608 / 629 / 546 ps (missed) | f01 |
| static IR drop | at most 2.5% per rail | not run yet | |
| DRC, LVS, antenna | clean | not run yet | |

Open items:

- The first pass through the clock tree (run f01, from the placed database of r04) reached
  global route with no overflow, but misses timing after it: setup at SS -128 ps on `clk_dpd`
  and -196 ps on `clk_obs`, hold at SS down to -63 ps, clock insertion about 600 ps against
  350 ps and 420 ps, skew 104 ps on `clk_dpd` and 166 ps on `clk_obs`. Detailed routing, fill,
  GDS and `signoff run` in full (both modes, SS, TT and FF) have not run yet. The causes and the
  next changes are in `runs/f01.rst`: the root mux's inferred clock-gating check, the LMS clock
  gate's enable path (-162 ps with real clocks), and balancing that delays `clk_dpd` to meet the
  divided clocks.
- Hold at FF with ideal clocks is -14.7 ps (run r06), which hold repair after the tree addresses.
- The placer puts the index unit and the actuator shadows beside the register file at the east
  end, not under the `in_*` pins; holding them at the west end by regions cost 10 to 30 ps and
  routing room (runs r04, r05), so the default run has no regions.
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
| `make route`, `make final`, `make signoff-full` | detailed routing, fill and GDS, and `signoff run` in full (not yet run) |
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
