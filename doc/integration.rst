Bisha-DPD integration notes
===========================

Bisha-DPD is placed once per transmit chain, eight times on the chip, as a hard
block in the transmit strip. The instances are independent. Each has a
``clk_dpd`` and an ``rst_n`` pin, and instances do not connect to each other.
The block is built with ``TAPS`` = 2. Its outline in run r04 is 257.15 x 66.15 um.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - neighbour
     - ports
   * - north
     - crest-factor reduction
     - ``in_i``, ``in_q``, ``in_valid``
   * - south
     - DAC interface
     - ``out_i``, ``out_q``, ``out_valid``
   * - south
     - observation receiver
     - ``fb_i0``, ``fb_q0``, ``fb_i1``, ``fb_q1``, ``fb_valid``, ``obs_phase``
   * - east
     - packet interface of the control processor
     - ``pkt_in_data``, ``pkt_in_valid``, ``pkt_in_ready``, ``pkt_out_data``,
       ``pkt_out_valid``, ``pkt_out_ready``, ``cfg_phase``
   * - west
     - clock, reset and test control
     - ``clk_dpd``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

The signals at these ports are specified in the interface specification
(*Bisha-DPD interface*), and the floorplan and pin zones in the specification
(*Bisha-DPD specification*, section *Floorplan*).


Clocks
------

``clk_dpd`` comes from the sample-clock PLL and enters at the west edge. The
block divides it by 2 and by 4 internally (``clk_obs`` and ``clk_cfg``) and does not
output the divided clocks. Neighbours run on ``clk_dpd`` and take the phase of the
divided clocks from ``obs_phase`` and ``cfg_phase``. Each phase output is high in the
``clk_dpd`` cycle that ends on a divided edge. A neighbour register clocked by
``clk_dpd`` and enabled by the phase output therefore loads at the divided edges
and at no others.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - ports
     - block clock
     - neighbour registers
   * - ``in_*``, ``out_*``
     - clk_dpd
     - ``clk_dpd``, every cycle
   * - ``fb_*``
     - clk_obs
     - ``clk_dpd``, enabled by ``obs_phase``. A feedback word is held for two
       ``clk_dpd`` cycles.
   * - ``pkt_*``
     - clk_cfg
     - ``clk_dpd``, enabled by ``cfg_phase``, in both directions. The handshake
       signals are sampled only at ``clk_cfg`` edges.
   * - ``obs_phase``, ``cfg_phase``
     - clk_dpd
     - used as the load enable of the registers above

``cfg_phase`` leaves the block at the east edge and ``obs_phase`` at the south edge
next to the feedback pins. Each enable is therefore short on the neighbour side.


Port timing
-----------

The ports are timed in functional mode against the clocks in the table above.
The outside delays and the share left inside the block are derived in the
specification, section *Budgets*. The neighbour owns the outside delay, which
includes its clock-to-output or setup and its wire to the pin. Minimum delays are
0 ps.

Port budgets count from the mean clock arrival at the port registers of the
block, not from the ``clk_dpd`` pin. The chip clock tree must therefore deliver
``clk_dpd`` to the neighbour registers with the same insertion delay as the port
registers inside the block. The Liberty view of the block includes that delay in
its arcs, and chip-level timing checks the balance.

Each port is budgeted with a BUFx4 driver (``BUFx4_ASAP7_75t_R``) on an input and
a 10 fF load on an output. Another driver or load must be timed at chip level.
The block buffers each port that switches.


Reset
-----

``rst_n`` is asynchronous and active low, and the block synchronizes its release.
``clk_dpd`` must run while ``rst_n`` is low, because the divided domains take their
reset on clock edges and the divider keeps running for a short time after
``rst_n`` falls. ``rst_n`` must be held low for at least 17 ``clk_dpd`` cycles. The
start-up sequence of the interface specification (section *Reset and clock
start-up*) then holds, and a shorter pulse leaves the divided clocks without a
fixed phase.

When ``rst_n`` falls, ``pkt_in_ready`` and ``pkt_out_valid`` drop at once, and a
packet or response in progress is cut. The packet neighbour must be reset by the
same ``rst_n`` or discard a partial packet. While ``test_mode`` is high, ``rst_n``
has no effect.

The gain tables, master tables and capture buffer are not reset and are not
initialized at power-up. ``CONFIG.BYPASS`` resets to 0, and after power-up the
actuator multiplies samples by whatever the banks hold. Crest-factor reduction
must keep ``in_valid`` low, or the DAC interface must discard the output, until
the tables are loaded and applied. The tables keep their contents through
``rst_n`` and both soft resets, except that a table write cut by ``rst_n`` or
``ADAPT_SRST`` may have written only some of its entries.


Software sequences
------------------

Registers are written with ``REG_WRITE`` packets and read with ``REG_READ``
packets. Each request gets one response, and the next request can be sent once
that response has arrived.

