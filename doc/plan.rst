Bisha-DPD specification
=======================

Bisha-DPD is the transmit digital predistortion actuator and LMS adaptation
engine of one transmit chain. The radio-unit chip contains eight instances, one
per chain, each in a strip between crest-factor reduction on its north side and
the DAC interface and observation receiver on its south side.

The actuator takes one complex sample per ``clk_dpd`` cycle, predistorts it with
``TAPS`` feedforward taps and passes it south with a fixed latency. Each tap looks
up its gain table at the magnitude of its delayed sample, interpolates between
the two neighbouring entries and multiplies the delayed sample by the result.
The adaptation engine captures a window of input samples and the matching window
of feedback samples, then runs an LMS pass that updates the master tables and the
gain banks of the actuator. Configuration, table access and capture readout use
packets on the east edge.

Indexing and adaptation follow *Efficient Digital Baseband Predistortion for
Modern Wireless Handsets*: section 6.2 for the three-interval magnitude, chapter 5
and section 4.3 for the piecewise-linear compander, sections 7.1 and 7.2 for the
low-complexity normalized LMS update of a linearly interpolated table held in
even and odd banks, and section 9.2 for loop-gain normalization. The memory
structure, with one table for each delayed sample, follows *Multi Look-up Table
Digital Predistortion for RF Power Amplifier Linearization*, chapter 5.

Ports, registers, the packet format, number formats, arithmetic, the actuator
latency, the reset and clock start-up sequence and the outcome of colliding
requests are specified in the interface specification (*Bisha-DPD interface*).
This document does not repeat them.

The block is one flat level, ``bisha_dpd``, in ASAP7. Crossing paths between the
three clocks connect all units, and a hardened partition would only put budgeted
boundaries on the tightest paths. ``TAPS`` is a parameter of the top. Accepted
values are 2 and 3, the default is 2, and the sizes in this document are for 2.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - clock
     - function
   * - ``clock_reset``
     - all
     - clock mux, divider and its clock gates, reset synchronizers, registered
       domain resets, ``obs_phase`` and ``cfg_phase``
   * - ``actuator``
     - clk_dpd
     - input register, soft reset, valid pipeline and parity flags around the
       five units below
   * - ``index_unit``
     - clk_dpd
     - magnitude estimate and compander, giving the entry and fraction of a sample
   * - ``delay_line``
     - clk_dpd
     - history of sample, entry and fraction, advanced only by accepted samples
   * - ``tap_actuator``
     - clk_dpd
     - one per tap: tap select, even and odd bank read, collision bypass, parity
       check, interpolation, complex multiply
   * - ``tap_sum``
     - clk_dpd
     - sum of the taps, rounding, saturation and output register
   * - ``actuator_shadow``
     - clk_dpd
     - applied compander, tap delays and bypass for the actuator
   * - capture unit
     - clk_dpd, clk_obs
     - input packing, feedback alignment by the loop delay, capture buffer writes
   * - LMS engine
     - clk_obs
     - error, two entry updates per sample, master read-modify-write with
       forwarding, paired bank writes
   * - packet unit
     - clk_cfg
     - packet parser and responder, register file, memory-port arbitration,
       apply

Multipliers and adders of more than two operands are written as carry-save rows
(``row_compressor``) followed by one final add, with a register between the
compression and the add where the stage budget needs it.


Actuator pipeline
-----------------

The stages below make up the actuator latency of the interface specification.
Edge *t* is the edge at which the input register accepts the sample.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - edges
     - unit
     - work
   * - *t*
     - ``actuator``
     - input register
   * - *t* + 1 to *t* + 7
     - ``index_unit``
     - absolute values, then max, min and angular interval, then the magnitude
       as carry-save rows and its final add, then segment select, then the
       position as carry-save rows, then the final add with saturation
   * - *t* + 8
     - ``tap_actuator``
     - tap select from the delay line and the two bank addresses
   * - *t* + 9
     - bank macros
     - macro read, with the collision compare against the bank write of that edge
   * - *t* + 10
     - ``tap_actuator``
     - collision bypass, parity check, bypass gain
   * - *t* + 11, *t* + 12
     - ``tap_actuator``
     - interpolation as carry-save rows, then its final add
   * - *t* + 13, *t* + 14
     - ``complex_multiplier``
     - partial products reduced to four rows, then the last rows and the final add
   * - *t* + 15
     - ``tap_sum``
     - sum of the taps and the rounding constant as carry-save rows
   * - *t* + 16
     - ``tap_sum``
     - final add, shift and saturation
   * - *t* + 17
     - ``tap_sum``
     - output register

Bypass runs through the same stages. The first tap multiplies the undelayed
sample by unity gain and the other taps by zero, which keeps the latency of
bypass equal to that of predistortion.

Because the index saturates below the last entry, an interpolation always has
both of its entries and the bank address does not wrap.


Capture and LMS pass
--------------------

The capture unit packs two input samples per word in the ``clk_dpd`` domain and
aligns the feedback words by the loop delay. An odd loop delay re-pairs the
feedback through a 32-bit holding register. Input and feedback words share the
single write port of the capture buffer in alternate ``clk_dpd`` cycles, because
the two windows overlap whenever the loop delay is shorter than the window. For
this reason the write port of the capture buffer is on ``clk_dpd`` and its read
port on ``clk_obs``.

The LMS pass runs tap by tap and, within a tap, sample by sample, with two update
slots per sample in consecutive ``clk_obs`` cycles. Each slot is one
read-modify-write of a master entry, closed in one ``clk_obs`` cycle. Consecutive
slots often update the same entry (the second entry of one sample is the first
entry of the next whenever the magnitude moves up one interval). The result of
the previous slot is therefore forwarded to the next one. After the second slot
of a sample both bank words are written at one ``clk_obs`` edge, and the actuator
cannot interpolate between a new entry and its stale partner from the same
update.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 14 14 26

   * - memory
     - macro
     - count
     - read port
     - write port
     - contents
   * - gain banks
     - ``fakeregfile_32x46``
     - 2 per tap
     - clk_dpd
     - clk_obs
     - even or odd entries of one tap, 34 of 46 bits used
   * - master tables
     - ``fakeregfile_128x64``
     - 1 per 2 taps
     - clk_obs
     - clk_obs
     - two taps per macro, 40 of 64 bits used
   * - capture buffer
     - ``fakeregfile_128x64``
     - 1
     - clk_obs
     - clk_dpd
     - input window, then feedback window

At ``TAPS`` = 2 the block contains six macros: four banks, one master macro
holding both taps and the capture buffer. At ``TAPS`` = 3 it contains nine (six
banks, two master macros and the capture buffer). Word layouts are given in the
interface specification, section *Bank and table words*.

Each macro sits behind a wrapper (``bank_memory``, ``table_memory``) that ties off
the unused bits. The simulation models in the kit have other ports than the LEF,
and the testbench uses models written for the project. These models return a
corrupted word when a read and a write meet on one address at one edge, and a
missing bypass or forwarding path then fails the bench.

The ``clk_obs`` memory ports have one owner at a time: a packet table or capture
access, or a capture together with its pass. The interface specification states
the outcome for each pair of requests.

The Liberty views of the macros are typical only. Sign-off gives them a 10%
derate, and figures that depend on them are estimates. Their read delay is
218 ps, and their input setup and hold are 50 ps each.


Configuration shadows
---------------------

Configuration reaches the ``clk_dpd`` and ``clk_obs`` logic through shadow
registers placed beside their consumers. An apply loads a transfer copy of all
shadows on one ``clk_cfg`` edge. In the actuator (``actuator_shadow``) the active
copy of each setting then switches when the first sample accepted at that edge
reaches the stage that reads it, which gives the switch sample stated in the
interface specification.

The register file holds its outputs for at least eight ``clk_dpd`` cycles before
the apply edge, because an apply follows the last register write by at least the
two words of its own packet. The paths from the register file to the transfer
copies are therefore enable-held. They also fit one ``clk_dpd`` period (section
*Budgets*). Where the constraints relax them with a multicycle path, this hold is
its reason, and assertions in the RTL check it.

The compander settings (336 bits) have no transfer copy in the actuator. A
three-bit counter on ``clk_dpd`` selects one of eight 42-bit words of the register
file's outputs (word *w* holds BRK[*w*], SLOPE[*w*] and BASE[*w*]). A refresh
register beside the register file loads that word and a one-hot select every
cycle, and a staging copy beside the index unit writes the selected word one cycle
later. Only these 50 wires cross the strip, on ordinary single-cycle paths. The
active copy loads the staging copy at edge *A* + 4, as before. The eight staging
writes before that edge carry the register file's values of edges *A* - 5 to
*A* + 2, in which it is never written, so the staging copy then equals the values
at the apply edge. The assertions ``staging_check`` and ``apply_edge_held`` check
this in every bench run. The design review (section *Compander configuration
refresh path*) works the cases through.

