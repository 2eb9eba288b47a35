# Bisha-DPD

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation engine of one
transmit chain, in ASAP7 at 1228.8 MHz (`clk_dpd`) with two clocks divided on the block
(`clk_obs` at 614.4 MHz and `clk_cfg` at 307.2 MHz). It predistorts one complex sample per
`clk_dpd` cycle through a two-tap memory predistorter with linearly interpolated gain tables,
captures 128 input and 128 feedback samples, and adapts the tables with a low-complexity
normalized LMS pass. Tables, registers and captures are reached through an in-band packet port.
The block is one flat level, `bisha_dpd`, with six register-file macros at `TAPS` = 2.

![routed layout, run f07](runs/f07_routed.png)

The picture is the routed block of run f07 (die 257.094 x 66.15 um), drawn from its routed
database by `flow/routed_image.py`: cells in the colour of their unit, signal wires faint in the
colour of the unit that drives them, clock nets in black with the trunk in heavy lines, clock
buffers in yellow and clock gates in cyan, and the six register-file macros along the north edge.
`runs/f07_clock_tree.png` shows the clock tree alone over the placement.

## Status

Routed, with a GDS, **not signed off**: only `SIGNOFF PASS` from the `signoff` command signs the
block off. Run f07 is one `make signoff` on a clean clone of commit `5f6c748` with an empty
`build/` (RTL of commit `8c74d5e`). Its `signoff run` ended `SIGNOFF FAIL` on two checks:
electrical (signal slew on 43 pins at SS and 18 at FF) and record (figures moved from f05's).
With the four slew rows in `signoff/pending` (commit `d06ea03`), `signoff run
signoff/bisha_dpd.toml --record` on the same database ends `SIGNOFF OPEN`: 27 checks pass and electrical is open on those rows. Slack (setup and hold at SS,
TT and FF in both modes), clocks, equivalence, LVS, DRC, IR and the rest pass. Figures below
are from run f07 unless a row names another run; `runs/f07.rst` records it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 sample per `clk_dpd` cycle | 1000 samples per 1000 cycles | bench `workload` (f07 sign-off) |
| actuator latency | fixed, at most 20 cycles | 18 cycles | bench `workload` |
| LMS pass | one entry per `clk_obs` cycle, 2 x 128 x TAPS | 512 cycles at TAPS = 2 | bench `workload` |
| instances | about 52,000 (ceiling 104,000) | 58,159 cells at synthesis (53,287 without buffers and ties), 62,135 placed cells in the routed block | f07 |
| macros | 6 to 9 (TAPS 2 to 3) | 6 | f07 |
| outline | 4:1 strip, die 16,900 to 17,100 um2 | die 257.094 x 66.15 um (17,007 um2), core 254.93 x 63.99 um (3.984:1) | f07 |
| starting utilization | 54% | 54.21% at the scan swap (54.38% with taps); 56.9% routed | f07 |
| setup at SS, every clock pair | not negative | least +6.5 ps (`clk_dpd` to `clk_dpd`), every pair positive | f07, `runs/f07_cross_ratio.rst` |
| hold at SS, TT, FF, both modes | not negative | least +5.2 ps at FF, +14.5 ps at TT, +15.1 ps at SS (shift) | f07 |
| clock insertion at SS | 350 ps `clk_dpd`, 420 ps `clk_obs` and `clk_cfg` | 395.0 / 425.7 / 410.7 ps (missed on `clk_dpd` and `clk_obs`); 248.8 / 265.2 / 254.1 ps at FF | f07, own clock report |
| clock skew at SS | 80 ps per domain | 39.5 / 77.7 / 67.7 ps | f07, own clock report |
| mean arrivals of the three trees | within 30 ps | 20.8 ps at SS, 10.6 ps at FF | f07, own clock report |
| register-file clock pins | 20 to 40 ps before their registers | 5 of 12 pins within at SS, the others from 24.3 ps late to 9.3 ps early; 1 of 12 within at FF (missed) | f07, own clock report |
| clock slew | sign-off's 60 ps at TT | 27.7 ps | f07 |
| signal slew | Liberty's and the SDC's limits | 0.372 ns against 0.32 ns on 43 pins at SS, 0.3265 ns on 18 pins at FF (missed) | f07 |
| static IR drop | at most 2.5% per rail | 1.58% (9.9 mV) | f07 |
| DRC, LVS, routing | clean | DRC check passes (its deck ran on 37 of the die's 182 windows, as the tool chose, and left out 35,157 markers in 16 rules that stock blocks also break); LVS and routing pass, 0 router violations; ASAP7 has no antenna rules | f07 |
| SLVT share | at most 28% | 0.34% | f07, own check |
| equivalence, gate simulation | pass | equiv, rtl and gatesim (24 runs) pass | f07 |
| scan | 8 chains, each inside one domain | 8 chains, 6,662 flops, shift simulation passes on the routed netlist | f07, own check |
| coverage | 90% lines and branches | 99.8% lines, 98.8% branches | f07 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93.3% and 80%; the 6 survivors are shown equivalent at the ports in `doc/verification.rst` | f07 sign-off |
| power | reported | 56.7 mW at SS on the sustained workload run (16.6 us) | f07 |

Closed since run f05: hold at every corner in both modes (the route ECO, `flow/route_eco.tcl`), clock slew at TT,
the clock mux's select slew (the clock unit is placed together beside `clk_dpd`), `clk_obs`
skew and the spread of the mean arrivals (the planned tree of `doc/plan.rst`, section
*Clocking*), and the index unit's place under the `in_*` pins (the refresh path and a fence).

Open items:

- Signal slew (`signoff/pending`): at SS, `scan_en` reaches the unit-gate copies' `SE` pins in
  three quarters of the strip over one 162 um net; at FF, a 65-load enable net in the actuator
  shadow is 6.5 ps over. `repair_design` last runs on placement estimates before the tree; the
  route ECO repairs hold and setup only.
- Clock insertion at SS: `clk_dpd` 395.0 ps (target 350) and `clk_obs` 425.7 ps (420), three
  tries of the trunk (`runs/f06.rst`): the port and root mux take 61 ps and the H 167 ps before
  any group.
- Register-file clock pins: 7 of 12 outside their 20 to 40 ps lead at SS and 11 of 12 at FF;
  each pin's buffer is chosen by measured arrivals on placement parasitics at SS alone.
- The index unit needs an exclusive fence to stay under the `in_*` pins (`doc/plan.rst`,
  Floorplan); the refresh path alone did not move it.
- The hand-off timing models carry `clk_dpd` alone, and the chip applies the divided clocks'
  two- and four-cycle timing at the `fb_*` and `pkt_*` ports (`doc/integration.rst`).

## Release 1.0

Release 1.0 is the tag `v1.0`, on the commit that carries this README. Its RTL, constraints and
flow are those of commit `5f6c748`, from which run f07 (`make signoff` on a clean clone with an
empty `build/`, about 110 minutes) built every result, the hand-off views included; later commits
change only the pending list, the recorded figures, documents and run records. The block in
release 1.0 is not signed off: sign-off ends `SIGNOFF OPEN` on signal slew, and the clock
insertion and register-file pin targets above are missed.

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
| `make cts`, `make globalroute` | the planned clock tree with setup and hold repair, and global routing with a setup repair |
| `make route`, `make final`, `make signoff-full` | detailed routing with the hold ECO in the routing process, fill, GDS and pictures, and `signoff run` in full |
| `make signoff` | every result from the committed files: the flow to GDS, `signoff run` in full (both modes, SS, TT and FF), `make -k checks-routed` and `make views`; about 110 minutes on 8 to 12 threads in run f07, outside CI |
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