Bring-up after power-up or ``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - request
     - purpose
   * - 1
     - ``REG_READ ID``
     - check the tap count (0xB15D0002 at ``TAPS`` = 2)
   * - 2
     - ``TABLE_WRITE`` of all entries, once per tap
     - load the master table and gain banks of each tap
   * - 3
     - ``REG_WRITE`` of ``COMP_SEG``, ``COMP_BASE``, ``TAP_DELAY``, ``CONFIG``,
       ``LOOP_GAIN`` and ``LOOP_DELAY``
     - program the compander, tap delays, step size and loop
   * - 4
     - ``REG_WRITE APPLY`` with bit 0 set
     - load all shadow registers at one edge
   * - 5
     - ``REG_WRITE STATUS`` with all bits set
     - clear flags, including parity errors from reads of unloaded tables
   * - 6
     - none
     - start the transmit stream

Capture and LMS pass:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - request
     - purpose
   * - 1
     - ``REG_READ STATUS``
     - ``CAPTURE_ACTIVE`` and ``PASS_ACTIVE`` must be low
   * - 2
     - ``REG_WRITE`` of changed settings, then ``REG_WRITE APPLY``
     - only if ``MU_SHIFT``, ``LOOP_GAIN``, the compander or a tap delay changes.
       ``LOOP_DELAY`` is taken when the capture is armed and needs no apply.
   * - 3
     - ``REG_WRITE STATUS`` with all bits set
     - clear the done and abandon flags
   * - 4
     - ``REG_WRITE CAPTURE`` with ``START`` and ``UPDATE`` set
     - arm the capture, with the pass to follow
   * - 5
     - ``REG_READ STATUS``, repeated
     - wait for ``PASS_DONE``, ``ABANDON_GAP`` or ``ABANDON_RESET``
   * - 6
     - ``REG_READ PASS_CYCLES``, ``TABLE_READ``
     - optional check of the pass (512 cycles at ``TAPS`` = 2) and the new
       tables

For a capture without a pass, ``CAPTURE`` is written with ``START`` alone, and
``CAPTURE_READ`` returns the input window followed by the feedback window once
``CAPTURE_DONE`` is set. Both streams must run without gaps through the capture.

An apply must be sent only while ``CAPTURE_ACTIVE`` and ``PASS_ACTIVE`` are low.
An apply during a capture switches the actuator in the middle of the input
window, while the pass indexes the whole window with the new settings.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - indication
     - meaning
     - action
   * - status BUSY
     - table or capture request while a capture is armed or filling
     - retry after the capture ends
   * - status RESET
     - table or capture request while ``ADAPT_SRST`` is set
     - clear ``ADAPT_SRST`` first
   * - ``ABANDON_GAP``
     - a gap in ``in_valid`` or ``fb_valid`` inside a window, tables untouched
     - repeat the capture when both streams are steady
   * - ``ABANDON_RESET``
     - a soft reset abandoned a capture, a pass or a table write
     - repeat it
   * - ``START_IGNORED``
     - ``START`` while a capture or pass was active
     - wait for the active one to end
   * - ``PARITY_ERR`` of tap *k*
     - a bank word of tap *k* failed parity and read as gain 0
     - rewrite the table of tap *k*, then clear the bit

An armed capture that waits for a stream can be cancelled by setting and
clearing ``ADAPT_SRST``, which sets ``ABANDON_RESET``.


Scan
----

The block has full scan with eight chains from ``scan_in[k]`` to ``scan_out[k]``.
Shift runs with ``test_mode`` and ``scan_en`` high and all flops clocked by
``scan_clk`` at 100 MHz, with the port delays given in the specification. The chains
invert, because the scan flops have only an inverted output. Chain lengths and
order come with the netlist of the run. Capture cycles use ``scan_clk`` with
``test_mode`` high and ``scan_en`` low. They are not timed as a separate mode,
because they use the functional paths on the same clock trees at a much longer
period.

The reset synchronizers are not in the chains, and ``test_mode`` holds them
inactive. The memory macros are not in the chains and have no built-in self-test.
Their write enables toggle during shift, and the tables must be reloaded after a
scan test. The macros are tested through table writes and reads on the packet
port.


Power
-----

``VDD`` and ``VSS`` are M9 straps along the whole strip, and each strap is a block
pin. The chip grid must connect to them along the whole length. The static drop
limit of the block is counted from these pins. The drop of the chip grid up to the
pins comes on top and belongs to the chip budget. The limit and the macro powers
behind it are given in the specification, section *Power grid*.


Hand-off views
--------------

The Makefile builds the views below from the routed block. The README names the
run that each view and each measured figure comes from.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - GDS
     - layout of the routed block. The kit supplies no layout for the register
       file macros, and their cells in the GDS are empty.
   * - LEF abstract
     - outline, pins on their edges, routing obstructions on M1 to M7, supply pins
       on M9
   * - Liberty, SS and FF
     - timing model of the routed block at the slow and fast corners
   * - netlist
     - gate-level Verilog of the routed block, with the scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for the modes ``func`` and ``shift``
   * - cross-ratio slack table
     - worst setup and hold slack for each ordered pair of ``clk_dpd``, ``clk_obs``
       and ``clk_cfg`` at SS and FF

The kit provides only typical Liberty for the register file macros. Sign-off
times them with a 10% derate. The read and write paths of the macros and the
slack figures that include them are therefore estimates.