The LMS engine reads its values at several stages of a slot: the tap delays when
it fetches the regressor, the compander in its index unit, ``LOOP_GAIN`` at the
feedback multipliers and ``MU_SHIFT`` at the delta stage. So that every slot of a
pass uses one set, ``adapt_shadow`` does not load at an apply edge inside a pass.
It keeps a pending flag and loads at the first ``clk_obs`` edge after the pass
ends, and meanwhile the packet unit holds any ``REG_WRITE`` to those registers
after its header, so the register file still holds the applied values. The
multicycle path from the register file to the LMS shadows therefore holds at the
late load too, and the assertion ``source_held`` checks the four ``clk_obs``
cycles at every load. The LMS keeps one copy of the compander, fed from the
register file beside it. A second copy would cost 336 flops, and one fed from the
actuator's copy at the west end drew the LMS index unit there (run f13).


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 20 26

   * - clock
     - source
     - period (ps)
     - waveform
     - contents
   * - ``clk_dpd``
     - port, sample-clock PLL
     - 813.8
     - 50% duty
     - index unit, delay line, tap actuators, tap sum, capture packer, bank read
       ports, capture buffer write port
   * - ``clk_obs``
     - clock gate on the root, enabled every second cycle
     - 1627.6
     - ``-edges {1 2 5}`` of clk_dpd, 25% duty
     - capture control, LMS engine, master tables, bank write ports, capture
       buffer read port
   * - ``clk_cfg``
     - clock gate on the root, enabled every fourth cycle
     - 3255.2
     - ``-edges {1 2 9}`` of clk_dpd, 12.5% duty
     - packet unit and register file
   * - ``scan_clk``
     - port
     - 10000
     - 50% duty
     - all scan flops, in shift mode only

The root is a clock mux (``test_mode`` selects ``scan_clk``) followed by one root
buffer. The buffer drives three branches: the ``clk_dpd`` tree and two
clock-gating cells for ``clk_obs`` and ``clk_cfg``. The gate enables come from a
two-bit counter in the ``clk_dpd`` domain. A divided edge is therefore always a
``clk_dpd`` rising edge, and the three trees start at one point. Only rising
edges are used. ``clk_obs`` and ``clk_cfg`` are generated clocks on the gate
outputs, and the paths between the three functional clocks are ordinary
synchronous paths.

The counter registers also drive ``obs_phase`` and ``cfg_phase``, which give the
feedback and packet neighbours the phase of the divided clocks.

After each release of ``rst_n`` the divided clocks start on fixed ``clk_dpd``
edges, numbered as in the interface specification (section *Reset and clock
start-up*): ``clk_obs`` first rises at edge 5 and then at every second edge,
``clk_cfg`` first rises at edge 7 and then at every fourth edge, so each
``clk_cfg`` edge is also a ``clk_obs`` edge. The generated clocks match this.
``-edges {1 2 5}`` puts each ``clk_obs`` rise on a ``clk_dpd`` rise and its fall
on the next ``clk_dpd`` fall, two ``clk_dpd`` periods apart, and ``-edges {1 2 9}``
does the same for ``clk_cfg`` four periods apart. Edge 1 of each definition is the
start-up edge 5 or 7. The analysis takes every ``clk_dpd`` rise as a possible launch
into a divided clock, so it holds for either phase, and the neighbours take the
phase from ``obs_phase`` and ``cfg_phase``. The four-state simulation of the routed
netlist checks the start-up edges (``make checks-routed``).

The layout builds the trees from a plan (scripts ``cts_prepare.tcl`` and
``cts.tcl`` of the flow), in the steps below. Every register then sees the three
buffers of the trunk and a tree of the tree builder, and a divided register also the
copy of its divider gate.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - construction
   * - clock unit
     - The cells of ``clock_reset`` (root mux and its select inverter, divider,
       reset synchronizers and reset registers) are placed in one cluster beside
       the ``clk_dpd`` pin and held there.
   * - trunk
     - A ``BUFx16f`` beside the unit drives four: one at a quarter of the strip for
       the two west quarters, one at the middle for the two east quarters, and one
       beside each of those for the divider copies of its half. The first two each
       drive a ``BUFx16f`` at the middle of each of their quarters. A ``clk_dpd``
       register is three buffers from the root, a divided register two buffers and
       its divider copy, and no clock runs to the middle and back. The trunk nets run
       on M5 and above, as every clock net, at the default width and spacing,
       because a rule of double width and spacing left Rect Only faults at the M4
       and M5 vias that the router did not clear (try t4).
   * - quarters
     - The registers of each clock are taken by quarter of the strip, and each
       unit gate's registers by quarter too. Groups over 400 registers are cut
       into rows of equal size.
   * - ``clk_dpd`` groups
     - Each group hangs on its quarter net through a ``BUFx12f`` at its middle, and
       each unit gate (``ICGx2``, one copy per quarter) hangs on the quarter net
       directly.
   * - divided groups
     - Each group of ``clk_obs`` or ``clk_cfg`` registers and each unit gate below
       a divider gate gets its own copy of that divider gate (``ICGx4``), fed from the
       divided branch of its half, and the group its ``BUFx12f``. The copies of a half
       stand together beside the branch buffer, which keeps the branch net short, and
       each drives one wire to its group or unit gate. All copies of a divider gate
       share its enable and ``test_mode``, and one generated clock is defined on all
       their outputs (``clocks/obs_gate/gate_cell*``).
   * - enables
     - ``scan_en`` and ``test_mode`` are distributed along the strip from their west
       pins by a buffer per quarter placed beside its loads, and below it a tree of
       ``BUFx6f`` in which no net has more than 24 loads (``flow/test_distribution.tcl``).
   * - trees
     - The tree builder works below the group buffers and unit gates only, one net at
       a time.
   * - macros
     - Before the balance, which then counts their load, each register-file clock
       pin gets a buffer on a net of its own clock and gate (the quarter net ahead of
       a group, or a net of its tree), measured at SS and FF, that brings its lead
       nearest to the middle of the window of section *Clock trees*. A pin on
       ``clk_obs`` or ``clk_cfg`` itself gets a divider copy of its own beside it
       instead, clocked from a net of the ``clk_dpd`` trees. The pins that end on a
       quarter net then move to a ``BUFx16f`` of their own beside the quarter buffer,
       fed from the same middle net (``clocks/trunk_files_*``), because their wires to
       the north edge slowed the quarter net, and every ``clk_dpd`` group on it, by 6
       to 16 ps at SS (try h02).
   * - balance
     - Groups are only slowed. A group buffer drives only the root buffer beside it,
       so it can be made any buffer or delay cell (``BUFx12f`` to ``BUFx2``,
       ``HB1xp67`` to ``HB4xp67``), and a unit gate gets such a cell ahead of its
       clock pin. A group more than 65 ps ahead of the latest group of 50 registers or
       more of its clock is brought towards 55 ps ahead, and no nearer than 10 ps,
       which keeps the skew under 80 ps. Then each ``clk_dpd`` group takes the cell
       that leaves the fewest crossing endpoints under the hold repair margin, as
       section *Clock trees* derives (``flow/clock_balance.tcl``).
   * - electrical
     - Slew and capacitance are repaired once more after the tree, in a session of
       its own ahead of hold repair (``flow/electrical.tcl``).

Compared with a divided tree that starts at one gate at the root, the copies at the
groups keep the divided trees short and let the enables run along the strip as data.
A register behind a divider copy and a unit gate still sees two clock gates that a
``clk_dpd`` register in a group does not, while a ``clk_dpd`` register passes one
trunk buffer, a group buffer and a root buffer more. The divided registers therefore
arrive later, in try h04 by 44 ps on the means and 62 ps on the latest register of
``clk_obs`` at SS. The crossing paths take that offset, and section *Clock pairs*
budgets it.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk_dpd`` and its two generated clocks
   * - shift
     - 1
     - 1
     - ``scan_clk`` on all flops, divider gates forced open by ``test_mode``

Sign-off reads one SDC per mode, with case analysis on ``test_mode`` and
``scan_en``.


Reset
-----

``rst_n`` is asynchronous and active low. Each clock domain has a reset
synchronizer wrapper (``reset_sync``) of two flops with asynchronous assertion
and release on the clock of its domain. These six flops are the only ones with an
asynchronous reset and the only non-scan flops. ``test_mode`` forces their
outputs inactive.

The synchronizer outputs change at once when ``rst_n`` falls, but that
asynchronous assertion is used only to gate the ports (``pkt_in_ready``,
``pkt_out_valid``, and the acceptance of ``in_valid`` and ``fb_valid``). Flops that
need a reset take a synchronous reset from a registered copy of the synchronizer
output, clocked by the clock of their domain, and all of them enter reset on the
same edge. Flops that only hold data have no reset.

The divider keeps running for a fixed number of ``clk_dpd`` cycles after ``rst_n``
falls (parameter ``RUN_ON_CYCLES``). The ``clk_obs`` and ``clk_cfg`` registers, the
macro write enables included, are therefore reset on a clock edge before the
divided clocks stop low.

At release the ``clk_dpd`` synchronizer releases first and restarts the divider.
The ``clk_cfg`` domain releases next. The ``clk_dpd`` and ``clk_obs`` logic stay in
reset until the ``clk_cfg`` domain has released, because they read the register
file and the shadows from their first cycle. The release edges are listed in the
interface specification, section *Reset and clock start-up*.

The ``CTRL`` register holds a soft reset for the actuator (``clk_dpd``) and one for
the capture and LMS logic (``clk_obs``). The ``clk_cfg`` domain, the divider and the
shadow registers are reset only by ``rst_n``. The gain tables, master tables and
capture buffer are not reset and are not initialized at power-up.


