Bisha-DPD design review
=======================

The architecture plan was reviewed against the requirements before design work.
Each finding below gives a case that fails in the plan, its severity, the fix now
in the specification or the interface specification, and the testbench run or
flow check that covers it. Testbench runs are named by their ``+test`` argument.
Rows 1 to 13 come from the review of the plan and rows 14 to 17 from a further
reading of it. Rows 18 to 24 come from a reading of the plan, the interface
specification and the RTL against the requirements. No requirement was eased.
Figures that depend on the tap count are given for ``TAPS`` = 2, the default, with
the value at 3 where the review used it. The testbench runs are at ``TAPS`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A peak sample indexes entry 63 with fraction 192. The even bank reads
       address 32, which wraps to 0 on a 5-bit address. The top of the table is
       interpolated with the small-signal gain, and the LMS cannot correct it.
     - high
     - The index saturates at entry 62 and fraction 255, in the actuator, in the
       LMS engine and in the reference model.
     - ``full_scale``
   * - 2
     - After ``rst_n`` the ``clk_dpd`` logic left reset before the first
       ``clk_cfg`` edge and read configuration bits that had not been reset. An
       actuator soft reset that also held the divider would stop ``clk_cfg``, and
       the bit could then not be cleared.
     - high
     - The divider is reset only by ``rst_n``. The ``clk_dpd`` and ``clk_obs``
       logic stay in reset until the ``clk_cfg`` domain has released, on the edges
       stated in the interface specification.
     - ``reset_hard``, ``reset_act``, the four-state reset simulation
   * - 3
     - Master value 0x7FFF8 rounds to 32768 for the bank and wraps to -32768, and
       524280 + 100 wraps to -523908. A gain driven to full scale by a clipping
       amplifier flips sign.
     - high
     - The accumulate saturates at the 20-bit rails and the rounding to the bank
       saturates at the bank range, in RTL and model.
     - ``full_scale``
   * - 4
     - The host sets the adaptation soft reset and sends a capture readout. The
       packet is accepted while the memory-port registers are held in reset, so
       it returns unread data or waits, and the write that clears the bit cannot
       enter.
     - high
     - Register packets are always served. Table and capture packets during
       ``ADAPT_SRST`` are answered with status RESET and touch no memory. Either
       soft reset abandons a capture.
     - ``reset_adapt``
   * - 5
     - The compander at the west end read the register file at the east end in
       one ``clk_dpd`` period. The index region and the packet zone are about
       171 um apart (177 um at ``TAPS`` = 3, where the estimate gave about
       -84 ps of slack).
     - high
     - Shadow registers beside each consumer, loaded together by an apply. The
       transfer is enable-held and carries a multicycle path with its reason and
       an assertion.
     - ``apply``, the cross-ratio slack table
   * - 6
     - A table load starts after a capture is armed. The pass starts during the
       load and writes old value plus update over freshly loaded entries, and
       both compete for one bank write port. A capture readout can meet a capture
       on one word.
     - medium
     - The ``clk_obs`` memory ports have one owner at a time, first come first
       served and held to completion. Row 14 changes what waits.
     - ``ports``
   * - 7
     - With macro clocks 40 ps later than their registers, macro input hold
       needs about four buffers on each of about 320 inputs (470 at ``TAPS`` =
       3), and the read stage loses 40 ps.
     - medium
     - Macro clock pins 20 to 40 ps earlier than their registers.
     - hold at FF on macro inputs in sign-off timing, hold-buffer count in the
       run record
   * - 8
     - With a loop delay of 41 the first wanted feedback sample is the later half
       of a feedback word. Storing whole words shifts the window by one sample,
       and adaptation fails for all odd delays.
     - medium
     - The loop delay counts samples, and an odd delay re-pairs the feedback
       through a 32-bit holding register.
     - ``capture``
   * - 9
     - The core was sized from the netlist before the scan swap. About 6,700
       flops grow by 0.073 um2 each at the swap, and the first placement reads
       57.2% against 54% (57.5% for the 7,000 flops planned at ``TAPS`` = 3).
     - medium
     - Utilization is measured on the scan netlist after the swap and before
       repair.
     - the starting utilization and aspect ratio checks
   * - 10
     - The stage budget used 55 ps of clock-to-output, which only an SLVT flop at
       light load gives. SLVT flops alone would use over two fifths of the SLVT
       cap (about half at ``TAPS`` = 3).
     - medium
     - The budget uses LVT scan flops (specification, section *Budgets*). RTL
       stages are written for about 500 ps, and SLVT is used only where repair
       needs it.
     - placed timing at SS, the SLVT share check
   * - 11
     - With updates interleaved by tap, one master entry is touched again three
       cycles later at the earliest (five at ``TAPS`` = 3). The forwarding path
       cannot fire and leaves dead logic and uncatchable mutants.
     - low
     - The pass runs tap by tap and sample by sample. Consecutive slots can then
       update one entry, and forwarding is needed.
     - ``collide``
   * - 12
     - Slots for samples before the tap delay write nothing. A count of the
       writing slots reads at most 508 of the 512 slots with a delay of 1 on both
       taps (762 of 768 at ``TAPS`` = 3).
     - low
     - The figure counts update slots, written or not, in register
       ``PASS_CYCLES``.
     - ``workload``
   * - 13
     - M6 and M8 run the same way. An M5, M6, M8, M9 grid then joins M6 to M8
       only through stacked vias that the plan did not place.
     - low
     - Sparse M7 straps join M6 to M8.
     - sign-off ``grid`` and ``ir`` checks
   * - 14
     - A table packet is sent during a stalled capture (``in_valid`` or
       ``fb_valid`` low, or a capture started while the actuator is held in soft
       reset). It waits for ports that the capture does not release, and the
       packet port, the only way to the registers, is locked until ``rst_n``.
     - high
     - Table and capture packets get BUSY at once while a capture is armed or
       filling. They wait only during the pass, which always ends.
     - ``ports``
   * - 15
     - A gap in ``in_valid`` during a capture misaligns the window. Pairs complete
       on the wrong phase and collide with feedback writes on the single write
       port, and *x*\[*n*\] is compared with the wrong feedback sample. The pass
       writes wrong gains without an error.
     - high
     - Both windows must be contiguous. A gap abandons the capture before any
       update, releases the ports and sets ``ABANDON_GAP``. Tap delays count
       accepted samples.
     - ``capture``, ``ports``
   * - 16
     - ``rst_n`` falls just before a ``clk_obs`` edge during a pair commit and
       reaches the write-enable registers at different times. One bank loads its
       enable and the other does not, the divider stops ``clk_obs`` with those
       values at the macro pins, and the first edge after release writes half a
       pair.
     - high
     - Reset assertion reaches synchronously reset registers only through a
       register of the same clock, and the divider keeps running for a fixed
       number of ``clk_dpd`` cycles after ``rst_n`` falls. The write enables are
       cleared on a clock edge before the clocks stop. Asynchronous assertion is
       kept only for port gating.
     - ``reset_pass``, ``reset_hard``, the four-state reset simulation
   * - 17
     - The plan did not say whether a soft reset resets the shadows. The actuator
       could return to the default compander while the register file and the LMS
       shadow kept the programmed one, and an apply during a soft reset could be
       lost on one side.
     - medium
     - Only ``rst_n`` resets the shadows. Soft resets leave them, and an apply
       during a soft reset loads all of them.
     - ``reset_act``
   * - 18
     - The gain tables hold power-up contents, and ``CONFIG.BYPASS`` resets to 0.
       The first samples from crest-factor reduction after power-up reach the DAC
       multiplied by arbitrary gains, and about three words in four fail parity
       and read as zero.
     - medium
     - Open. It is proposed that ``BYPASS`` resets to 1, and the block starts
       transparent. Until then the integration notes require the transmit path to
       stay off until the tables are loaded and applied.
     - none yet
   * - 19
     - ``rst_n`` is held low for 16 ``clk_dpd`` edges or fewer. The divider does
       not stop, or stops too late. The divided clocks keep their phase (a
       ``clk_obs`` edge at edge 1 or 2), and the domains release up to four edges
       before the edges in the start-up table. The testbench only holds ``rst_n``
       for 20 edges or more.
     - medium
     - The interface specification (section *Reset and clock start-up*) requires
       ``rst_n`` to be sampled low for at least 17 ``clk_dpd`` edges. The
       integration notes repeat the minimum and state that a shorter pulse leaves
       the divided clocks without a fixed phase.
     - none
   * - 20
     - At power-up the divider state is random and may stop the divided clocks
       before any ``clk_obs`` or ``clk_cfg`` edge, while the registered domain
       resets of ``clock_reset``, which have no reset, can power up deasserted. The
       ``clk_dpd`` logic then leaves reset at edge 3 and accepts ``in_valid`` on
       edges 4 to 8, and the ``clk_obs`` and ``clk_cfg`` logic run one edge each
       (5 and 7) from power-up state before they are reset. Four-state simulation
       does not show it, because X clock edges clock the registered resets.
     - low
     - The dividers run on for 16 ``clk_dpd`` cycles after ``rst_n`` falls
       (interface specification, section *Reset and clock start-up*). In
       ``clock_reset`` the divider also runs until the registered resets of
       ``clk_obs`` and ``clk_cfg`` are both asserted, which covers the power-up
       state.
     - none
   * - 21
     - The host writes ``START`` while ``ACT_SRST`` is held. The interface
       specification does not say whether the capture arms. If it does, it stays
       armed with no input, and table and capture packets get BUSY until the
       soft reset is cleared or ``ADAPT_SRST`` is pulsed.
     - low
     - A ``START`` while either soft reset is set is abandoned at once and sets
       ``ABANDON_RESET``, so no capture stays armed (interface specification,
       section *Reset and clock start-up*). A ``START`` while a pass runs under
       ``ACT_SRST`` is ignored and sets ``START_IGNORED``.
     - none
   * - 22
     - ``ACT_SRST`` is set during a pass. The interface specification says both
       that either soft reset abandons a pass and that ``ACT_SRST`` leaves the LMS
       engine alone, and the testbench accepts either outcome.
     - low
     - ``ACT_SRST`` abandons a capture, and a running pass runs on through it
       (interface specification, section *Reset and clock start-up*). The pass
       reads only the capture buffer.
     - none (``reset_act`` sets ``ACT_SRST`` in a pass but also accepts an
       abandoned pass)
   * - 23
     - The host applies a new compander while a capture is filling. The actuator
       switches in the middle of the input window, but the pass indexes the whole
       window with the new compander. It updates entries that the actuator did
       not use, without an error.
     - low
     - The outcome is specified (interface specification, section
       *Configuration and apply*). The actuator uses the new compander for
       samples accepted at *A* and later. Every slot of a pass that starts at edge
       *P* uses the values of the last apply with *A* <= *P*, so an apply during a
       capture reaches the pass that follows it, and an apply during a pass is
       held back from the LMS until the pass ends.
     - ``apply_pass`` (applies before, at and during passes), ``apply_timing``
       (switch sample of the actuator)
   * - 24
     - A host sends a whole ``TABLE_WRITE`` before it reads responses. If the
       block sent the response after the header, with ``pkt_in_ready`` low while it
       is sent, the host and the block would wait for each other.
     - low
     - The response is sent after the last payload word of its request has been
       accepted (interface specification, section *Packet port*).
     - none


Compander configuration refresh path
------------------------------------

Placement runs r04 and r05 and routed run f05 showed the index unit and the
actuator's transfer copy of the compander (``held_brk``, ``held_slope`` and
``held_base`` in ``actuator_shadow``, 336 bits) pulled 150 to 200 um east by
their parallel load from the register file, with +7.8 ps of ``clk_dpd`` slack left
at SS in f05. The change reviewed here replaces that copy, and its RTL has not been
written. A free-running three-bit word counter on ``clk_dpd``, reset
by ``rst_n``, selects one of eight 42-bit words of the register file's compander
outputs (word *w* holds BRK[*w*], SLOPE[*w*] and BASE[*w*]). A refresh register
beside the register file loads that word and its number at every edge. A staging
copy of the eight words beside the index unit, reset by ``rst_n`` to the present
reset values, loads the word named by the refresh register at every edge except
*A* + 2, *A* + 3 and *A* + 4. The active copy loads the staging copy at *A* + 4,
as it now loads the transfer copy. Bypass and tap delays keep their transfer
copy, its multicycle path and ``TAP_LEAD`` = 7. The change was stated to keep
the latency and the switch sample, to need no timing exception on the new paths,
and to cost 45 refresh flops, the counter and a 42-bit 8:1 multiplexer.

*A* is the apply edge of the interface specification (section *Configuration and
apply*), and edges are ``clk_dpd`` rising edges numbered as in its start-up table.
A value sampled at edge *e* is the register file output that a ``clk_dpd`` flop
captures at *e*, which is the value before a ``clk_cfg`` write at *e*. After a
full reset the counter holds 0 up to edge 16 and then reads (*e* - 16) mod 8 after
edge *e*. The refresh register loaded at *e* therefore holds word (*e* - 17) mod 8
sampled at *e*, and a staging write at *e* carries word (*e* - 18) mod 8 sampled at
*e* - 1. The packet unit writes a ``REG_WRITE`` register 12 edges after its header
is accepted, takes the next header 24 edges after it, and an ``APPLY`` header
accepted at *h* gives *A* = *h* + 16. The last configuration write is therefore at
*A* - 28 or earlier, the next one at *A* + 20 or later, and two applies are at
least 24 edges apart.

The timeline below takes the latest write that the interface rule allows (two
``clk_cfg`` cycles before *A*). The assertions allow it, but the present packet
unit never produces it. ``COMP_SEG`` 2 changes from 0x005AFFFF to 0x00542D00 (BRK[2] from
0xFFFF to 11520, SLOPE[2] from 90 to 84) at edge 51, and *A* = 59.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 22 22 22

   * - edge
     - relation
     - counter after
     - refresh register loads
     - staging write
     - note
   * - 51
     - *A* - 8, ``clk_cfg``
     - 3
     - word 2 sampled at 51, old
     - word 1 sampled at 50
     - ``COMP_SEG`` 2 written
   * - 52
     - *A* - 7
     - 4
     - word 3
     - word 2 sampled at 51, old
     - first sample of the held window
   * - 53 to 58
     - *A* - 6 to *A* - 1
     - 5, 6, 7, 0, 1, 2
     - words 4, 5, 6, 7, 0, 1
     - words 3, 4, 5, 6, 7, 0 sampled at 52 to 57
     - ``clk_cfg`` edge 55 carries no write
   * - 59
     - *A*, ``clk_cfg``
     - 3
     - word 2 sampled at 59, new
     - word 1 sampled at 58
     - apply, bypass and tap-delay transfer copy loaded
   * - 60
     - *A* + 1
     - 4
     - word 3
     - word 2 sampled at 59, new
     - last write of the window
   * - 61, 62
     - *A* + 2, *A* + 3
     - 5, 6
     - words 4, 5
     - words 3, 4, blocked
     -
   * - 63
     - *A* + 4, ``clk_cfg``
     - 7
     - word 6
     - word 5, blocked
     - active copy takes the staging copy as it stood after edge 62
   * - 64
     - *A* + 5
     - 0
     - word 7
     - word 6
     - stage 5 of the sample accepted at 59 reads the new compander
   * - 66
     - *A* + 7
     - 2
     - word 1
     - word 0
     - active bypass and tap delays switch
   * - 77
     - *A* + 18
     - 5
     - word 4
     - word 3
     - output of the sample accepted at 59

Rows 25 to 38 give the cases worked through the change. Runs and assertions
marked new are described after the table. They check only outcomes stated in the
interface specification, so the runs also pass on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 22 54 20

   * - no.
     - case
     - result
     - covered by
   * - 25
     - Compander last written at the limit of the interface rule, in the timeline
       above.
     - Correct. The staging writes at 53 to 60 carry samples 52 to 59, all taken
       after the write, and in this counter phase word 2 gets its new value only
       at 60, the last write of the window. The window has no margin against the
       rule, and needs none. A write to word 5 at 55 instead would leave word 5
       with its old sample of 54, and ``configuration_held`` and ``held_check`` fail on it. The
       packet unit's own latest write is at *A* - 28.
     - ``held_check``, ``configuration_held``, new ``staging_check``, new
       ``apply_burst``
   * - 26
     - Claim 6 edge by edge, and the blocked edges.
     - Fault, low. "Writes at *A* - 6 to *A* + 1 carry samples of *A* - 7 to *A*"
       is right, because a staging write at *e* carries the sample of *e* - 1 and
       the counter value of *e* - 2, so eight consecutive writes name every word
       once. The blocked set is off by one. The active copy captures the staging
       copy as it stood before edge *A* + 4, so a write at *A* + 4 never reaches
       it, and blocking it is logic without effect (an equivalent mutant). Blocks
       at *A* + 2 and *A* + 3 matter only when the register file changes at edge
       *A* itself. The packet unit never writes there (its next write is at *A* +
       20), so no test at the ports can see them either. Fix: no blocked edge. The
       staging copy is written at every edge, and at *A* + 4 it holds the writes
       of *A* - 4 to *A* + 3, which carry samples *A* - 5 to *A* + 2, one per
       word. These are equal because the register file is written neither at
       *A* - 4 (``configuration_held``, ``held_check``) nor at *A* (new
       ``apply_edge_held``). A design that had to accept a write at *A* would
       block *A* + 2 and *A* + 3 only.
     - new ``staging_check``, new ``apply_edge_held``, ``apply``, new
       ``apply_burst``
   * - 27
     - Apply as early after reset as the design allows, staging and register
       file reset values.
     - Fault, low. An ``APPLY`` header at edge 19 has its data accepted at 27 and
       its register written at 31, so *A* = 35 with the counter at 2 before it.
       The window (samples 28 to 35) holds the register file's reset values
       (``COMP_SEG`` 0x005AFFFF, ``COMP_BASE`` 0), and the active copy reloads its
       own reset values. The earliest apply that changes the compander follows a
       ``REG_WRITE`` with its header at 19 and has *A* = 59. The staging reset
       values match the register file (BRK 0xFFFF, SLOPE 90, BASE 0), but no edge
       reads them. The staging copy is rewritten at edges 17 to 25 and first read
       at 39. A reset on this data-only copy goes against the rule of the
       specification (section *Reset*) and costs reset gating on 336 flops that no
       test can check. Fix: the staging copy has no reset, like the refresh
       register. The counter keeps its reset, because four-state simulation would
       otherwise leave it unknown.
     - new ``apply_first``, the four-state reset simulation
   * - 28
     - Apply during an actuator soft reset.
     - Correct. ``actuator_shadow`` takes ``rst_n`` and not the actuator's clear,
       so the counter, refresh register and staging copy run on through
       ``ACT_SRST``, and the active copy loads at *A* + 4 as the interface
       specification requires (section *Reset and clock start-up*). This holds
       only while they stay on the shadow's ``rst_n``. A counter held by the soft
       reset would refresh word 0 alone.
     - ``reset_act`` (its apply under ``ACT_SRST`` changes word 3)
   * - 29
     - Two applies as close together as the packet unit allows.
     - Correct. Two ``APPLY`` packets back to back give *A* = 59 and 83. The
       second window (writes at 77 to 84) starts after the first apply's blocked
       edges (61 to 63) and its bypass switch (66). As proposed, the blocks need
       applies at least 12 edges apart, and the fixed form of row 26 has no such
       limit.
     - new ``apply_burst``
   * - 30
     - A register write in the ``clk_cfg`` cycle after the apply.
     - Correct. The packet unit cannot write before *A* + 20. A write at *A* + 4
       would be sampled first at *A* + 5 and reach the staging copy at *A* + 6,
       after the active copy has loaded. The write at *A* + 20 changes the staging
       copy and leaves the active copy until the next apply.
     - ``apply``, new ``apply_burst``
   * - 31
     - Apply while bypass and tap delays also change.
     - Correct. ``held_bypass`` and ``held_tap_delay`` load at *A* from the sample
       of *A* and switch at *A* + 7 as now, so the sample accepted at *A* meets the
       new compander at stage 5 (*A* + 5) and the new delays and bypass at tap
       select (*A* + 8). All come from one snapshot, because samples *A* - 7 to
       *A* + 2 are equal. The apply enable now drives 7 transfer flops at
       ``TAPS`` = 2 instead of 343, which unloads the apply enable path that was
       setup-critical in run f01.
     - ``apply``, new ``apply_mixed``
   * - 32
     - Word counter phase against ``cfg_phase``.
     - Correct. Any eight consecutive staging writes name eight consecutive
       counter values, so every word is refreshed once in the window and none
       twice, in each of the eight phases. After a reset of 17 edges or more the
       counter has period 8 and ``clk_cfg`` period 4, and apply edges fall on
       7 + 4\ *k*, so the counter reads only 2 or 6 before *A*. Runs reach those
       two phases, the others rest on the argument above, and a changed counter
       reset value is an equivalent mutant that will belong in the survivor list
       of the verification plan.
     - new ``staging_check``
   * - 33
     - Actuator latency and switch sample.
     - Correct. The pipeline is unchanged and the active copy still loads at
       *A* + 4. The sample accepted at *A* reads the new compander at *A* + 5 and
       the sample accepted at *A* - 1 the old one at *A* + 4. The latency of 18
       cycles and the switch samples of the interface specification (sections
       *Actuator* and *Configuration and apply*) are kept.
     - ``apply`` (exact switch sample), ``workload`` (``actuator_latency``)
   * - 34
     - Register file to refresh register timing.
     - Correct. With ``-edges {1 2 9}`` every ``clk_cfg`` rise is a ``clk_dpd``
       rise, so a register file output launched at a ``clk_cfg`` rise is checked
       for setup at the next ``clk_dpd`` rise, 813.8 ps later, and for hold at the
       same edge. The budget is 578 ps (specification, section *Clock pairs*) for
       a path local to the packet zone through the 8:1 multiplexer. It must carry
       no exception, because the refresh register samples at every edge and the
       register file is not held before each of them.
     - cross-ratio slack table, ``clk_cfg`` to ``clk_dpd``
   * - 35
     - Refresh register to staging copy timing.
     - Fault, medium. This path crosses the strip (about 171 um from the
       packet zone to the index region, row 5) in one ``clk_dpd`` period and is not enable-held, so it can
       have no exception. As proposed, the far end also decodes the word number
       and gates it with the block before the enable reaches 42 flops. The stage
       budget asks for less logic on stages that cross more than 50 um, and the
       domain skew (63 ps at SS in f05) falls on such paths. No figure supports the
       single-cycle claim. Fix: the refresh register carries the word as an 8-bit
       one-hot select decoded from the counter in the packet zone (50 refresh
       flops), so each staging word's enable is one refresh flop. The slack of
       this path is shown on the placed database before the change is frozen. If
       it misses, a relay register beside the index unit adds one edge, and the
       writes of *A* - 4 to *A* + 3 then carry samples *A* - 6 to *A* + 1 under the
       same two hold conditions.
     - the first placed run of the change, cross-ratio slack table, ``clk_dpd``
       to ``clk_dpd``
   * - 36
     - Timing exceptions gained or lost.
     - Correct, with one naming rule. The multicycle path from the register file
       to ``dpd_path/shadow/held_*`` then reaches only ``held_bypass`` and
       ``held_tap_delay`` and keeps ``held_check`` as its assertion, and the paths
       to the adaptation shadows are unchanged. No path needs a new exception.
       The counter, refresh and staging registers must not match ``held_*``,
       because the 8-cycle setup would then relax the refresh path of row 34. The
       constraint comment then names only the bypass and tap-delay transfer copy.
     - cross-ratio slack script (every multicycle path names an assertion),
       sign-off ``exceptions`` and ``constrained`` checks
   * - 37
     - Scan shift and ``test_mode``.
     - Correct. The change adds only ``clk_dpd`` flops with a synchronous reset or
       none, and no clock gate, latch, clock or port, so it adds no state that scan
       cannot load and no unconstrained endpoint. The refresh register places
       ``clk_dpd`` flops and chain hops in the packet zone. In r06 the index unit
       and the shadows already sit there, so the ``clk_dpd`` tree reaches it today.
     - scan shift simulation, four-state reset simulation, clock report
   * - 38
     - Cost.
     - Correct as a count. With rows 26, 27 and 35 the change adds 50 refresh
       flops, the 3-bit counter and a 42-bit 8:1 multiplexer in the packet zone.
       The staging copy keeps one load multiplexer per flop and loses the reset
       gating. The crossing wires and the refresh flops toggle at every edge while
       the words differ, whereas the 336 wires now change only at writes. Their
       power has not been estimated.
     - cell count of the next synthesis, power check on the ``workload``
       activity

The new runs and assertions are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run or assertion
     - drives and checks
   * - ``+test=apply_first``
     - Drives a sample at every edge from edge 17 over all eight segments, a
       ``COMP_SEG`` 5 write whose header is accepted at edge 19 and an ``APPLY``
       right behind it, and checks every output against the model with the new
       compander from the sample accepted at *A* = 59, each ``out_valid`` 18 edges
       after its ``in_valid``. A second reset repeats it with the ``APPLY`` at
       edge 19 (*A* = 35) and checks that the outputs keep the reset compander.
   * - ``+test=apply_burst``
     - Sends packets back to back with ``pkt_in_valid`` and ``pkt_out_ready``
       high: all sixteen compander registers with distinct words, an ``APPLY``,
       a second ``APPLY``, then one ``COMP_SEG`` write without an apply. Checks
       that the outputs switch at the sample accepted at the first *A* and at
       neither the second apply nor the later write.
   * - ``+test=apply_mixed``
     - Applies all eight compander words, ``BYPASS`` from 1 to 0 and new tap
       delays at one *A*. Checks that outputs of samples accepted before *A* equal
       their inputs and that every later output is predistorted with the new
       compander and delays.
   * - ``staging_check``
     - In ``actuator_shadow``, with ``rst_n`` high and
       ``load_delay[COMPANDER_LEAD-1]`` set, the staging copy equals
       ``$past({cfg_comp_brk, cfg_comp_slope, cfg_comp_base}, COMPANDER_LEAD)``.
   * - ``apply_edge_held``
     - In ``actuator_shadow``, with ``rst_n`` high and ``load_delay[1]`` set, the
       compander inputs equal their ``$past`` values at depths 1 and 2.

With these fixes the staging copy has no reset and no blocked edge, and the
refresh register carries a one-hot word select. The claim then reads as follows.
At edge *A* + 4 the staging copy equals the register file's compander sampled at
*A*, because the staging writes at *A* - 4 to *A* + 3 carry the samples of *A* - 5
to *A* + 2, one per word, and the register file is written neither at *A* - 4 nor
at *A*.

Release 1.2 clock plan
----------------------

Release 1.2 replaces the balance of release 1.1, which slowed every ``clk_dpd``
group until the mean arrivals of the three trees lay within 27 ps, by a choice per
group from the crossing paths, and moves the register-file clock pins of each
quarter to a trunk buffer of their own (specification, *Clocking*, *Clock pairs*,
*Ports*, *Clock trees*). The changed sections were reviewed against the requirements
alone, in one reading, before the first full run. Rows 39 to 46 give the findings and
the fix now in the specification or the flow. Run f11 is the release run of release 1.2, and the
tries h02 to h05 are recorded in ``runs/h04.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - The rule had no outcome for a group that no cell keeps within the 334 ps
       ceiling, and the chosen balance met it by 0.5 ps on one placement. The
       ceiling was stated as 334 ps where 340 - 1.2 - 4.4 gives 334.4 ps.
     - high
     - Such a group takes its earliest cell and the tree report names it. The
       ceiling is given as 334.4 ps rounded down. The specification states that
       the placement is the same database in f07 to f10 and in the release run, so
       the candidates and the release run time one placement, and the routed clock
       report at 340 ps stays the gate.
     - tree report and clock report of f11
   * - 40
     - The tree offset bounds are upper bounds at late arrivals taken from SS, so
       the clock report would not see hold drift on a crossing at FF after routing
       (``clk_obs`` moved 6.5 ps more than ``clk_dpd`` with routing in f08).
     - high
     - The specification states that the bounds protect the setup budgets only and
       that crossing hold is judged by slack: the cross-ratio table gives the worst
       hold of every ordered pair at SS and FF on the routed block, and the route
       ECO repairs hold on extracted wires at both corners.
     - cross-ratio table and sign-off hold of f11
   * - 41
     - The choice counted crossing endpoints under the margin only. The candidate
       table had no crossing setup, the skew-step candidate with the register-file
       branches had no hold repair, and skew and port spread were measured but not
       held.
     - high
     - The candidate table gives the least crossing setup at SS and hold at FF
       before repair for each candidate, and the hold buffers of the skew-step
       candidate with branches (try h05). The choice is undone if the final
       combination puts a domain's skew over 80 ps or the ``clk_dpd`` port
       registers more than 30 ps from their mean at SS or FF. The count of crossing
       endpoints stays the objective, and the specification states that every group
       then took its earliest cell.
     - candidate table (h02 to h05), tree report of f11
   * - 42
     - Nothing held the ``clk_dpd`` port registers near their mean once the means
       step was gone.
     - medium
     - The undo above holds them within 30 ps at SS and FF. Sign-off checks every
       port register within 5% of its clock's period of the mean.
     - tree report and sign-off port skew of f11
   * - 43
     - The register-file pin buffers are chosen before the move to the branch
       buffers and before the balance, which both move the leads. Endpoints at
       register-file pins on the ``clk_dpd`` side are charged to no group.
     - medium
     - The tree report measures every lead at SS and FF after the move and the
       balance (try h04: 51.9 to 82.6 ps at SS, 22.6 to 42.8 ps at FF), and the
       clock report checks them on the routed block. The specification states that
       those endpoints are counted but not charged. Skew counts the flops only, as
       row 7 (useful skew at the macros) set out.
     - clock report of f11
   * - 44
     - Shift mode lies outside the census, and a chain link from a ``clk_dpd`` flop
       to a divided flop would be a hold path with a late capture clock.
     - medium
     - Each chain holds the registers of one domain, which the floorplan check
       enforces, so no shift hop crosses trees and no lock-up latch is needed. The
       flow leaves ``scan_en`` free, so shift hops are repaired with the functional
       clocks, and sign-off times shift hold at SS, TT and FF.
     - sign-off shift hold and scan shift simulation of f11
   * - 45
     - Endpoints between ``clk_obs`` and ``clk_cfg`` have no group to be charged to,
       unit gates were not named as candidates, the groups might have been timed
       one at a time, and paths into clock-gate enables have no bound of their own.
     - medium
     - The specification states that the unit gates are groups, that every group
       takes each cell at once and the final combination is timed again, and that
       the ``clk_obs``-``clk_cfg`` endpoints are counted only. The clock report's
       bounds take the gating checks too, which set the ``clk_cfg`` to ``clk_obs``
       bound.
     - clock report of f11
   * - 46
     - The latency budget described the release 1.1 tree, applied the ``clk_dpd``
       routing move to every clock, did not reconcile with the whole-path insertion,
       and said the balance could use the room up to the ceiling while its allowance
       was 0.
     - medium
     - The budget takes each clock's own routing move, shows the whole-path
       insertion beside the segments, measures the release 1.2 tree (try h04) and
       the routed database of f11, and states the allowance as what remains below
       the ceiling.
     - ``runs/clock_budget.rst`` with f11

The lesser remarks were taken into the text: the two timed states of try h04 are
now two tries (h05 for the skew step alone), the bounds lie 20 to 32 ps above the
tree-stage offsets, the offset between the trees is given from try h04, and the
skew of each candidate is given at SS and FF in the tree report.


Derivative at three taps
------------------------

The plan for the derivative at ``TAPS`` = 3 (specification, *Derivative at three
taps*) was read against the requirements before any derivative run, in one
reading that worked cases through it. Rows 47 to 51 give its findings and the fix
now in the specification, the flow or the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - The projected ``clk_dpd`` insertion at three taps (183 + 1.1 x 146 =
       343.6 ps) makes a trunk change almost certain. Made in scripts that both
       configurations run, it would rebuild release 1.3's tree, its balance and
       its 846 hold buffers, and CI, which stops at global placement, would not
       show it.
     - high
     - Every derivative setting is a setting of its configuration
       (``flow/taps3.mk``), a base script that holds a changed number has a
       derivative copy in ``flow/taps3/``, and the base's stage inputs stay
       byte-equal. The CI step ``settings`` holds the base's clock and floorplan
       settings and stage scripts to release 1.3's.
     - ``make stage-hashes`` before and after (``runs/d01.rst``), the settings
       check seen to fail on a changed clock setting
       (``runs/settings_check.rst``)
   * - 48
     - The insertion budget has no margin and uses the base's cell arcs. Against
       a 345 ps routed target, a 343.6 ps projection leaves 1.4 ps for balance and
       routing, and a 2% rise in about 300 ps of cell delay is 6 ps.
     - high
     - The budget takes cell arcs and wire delays from a trial tree on the
       derivative's placement and must close at 340 and 410 ps at the tree stage
       with the routing allowance. The trunk is planned on M6 and M7 with
       repeaters from the start.
     - the derivative's budget beside its tree-stage figures
   * - 49
     - The bench reads ``TAPS`` from the identification register, so a stage that
       elaborates without the override tests ``TAPS`` = 2 and prints
       ``lms_cycles`` 512, which a ceiling of 768 passes.
     - high
     - The derivative's locked limits hold ``lms_cycles`` at exactly 768, and
       every own check compares the elaborated tap count with its
       configuration's.
     - the derivative's bench figures (768, 18, 1000), each check seen to fail on
       the other configuration's netlist or database (``runs/taps_checks.rst``)
   * - 50
     - The die grows by about 28 um in length and 6.5 um in height and the
       ``out_*``, ``fb_*`` and ``pkt_*`` pins move. Two abstracts named
       ``bisha_dpd`` with different footprints let a chip link one product's LEF
       with the other's GDS, found only at chip DRC, LVS or timing.
     - medium
     - The derivative is a block of its own for integration, with views in a
       directory of their own and their own Liberty library names, and its own
       footprint, pin map and arrival table in the integration notes.
     - not yet covered: the views follow the derivative's routed database
   * - 51
     - The die area goal is added to the locked limits after the first
       floorplan, so the locked figure would be whatever that run produced.
     - low
     - None to the order. The outline comes from the fixed rule (54% on the scan
       netlist, 4:1), which ``scripts/outline_rule.tcl`` computes from the
       synthesized netlist and the floorplan check holds in CI, so no run chooses
       it.
     - the floorplan check on d02 (54.01%, 4.014 : 1)


LMS shadows and status at an ending
-----------------------------------

Two faults of the RTL at both tap counts led to a change in ``adapt_shadow``,
``packet_unit`` and ``register_file`` (specification, *Configuration shadows*, and
interface specification, *Configuration and apply*, *Packet port* and *Registers*).
The change was read against the requirements by working the cases below through
it, the first attempt's layout included. Rows 52 to 58 give them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 52
     - An apply during a pass loaded every LMS shadow at one edge, while the
       engine reads the tap delays, the compander, ``LOOP_GAIN`` and
       ``MU_SHIFT`` at different stages of a slot. Slots in flight took some
       values old and some new, ``MU_SHIFT`` switching 7 to 11 slots before
       ``LOOP_GAIN``.
     - high
     - An apply inside a pass is held back from the LMS shadows until the pass
       ends, so every slot of a pass that starts at edge *P* uses the last apply
       with *A* <= *P*. The actuator still switches at *A*.
     - ``apply_pass`` at ``TAPS`` = 2 and 3
   * - 53
     - With the compander changed between the two slots of a pair, the pair
       joined masters indexed by two companders, and the bank write put the first
       slot's master into the second slot's entry. The actuator then used a gain
       that no table read shows.
     - high
     - As row 52: a pair never sees two companders.
     - ``apply_pass`` (the actuator's check of every output against the banks)
   * - 54
     - An apply at the pass start edge *P* itself: the shadows load at *P*, and
       the engine must not have read any value before that edge.
     - medium
     - The engine reads its first value, the tap delay of the first fetch, after
       *P*, so the pass uses the apply at *P*. An apply at *P* + 2 is held back.
     - ``apply_pass`` (applies at and just before *P*)
   * - 55
     - The late load takes the register file's values at *Q* + 2. A register
       write between *A* and *Q* + 2 would load values that were never applied,
       and a second apply in the pass could load a mix.
     - high
     - While an apply is held back, a ``REG_WRITE`` to ``TAP_DELAY``,
       ``CONFIG``, ``LOOP_GAIN`` or a compander register waits after its header
       until the pass ends, as a table request does. A second apply in the pass
       therefore carries the same values. ``CONFIG`` also holds ``BYPASS``, so a
       bypass change waits too.
     - ``apply_pass`` (writes behind an apply during a pass)
   * - 56
     - A copy of the LMS values that the engine loads between passes needs a
       second copy of the compander. In the LMS zone that is 336 flops, 0.8 points
       of starting utilization at the locked die area. Loaded from the actuator's
       copy at the west end, it drew the LMS index unit 150 um west, and
       ``clk_obs`` skew reached 98.3 ps at the tree stage (run f13). Held in the
       LMS zone by a region, it failed detailed placement (run f14).
     - high
     - No second copy: the held-back load with the write hold of row 55 keeps
       release 1.3's registers and placement.
     - runs f13, f14 and f15
   * - 57
     - ``STATUS`` took the ACTIVE bits live from ``clk_obs`` and the outcome bits
       from the sticky register, which samples the two-cycle outcome pulse at a
       ``clk_cfg`` edge. A read at that edge found ACTIVE low and no outcome
       (0x00 after a capture, 0x04 at a pass end, 0x02 at the handover).
     - medium
     - ``STATUS`` bits 6:2 read the sticky bits together with the pulses that set
       them, at capture end, gap and reset abandonment, the handover, pass end
       and pass abandonment.
     - ``status_edges`` at ``TAPS`` = 2 and 3
   * - 58
     - A write held during a pass keeps the packet port waiting, so every later
       packet, a ``STATUS`` read included, waits until the pass ends.
     - low
     - None. The wait lasts at most the rest of one pass (768 ``clk_obs``
       cycles of slots at three taps), and table requests during a pass wait the
       same way.
       Software that polls ``STATUS`` during a pass sends the write after
       ``PASS_DONE``.
     - none
