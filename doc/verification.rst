Bisha-DPD verification
======================

The testbench (``tb/bisha_dpd_tb.sv`` with ``tb/dpd_bench_pkg.sv``) drives every
port of ``bisha_dpd`` and checks every output sample, every packet response and
the ``obs_phase`` and ``cfg_phase`` pattern at every edge against the bit-exact
reference model in ``tb/dpd_model_pkg.sv``. The model is written from the
interface specification: indexing, actuator arithmetic, capture alignment, the
LMS pass slot by slot, bank rounding and parity. The edge at which a bank write
lands is not visible at the ports, so each write stays pending in the model and
every output must match the banks after some prefix of the pending writes. That
is how same-edge collisions and whole update pairs are judged.

Each run has a watchdog. The sign-off bench allows twelve runs, so a run can list
several tests (``+test=capture,capture_reset``). Each test after the first starts
with its own ``rst_n`` and its own random state, drawn from the seed and its place in
the list. All twelve runs together take about 4 s of simulation after a build
of about 30 s on Verilator.


Runs
----

.. list-table::
   :header-rows: 1

   * - test (run)
     - what it covers
   * - ``workload``
     - sustained input every cycle through a nonlinear table set, a shaped
       compander, taps at different delays and a complex loop gain; two captures
       with their passes, read back and compared entry by entry; prints
       ``actuator_latency``, ``samples_per_kcycle`` and ``lms_cycles``; gives the
       activity for power
   * - ``reset_hard``
     - ``rst_n`` alone in mid-traffic, mid-capture and mid-pass; release edges 17
       and 19, divided clocks from edges 5 and 7; a sample at edge 17 and a header
       at edge 19; tables kept; no port accepts a transfer in reset
   * - ``reset_pass``
     - ``rst_n`` at five phases of a pass and ``ADAPT_SRST`` twice in a pass; every
       bank pair old and old or new and new, masters equal to a slot prefix
   * - ``reset_act``
     - ``ACT_SRST`` alone in mid-traffic, mid-capture and mid-pass; an apply during
       it; applied compander and tap delays kept; the first output after the clear
   * - ``reset_adapt``
     - ``ADAPT_SRST`` alone; RESET status for table and capture packets, register
       packets served, an apply during it, the first packet after the clear
   * - ``status_edges`` (after ``reset_adapt``)
     - one ``STATUS`` read with its header on each ``clk_cfg`` edge from *E* - 12
       to *E* + 52, a new capture for each, around a capture end, the handover to
       a pass, a pass end, a gap abandonment and ``ADAPT_SRST`` in a capture and
       in a pass; every read shows the ACTIVE bit or the outcome, exactly where
       the specification fixes it, and never the ACTIVE bit again after the
       outcome
   * - ``full_scale``
     - input above the top breakpoint (entry 62, fraction 255), masters loaded at
       the rails, passes at ``MU_SHIFT`` 0 driving entries into both rails
   * - ``apply``
     - compander and tap-delay applies mid-stream with the exact switch sample,
       ``BYPASS``, register writes without an apply during traffic and a pass
   * - ``apply_timing`` (after ``apply``)
     - the exact switch sample of the compander, ``BYPASS`` and the tap delays for an
       apply right behind each of the sixteen compander words, a register write
       (each compander word, ``TAP_DELAY``, ``CONFIG``) in the packet right behind
       an apply, two applies back to back, an apply as the header at edge 19 after
       ``rst_n`` followed at once by new settings, an apply inside ``ACT_SRST`` and
       right behind or ahead of its clear, and the compander, ``BYPASS`` and tap
       delays in one apply both ways; switch probes, below
   * - ``ports``
     - table and capture packets that meet a pass (wait) or an armed or stalled
       capture (BUSY at once), a capture start behind a table load
   * - ``capture``
     - loop delays 0, 1, 40, 41, 127, 128, 200, 201 and 1023 with full read-back;
       gaps inside and just outside both windows
   * - ``capture_reset`` (after ``capture``)
     - ``ACT_SRST`` while a capture is armed and 12, 61, 126 and 150 samples (0 to
       3 more) after *x*\[0\] at a loop delay of 200; input words read back against
       the words taken before the reset and the previous capture
   * - ``collide``
     - bank reads that meet table and LMS writes at one edge, consecutive updates
       of one entry (forwarding), exact zero components and the leading-zero cap
   * - ``loop_round`` (after ``collide``)
     - four passes at ``MU_SHIFT`` 0 with a linear feedback path (*y* = *x*), loop
       gains near unity, and every Q product *y_q* *G_i* + *y_i* *G_q* + 8192 on a
       rounding step of 16384 or 128 below one; masters read back exactly
   * - ``parity``
     - ``PARITY_INJECT`` on table loads and on a pass, gain 0 on a bad word,
       ``PARITY_ERR`` per tap and its clear
   * - ``apply_pass`` (after ``parity``)
     - random masters; applies of ``MU_SHIFT``, ``LOOP_GAIN``, the compander, the
       tap delays and all four once at *P* - 8 to *P* (in effect) and once from
       *P* + 2 to late in a pass (held back), every master checked against the
       model after each pass and the next pass checked to take a held apply;
       behind each held apply, ``CTRL`` and ``LOOP_DELAY`` writes and reads served
       at once and an LMS register write held until the pass ends; all four
       rewritten without an apply during a pass, which the following passes must
       not use; the stimulus is checked to tell each pair of sets apart. Every
       read and unheld write during any pass of the bench is checked to be served
       within 12 edges
   * - ``packets``
     - every bad opcode, every BAD_ARG case, register masks and reset values,
       back-pressure on ``pkt_out_ready`` and gaps on ``pkt_in_valid``