Floorplan
---------

The outline is a 4:1 strip at a starting utilization of 54%, measured on the scan
netlist after the flop swap and before any repair. The outline was sized from the
scan netlist of run r04 at ``TAPS`` = 2, in the table below, and is fixed since the
RTL freeze at a die of 257.094 x 66.15 um (17,007 um2). The floorplan script keeps
it whatever the netlist does and reports each run's starting utilization against
it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - basis
     - area (um2)
   * - standard cells with scan flops
     - r04 scan netlist
     - 7,840.1
   * - of which 6,732 scan flops (SDFHx1)
     - 0.3645 um2 each
     - 2,453.8
   * - four ``fakeregfile_32x46``
     - 6.08 x 16.80 um
     - 408.6
   * - two ``fakeregfile_128x64``
     - 8.36 x 33.60 um
     - 561.8
   * - total
     -
     - 8,810.5
   * - core at 54%
     -
     - 16,315.7

A 4:1 core of 16,315.7 um2 rounds to 63.99 um high (237 rows of 0.27 um) and
254.99 um wide, which holds the cells and macros at 54.0%. The die adds 1.08 um
on each side (257.15 x 66.15 um). Tap cells and end caps are placed after the
sizing and also count towards utilization. In r04 they are 2,497 cells of
0.029 um2, which add 72.8 um2, or 0.45 points.

Data flows north to south across the strip, and the strip is divided along its
length by clock and function, with the ``clk_dpd`` logic nearest the clock root.
Zone boundaries are fixed fractions of the core width (0.048, 0.528 and 0.848 from
the west edge), and the widths below are for the r04 core.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - zone, west to east
     - width (um)
     - contents
   * - clock
     - 12.2
     - root mux and buffer, divider and its gates, reset synchronizers, west pins
   * - actuator
     - 122.4
     - index unit and actuator shadow registers in a region over the first
       32.6 um, under the ``in_*`` pins, with the input register and delay line
       beside it. Then two tap columns of 44.9 um in tap order, each with its bank
       pair flush with the north edge and its interpolator and multiplier below.
       Tap sum and output register at the south edge in the middle of the tap
       columns, with the ``out_*`` pins.
   * - capture and LMS
     - 81.6
     - capture buffer and master macro in a row flush with the north edge.
       Feedback registers under the ``fb_*`` pins on the south edge. Bank write
       registers and collision compares beside each bank pair.
   * - packet
     - 38.8
     - packet unit and register file in a region over the whole zone, ``pkt_*``
       pins on the east edge

The index unit and the actuator shadows belong under the ``in_*`` pins. The
compander reaches the actuator over the 50-wire refresh path (section
*Configuration shadows*), which replaced 336 wires from the register file that
pulled the shadows and the index unit towards the packet zone. Without a region
the placer still spread the index unit from 82 to 206 um, because the tap columns
fill the west half, and its stage 5 paths then crossed up to 124 um. An exclusive
fence holds the index unit alone under the ``in_*`` pins, from the west edge of the
actuator zone, sized for 60% of its cell area over the full core height (12.9 um
wide for 495 um2 at ``TAPS`` = 2). The staging and active copies of the compander
follow it without a fence, and the refresh register stays by the register file.

The macro pins are on one side edge of each macro. In a tap column the even
bank is mirrored and the odd bank is not, and their pins face each other across a
10.8 um channel, so the pair takes 23.0 um of the 44.9 um column. The capture
buffer faces the master macro across a channel of the same width. This row takes
27.5 um of the 81.6 um zone and 33.6 um of the 63.99 um height, which leaves
30.4 um below it for the LMS datapath and the feedback registers. At ``TAPS`` = 3
the second master macro faces the back of the first across another channel. The
channels hold the macro input registers and the one or two hold buffers per macro
input that the useful skew leaves, and a placement blockage keeps them at 50%
density. Macros sit on the manufacturing grid with a 1 um halo, one M4 track
(0.048 um) below the north edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 12 52 10 26

   * - edge
     - ports
     - pins
     - zone
   * - north
     - ``in_i``, ``in_q``, ``in_valid``
     - 33
     - actuator, over the index region
   * - south
     - ``out_i``, ``out_q``, ``out_valid``
     - 33
     - actuator, 30 um in the middle of the tap columns
   * - south
     - ``fb_*``, ``obs_phase``
     - 66
     - capture and LMS
   * - east
     - ``pkt_*``, ``cfg_phase``
     - 69
     - packet
   * - west
     - ``clk_dpd``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 21
     - clock

The densest edge is the east edge, at 69 pins over 63.99 um. Signals route on M1
to M7.


Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - layer
     - use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps at a 5.4 um pitch over the core, the M5 straps also crossing the M4
       supply pins of the macros
   * - M7
     - sparse straps at a 21.6 um pitch that join M6 to M8, because M6 and M8 run
       the same way
   * - M8, M9
     - mesh at 10.8 and 21.6 um pitches. The M9 straps are the supply pins of the
       block, spread along the whole strip.

The static drop limit is 2.5% of the 0.63 V supply at the SS corner, which is
15.75 mV on each rail. The block is flat, and the whole limit belongs to it,
counted from its M9 pins. The grid is planned for the currents below. The
standard-cell figure is an allowance of about twice a first estimate of 20 mW,
which comes from the clock energy of 7,000 flops and typical datapath activity.
At ``TAPS`` = 2 the netlist has 6,738 flops (r04), and the estimate is kept.
The sign-off power run on the workload replaces it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - load
     - power (mW)
     - current (mA)
   * - four 32x46 banks at 1.5 mW
     - 6.0
     - 9.5
   * - two 128x64 macros at 2.5 mW
     - 5.0
     - 7.9
   * - standard cells, allowance
     - 40.0
     - 63.5
   * - total
     - 51.0
     - 81.0

The standard-cell current spread over the 15,346 um2 of the core outside the
macros gives about 1.1 uA per um of rail. A rail of M1 and M2 in parallel (about
28 ohm/um) fed from both sides by M5 straps 5.4 um apart then drops about 0.1 mV
in the middle, and the via stack at each strap carries about 6 uA. The rails and
their vias use under 1 mV of the 15.75 mV, which leaves the rest to the strap mesh
that carries the whole current to the M9 pins. The sign-off ``ir`` check measures
the drop on the routed block.


Scan
----

The block has full scan with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Each chain stays inside one functional clock domain, which avoids lockup
latches, and the chains of one domain are balanced. The split of the eight chains
between domains follows their flop counts after synthesis. With the 6,732 scan
flops of r04 a chain holds about 840 flops on average, and a load of that length
takes about 8.4 us at ``scan_clk``.

