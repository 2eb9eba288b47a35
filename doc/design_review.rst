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
     - Open. It is proposed that the interface specification states that the
       start-up table holds when ``rst_n`` is sampled low at 17 or more
       consecutive ``clk_dpd`` edges, and that a shorter pulse resets all domains
       without a fixed phase. The integration notes require the minimum.
     - ``reset_hard`` once the rule is stated
   * - 20
     - At power-up the divider state is random and may stop the divided clocks
       before any ``clk_obs`` or ``clk_cfg`` edge, while the registered domain
       resets of ``clock_reset``, which have no reset, can power up deasserted. The
       ``clk_dpd`` logic then leaves reset at edge 3 and accepts ``in_valid`` on
       edges 4 to 8, and the ``clk_obs`` and ``clk_cfg`` logic run one edge each
       (5 and 7) from power-up state before they are reset. Four-state simulation
       does not show it, because X clock edges clock the registered resets.
     - low
     - Open. It is proposed that the divider keeps running during ``rst_n`` until
       the registered resets of ``clk_obs`` and ``clk_cfg`` are asserted.
     - none yet
   * - 21
     - The host writes ``START`` while ``ACT_SRST`` is held. The interface
       specification does not say whether the capture arms. If it does, it stays
       armed with no input, and table and capture packets get BUSY until the
       soft reset is cleared or ``ADAPT_SRST`` is pulsed.
     - low
     - Open. It is proposed that a ``START`` while either soft reset is set is
       ignored and sets ``START_IGNORED``.
     - none yet
   * - 22
     - ``ACT_SRST`` is set during a pass. The interface specification says both
       that either soft reset abandons a pass and that ``ACT_SRST`` leaves the LMS
       engine alone, and the testbench accepts either outcome.
     - low
     - Open. It is proposed that ``ACT_SRST`` abandons a capture and lets a
       running pass finish, because the pass reads only the capture buffer.
     - ``reset_act`` once the outcome is fixed
   * - 23
     - The host applies a new compander while a capture is filling. The actuator
       switches in the middle of the input window, but the pass indexes the whole
       window with the new compander. It updates entries that the actuator did
       not use, without an error.
     - low
     - The integration notes require an apply only while ``CAPTURE_ACTIVE`` and
       ``PASS_ACTIVE`` are low.
     - software rule, not tested
   * - 24
     - A host sends a whole ``TABLE_WRITE`` before it reads responses. If the
       block sent the response after the header, with ``pkt_in_ready`` low while it
       is sent, the host and the block would wait for each other.
     - low
     - Open. It is proposed that the interface specification states that a
       response is sent after the last payload word of its request is accepted.
     - none yet