The stimulus of ``apply_timing`` keeps the input in every cycle and sends sample *t*
to compander segment 3 *t* mod 8, with magnitudes chosen inside the same segment of
both test companders. The two companders differ in every breakpoint, slope and
base, and the tables keep every output below full scale. Each switch carries
probes: wrong configurations that a faulty transfer could leave in effect, such as
every setting, the compander alone, or ``BYPASS`` and the tap delays one sample
early or late, one segment word still old for 16 samples after the switch or
already new for 8 samples before it, a segment word from before ``rst_n``, or the
register write behind the apply taking effect. A probe is shown when some checked
output differs from what it predicts, and the test fails when a probe of its
scenario is never shown, since the stimulus could then not tell that fault from
the right switch.

Every check of the bench has been seen to fail: on a behavioural stand-in with
thirteen seeded faults, on scratch copies of the RTL with eleven injected faults
(missing collision bypass, missing forwarding, master wrap, bank rounding wrap,
entry 63 allowed, late compander, odd-delay pairing, no BUSY, no RESET, no parity
flag), and on perturbations of the model. The later tests were seen to fail as
below, on scratch builds of the bench (plain Verilator, and the mutant build of the
mutants check with ``+signoff_mutant``) and scratch copies of the files named.

.. list-table::
   :header-rows: 1

   * - test
     - bad input
     - outcome
   * - ``apply_timing``
     - model switch at *A* + 1, and at *A* - 1 (data word edge + 9 and + 7)
     - FAIL at the first switch, the sample accepted at edge 2606 (2605)
   * - ``apply_timing``
     - ``actuator_shadow`` with ``COMPANDER_LEAD`` 5
     - FAIL at the first switch
   * - ``apply_timing``
     - ``actuator_shadow`` whose refresh never writes the staging word of
       segment 5, assertions off
     - FAIL at the first switch (with assertions on, ``staging_check`` fails first)
   * - ``apply_timing``
     - ``actuator_shadow`` with ``TAP_LEAD`` 8
     - FAIL at the first switch of the tap delays, in the register-write scenario
   * - ``capture_reset``
     - model boundary at the second ``clk_cfg`` edge after the ``CTRL`` word
     - FAIL, input words 16 and 40 in two of the five rounds
   * - ``capture_reset``
     - mutant 94
     - FAIL, the same two words
   * - ``loop_round``
     - mutant 16
     - FAIL, masters after the first pass (seeds 1, 2, 3 and 13)
   * - ``status_edges``
     - the RTL before commit ``55819d1`` (``STATUS`` bits 6:2 from the sticky
       register alone), ``TAPS`` = 2 and 3
     - FAIL, 0x00 at *E* + 4 after a capture, 0x02 at the handover, 0x04 at the
       pass end and 0x00 after the gap; the ``ADAPT_SRST`` cases pass on it too,
       since no header is taken until 16 edges after the ``CTRL`` data word
   * - ``apply_pass``
     - the RTL before commit ``55819d1`` (every LMS shadow loaded at *A*),
       ``TAPS`` = 2 and 3
     - FAIL in the first held-back pass, the actuator check rejecting the bank
       words (sample accepted at edge 15541 at ``TAPS`` = 2)
   * - ``apply_pass``
     - ``adapt_shadow`` loading at every apply edge (``load = apply_edge``),
       ``TAPS`` = 2 and 3
     - FAIL at the same output
   * - ``apply_pass``
     - ``packet_unit`` without the write hold, ``TAPS`` = 2 and 3
     - FAIL, the data word of a ``TAP_DELAY`` write taken inside the pass that
       holds the apply back (edge 15643 at ``TAPS`` = 2)