Synthesis maps flops to DFFHQN, an odb script swaps them for SDFH after the
floorplan, and the chains are stitched by location after global placement. Once
the clock tree is built and balanced, each chain is reordered within itself
(``flow/scan_reorder.tcl``), so that its flops, its domain and its length stay as
the floorplan check found them: the chain's head is the flop with the earliest
arrival at FF among the chain's flops within 20 um of the flop nearest its
``scan_in`` pin, because the ``scan_in`` data arrive at the mean register arrival
(the scan constraints' reference) and a head clocked later than that needs delay
for hold; the leaf groups of the tree are then visited from the head's, the
nearest group next, and each group is walked from its flop nearest the last one, so
that a hop stays within one leaf group where it can. The tree-stage report
(``cts_clocks.txt``) gives each chain's head, its arrival at FF and its budget
against the reference. The restitch moves only SI pins and, at the chain's tail, the pin
of the ``scan_out`` branch: walking back from the port through buffers, the last pin before
a net with any other load, so that no functional load changes its driver; the stage stops
(FLW 988) if the pin to move reaches anything but the port. The chains invert, because SDFH
has only a QN output. The clock gates on the LMS,
capture and packet logic are ``clock_gate`` wrappers whose test enable is
``scan_en``. The divider gates take ``test_mode`` as their test enable. Each gate's
enable is built from register outputs, because the gate's clock pin sits at the
head of its subtree and a late enable has less than a cycle. The LMS engine's gate
is open while a capture that requests an update is running and while a table access
request is held, so that neither the pass start, which follows the last feedback
sample, nor the access decode lies on its enable path (run f01 measured that path
at -162 ps after the tree). The macros
are not in the chains. Their write enables toggle during shift, and table
contents are lost in scan test.


Budgets
-------

Stage budget
~~~~~~~~~~~~

The logic budget of one ``clk_dpd`` stage follows from the period at the slow
corner (SS, 0.63 V, 100 C) with an LVT scan flop at both ends. Clock-to-output is
taken at 5.76 fF and 40 ps of clock slew.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - ``clk_dpd`` period
     - 813.8
   * - setup uncertainty
     - -25
   * - clock derates, 5% late and 5% early on up to 250 ps of separate branches
     - -25
   * - setup of SDFHx1 (LVT)
     - -28
   * - clock-to-output of SDFHx1 (LVT)
     - -94
   * - 5% late derate on clock-to-output and logic
     - -35
   * - logic and wire
     - 607

RTL stages are written for about 500 ps, and for less where a stage crosses more
than 50 um. The remainder covers placement wires, repair and the SLVT cap of 28%
of cells. Flops and clock buffers are LVT, and SLVT is used only where repair
needs it. SLVT flops alone would be about 12% of the cells (about 6,700 flops
among 56,141 standard cells in r04).

The two flops of a stage are taken to have no skew between them, because they
are placed close together on one branch of the tree. The domain skew of up to
80 ps falls on paths between distant flops, and those stages are written for less
logic.

In a bank read stage the derated macro read (240 ps) takes the place of the
clock-to-output of a flop. About 470 ps of derated logic and wire then remain for
the collision mux, parity check and gain select, plus the lead of 10 to 150 ps that
the early macro clock gives back.

The master read-modify-write in the LMS engine has one ``clk_obs`` period. After
50 ps of uncertainty, 25 ps of clock derates, the 240 ps read and the 50 ps macro
setup, about 1,200 ps of derated logic and wire remain for the forwarding mux and
the saturating add.

Clock pairs
~~~~~~~~~~~

A ``clk_obs`` or ``clk_cfg`` edge is also a ``clk_dpd`` edge. A path into or out of
the ``clk_dpd`` domain therefore has one ``clk_dpd`` period. The uncertainty of the
capturing clock applies, and the tree offset comes off each crossing. The tree offset
is how much later the launching register's clock may arrive than the capturing
register's clock, at the late arrivals that insertion counts. A divided register
passes two clock gates that a ``clk_dpd`` register does not, so launches from the
divided trees come late. The bounds below lie 20 to 32 ps above the largest offset
of the chosen balance at the tree stage (try h04, SS), and the clock report checks
them on the routed block at SS and FF (``scripts/clock_report.tcl``). The bounds
protect the setup budgets only. Hold on a crossing is judged by its slack, which the
cross-ratio table gives for every ordered pair at SS and FF on the routed block, and
which the route ECO repairs on extracted wires at both corners. A path into a
clock gate's enable ends at the gate's clock pin, up to about 100 ps ahead of its
registers, which sets the ``clk_cfg`` to ``clk_obs`` bound (the LMS engine's unit
gate). The table gives the logic and wire budget with the same flop, setup and
derate terms as the stage budget.

Routing adds to the offsets of the tree stage: in run f18 at SS, ``clk_obs`` to ``clk_dpd`` went
from 66.8 to 82.5 ps and ``clk_cfg`` to ``clk_obs`` from 129.4 to 140.9 ps. On the worst
``clk_obs`` to ``clk_dpd`` path the two trunk branches grew alike (+9.4 and +10.4 ps over the
placement estimate), while below them the launching chain (two clock gates, three tree buffers and
the wire to the register) came out 8.2 ps slower and the capturing chain (quarter, group and two
tree buffers and the wire) 8.5 ps faster. So before its repair rounds the route ECO times the offsets
at SS on the extracted wires of the first detailed route (``flow/tree_offsets.tcl``). For each
pair over its bound less 2 ps, the clock cell that drives the capture pin of the pair's worst
crossing, a tree buffer or the delay cell ahead of a unit gate, is given in turn each master of
the delay cells that fits in its place, and keeps the one that brings the pair within that
margin with the least shift of the capture clock, provided that no other pair goes over its
bound less the margin, no clock's latest register arrives later, no clock's skew grows past
78 ps (or at all where it is over), the cell's output slew stays within sign-off's 60 ps and setup and hold at SS do not fall
below the lesser of their former value and zero (``FLW-0914``; ``FLW-0913`` where no cell or
master serves). The nets of the changed cells are then rerouted, with the global route's layer
range for clock nets (``FLW-0915``), and the repair rounds time and repair both corners with the new arrivals. A
launching clock is not made earlier, because a faster cell is larger and would not fit in place.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - launch to capture
     - window (ps)
     - uncertainty (ps)
     - tree offset, h04 (ps)
     - tree offset bound (ps)
     - logic (ps)
   * - clk_dpd to clk_dpd
     - 813.8
     - 25
     -
     - 0
     - 607
   * - clk_dpd to clk_obs
     - 813.8
     - 50
     - -4.0
     - 20
     - 564
   * - clk_dpd to clk_cfg
     - 813.8
     - 100
     - -12.2
     - 20
     - 517
   * - clk_obs to clk_dpd
     - 813.8
     - 25
     - 57.5
     - 80
     - 528
   * - clk_obs to clk_obs
     - 1627.6
     - 50
     -
     - 0
     - 1358
   * - clk_obs to clk_cfg
     - 1627.6
     - 100
     - 13.3
     - 40
     - 1272
   * - clk_cfg to clk_dpd
     - 813.8
     - 25
     - 34.0
     - 60
     - 548
   * - clk_cfg to clk_obs
     - 1627.6
     - 50
     - 113.7
     - 140
     - 1219
   * - clk_cfg to clk_cfg
     - 3255.2
     - 100
     -
     - 0
     - 2860

Within a domain the skew of up to 80 ps takes the place of the offset, on paths
between distant flops (section *Reset*). Hold on a crossing is checked on the same
edge, and the balance's margin of 15 ps counts from the timer's slack, which already
holds the 10 ps hold uncertainty (the repair's margins by kind are in *Hold repair*). With the chosen balance, 47 crossing endpoints lie
under that margin before repair at FF and none at SS, all of them ``clk_obs`` to
``clk_dpd`` (section *Clock trees*).

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers of the clock. Each
port register must lie within 5% of its clock's period of that mean (40.7 ps on
``clk_dpd``, 81.4 ps on ``clk_obs``, 162.8 ps on ``clk_cfg``), which sign-off checks,
and the balance keeps the ``clk_dpd`` port registers within 30 ps. The inside budget
below is what remains for the input buffer and wire, or for the wire and output
buffer after clock-to-output, once the uncertainty, the setup, that spread (30 ps on
``clk_dpd``, the full 5% on the divided clocks) and the 5% derate are taken.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - outside delay (ps)
     - inside budget (ps)
   * - ``in_*``
     - clk_dpd
     - input 330
     - 380
   * - ``out_*``
     - clk_dpd
     - output 370
     - 276
   * - ``obs_phase``, ``cfg_phase``
     - clk_dpd
     - output 370
     - 276
   * - ``fb_*``
     - clk_obs
     - input 815
     - 620
   * - ``pkt_*`` inputs
     - clk_cfg
     - input 1,790
     - 1,112
   * - ``pkt_*`` outputs
     - clk_cfg
     - output 1,790
     - 1,045
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 4,000 in shift mode
     - over 5,000

The phase registers sit in the clock zone, and ``cfg_phase`` crosses the strip to
the east edge. About 150 ps of repeated wire over 255 um fits its 276 ps. With a
minimum input delay of 0, an input whose register is 30 ps late needs about 45 ps
from pin to register at FF, and inputs can need a hold buffer.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - insertion delay, ``clk_dpd``
     - at most 340 ps
   * - insertion delay, ``clk_obs`` and ``clk_cfg``
     - at most 410 ps
   * - skew within a domain
     - at most 80 ps
   * - tree offset on crossing paths
     - within the bounds of section *Clock pairs*
   * - port registers of one clock
     - ``clk_dpd`` within 30 ps of its mean arrival, the divided clocks within 5% of
       their period
   * - register-file clock pin lead, SS and FF
     - 10 to 150 ps

The requirement allows 350 ps of insertion on ``clk_dpd`` and 420 ps on the divided
clocks. The targets leave 10 ps of that, because the routed ``clk_dpd`` insertion of
three runs with one flow spread over 4.4 ps (348.4, 346.6 and 351.0 ps in f08, f09
and f10). Insertion delay counts every sink of a clock, the register-file clock pins
included, at SS with the 5% late derate. Skew and the mean arrival count the flops
only. The lead of a register-file clock pin is the mean late arrival of the flops
of its clock within 30 um of the pin less the late arrival of the pin, at the
corner in question.

An early pin gives time to its read paths and to the hold of its inputs, and takes
it from the setup of its inputs and the hold of its reads. The table gives, for
each pin of run f07, the least lead that keeps read setup and input hold 10 ps
positive and the greatest lead that keeps input setup and read hold positive,
taking the slack to move one for one with the pin's arrival. The least leads are at
most 4.6 ps at SS and 9.2 ps at FF, but for the write clock of the LMS table at FF
(22.0 ps), whose need is its inputs' hold as repaired at the lead they had, so that
a smaller lead costs hold buffers there rather than a miss. No greatest lead falls
below 175 ps. The requirement is therefore a lead of 10 to 150 ps at both corners,
which every pin's paths allow with 25 ps to spare at the upper end. Within it a
larger lead saves hold buffers on the macro inputs (50 ps of macro hold and 10 ps
of uncertainty against about 48 ps of clock-to-output at FF), so the tree stage
aims at the middle of the window.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pin
     - lead in f07, SS / FF (ps)
     - SS need / limit (ps)
     - FF need / limit (ps)
   * - ``capture/capture_buffer/storage/rclk``
     - 9.3 / -4.1
     - -85.8 / 242.7
     - -1.0 / 228.3
   * - ``capture/capture_buffer/storage/wclk``
     - -24.3 / -21.5
     - -110.3 / 372.1
     - -16.7 / 564.2
   * - ``dpd_path/tap_gen[0].unit/even_bank/storage/rclk``
     - 22.2 / 10.8
     - -43.3 / 183.2
     - -4.0 / 176.4
   * - ``dpd_path/tap_gen[0].unit/even_bank/storage/wclk``
     - -5.4 / -16.5
     - -133.5 / 1151.9
     - -27.0 / 1355.4
   * - ``dpd_path/tap_gen[0].unit/odd_bank/storage/rclk``
     - 7.4 / -3.9
     - -22.7 / 185.6
     - -0.2 / 178.4
   * - ``dpd_path/tap_gen[0].unit/odd_bank/storage/wclk``
     - -2.4 / -17.4
     - -131.1 / 1159.2
     - -33.1 / 1349.2
   * - ``dpd_path/tap_gen[1].unit/even_bank/storage/rclk``
     - 24.5 / 10.0
     - 4.6 / 207.1
     - 9.2 / 194.0
   * - ``dpd_path/tap_gen[1].unit/even_bank/storage/wclk``
     - -19.0 / -26.0
     - -154.5 / 1125.9
     - -37.0 / 1334.4
   * - ``dpd_path/tap_gen[1].unit/odd_bank/storage/rclk``
     - 23.5 / 10.3
     - -28.8 / 179.6
     - 9.2 / 175.5
   * - ``dpd_path/tap_gen[1].unit/odd_bank/storage/wclk``
     - 4.4 / -3.6
     - -130.5 / 1156.6
     - -27.5 / 1343.2
   * - ``lms/master[0].table_macro/storage/rclk``
     - 34.2 / 18.4
     - -50.2 / 277.4
     - 6.1 / 219.9
   * - ``lms/master[0].table_macro/storage/wclk``
     - 36.1 / 21.3
     - -44.0 / 565.6
     - 22.0 / 893.6

Each pin's buffer is chosen in the tree stage from its arrivals at both corners:
the candidate whose worse distance from the middle of the window, in half widths,
is least, so that a figure of 1 or less lies inside it at both corners.

Balance between the trees
~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are balanced in two steps. The first slows the early groups of each
domain to cut its own skew (section *Clocking*). The second decides, for each
``clk_dpd`` group, whether a delay cell ahead of it pays for itself on the crossing
paths. Release 1.1 slowed every ``clk_dpd`` group instead until the mean arrivals of
the three trees lay within 27 ps, from a planning figure of 30 ps that no path
derived. It cost about 20 ps of ``clk_dpd`` insertion, and the registers of a group
do not move with the mean: undoing the step in run f09 moved the earliest ``clk_dpd``
register by 52 ps while the mean moved 19, so a window on the means bounds no
crossing path.

The rule is applied at the tree stage, with both corners loaded and placement
parasitics (``flow/clock_balance.tcl``). Every ``clk_dpd`` group is timed with each
delay cell of the balance in turn, and with none. At SS and at FF, the endpoints whose
hold slack before repair lies under the repair margin of 15 ps are found for every
ordered pair of functional clocks, and each crossing endpoint is charged to the
``clk_dpd`` group on its path: the launching group where ``clk_dpd`` launches, the
capturing group otherwise. The groups are the group buffers and the ``clk_dpd`` unit
gates, each of which takes its delay cell ahead of its clock pin. Every group takes
each cell at the same time, so the groups on one quarter net load it together, and
the final combination is timed again as a whole. Endpoints between ``clk_obs`` and
``clk_cfg``, and those whose ``clk_dpd`` side is a register-file pin, are counted
but charged to no group.
Slacks are read as the timer gives them, with the 10 ps hold uncertainty in them.
Each group then keeps the cell with the fewest charged endpoints whose latest
register stays within the tree-stage ceiling of 334 ps, and the earliest such cell
among equals. A group that no cell keeps within the ceiling takes the earliest cell,
and the tree report names it. The ceiling is the 340 ps target less the largest move
from the tree report's figure to the routed clock report in runs f08 to f10 (+1.2 ps,
f10) and the 4.4 ps spread between those runs (334.4 ps, rounded down). The choice is undone, leaving the skew step alone, if the
final combination puts any domain's skew over 80 ps or the ``clk_dpd`` port registers
more than 30 ps from their mean, at SS or at FF. The same census gives each
candidate's skew per domain and the spread of each clock's port registers about its
mean at both corners. The placement stage takes the same inputs as in runs f07 to
f10, and its database is the same, so every candidate below and the release run
time one placement.

