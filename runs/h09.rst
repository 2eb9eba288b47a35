h09: margins per endpoint kind and chains reordered after the tree, first build
===============================================================================

h09 is one ``make signoff`` of the working tree that became commit ``de78682`` (hold margins per
endpoint kind and corner in ``flow/hold.tcl``, chains reordered after the tree by default in
``flow/scan_reorder.tcl``), from an empty ``build/`` on this 15-core machine, on eight threads with
detailed routing on twelve. It reached sign-off, which failed on the function: the reorder had
moved a functional load at the tail of chain 7. The fix is commit ``6bad5d3``; the release run of
release 1.3 (``runs/f12.rst``) is the build with it. The project's own checks ran on h09's routed
database; the hand-off views were stopped unfinished.

Tree stage
----------

The balance made the same choices as in f11: the tree report at SS on placement parasitics reads
``clk_dpd`` 333.5 / 55.7 / 321.8, ``clk_obs`` 395.7 / 67.1 / 366.1 and ``clk_cfg``
358.8 / 52.5 / 347.8 ps (insertion / skew / mean), as in f11. The reorder cut the scan hops
between leaf groups from 2,786 to 798, and picked each chain's head against the ``scan_in``
reference (the mean FF clock arrival of the scan flops, 211.6 ps)::

   scan chain 1 head: capture/sample_data\[4\]$_DFF_P_ at 177.8 ps (FF), before dpd_path/index_samples\[23\]$_DFF_P_ at 199.4 ps; scan_in reference 211.6 ps, budget +33.8 ps
   scan chain 5 head: ports/capture_read_address\[3\]$_DFFE_PP_ at 207.2 ps (FF), before lms/weighted_carry_q\[9\]$_DFF_P_ at 231.8 ps; scan_in reference 211.6 ps, budget +4.4 ps
   scan chain 6 head: lms/scaled_x\[4\]$_DFF_P_ at 235.0 ps (FF), before lms/weighted_carry_q\[22\]$_DFF_P_ at 239.8 ps; scan_in reference 211.6 ps, budget -23.4 ps

Chain 6 has no ``clk_obs`` flop within 20 um of its nearest flop to the port that arrives before
the reference, so its head keeps a negative budget, which the input kind's 15 ps margin repairs.

Hold repair at FF ran at 7, 11, 14, 15 and 19 ps and inserted 579, 139, 120, 0 and 0 buffers
(838); at SS it ran at 8, 14, 15, 16 and 19 ps and inserted none (the one endpoint it found at
each level is the ``test_mode`` check at the root mux). Release 1.2's flat 15 ps inserted 4,024
at FF (f11).

Routing and ECO
---------------

Global route had no overflow. The route ECO found at FF five endpoints below zero, the worst
-2.6 ps on ``lms/shifted_entry[0]$_DFF_P_/D`` and -2.1 ps on the head of chain 3, and inserted 11
buffers; at SS it found 14 slew violations and no hold miss::

   route eco fast after the ECO route: hold 5.1 ps, 0 endpoints below 0 by 0.0 ps in all, setup 213.4 ps
   route eco slow after the ECO route: hold 24.9 ps, 0 endpoints below 0 by 0.0 ps in all, setup 1.9 ps

Sign-off
--------

``SIGNOFF FAIL bisha_dpd (not signed off): 25 passed; failed: gatesim, equiv, rtl, record``.
Equivalence with the synthesized netlist found the next state of ``packets.pkt_out_data[18]``
different, the gate simulation of the routed netlist failed the ``reset_hard`` and ``packets``
tests (a response word not held under back-pressure), and the comparison with the RTL failed
with them. The cause was in ``flow/scan_reorder.tcl``: the pin that moves to the chain's new last
flop was the first buffer on the old last flop's QN net that leads to ``scan_out[7]``
(``load_slew5111``), and that buffer's output also drove the functional gate ``packets/_1872_``.
The fix walks back from the port and moves only the port's own branch, and the stage stops with
FLW 988 if the pin to move reaches anything but the port. On h09's placed database, in a session
that sourced the script and followed each chain, the guard's test (``scan_only``) was false for
the old rule's tail of chain 7 (``load_slew5111/A``) and true for the new rule's tail of every
chain (chains 0 and 1 move the port itself, the others the input of the port's buffer).

The other checks passed: setup +1.9 ps at SS, hold +5.1 ps at FF, +13.2 ps at TT and +24.9 ps at SS
in both modes, power 56.5 mW at SS on the workload run, 57,951 placed cells at 55.2%
utilization. The record check failed on the cell area alone (7,968.2 um2 against 8,247.5 recorded
from f07, 2% allowed); ``signoff run --only placement --record`` on this database renewed the
three placement figures of ``runs/signoff.csv``.

Own checks
----------

The clock report, SLVT share, floorplan figures, cross-ratio table, hold buffer table and the
routed chain checks passed, and the scan shift simulation passed on the reordered routed netlist
(8 chains, 6,662 flops). Clock report at SS::

   PASS clk_dpd insertion 330.1 at dpd_path/tap_gen[1].unit/multiplier/final_tree_q.rows_in[42]$_DFF_P_/CLK (limit 340), skew 56.5 (limit 80), mean 316.8, 3506 flops, 3511 sinks
   PASS clk_obs insertion 393.5 at lms/lag_index/position_pair_q[27]$_DFF_P_/CLK (limit 410), skew 69.5 (limit 80), mean 361.2, 2502 flops, 2509 sinks
   PASS clk_cfg insertion 360.0 at packets/registers/comp_base[27]$_SDFFE_PN0P_/CLK (limit 410), skew 61.4 (limit 80), mean 347.0, 660 flops, 660 sinks

Hold buffers (``scripts/hold_buffers.tcl``, buffers / endpoints)::

   kind                                 tree FF     tree SS      ECO FF      ECO SS         all
   scan hop (Q/QN to SI)                 133/93         0/0         8/8         0/0      141/98
   register D/SE                        378/339         0/0         2/2         0/0     380/341
   register-file input                  129/204         0/0         0/0         0/0     129/204
   output port                              0/0         0/0         0/0         0/0         0/0
   port input, scan_in head (SI)            6/4         0/0         1/1         0/0         7/5
   port input, other                     192/96         0/0         0/0         0/0     192/96
   total                                838/736         0/0       11/11         0/0     849/744