The new tests pass on the RTL before and after the change that brought the
compander settings to the actuator over the refresh path (``rtl/actuator_shadow.sv``
of commits ``7d7bad2`` and ``8c74d5e``), each of the twelve runs on both.


Four-state simulation
---------------------

``tests/fourstate/run.sh`` runs the RTL in Icarus Verilog from an all-unknown
start. It fails if a control output (``out_valid``, ``pkt_in_ready``,
``pkt_out_valid``, ``obs_phase``, ``cfg_phase``) is unknown once reset has acted,
or if ``clk_obs`` and ``clk_cfg`` do not first rise on ``clk_dpd`` edges 5 and 7
and then on every second and fourth edge, as the generated clocks define. It was
seen to fail with the expected edges moved (``-Pfourstate_tb.OBS_FIRST=6``,
``CFG_FIRST=11``), with the divider compare changed and with the divider reset
removed. Icarus has no ``$past``, so the RTL assertions are compiled out there and
checked by the Verilator bench.


Coverage and mutants
--------------------

``make bench`` (``signoff run signoff/bisha_dpd.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench``) passes at TAPS = 2
on commit ``193b75c`` with the bench of this section (run of 2026-12-22). Lines are
99.8% covered (1,032 of 1,034) and branches 98.8% (428 of 433). The mutant check
caught 29 of 30 mutants over all modules and 16 of 20 in control logic (2 more
proved equivalent). The mutant draw follows the RTL, so the numbers below are
those of the draw on commit ``8c74d5e``, where the bench before ``capture_reset``
and ``loop_round`` left eight survivors. In the draw on ``193b75c`` the survivors
are 14, and 91, 100, 101 and 108 in control logic, the same mutants as 14, 91, 99,
100 and 107 below. Each is answered by a test where the ports can show it, by a
rule added to the interface specification, or by the reasoning that shows it
equivalent at the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - 14, ``tap_sum.sv`` all-zeros clip test, ``sum_i[32]`` stuck at 0
     - Equivalent at TAPS = 2. The sum is 35 bits wide. A tap's I product
       *u_i* *g_i* - *u_q* *g_q* lies within ±(2\ :sup:`31` - 2\ :sup:`15`),
       because only a product of two -32768 operands reaches 2\ :sup:`30`, and
       the other term of the same product is then at most 32768 x 32767 in the
       same direction. Interpolated gains stay within their 16-bit bank words.
       Two taps and the rounding constant therefore stay inside
       (-2\ :sup:`32`, 2\ :sup:`32`), so a positive sum never sets bit 32, and a
       negative one has bit 34 set, which fails the all-zeros test either way.
   * - 16, ``carry_save_merge.sv`` Q merge, ``carry_b[7]`` stuck at 0 in the sum
     - Killed by ``loop_round`` (``test=collide,loop_round,seed=10`` in
       ``build/signoff/verif``). Bit 7 of the carry row of *y_q* x *G_i* is set
       only when *G_i* ends in 11 and *y_q* *G_i* ends in 0000001, and the lost
       bit then moves the merged product by ±128. Past bit 7 that matters only
       when *y_i* *G_q* ends in 1111111 as well, and it moves the rounded
       feedback only when the product sits on a rounding step of 16384 or 128
       below one. ``loop_round`` drives exactly such samples, so every one of
       them changes *yn* by one.
   * - 91, ``capture_unit.sv`` ``start_seen`` held at 0
     - Equivalent. The start pulse lasts one ``clk_cfg`` cycle, so the capture is
       armed again at its second ``clk_obs`` edge. It is already active there,
       and ``UPDATE`` and ``LOOP_DELAY`` are reloaded unchanged, since neither
       can be written within that cycle. A capture cannot end two ``clk_dpd``
       cycles after arming except for a ``START`` under ``ACT_SRST``, where
       ``CAPTURE_ACTIVE`` and the abandon event last one ``clk_obs`` cycle
       longer. ``STATUS`` samples them only at the next two ``clk_cfg`` edges,
       which see the same values, and the packer does not run under
       ``ACT_SRST``.
   * - 94, ``capture_unit.sv`` ``act_reset_dpd`` never set
     - Settled in the specification (Capture: the input words kept by a capture
       abandoned by ``ACT_SRST``) and in the bench's capture model, and killed by
       ``capture_reset`` (``test=capture,capture_reset,seed=9``). The mutant keeps
       the packer running until the capture unit drops the capture, and writes
       the pair accepted at the ``clk_cfg`` edge that sets ``ACT_SRST`` and the
       edge after it.
   * - 99, ``lms_engine.sv`` ``fetch_valid`` not reset
     - Equivalent. ``fetch_valid`` then follows ``read_valid``, which is cleared
       at the first ``clk_obs`` edge of the reset, so it is high for at most one
       more cycle. The engine clock runs through every reset, ``ADAPT_SRST``
       lasts at least eight ``clk_obs`` edges (one ``CTRL`` write per four
       ``clk_cfg`` cycles) and ``rst_n`` at least eight. In that cycle only the
       fetch and operand data registers may load, since ``operand_valid`` and the
       control pipeline are held in reset, and every pass loads those registers
       again in phases 0 to 3 of a word before it uses them.
   * - 100, ``lms_engine.sv`` ``bank_wdata_even`` loaded every cycle
     - Equivalent. The data register of a tap is read only while its
       ``bank_wen_even`` is high: by the bank at the next ``clk_obs`` edge and by
       the actuator's collision copy, which is used only with the registered
       enable. The enable is loaded at every engine edge from the condition that
       enables the data register in the design, so at each edge where it is set
       both load the same word, and at the others nothing reads the data.
   * - 107, ``capture_unit.sv`` ``even_sample`` loaded every cycle
     - Equivalent. ``even_sample`` is read only into ``pair_data``, which reaches
       the buffer only with ``pair_ready``. That is set at the edge that takes
       the odd sample of a pair, and the edge before it took the even sample
       (``input_take_first`` or an even count), where the design loads
       ``even_sample`` too. A missing sample in between ends the filling, and
       the packer clock runs at both edges because ``packer_run`` needs
       ``armed`` and ``armed_delayed``.