Slowing a ``clk_dpd`` group helps a path from it into a divided register and hurts a
path from a divided register into it. Before repair, every crossing endpoint under
the margin in the candidates below was a launch from ``clk_obs`` or ``clk_cfg`` into
``clk_dpd``, so no group gains from a delay cell, and each keeps the earliest cell. At most group buffers that is a ``BUFx6f``, which drives the one
root buffer beside it faster than the ``BUFx12f`` that the plan placed.

The candidates below were timed on the placement of run f10 (tree stage, SS and FF,
placement parasitics). The hold buffers are those that the tree stage's repair
inserted for the candidate, at FF and then at SS.

.. list-table::
   :header-rows: 1
   :widths: 24 6 16 12 12 10 10 10

   * - candidate
     - try
     - ``clk_dpd`` insertion / skew / mean, SS (ps)
     - crossing endpoints under 15 ps, SS / FF
     - all endpoints under 15 ps, SS / FF
     - least crossing setup, SS (ps)
     - least crossing hold, FF (ps)
     - hold buffers
   * - means within 27 ps (release 1.1)
     - h03
     - 349.8 / 23.0 / 339.9
     - 4 / 148
     - 260 / 3,465
     - 102.7
     - -10.4
     - 4,066
   * - skew step only
     - h02
     - 337.9 / 55.1 / 326.3
     - 0 / 109
     - 244 / 3,407
     - 110.3
     - -4.9
     - 4,107
   * - skew step, register-file branches
     - h05
     - 333.6 / 54.0 / 323.6
     - 0 / 56
     - 243 / 3,354
     - 105.6
     - -1.3
     - 4,031
   * - crossing choice, register-file branches (chosen)
     - h04
     - 333.5 / 55.7 / 321.8
     - 0 / 47
     - 244 / 3,344
     - 106.6
     - -1.3
     - 4,024

The crossing setup and hold columns are the worst slack over the six ordered pairs of
different clocks before repair, from ``scripts/cross_ratio_slack.tcl`` on each try's
tree-stage database with one corner loaded. The least setup is ``clk_dpd`` to
``clk_obs`` in every try, and the least hold ``clk_obs`` to ``clk_dpd``.

The chosen balance meets the ceiling with 0.5 ps to spare and saves 7 hold buffers
against the skew step alone with the same branches (h05). Its divided trees are
those of release 1.1 (395.7 ps of ``clk_obs`` insertion and 67.1 ps of skew at SS),
and its port registers lie within 8.4 ps of the ``clk_dpd`` mean, 35.5 ps of the
``clk_obs`` mean and 41.4 ps of the ``clk_cfg`` mean at SS. Most of the hold buffers sit on
scan hops inside one domain (3,449 of the 4,024 in h04, by ``scripts/hold_buffers.tcl``),
so the balance moves their count by 1% only.

On the routed block of run f11 the clock report gave 330.2 ps of ``clk_dpd`` insertion at SS,
3.3 ps under the tree stage, with 56.0, 75.3 and 57.9 ps of skew, and the route ECO added 5
hold buffers to the tree stage's 4,024 (``runs/f11.rst``).

Latency budget
~~~~~~~~~~~~~~

The budget follows the latest register of each clock through the tree of section
*Clocking*, on try h04, the release 1.2 tree on the placement of run f10 (tree stage,
SS, placement parasitics, the database after the balance and before repair). The
timer gives each segment its delay on the path to that register. The trunk and the
group cell and root buffer of ``clk_dpd`` are h04's, because the release 1.2 tree
changed them. Every other segment takes the largest figure that runs f08, f09 and
f10 gave at the tree stage on the same register. For the divided clocks that register
is the latest in those runs too, and for ``clk_dpd`` it is
``dpd_path/shadow/held_bypass``, below ``clocks_group_1_dpd_1`` and
``clocks/trunk_quarter_1``. The segments are timed by ``scripts/clock_segments.tcl``,
collected in ``runs/clock_segments.csv`` by ``scripts/clock_segments_csv.py``, and
summed by ``scripts/clock_budget.py``, whose output ``runs/clock_budget.rst`` lists
the figures of every run and the release 1.1 budget. An Elmore model with the kit's
M5 resistance read the long trunk nets 35 to 55 ps slower than the timer, so the
budget takes the timer's figures instead.

