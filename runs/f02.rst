f02: first pass to GDS, and the sign-off run on it
==================================================

f02 takes the RTL of commit ``5da5d56`` (the LMS engine's clock gate enabled from register
outputs only) from synthesis to GDS in variant ``base``, with the first version of this pass's
clock-tree script, and runs ``signoff run`` in full on the result. It decided the clock-tree
script, the grid pitches, the scan port buffers, the setup pass after hold and the hold ECO of
run f03.

Placement (r07)
---------------

``make place``: 57,883 cells at synthesis (sign-off figure ``synth_cells``), 57,423 instances
placed, 52.8% utilization with the macros, core 254.93 x 63.99 um. Placed at SS with ideal
clocks (``build/flow/reports/asap7/bisha_dpd/base/placed_summary.txt``)::

   clk_dpd setup_wns_ps 8.165801 setup_tns_ps 0.0 failing_endpoints 0 hold_wns_slow_ps 29.179464 hold_wns_fast_ps -13.963074
   clk_obs setup_wns_ps 24.535040 setup_tns_ps 0.0 failing_endpoints 0 hold_wns_slow_ps 33.358734 hold_wns_fast_ps -11.485649
   clk_cfg setup_wns_ps 556.776001 setup_tns_ps 0.0 failing_endpoints 0 hold_wns_slow_ps 38.629654 hold_wns_fast_ps 13.282001

Setup repair after the tree started from 29 endpoints, worst -23.4 ps, none of them on the
LMS engine's gate, whose enable path had missed by -162 ps in run f01::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -23.403 |      -64.1 |     -247.5 |     29 | dpd_path/index/base\[4\]$_DFF_P_/D

The clock tree: five tries
--------------------------

Each try built the tree on r07's placed database. Figures are at the slow corner with placement
parasitics (``cts_clocks.txt``, the trees as balanced), insertion / skew / mean arrival in ps.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - clk_dpd
     - clk_obs
     - clk_cfg
     - hold buffers
   * - 1 (routed as f02)
     - f01's script with no delay cells on clk_dpd; gates below the divider gates moved up their
       trees
     - 368 / 54 / 347
     - 584 / 166 / 550
     - 494 / 177 / 484
     - 4,622
   * - 2
     - divider gates moved to the middle of their registers before the tree
     - 430 / 65 / 406
     - 607 / 96 / 527
     - 412 / 16 / 403
     - not run
   * - 3
     - divider gate clock pins kept off the nets ahead of the first tree buffer
     - 380 / 66 / 361
     - 622 / 129 / 509
     - 390 / 16 / 382
     - not run
   * - 4
     - register-file pin buffers fed only from nets within 30 um
     - 380 / 66 / 359
     - 548 / 59 / 504
     - 390 / 16 / 382
     - 5,244
   * - 5 (kept)
     - register-file pin buffers (BUFx12f) placed at the chosen net's nearest load
     - 378 / 65 / 359
     - 562 / 73 / 504
     - 390 / 16 / 382
     - 4,874

What each try showed:

- Try 1: the registers behind a gate below a divider gate arrived a gate and a subtree late (the
  LMS engine's 1,848 registers 160 ps after the other ``clk_obs`` registers), and moving those
  gates' clock pins up their trees took clk_obs's skew from 296 to 155 ps. The divider gates stood
  beside the divider at the west end, so their trees began with a long wire; at FF::

     1   43.6   14.5   15.1  129.0 ^ clocks/clk_cfg_drive_0/Y (BUFx12f_ASAP7_75t_L)
     1    2.4   10.9   84.1  213.2 ^ clkbuf_regs_2_clk_dpd/Y (BUFx12f_ASAP7_75t_L)

  ``repair_clock_nets -max_wire_length 40`` on that database made every tree slower (clk_dpd mean
  346 to 378 ps; ``RSZ-0065 max wire length less than 173u increases wire delays``), so the wire
  was removed by moving the gates instead.
- Try 2: the divider gates at the middle of their registers shortened the divided trees, but the
  script then hung their clock pins on ``clk_root`` ahead of the tree builder's first buffer,
  which put a long wire on the root and delayed all of clk_dpd by 58 ps.
- Try 3: with that net excluded, the register trees met the skew target, but the register-file
  clock pins hung on nets of the delay cells slowed those nets' registers by up to 80 ps.
- Try 4: with pin buffers fed only from nearby nets, the ``clk_obs`` pins of the gain banks came out
  up to 140 ps late (no early ``clk_obs`` net lies near the banks), and hold repair needed 622 more
  buffers than try 1, mostly on the bank write inputs.
- Try 5: a BUFx12f at the nearest load of an early net, driving the long wire itself, brought
  those pins to 25 to 95 ps late. The divided means still lie 145 ps (clk_obs) and 23 ps
  (clk_cfg) after clk_dpd's, because a divided tree is its gate plus a full tree below it.

Try 5 is the committed ``flow/cts.tcl`` (commit ``fc4feaf``) and is run f03's tree.

Hold and setup after the tree (try 1)
-------------------------------------

Hold repair at FF alone (``flow/hold.tcl``) found 1,782 endpoints and inserted 4,622 buffers. The
setup pass after it (``flow/setup.tcl``) began at -314.7 ps and ended at +2.4 ps::

   worst slack max -314.7
   [INFO RSZ-0094] Found 81 endpoints with setup violations.
   worst slack max 2.4

Global and detailed routing (try 1)
-----------------------------------

Global route: no overflow, 18.6% of the resources used (M2 45.0%). The slack read with both
corners in one session (``global_route_summary.txt``)::

   clk_dpd setup_slow -29.3 hold_slow -9.2 hold_fast -13.1
   clk_obs setup_slow -18.9 hold_slow -72.6 hold_fast -180.0
   clk_cfg setup_slow 273.2 hold_slow -17.7 hold_fast -109.4

(the fast-corner hold of the divided clocks carries the slow corner's latency up to their gates,
'signoff help closing'; sign-off, one corner at a time, found -61 ps). Detailed routing took
16.5 minutes on 12 threads and ended with no violation, 257,195 um of wire and 570,173 vias::

   [INFO DRT-0199]   Number of violations = 0.

Sign-off on f02
---------------

``signoff run`` in full on f02's GDS (a copy of the configuration pointing at f02's files, 4
threads). Passed: lock, design, bench, coverage, size, structure, equiv, rtl, gatesim, crossings
(once the reset crossing of ``rst_n`` was listed), placement, macros, grid, routing, lvs, drc,
power, corners, parasitics, clocks, sdc, constrained, exceptions. Failed::

   FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[3], scan_in[7], scan_out[1]
   FAIL  slack        35 of 42 items passed
        fail setup/func/SS: -0.014905 ns (at least 0), capture/input_gap$_SDFFE_PP0P_/QN to capture/even_sample[9]$_DFFE_PP_/D; 16 of 13518 endpoints miss, by 0.1883 ns in all
        fail hold/func/FF: -0.060959 ns (at least 0), capture/input_started$_SDFFE_PP0P_/QN to capture/started_seen$_SDFF_PP0_/D; 33 of 13518 endpoints miss, by 0.8011 ns in all
   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.5925 % (at most 2.5), 47.8 mV at dpd_path/tap_gen[1].unit/even_bank/storage (102.771, 56.784)

(hold also missed at SS by -18 ps and at TT by -43 ps, in both modes, on the same paths; most are
scan-chain hops between registers of different branches).

Causes and the fixes in f03:

- Port buffers: the chains are stitched after the flow buffers the ports. ``flow/cts_prepare.tcl``
  now gives each scan port that is not alone on a buffer a BUFx4 beside its pin.
- Hold: repair ran on placement parasitics with a 10 ps margin, and the setup pass after it could
  remove buffers. The setup pass now keeps every buffer (``-skip_buffer_removal``), and a hold
  ECO on the routed database with extracted parasitics and a 5 ps margin (``flow/eco.tcl``)
  follows detailed routing. A flow margin of 20 ps was tried on f03's placement and took 6,656
  endpoints and 10,286 hold buffers (against 4,874 at 10 ps), so the margin stays at 10 ps.
- Setup: the worst path carries 13 hold buffers on the output of ``capture/input_gap``, which also
  feeds ``clk_obs`` registers whose clock arrives about 190 ps later, ahead of the fan-out to the
  ``even_sample`` enables::

     3    2.4443    0.0409    0.0732    0.4103 v capture/input_gap$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.5993    0.0114    0.0397    0.4499 v capture/hold5567/Y (BUFx2_ASAP7_75t_R)
     ...
     5    5.5885    0.0361    0.0457    0.8112 v capture/hold5450/Y (BUFx2_ASAP7_75t_R)

  The tree of try 5 brings ``clk_obs`` about 45 ps closer to ``clk_dpd``.
- Drop: of the cell pins, about 2,400 lay between 2.5% and 3% (beside the macros) and three
  above 5% (the gain bank macros). Each bank's supply bars were reached by one M5 strap between M6
  crossings 5.4 um apart. ``flow/pdn.tcl`` now has M5 and M6 straps at 2.7 um, M7 and M9 at
  10.8 um, and M5 straps over each macro at 0.675 um joined to M6. M5 and M6 carried 2.7% and
  5.8% of the signal wire in f02.

The project's own routed checks on f02 (``make checks-routed FLOW_VARIANT=f02``): scan shift
through all eight chains passes (6,609 flops, 128 bits through each), the four-state check
passes (``clk_obs`` first at edge 5, ``clk_cfg`` at edge 7), SLVT share 0.22%, starting
utilization 54.17%, aspect 3.984:1; the clock report fails its targets (SS, extracted:
clk_dpd 390 / 63, clk_obs 581 / 142, clk_cfg 510 / 184 ps insertion / skew, means 190 ps apart);
the cross-ratio table at SS has setup -14.9 ps on clk_dpd to clk_dpd and hold -18.0 ps on
clk_dpd to clk_obs, the same as sign-off's.