The mutant check cannot prove mutants 14, 91, 99, 100 and 107 within its time
limit, because each rests on a bound or a protocol property that holds over many
cycles, so they stay listed as survivors in its report.

The RTL assertions on the enable-held configuration transfers (sources stable
for the cycles before the apply edge, and before a held-back load of the LMS
shadows) run in every bench run. An earlier draw, on commit ``55819d1``, left a
mutant of that commit's ``adapt_shadow`` alive (its apply-edge shadows loading at
every edge but the apply edge), and ``apply_pass`` gained the writes behind an
apply that killed it (commit ``c59bdf1``); that logic is gone since ``0a135fe``.


Derivative at three taps
~~~~~~~~~~~~~~~~~~~~~~~~

The same bench runs on the derivative through its own design description, which
sets the define ``BISHA_DPD_TAPS`` to 3 for the RTL and the bench. ``make bench
CONFIG=taps3`` (``signoff run signoff/bisha_dpd_taps3.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-taps3``) passed on
commit ``193b75c`` (run of 2026-12-22): every bench run passed, with ``lms_cycles``
768, ``actuator_latency`` 18 and ``samples_per_kcycle`` 1000. Lines are 99.8%
covered (1,032 of 1,034) and branches 99.3% (430 of 433). The mutant check caught
28 of 30 mutants over all modules and 16 of 20 in control logic (2 more proved
equivalent). ``make ci`` runs this check for both configurations.