The whole clock is the timer's latest arrival over every sink of the clock on the
same database, register-file clock pins included. The tree-stage total is the larger
of the segment sum and h04's whole clock. The balance allowance is what is left
between the tree-stage total and the ceiling of 334 ps of section *Balance between
the trees*, and it is 0 when the total reaches the ceiling. The routing allowance of
each clock is the largest of its own three moves of whole-clock insertion from the
tree stage to the routed database in runs f08, f09 and f10 (``clk_dpd`` -3.2, -4.2
and +0.2 ps, ``clk_obs`` -9.7, -5.7 and -0.1 ps, ``clk_cfg`` -2.3, -0.5 and
-1.3 ps). The ``clk_dpd`` moves of -2.9, -3.2 and +1.2 ps that the earlier budget
used compare the balanced line of the tree report (``cts_clocks.txt``), which reads
0.3 to 1.0 ps below the timer on the saved database, with the routed clock report,
so the budget does not use them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10

   * - segment (ps)
     - ``clk_dpd`` budget
     - ``clk_dpd`` h04
     - ``clk_obs`` budget
     - ``clk_obs`` h04
     - ``clk_cfg`` budget
     - ``clk_cfg`` h04
   * - port and root mux
     - 61.9
     - 61.3
     - 61.9
     - 61.3
     - 61.9
     - 61.3
   * - trunk
     - 146.2
     - 146.2
     - 125.5
     - 125.3
     - 125.4
     - 125.2
   * - divider copy
     -
     -
     - 74.5
     - 74.5
     - 47.8
     - 47.8
   * - unit gate
     -
     -
     - 31.7
     - 31.7
     - 27.3
     - 27.3
   * - group cell and root buffer
     - 51.9
     - 51.9
     - 30.8
     - 30.8
     - 28.6
     - 28.6
   * - local tree
     - 74.0
     - 74.0
     - 71.4
     - 71.4
     - 67.0
     - 67.0
   * - segment sum
     - 334.0
     - 333.4
     - 395.8
     - 395.0
     - 358.0
     - 357.2
   * - whole clock
     -
     - 333.4
     -
     - 394.9
     -
     - 357.2
   * - whole clock less segment sum
     - -0.6
     -
     - -0.9
     -
     - -0.8
     -
   * - tree-stage total
     - 334.0
     -
     - 395.8
     -
     - 358.0
     -
   * - balance allowance
     - 0.0
     -
     -
     -
     -
     -
   * - routing allowance
     - +0.2
     -
     - -0.1
     -
     - -0.5
     -
   * - total
     - 334.2
     -
     - 395.7
     -
     - 357.5
     -
   * - target
     - 340
     -
     - 410
     -
     - 410
     -

Every budget closes below its target, ``clk_dpd`` by 5.8 ps, ``clk_obs`` by 14.3 ps
and ``clk_cfg`` by 52.5 ps. The ``clk_dpd`` tree-stage total equals the ceiling of
334 ps, so the balance allowance is 0 and the balance can slow no group on this path
further. The segment sums lie 0.6 to 0.9 ps above h04's whole clock because f08's
port and root mux (61.9 ps) and its divided trunk are slower than h04's, and h04's
tree report gives 333.5 ps for ``clk_dpd``. Routing made the divided clocks earlier
in every run, so their routing allowance is negative and is taken as it stands.

On the ``clk_dpd`` path, h04's trunk takes 146.2 ps against 143.7 ps in f09 and f10.
The quarter net is 0.6 ps faster without the register-file pins, but the middle net
now also drives ``clocks/trunk_files_0`` and ``clocks/trunk_files_1`` and is 3.0 ps
slower. The group's
``BUFx6f_ASAP7_75t_L`` and root buffer take 51.9 ps, against 53.4 to 53.8 ps for
release 1.1's group less its means delay. The divided trees are those of release 1.1,
and h04 times them exactly as f10 does.

Release 1.1's budget on the same basis followed the latest registers of f08, f09 and
f10 and left out the delay of the means step (16.1 ps on ``clocks_group_2_dpd``). Its
``clk_dpd`` segments summed to 335.4 ps, but copies of the tree-stage databases with
the step undone read 337.7 ps in f08 and 337.3 ps in f09 and f10. The
``BUFx12f_ASAP7_75t_L`` group buffers load the quarter nets more than the means step's
cells do, and in f09 and f10 the latest register then lies in
``clocks_group_1_dpd_2``. Its tree-stage total was therefore 337.7 ps, 3.7 ps over the
ceiling with no balance allowance, and 337.9 ps with the routing allowance, 2.1 ps
below the target.

The release run of release 1.2 (f11) is a column of ``runs/clock_budget.rst`` beside each
segment's budget, at the tree stage and routed: ``clk_dpd`` 333.4 and 330.2 ps against the
budget's 334.2 ps.

Electrical repair by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slew limit is the Liberty's maximum transition of 320 ps at every corner, and
the capacitance limits are those of the Liberty output pins. Neither the Liberty
nor the SDC limits fan-out, so no stage sets a fan-out limit, and the slew and
capacitance limits bound the loads of every net.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 18 36

   * - stage
     - slew
     - capacitance
     - parasitics
     - reason
   * - placement, resize step
     - limit
     - limit
     - placement estimate
     - later repairs work on better parasitics, so no margin is spent on an
       estimate that routing replaces
   * - tree stage, end of ``flow/cts_prepare.tcl``
     - limit
     - limit
     - placement estimate
     - the divider and unit gate copies, the quarter buffers of ``scan_en`` and
       ``test_mode`` and the scan port buffers are made after placement, and their
       nets get their buffer trees here
   * - after the tree, ``flow/electrical.tcl``
     - limit
     - limit
     - placement estimate, propagated clocks
     - the cells that the tree stage adds after the repair above (delay cells,
       register-file buffers and copies) are repaired ahead of hold repair
   * - global route, ``flow/route_report.tcl``
     - 10% margin (288 ps)
     - 10% margin
     - global-route estimate
     - covers the largest ratio of extracted to estimated slew on nets near the
       limit in run f07 (1.084, below)
   * - route ECO, ``flow/route_eco.tcl``
     - 10% margin
     - 10% margin
     - extraction, one corner a session, placement estimate on changed nets
     - the extraction is the one sign-off uses, and the margin covers the nets that
       the repair changes until they are routed

``scan_en`` and ``test_mode`` are distributed again in the tree stage. Each quarter
of the core width that holds loads gets a buffer at the middle of its loads, fed by
a chain of buffers from the port's own buffer, and every load reached from the port
through buffers is connected to its quarter's buffer. Inverters end the walk and
stay as loads, so every load keeps its polarity. The repair at the end of the tree
stage then builds the tree below each quarter buffer.

The margin comes from run f07. For every net, the slew at its worst load pin on the
global-route database (global-route estimate) was compared with the same pin on the
extracted final database, one corner a session, on nets whose name and load count
are the same in both.

.. list-table::
   :header-rows: 1

   * - corner
     - nets estimated at 200 ps or more
     - median ratio
     - 90th percentile
     - largest ratio
     - nets estimated at 250 ps or more, largest ratio
   * - SS
     - 129
     - 0.930
     - 1.056
     - 1.163
     - 8 nets, 1.084 (``net5029``, 343.2 to 372.2 ps)
   * - FF
     - 13
     - 1.018
     - 1.171
     - 1.280 (``net5029``, 217.0 to 277.8 ps)
     - 1 net, 1.018 (``dpd_path/shadow/net4623``, 320.6 to 326.5 ps)

With a 10% margin the global-route repair stops at 288 ps, which the largest ratio
near the limit (1.084) brings to 312 ps once extracted. The larger ratios occur only
on nets estimated at 235 ps or less, which were extracted at 280 ps or less. The
total capacitance of the 549 nets compared (extracted slew above 150 ps at SS) came
out at a median of 0.947 of the estimate and a 95th percentile of 1.034, and the
worst pin at sign-off was at 16.21 fF of its 23.04 fF limit, so the same 10% is
kept for capacitance.

The route ECO repeats itself on its own result. After its reroute each corner is timed again on
the extracted wires, and while either corner misses setup, hold or a slew or capacitance limit,
the repair, the replay and the reroute run again on the rerouted block, up to three rounds
(``FLW-0986`` when both corners are met, ``FLW-0987`` when misses remain after the third). In run
f15 the single round read +2.9 ps of setup at SS with the nets that it changed on placement
estimates, and -49.1 ps with 17 pins over the slew limit at FF once it had rerouted them, all in
the actuator's index unit. The first session of a round sees every net on its extracted wire and
the second sees the nets that the first changed on placement estimates, so a corner that missed a
slew or capacitance limit leads the next round (``FLW-0909``; in run f16 the slow session led
every round and the fast one never saw the missing net routed).

The electrical repair buffers a net by its own estimate of the wire, and left the net behind the
misses of runs f16 and f17, ``dpd_path/index/net5771``, as it was: a ``BUFx16f`` driving 72 loads
(57.5 fF) over 15 x 31 um of the index fence, 329 ps at FF against the 320 ps limit on its
extracted wire, and 95.7 ps of wire delay on the worst setup path at SS. So after the electrical
repair, each net whose loads still miss the slew limit and that has at least 8 loads has its cell
loads split along the longer side of their box into groups of at most 16, each behind a
``BUFx6f`` at the centre of its group (``FLW-0910``); detailed placement legalizes the buffers and
the reroute routes the new nets. The setup repair of a session sizes, swaps pins and clones but
does not buffer: the nets that the electrical and hold repairs change in the same session have no
routes that match them, and buffering from routes stopped the session on the flow's ``gcd``
example at a 240 ps clock (``RSZ-0074``). A later round's logs and edit lists end in
``_round<N>``, and ``scripts/hold_buffers.tcl`` adds them to their corner's session.

Hold repair
~~~~~~~~~~~

Hold is repaired in the tree stage at FF and then at SS on placement parasitics, and again in
the route ECO with 5 ps of margin on extracted parasitics, each corner in a session of its own.
The flow's constraints leave ``scan_en`` free, so the scan hops are repaired with the functional
clocks. Release 1.2 repaired every endpoint to a flat 15 ps before routing. The repair before
routing now gives each kind of endpoint a margin of its own at each corner
(``flow/hold.tcl``, ``HOLD_MARGINS_FAST`` and ``HOLD_MARGINS_SLOW`` in
``flow/config_route.mk``):

- scan hop: an SI pin whose chain source, through buffers, is a flop;
- register: the other data, scan-enable and clock-gate enable pins of registers and gates;
- register-file input: the non-clock inputs of the register files;
- output port;
- input: every endpoint that an input port reaches (``get_fanout -endpoints_only`` from the
  input ports other than the clocks), on all of its paths: the SE pins (from ``scan_en``), the
  ``scan_in`` chain heads, and the registers of the functional inputs. Such an endpoint is of no
  other kind.

The margin of a kind at a corner is the route ECO's 5 ps, plus the shift from the tree-stage
estimate to the extracted slack at the 5th percentile of the worst of runs f08 to f11, plus
the spread of that percentile between those runs (``runs/hold_shift.rst``), taken for the mode
with the larger sum and rounded up to a whole ps. A kind with no endpoint in the measuring
window at SS takes its FF margin. The input kind keeps 15 ps, the margin of release 1.2: the
only sign-off hold misses of runs f04 and f05 were a ``scan_in`` head at SS in shift mode
(-3.9 and -3.6 ps), and the shift table measures the chain heads only (FF, -6.0 to -4.0 ps at
the 5th percentile, which would give 13 ps).

.. list-table::
   :header-rows: 1

   * - kind
     - FF: worst p5, spread
     - FF margin
     - SS: worst p5, spread
     - SS margin
   * - scan hop
     - -1.9, 0.1 (func)
     - 7
     - -2.4, 0.6 (shift)
     - 8
   * - register
     - -3.7, 1.5 (func)
     - 11
     - -6.1, 4.1 (func)
     - 16
   * - register-file input
     - -5.3, 3.7 (func)
     - 14
     - none in the window
     - 14
   * - output port
     - -9.0, 4.5 (func)
     - 19
     - none in the window
     - 19
   * - input
     - kept
     - 15
     - kept
     - 15

The repair runs once for each margin, lowest first. Before each run every kind whose margin is
already reached is taken out by a hold false path to its pins, and the exceptions are removed
before the database is written. The balance between the trees still counts the endpoints under
15 ps (``HOLD_SLACK_MARGIN``, section *Clock trees*), because its rule and its bounds were
derived with that margin.

``scripts/hold_buffers.tcl`` classifies the buffers of a routed block by the endpoint that they
reach and by the session that inserted them. In release 1.2 (run f11) they were:

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - tree stage, FF
     - tree stage, SS
     - route ECO, FF
     - route ECO, SS
   * - scan hop (SI pin fed by a flop)
     - 3,449
     - 0
     - 3
     - 0
   * - register data pin
     - 210
     - 0
     - 1
     - 0
   * - register-file input
     - 163
     - 0
     - 0
     - 0
   * - ``scan_in`` chain head
     - 10
     - 0
     - 0
     - 1
   * - other input port
     - 192
     - 0
     - 0
     - 0

With the margins by kind and the chains reordered after the tree (run f12, release 1.3) they
are:

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - tree stage, FF
     - tree stage, SS
     - route ECO, FF
     - route ECO, SS
   * - scan hop (SI pin fed by a flop)
     - 133
     - 0
     - 6
     - 0
   * - register data pin
     - 378
     - 0
     - 1
     - 0
   * - register-file input
     - 129
     - 0
     - 0
     - 0
   * - ``scan_in`` chain head
     - 6
     - 0
     - 1
     - 0
   * - other input port
     - 192
     - 0
     - 0
     - 0

846 in all against 4,029. The reorder alone, with the flat 15 ps, gave 2,990 at the tree stage
on the same placed database (try h07, ``runs/h08.rst``), so it saved 1,034 of f11's 4,024, and
the margins by kind with the head chosen against the ``scan_in`` reference saved 2,152 more.
The register data pins gained 168: a buffer that f11's repair placed on a flop's output net
ahead of both its SI branch and its functional loads counted as a scan hop there. The route ECO
then found at FF three endpoints below zero on the extracted wires, the worst a scan hop at
-3.9 ps and the head of chain 3 at -1.8 ps, and mended them with 8 buffers (``runs/f12.rst``).

The repair at SS in the tree stage finds one endpoint, the ``test_mode`` check at the root
mux, which no delay can mend. In the project's own OpenSTA sessions in shift mode, no rising
``scan_clk`` edge passes a clock gate whose SE is held at 1, so only the registers outside the
unit gates have shift-mode hold checks there. Sign-off times every register.

Planned and measured figures
----------------------------

Planned values come from this document. The measured column is filled from the
runs as they complete, with the name of the run. Placed figures are at ideal
clocks, before the clock tree and hold repair. A row marked as not run has no
run that measures it.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - figure
     - planned
     - measured
     - run
   * - cells after synthesis
     - about 52,000
     - 57,924
     - r04
   * - instances after placement, tap cells included
     -
     - 58,644
     - r04
   * - standard-cell area with scan flops
     - about 7,000 um2
     - 7,840.1 um2
     - r04
   * - scan flops
     - about 7,000
     - 6,732
     - r04
   * - core
     - 4:1 at 54%
     - 254.99 x 63.99 um
     - r04
   * - starting utilization
     - 54%
     - 54.0%
     - r04
   * - utilization after placement
     -
     - 53.4%
     - r04
   * - worst setup slack, each clock, SS
     - 0 ps or more
     - clk_dpd -10.1 ps (5 endpoints), clk_obs +0.8 ps, clk_cfg +564 ps
     - r04
   * - worst hold slack, each clock pair, SS and FF
     - 0 ps or more
     - -14.4 ps at FF, before hold repair
     - r04
   * - insertion delay and skew, each clock
     - as in *Clock trees*
     - 328.8 / 388.7 / 356.6 ps, skew 56.7 / 69.6 / 59.1 ps at SS
     - f12
   * - hold buffers on macro inputs
     - one or two per input
     - 129 buffers reaching 204 register-file inputs
     - f12
   * - hold buffers in all
     - at most 4,400; project target for release 1.3 at most 2,000
     - 846 (838 at the tree stage, 8 in the route ECO)
     - f12
   * - SLVT share of cells
     - at most 28%
     - 0.1%
     - r04
   * - power, workload
     - 51.0 mW allowance
     - 56.5 mW at SS, 37.6 mW of it in the register files' Liberty figures; over the grid
       plan's allowance, which the IR drop check below still meets
     - f12
   * - static IR drop, each rail
     - at most 2.5%
     - 1.58% (9.9 mV)
     - f12
   * - output samples per 1,000 ``clk_dpd`` cycles
     - 1,000
     - 1,000
     - f12 (bench ``workload``)
   * - actuator latency
     - as in the interface specification
     - 18 cycles
     - f12 (bench ``workload``)
   * - ``PASS_CYCLES`` (``lms_cycles``) at ``TAPS`` = 2
     - 512
     - 512
     - f12 (bench ``workload``)


Derivative at three taps
------------------------

The derivative ``bisha_dpd_taps3`` is the block at ``TAPS`` = 3, with nine register
files (six banks, two master macros, the capture buffer) and an LMS pass of 768
``clk_obs`` cycles. It is built from the same RTL as the base at ``TAPS`` = 2, and
keeps its module and port names. Its footprint and pin positions differ from the
base's, so chip integration takes it as a block of its own.

Configuration
~~~~~~~~~~~~~

The tap count reaches the RTL only through the define ``BISHA_DPD_TAPS``, which
sets the default of the top's ``TAPS`` parameter (2 without it). Each configuration
names it in one place per tool.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base
     - derivative
   * - ``make`` variable
     - ``CONFIG=base`` (default)
     - ``CONFIG=taps3``
   * - design description and bench
     - ``design.json``
     - ``design_taps3.json``, define ``BISHA_DPD_TAPS=3``
   * - sign-off configuration
     - ``signoff/bisha_dpd.toml``
     - ``signoff/bisha_dpd_taps3.toml``
   * - flow settings
     - ``flow/config.mk``, ``flow/config_route.mk``
     - the base's, then ``flow/taps3.mk``
   * - stage scripts
     - ``flow/``
     - ``flow/`` with ``flow/taps3/`` in its place
   * - flow variant and results
     - ``base``
     - ``taps3``

Every setting that the derivative changes is a setting in ``flow/taps3.mk``, and
the base keeps release 1.3's value. Where a base script holds a number that the
derivative changes, the derivative has its own copy of that script in
``flow/taps3/``, which reads the number from its settings. The base's stage
inputs therefore stay byte-equal, and its databases are not rebuilt by work on
the derivative. ``make stage-hashes`` prints a configuration's stage hashes. The
project's own checks take the configuration's tap count (``CONFIG_TAPS``) and
fail when the database or netlist holds another count of register files.

Outline
~~~~~~~