Four of the six survivors are the base's survivors 91, 100, 101 and 108 (numbered
109 in this draw), answered above. Two are not yet answered:

- 10, ``table_memory.sv``, the write clock of master 1 (present only at
  ``TAPS`` = 3) taken from the inverted read clock of master 0. The bench reads
  the tables of tap 2 only through the LMS pass and the table packets, whose
  write data is held over the whole ``clk_obs`` cycle, so a write on the falling
  edge leaves the same contents. Whether a port can show it has not been worked
  out.
- 15, ``tap_sum.sv``, the all-zeros clip test with ``sum_i[35]`` stuck at 0, the
  analogue of mutant 14 for a sum one bit wider. The bound of mutant 14 suggests
  that it is equivalent at three taps too, but the argument has not been written
  out for three products.


Own sign-off scripts
--------------------

The scripts below measure the targets that the ``signoff`` command does not.
``make checks-placed`` runs those that apply to the placed database, and
``make checks-routed`` runs all of them on the routed database (targets in
``mk/checks.mk``). Each writes its log under ``build/checks``, ends with a PASS
or FAIL line and exits non-zero when it fails. A missing file, tool or input
section and a tool error are failures too. Make stops at the first failing
check unless it is given ``-k``, which ``make signoff`` gives. The clock report
runs each corner as a target of its own, so both run when one fails.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - ``scripts/scan_shift_sim``
     - 128 pseudo-random bits shifted through every chain of a netlist with
       ``test_mode`` and ``scan_en`` high on ``scan_clk``
     - every bit leaves ``scan_out`` after the chain length, inverted when the
       chain has an odd number of inversions
   * - ``scripts/four_state_netlist``
     - the four-state testbench of the RTL on a netlist
     - as on the RTL
   * - ``scripts/clock_report.tcl``
     - late arrival of the rising edge at every flop and register-file clock pin of
       each functional clock, one corner per session
     - insertion delay over every sink 340 ps (``clk_dpd``) and 410 ps (``clk_obs``,
       ``clk_cfg``), skew over the flops 80 ps, on the worst setup path of every
       crossing endpoint the launch clock later than the capture clock by no more than
       the tree offset bound of its clock pair (specification, *Clock pairs*), each
       register-file pin 10 to 150 ps ahead of the flops of its clock within 30 um
   * - ``scripts/slvt_share.tcl``
     - SLVT cells among the standard cells that have a signal pin
     - 28%
   * - ``scripts/floorplan_figures.tcl``
     - cells, taps and macros over the core on the floorplan database, core
       aspect ratio, and signal wire per layer once routed
     - 54% within 0.5 points, 4 : 1 within 1%
   * - ``scripts/hold_buffers.tcl``
     - the hold buffers of a routed database by endpoint kind (scan hop, register data pin,
       register-file input, output port, port input with the ``scan_in`` chain heads apart)
       and by the repair session that inserted them (tree stage at FF and SS, route ECO at FF
       and SS), from the cells that each stage's database adds and the ECO sessions' edit lists,
       a later ECO round's logs and edit lists added to their corner
     - each session's count equals the RSZ-0032 count of its log, and every buffer reaches an
       endpoint of a listed kind
   * - ``scripts/cross_ratio_slack.tcl`` and ``scripts/cross_ratio_table.tcl``
     - worst setup and hold slack of each ordered pair of functional clocks in
       functional mode, one corner per session, and every multicycle path of the
       functional constraints
     - no negative slack, and each multicycle path has a reason and names an
       assertion that its RTL module holds
   * - ``scripts/check_chains_routed.tcl``, with the chain checks of
       ``scripts/check_floorplan.tcl`` in ``scripts/scan_chain_checks.tcl``
     - each chain of the routed database followed from its ``scan_in`` port through SI
       and QN pins and hold buffers, with the clock of every flop traced back to a
       divider gate copy named in the functional constraints or to ``clk_dpd``
       (the placement, utilization, macro, port and layer checks are not repeated)
     - exactly one functional clock per chain, every scan flop on a chain, and chain
       lengths within 1 of each other under each clock