The outline follows the base's rule (section *Floorplan*): a 4:1 core at a
starting utilization of 54% on the scan netlist after the flop swap. It is
computed by ``scripts/outline_rule.tcl`` from the first synthesis at ``TAPS`` = 3
and fixed in the configuration as 5,238 sites by 261 rows. The height is the row
count nearest to a 4:1 core, and the width the widest whole number of sites that
keeps utilization at 54% or more.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - basis
     - area (um2)
   * - standard cells with scan flops
     - synthesis at ``TAPS`` = 3
     - 9,309.3
   * - of which 7,648 scan flops (SDFH)
     -
     -
   * - six ``fakeregfile_32x46``
     - 6.08 x 16.80 um
     - 612.9
   * - three ``fakeregfile_128x64``
     - 8.36 x 33.60 um
     - 842.7
   * - total
     -
     - 10,764.8
   * - core at 54%
     -
     - 19,934.9

The core is 282.852 x 70.470 um (261 rows of 0.27 um, 5,238 sites of 0.054 um),
an aspect ratio of 4.014 at 54.01%. The die adds 1.08 um on each side and is
285.012 x 72.630 um, or 20,700.4 um2, on the manufacturing grid. Against the base
it is 27.9 um longer and 6.5 um taller.

Zones and macros
~~~~~~~~~~~~~~~~

The zones keep the base's order from west to east. The clock zone keeps the
base's 12.2 um, which its pins and the root cluster set, and the other zones
share the rest of the core in proportion to their cell and macro area.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - zone, west to east
     - area (um2)
     - width (um)
     - contents
   * - clock
     - 15.6
     - 12.2
     - root mux and buffer, divider and its gates, reset synchronizers, west pins
   * - actuator
     - 6,175.8
     - 155.5
     - index unit fence and delay line over the first 24.5 um, under the ``in_*``
       pins, then three tap columns of 43.7 um in tap order. Each column holds its
       bank pair flush with the north edge, pins facing a 10.8 um channel. Tap sum
       and output register under tap 1, with the ``out_*`` pins.
   * - capture and LMS
     - 4,022.7
     - 101.3
     - capture buffer, master 0 and master 1 in a row flush with the north edge.
       The capture buffer faces master 0 across a 10.8 um channel, and master 1
       faces the back of master 0 across another. LMS datapath, capture unit,
       port arbiter and LMS shadows below, feedback registers under the ``fb_*``
       pins.
   * - packet
     - 550.7
     - 13.9
     - packet unit and register file in an exclusive fence over the whole zone,
       under the ``pkt_*`` pins

The zone edges are 0.0431, 0.5929 and 0.9510 of the core width, and the tap
columns start at 0.1296. The tap columns take the actuator zone east of the
index region in equal parts. The register-file row takes 46.7 um of the capture
and LMS zone from its west edge and 33.6 um of the 70.47 um height. Every macro
has the base's halo of 1.0 um across and 1.08 um along the rows, on which no row
and no cell may lie, and a gap between macros is at least 8 um, so that the
straps reach the row ends there.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 52 10 26

   * - edge
     - ports
     - pins
     - position (um from the west end of the core)
   * - north
     - ``in_i``, ``in_q``, ``in_valid``
     - 33
     - 12.2 to 36.7, over the index fence
   * - south
     - ``out_i``, ``out_q``, ``out_valid``
     - 33
     - 87.2 to 117.2, under tap 1
   * - south
     - ``fb_*``, ``obs_phase``
     - 66
     - 167.7 to 269.0, the capture and LMS zone
   * - east
     - ``pkt_*``, ``cfg_phase``
     - 69
     - the whole edge
   * - west
     - ``clk_dpd``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 21
     - the whole edge


Clock trees of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base's tree (section *Clocking*): the root at the west
end, the trunk by quarters of the strip, the divided branch with the divider
copies, the groups, the balance from the crossing paths, the register-file pins on
the trunk buffers of their quarter, and the hold repair with the margins per
endpoint kind. Three things differ, each a setting in ``flow/taps3.mk`` or a
script in ``flow/taps3/``.

- The clock nets above the leaves (the trunk, the divider copies, the group nets
  and the upper levels of each tree) are routed and estimated on M6 and M7
  (``CLOCK_TRUNK_LAYERS``), whose resistance per micron is 0.012 kohm against
  M5's 0.019. On the base's layers the 130 um root net of the longer strip took
  39.7 ps of wire and gave the middle buffers 121 ps of slew, which made
  ``clk_dpd`` 354.8 ps at the tree stage (try t01). The trunk takes no
  repeater, because its longest wire is shorter than a ``BUFx16f``'s
  delay-optimal length on those layers (about 175 um), and a repeater on the
  root net made the east half 12 ps later.
- The balance keeps ``clk_dpd`` within a tree-stage ceiling of 339 ps, from the
  routed target of 345 ps by the base's rule (section *Balance between the
  trees*), and takes no group more than 65 ps ahead of the latest group of 50
  registers or more.
- A register-file pin that no branch within reach puts inside its window tries
  the branches further off and those of the other quarters. The second master
  macro at the east end otherwise led its registers by only 2 ps at FF.

The routed targets of the derivative are 345 ps on ``clk_dpd`` and 415 ps on the
divided clocks at SS, so that the 4.4 ps spread between runs of one database
leaves the requirement's 350 and 420 ps met, with 80 ps of skew per domain and
the tree offsets and register-file window of section *Clock trees*. The clock
report holds the derivative to these limits. The latency budget is recomputed
from the segments of the derivative's own trees (``runs/clock_budget_taps3.rst``,
generated by ``scripts/clock_budget.py --config taps3``). On try t04 it closes at
336.6, 365.2 and 372.6 ps with the routing allowance, against 340, 410 and
410 ps at the tree stage, with no allowance left for the balance on the
``clk_dpd`` path.

Changes from the plan
---------------------

The architecture plan changed in the following points during the review, the
writing of the interface specification and the first runs. Where they differ, the
interface specification and the requirements apply.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - reason
   * - The actuator latency is a fixed number of ``clk_dpd`` cycles for all
       settings, stated in the interface specification. The plan gave an estimate.
     - The loop-delay calibration of the DAC interface depends on it and needs the
       value before RTL freeze.
   * - Both capture windows must be contiguous. A gap in ``in_valid`` or
       ``fb_valid`` abandons the capture before any update and sets
       ``ABANDON_GAP``. Tap delays count accepted samples.
     - A gap shifted the window. Pairs completed on the wrong phase and collided
       with feedback words on the single write port, and the pass wrote wrong
       gains without an error.
   * - Table and capture packets get BUSY while a capture is armed or filling, and
       wait only during the pass.
     - A capture stalled by a missing stream or an actuator soft reset held the
       memory ports, and a waiting packet locked the packet port until ``rst_n``.
   * - Reset assertion reaches synchronously reset registers only through a
       register of the same clock, and the divider keeps running for a fixed
       number of cycles after ``rst_n`` falls. Asynchronous assertion is kept for
       port gating.
     - An asynchronous assertion just before a ``clk_obs`` edge could load one bank
       write enable and not the other. The clocks then stopped with those values
       at the macro pins, and the first edge after release wrote half a pair.
   * - Only ``rst_n`` resets the shadow registers. Soft resets leave them, and an
       apply during a soft reset loads all of them.
     - The plan left this open. The actuator could return to the default
       compander while the register file and the LMS shadow kept the programmed
       one, and an apply during a soft reset could be lost on one side.
   * - Register ``PASS_CYCLES`` holds the length of the last pass, and the workload
       reads the ``lms_cycles`` figure from it.
     - The figure then comes from the design rather than from the testbench, and
       software can read it after each pass.
   * - A bank word with a parity error reads as gain 0 and sets ``PARITY_ERR`` of
       its tap.
     - The plan named a parity check without an outcome. A zero gain limits the
       error to the failing entry, and the status bit reports it.
   * - ``TAPS`` is 2 by default, with six macros (four banks, one master macro
       holding both taps, the capture buffer) and 512 update slots in a pass.
       ``TAPS`` = 3 remains accepted.
     - The first synthesis at ``TAPS`` = 3 gave 72,188 cells (r01) and the first
       placement 70,980 instances (r02), against about 52,000 planned. One tap
       column is about 10,900 cells, so two taps come nearest. At ``TAPS`` = 2
       synthesis gives 57,924 cells and placement 58,644 instances (r04).


RTL freeze
----------

The RTL is frozen at commit ``5da5d56``, the RTL of runs f02 to f05, after the first passes to
GDS and sign-off. That commit's last change came from a routed-timing report: the LMS engine's
clock gate takes its enable from register outputs only (run f01 measured the old enable path at
-162 ps after the tree). Every later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit message and in the run record that follows it.

Commit ``8c74d5e`` changed ``actuator_shadow`` only, for the compander refresh path (section
*Configuration shadows*). The reason is the placement report of runs r04 and r05 and the routed
slack of run f05. The change was reviewed before it was written (design review, section
*Compander configuration refresh path*).

Commits ``55819d1`` and ``0a135fe`` changed ``adapt_shadow``, ``register_file``,
``packet_unit`` and the top for two faults that the bench tests ``apply_pass`` and
``status_edges`` show on the RTL before them: an apply during a pass switched the LMS values at
different slots, and a ``STATUS`` read at the end of a capture or pass could show neither the
ACTIVE bit nor the outcome (design review, section *LMS shadows and status at an ending*). The
first commit's LMS copy failed in layout (runs f13 and f14), and the second holds an apply back
from the LMS shadows during a pass instead. Run f15 is the release run of the result.