Both netlist simulations run in Icarus Verilog. The cell models are built by
Yosys from the Liberty functions of the kit, and the register files and the
clock gate use the project's models. The kit's Verilog models are not used,
because they exist for the RVT cells only and their flops update in the time
step of the clock edge, so that a zero-delay run behind a clock tree captures
data of the same edge. The length and inversion count of each chain are traced
in the netlist from its ``scan_in`` port through SI pins, buffers and inverters
to its ``scan_out`` port, and every scan flop must lie on a chain. The four-state run takes the gate
outputs of ``clk_obs`` and ``clk_cfg`` from the source pins of the generated
clocks in the functional constraints, and checks that their periods are two and
four ``clk_dpd`` periods, as the testbench expects.

The clock report fails with ``no clock tree`` while a clock net drives more
than 100 flops, because a leaf net of a built tree drives a few dozen. Macro
clock pins are left out of the skew, since they are planned to be early. The
clock report and the routed slack table read the SPEF that the flow extracts
from the routed database. On the placed database the slack table uses ideal
clocks and parasitics estimated from placement. The routed table is written to
``build/checks/cross_ratio.rst`` and is part of the hand-off. Slack that depends
on the register files rests on their typical-only view and is an estimate.

Results on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k checks-placed`` takes about six minutes. The results below are from the placed
database of run r03, at ``TAPS`` = 3, the last placement before the change to two taps; the
checks have not yet run on a two-tap placement.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS. Eight chains of 1,056 (four), 862 (two), 861 and 663 flops, 7,472
       in all, each with as many inversions as flops, and no wrong bit
   * - four-state
     - PASS. ``clk_obs`` first rises at ``clk_dpd`` edge 5 and ``clk_cfg`` at
       edge 7, and no control output is unknown after reset
   * - SLVT share
     - PASS. 1 of 65,960 standard cells
   * - starting utilization
     - PASS. 54.29% (9,249.2 um2 of cells, 94.0 um2 of taps and 1,455.6 um2 of
       macros on a core of 282.26 x 70.47 um)
   * - aspect ratio
     - PASS. 4.005 : 1
   * - cross-ratio slack
     - FAIL. Hold at FF is -14.5 ps within ``clk_dpd`` and within ``clk_obs``,
       because hold is repaired only after the tree is built
   * - clock report
     - not run, since the placed database has no tree. Run on it by hand, it
       fails with ``no clock tree`` (``clk_root`` drives 4,007 flops)

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - setup, SS (ps)
     - hold, SS (ps)
     - setup, FF (ps)
     - hold, FF (ps)
   * - clk_dpd
     - clk_dpd
     - 8.1
     - 28.1
     - 175.7
     - -14.5
   * - clk_dpd
     - clk_obs
     - 23.5
     - 98.4
     - 384.2
     - 43.6
   * - clk_dpd
     - clk_cfg
     - 549.3
     - 95.5
     - 632.2
     - 41.2
   * - clk_obs
     - clk_dpd
     - 481.9
     - 60.9
     - 630.1
     - 25.7
   * - clk_obs
     - clk_obs
     - 494.3
     - 28.0
     - 673.6
     - -14.5
   * - clk_obs
     - clk_cfg
     - 1140.7
     - 81.7
     - 1332.2
     - 35.8
   * - clk_cfg
     - clk_dpd
     - 330.9
     - 93.8
     - 543.2
     - 42.3
   * - clk_cfg
     - clk_obs
     - 932.6
     - 83.9
     - 1256.3
     - 36.6
   * - clk_cfg
     - clk_cfg
     - 853.2
     - 38.6
     - 1079.7
     - 13.3

The four multicycle paths (setup 8 and hold 7 into the actuator's transfer copy
of bypass and tap delays, setup 4 and hold 3 into the adaptation shadows) each
have a reason, and the assertions that they name (the ``held_check`` blocks of
``actuator_shadow`` and ``source_held`` in ``adapt_shadow``) are present in the
RTL. Since commit ``8c74d5e`` the compander reaches the actuator over the refresh
path, which is timed in one ``clk_dpd`` period with no exception. No false path
joins two functional clocks. The constraints' false paths end at the scan outputs
in functional mode and at the functional outputs in shift mode, one removes the
hold check from the asynchronous ``rst_n`` port, and the flow's clock groups
separate ``scan_clk`` from the functional clocks at the root mux.

Seen to fail
~~~~~~~~~~~~

Each script was run once on a bad input, kept in ``build/checks``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - outcome
   * - ``scan_shift_sim``
     - placed netlist with the SE pin of one flop of chain 3 tied low
     - FAIL, 96 of 128 bits wrong on chain 3
   * - ``four_state_netlist``
     - placed netlist with the enable of the ``clk_obs`` gate tied high
     - FAIL, ``clk_obs`` first rises at ``clk_dpd`` edge 1
   * - ``four_state_netlist``
     - placed netlist with the D pin of the ``out_valid`` register unknown
     - FAIL, ``out_valid`` unknown after reset
   * - ``four_state_netlist``
     - netlist of the tree of placement p02 with the ``test_mode`` pin of one
       ``clk_cfg`` divider gate copy (``gate_cell_3``) tied high
     - FAIL, ``clk_cfg copies differ`` from the first ``clk_dpd`` edge on
   * - ``clock_report.tcl``
     - routed database of run f05, whose register-file clock pins were not
       placed ahead of their flops
     - FAIL on all 12 pins, leads of -12.2 to +17.8 ps at SS
   * - ``clock_report.tcl``
     - scratch copy with the SS lead window narrowed to -20 to 35 ps, on the routed
       database of run f07
     - FAIL on exactly the two pins outside it, ``capture/capture_buffer/storage/wclk``
       (-24.3 ps) and ``lms/master[0].table_macro/storage/wclk`` (36.1 ps)
   * - ``clock_report.tcl``
     - scratch copy with the ``clk_obs`` insertion limit at 270 ps, on the routed
       database of run f07 at FF
     - FAIL at ``dpd_path/tap_gen[1].unit/even_bank/storage/wclk`` (277.0 ps), a
       register-file pin, where the flops alone (265.2 ps) would pass
   * - ``scan_shift_sim``, ``four_state_netlist``
     - routed netlist of run f08, which declared ten names as both a net and a cell
     - FAIL, the netlist does not compile (``scan_en_feed_0 has already been
       declared``)
   * - ``hold_buffers.tcl``
     - run f10's logs with the FF tree session's count changed from 4,066 to 4,065
     - FAIL, ``tree SS: 1 hold buffers, 0 inserted in 4_2_hold_slow.log``
   * - ``hold_buffers.tcl``
     - a variant built before the route ECO wrote its session logs
     - FAIL, ``5_2_route_eco_fast.log cannot be read``
   * - ``hold_buffers.tcl``
     - run f18's logs with run f17's round-3 session log beside them, cut off when f17 was
       stopped
     - FAIL, ``5_2_route_eco_fast_round3.log is incomplete: no line matching 'FLW-0980'``; with
       that log moved out, PASS, the ECO FF count (34) read from ``5_2_route_eco_fast.log`` and
       ``5_2_route_eco_fast_round2.log``
   * - ``clock_report.tcl``
     - tree-stage database of try h04 with the two divided trunk buffers swapped to
       ``HB4xp67``, at SS with parasitics estimated from placement
     - FAIL on the ``clk_obs`` to ``clk_dpd`` (370.1 ps against 80), ``clk_cfg`` to
       ``clk_dpd`` (346.4 against 60) and ``clk_cfg`` to ``clk_obs`` (291.4 against
       140) tree offsets, and on the divided insertion and skew; the unchanged database
       passes every line
   * - ``clock_report.tcl``
     - placed database
     - FAIL, ``no clock tree``
   * - ``clock_report.tcl``
     - scratch copy of the placed database with a tree from
       ``clock_tree_synthesis`` at its default settings
     - FAIL at both corners with parasitics estimated from placement,
       ``clk_obs`` insertion delay 1,221 ps at SS and 752 ps at FF, mean
       arrivals 748 and 446 ps apart
   * - ``slvt_share.tcl``
     - placed database with every third cell swapped to its SLVT twin
     - FAIL, 33.33%
   * - ``floorplan_figures.tcl``
     - placed database given as the floorplan database
     - FAIL, 52.94%
   * - ``floorplan_figures.tcl``
     - placed database given as the routed database
     - FAIL, no routed signal wire
   * - ``cross_ratio_table.tcl``
     - functional constraints with ``source_held`` renamed in the comment
     - FAIL, no assertion found for the two ``adapt_shadows`` paths
   * - ``cross_ratio_table.tcl``
     - the same constraints with the comments above those paths removed
     - FAIL, no reason for either path
   * - ``cross_ratio_table.tcl``
     - slack rows of one corner missing
     - FAIL
   * - ``check_chains_routed.tcl``
     - scratch copy of the routed database of run f11 with the clock pin of the 100th
       flop of chain 3 moved onto a ``clk_obs`` leaf net
     - FAIL, ``chain 3: 876 flops, clock clk_dpd, clk_obs``
   * - ``scan_only`` in ``flow/scan_reorder.tcl`` (the FLW 988 guard of the reorder), by
       ``tests/scan_reorder/tail_guard.tcl``
     - placed database of try h09, the tail pin of chain 7 taken by the rule before commit
       ``6bad5d3`` (the first buffer on the last flop's QN net that leads to ``scan_out[7]``)
     - false for ``load_slew5111/A``, whose output also drives ``packets/_1872_``; true for
       the tail that the current rule takes on each of the eight chains

Results on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k checks-routed`` inside ``make signoff`` of run f12 (a clean clone of commit
``4b52adb``, release 1.3), with the parasitics that the flow extracted; the full lines are in
``runs/f12.rst``, and those of f02 to f11 in their records. The cross-ratio table of f12 is
``runs/f12_cross_ratio.rst``, written by ``scripts/cross_ratio_table.tcl``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS. Eight chains, 6,662 flops, 128 bits through each, on the chains as reordered after
       the tree
   * - four-state
     - PASS. ``clk_obs`` first rises at ``clk_dpd`` edge 5 and ``clk_cfg`` at edge 7, and every
       divider gate copy follows the first
   * - clock report, SS
     - PASS. Insertion 328.8 / 388.7 / 356.6 ps over every sink (limits 340 / 410 / 410), skew
       56.7 / 69.6 / 59.1 ps (limit 80), every tree offset within its bound (the nearest
       ``clk_obs`` to ``clk_dpd``, 67.4 ps against 80); all 12 register-file clock pins 51.9 to
       93.8 ps ahead of their flops (10 to 150)
   * - clock report, FF
     - PASS. Insertion 203.7 / 245.5 / 220.4 ps, skew 34.8 / 52.7 / 42.4 ps, tree offsets within
       their bounds; register-file pins 23.3 to 54.1 ps ahead
   * - SLVT share
     - PASS. 152 of 57,949 standard cells (0.26%)
   * - starting utilization, aspect ratio
     - PASS. 54.38% with the taps, 3.984 : 1
   * - cross-ratio table
     - PASS. All 36 figures positive: least setup +2.4 ps (``clk_dpd`` to ``clk_dpd`` at SS),
       least hold +5.2 ps (``clk_obs`` to ``clk_obs`` at FF); every pair has paths
   * - hold buffers
     - PASS. Each repair session's count equals its log's: 838 at the tree stage at FF, 0 at
       SS, 8 and 0 in the route ECO at FF and SS; 139 of the 846 on scan hops
   * - scan chains, routed
     - PASS: chains of 876 flops (four) on ``clk_dpd``, 833, 833 and 834 on ``clk_obs`` and 658
       on ``clk_cfg``, every scan flop on a chain, 18 ``clk_obs`` and 5 ``clk_cfg`` divider
       copies named in the constraints

``make signoff`` runs these after ``signoff run`` on a build from the committed files.
