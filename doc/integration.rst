Bisha-DPD integration notes
===========================

Bisha-DPD is placed once per transmit chain, eight times on the chip, as a hard
block in the transmit strip. The instances are independent. Each has its own
``clk_dpd`` and ``rst_n`` pin, and instances do not connect to each other. The
block is built with ``TAPS`` = 2. Its outline in run f05 is 257.094 x 66.15 um.
Figures in these notes come from run f05 and will be replaced by those of the
final run.

The signals at the ports are specified in the interface specification
(*Bisha-DPD interface*), and the floorplan and pin zones in the specification
(*Bisha-DPD specification*, section *Floorplan*).


Pins
----

Signal pins sit on the edge that faces their neighbour. The table gives the
pins of the routed database of run f05, as written to the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 30 22

   * - edge
     - layer
     - neighbour
     - ports
     - pins
   * - north
     - M5
     - crest-factor reduction
     - ``in_i``, ``in_q``, ``in_valid``
     - 33 inputs
   * - south
     - M5
     - DAC interface
     - ``out_i``, ``out_q``, ``out_valid``
     - 33 outputs
   * - south
     - M5
     - observation receiver
     - ``fb_i0``, ``fb_q0``, ``fb_i1``, ``fb_q1``, ``fb_valid``, ``obs_phase``
     - 65 inputs, 1 output
   * - east
     - M4
     - packet interface of the control processor
     - ``pkt_in_data``, ``pkt_in_valid``, ``pkt_out_ready``, ``pkt_in_ready``,
       ``pkt_out_data``, ``pkt_out_valid``, ``cfg_phase``
     - 34 inputs, 35 outputs
   * - west
     - M4
     - clock, reset and test control
     - ``clk_dpd``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 13 inputs, 8 outputs

``VDD`` and ``VSS`` are M9 straps that run across the height of the block, 23
for ``VDD`` and 24 for ``VSS``, spread along the whole strip. Each strap is a
block pin, and the chip grid must connect to every strap. The block routes
signals on M1 to M7 and holds its own power mesh on M8, so the abstract blocks
M1 to M8 over the whole outline and leaves M9 to the supply pins.


Clocks
------

``clk_dpd`` comes from the sample-clock PLL and enters at the west edge. The
block divides it by 2 and by 4 internally (``clk_obs`` and ``clk_cfg``) and does
not output the divided clocks. Neighbours run on ``clk_dpd`` and take the phase of
the divided clocks from ``obs_phase`` and ``cfg_phase``. Each phase output is high
in the ``clk_dpd`` cycle that ends on a divided edge, so a neighbour register
clocked by ``clk_dpd`` and enabled by the phase output loads at the divided edges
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

``cfg_phase`` leaves the block at the east edge and ``obs_phase`` at the south
edge next to the feedback pins, so each enable is short on the neighbour side.

Port budgets count from the mean clock arrival at the port registers of the
block, not from the ``clk_dpd`` pin. The chip clock tree must therefore deliver
``clk_dpd`` to the neighbour registers with the same insertion delay as the port
registers inside the block. In run f05 the mean arrivals in functional mode were:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - SS (ps)
     - FF (ps)
   * - ``clk_dpd``
     - 333
     - 194
   * - ``clk_obs``
     - 388
     - 222
   * - ``clk_cfg``
     - 344
     - 198


Reset
-----

``rst_n`` is asynchronous and active low, and the block synchronizes its
release in each clock domain. ``clk_dpd`` must run while ``rst_n`` is low,
because the divided domains take their reset on clock edges and the divider runs
on for 16 ``clk_dpd`` cycles after ``rst_n`` falls. ``rst_n`` must be sampled low
for at least 17 ``clk_dpd`` edges, and a shorter pulse leaves the divided clocks
without a fixed phase. While ``test_mode`` is high, ``rst_n`` has no effect.

When ``rst_n`` falls, ``pkt_in_ready`` and ``pkt_out_valid`` drop at once, a packet
or response in progress is cut, and ``in_valid`` and ``fb_valid`` are ignored
from the next edge. The packet neighbour must be reset by the same ``rst_n`` or
discard a partial packet.

After release, edges are counted from the first ``clk_dpd`` rising edge at which
``rst_n`` is sampled high (edge 1). The sequence is specified in the interface
specification, section *Reset and clock start-up*, and summarized here.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - ``clk_dpd`` edge
   * - first ``clk_obs`` rising edge, ``obs_phase`` first high in the cycle before
     - 5
   * - first ``clk_cfg`` rising edge, ``cfg_phase`` first high in the cycle before
     - 7
   * - first ``in_valid`` accepted
     - 17
   * - first ``fb_valid`` accepted, first ``pkt_in_ready`` high
     - 19

The gain tables, master tables and capture buffer are not reset and are not
initialized at power-up. ``CONFIG.BYPASS`` resets to 0, and after power-up the
actuator multiplies samples by whatever the banks hold. Crest-factor reduction
must keep ``in_valid`` low, or the DAC interface must discard the output, until
the tables are loaded and applied. The soft resets ``ACT_SRST`` and
``ADAPT_SRST`` are set and cleared through the ``CTRL`` register. While
``ACT_SRST`` is set, ``in_valid`` is ignored and ``out_valid`` is low, and while
``ADAPT_SRST`` is set, ``fb_valid`` is ignored.


Port budgets
------------

The outside delays below are the constraints of sign-off (``sdc/bisha_dpd_func.sdc``
and ``sdc/bisha_dpd_shift.sdc``), in ps against the mean arrival of the named
clock. The neighbour owns the outside delay, which includes its clock-to-output
or setup and its wire to the pin. Every input is budgeted with a
``BUFx4_ASAP7_75t_R`` driver and every port with a 10 fF load. Another driver or
load must be timed at chip level. The block buffers each port that switches.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - ports
     - mode
     - clock
     - input, max / min
     - output, max / min
   * - ``in_*``
     - func
     - clk_dpd
     - 330 / 0
     -
   * - ``out_*``, ``obs_phase``, ``cfg_phase``
     - func
     - clk_dpd
     -
     - 370 / 0
   * - ``fb_*``
     - func
     - clk_obs
     - 815 / 0
     -
   * - ``pkt_in_data``, ``pkt_in_valid``, ``pkt_out_ready``
     - func
     - clk_cfg
     - 1790 / 0
     -
   * - ``pkt_out_data``, ``pkt_out_valid``, ``pkt_in_ready``
     - func
     - clk_cfg
     -
     - 1790 / 0
   * - ``scan_in``, ``scan_en``
     - shift
     - scan_clk
     - 4000 / 0
     -
   * - ``scan_out``
     - shift
     - scan_clk
     -
     - 4000 / 0

``rst_n`` has no budget. Its path to the reset synchronizers is bounded at 813.8
ps without clock latency and has no hold check. In functional mode
``test_mode``, ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is not
strobed. In shift mode ``test_mode`` and ``scan_en`` are high, the functional
inputs are held still, and the functional outputs are not strobed.


Power
-----

The figures come from the sign-off run of run f05 at the SS corner in functional
mode. Power was computed with the activity of the bench test ``workload`` (seed 1)
on the RTL, which annotated all 204,517 pins. The static drop was computed with
ideal supplies on the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - total power
     - 55.9 mW
   * - of which register file macros
     - 37.6 mW
   * - of which leakage
     - 1.2 mW
   * - static drop, ``VDD``
     - 1.54% (9.7 mV)
   * - static drop, ``VSS``
     - 1.57% (9.9 mV)

The drop limit of the block is 2.5% of the 0.63 V supply (15.75 mV), counted from
its M9 pins, so the block uses 63% of it. The drop of the chip grid up to the
pins comes on top and belongs to the chip budget.


Scan
----

The block has full scan with eight chains from ``scan_in[k]`` to ``scan_out[k]``.
Each chain stays inside one functional clock domain. The chains invert, because
the scan flops have only an inverted output. Run f05 stitched 6,609 flops:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - domain
     - flops per chain
   * - 0 to 3
     - clk_dpd
     - 862, 863, 863, 863
   * - 4 to 6
     - clk_obs
     - 833, 833, 834
   * - 7
     - clk_cfg
     - 658

A test holds ``test_mode`` high throughout. It selects ``scan_clk`` at the clock
root, opens the divider gates, so that every flop runs on ``scan_clk``, and holds
the reset synchronizers inactive. Shift runs with ``scan_en`` high at up to
100 MHz, so a load of the longest chain takes 8.63 us. Capture pulses
``scan_clk`` with ``scan_en`` low. The functional inputs must be held still while
the chains shift. The reset synchronizers and the register file macros are not
in the chains. The macro write enables toggle during shift, so the tables must be
reloaded after a scan test.


Hand-off views
--------------

``make views`` writes the views below to ``build/views`` from the routed results
of the flow variant (``FLOW_VARIANT``, files under
``build/flow/results/asap7/bisha_dpd``). It reads each view back with a tool, and
it fails with a FAIL line when a view cannot be written or read back, or when the
timing model differs from flat timing by more than the tolerance. The results
below are from run f05.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - files
     - content
     - read-back
   * - ``bisha_dpd.gds``
     - layout of the routed block with filler cells. The flow adds no metal fill
       for ASAP7. The kit supplies no layout for the register files, and their
       cells are empty.
     - KLayout: one top cell, shapes within the outline, fillers present, no
       empty cell but the register files
   * - ``bisha_dpd.lef``
     - outline, signal pins on their edges and layers, supply pins on M9,
       obstructions on M1 to M8
     - OpenROAD with the technology LEF: outline and every pin and layer as routed
   * - ``bisha_dpd_SS.lib``, ``bisha_dpd_FF.lib``
     - timing model in functional mode, latest clock-to-output
     - OpenROAD reads each model. OpenSTA times the models in a wrapper against the
       flat netlist at every functional port (``port_timing.rst``).
   * - ``bisha_dpd_SS_early.lib``, ``bisha_dpd_FF_early.lib``
     - the same models with the earliest clock-to-output, for min analysis
     - as above
   * - ``bisha_dpd.v``
     - gate-level netlist of the routed block, with the scan chains
     - OpenSTA links it with the cell Liberty of each corner
   * - ``bisha_dpd_SS.spef``, ``bisha_dpd_FF.spef``
     - extracted parasitics
     - OpenSTA: every driver with a load is annotated
   * - ``bisha_dpd_func_SS.sdc``, ``bisha_dpd_func_FF.sdc``,
       ``bisha_dpd_shift_SS.sdc``, ``bisha_dpd_shift_FF.sdc``
     - the sign-off constraints of each mode, as read at each corner
     - OpenSTA reads each without a message and gives the worst setup and hold
       slack of the writing session within 0.1 ps
   * - ``cross_ratio.rst``
     - worst setup and hold slack for each ordered pair of ``clk_dpd``,
       ``clk_obs`` and ``clk_cfg`` at SS and FF, and the multicycle paths
     - written by the project's cross-ratio check

The timing model is written by OpenSTA (``write_timing_model``) from the routed
database with the flow's extracted parasitics, one corner a session. All arcs are
against the rising edge of ``clk_dpd`` at the pin and include the clock tree of
the block. The model is compared with the flat netlist at each functional port,
for setup and hold at each input and the latest and earliest clock-to-output at
each output, with zero port delays, ideal input transitions and 10 fF on the
outputs. The tolerance is 10 ps. In run f05 the inputs agreed to within 0.1 ps at both
corners, and the largest difference was 5.9 ps, on the late clock-to-output of
``cfg_phase`` at FF (4.1 ps at SS). The check was seen to fail on a LEF cut off
after 900 lines (OpenROAD discards it) and on a Liberty whose ``in_valid`` setup
arc was moved by 50 ps (a 50 ps difference at SS).

The copies of the constraints are written by OpenROAD after reading the committed
SDC as sign-off does, with parasitics and after the clock tree. The mean clock
arrivals of the source are then resolved to the register pins that they name at
that corner, so the files stand alone. They are in ps and fF, the units of the
kit's Liberty. Sign-off extracts its own parasitics, so a reference pin can
differ from the one that sign-off chose. In run f05 the copies gave the
functional slacks of sign-off at both corners, and the shift copy at SS named
another ``scan_clk`` register.


Known limits
------------

- The timing model carries no on-chip variation. Sign-off derates cells and nets
  by 5%, and against that the model's slack in run f05 was up to 36.4 ps larger on
  an input check and 40.8 ps on a clock-to-output, both at SS
  (``port_timing.rst``). Chip timing must derate the model's clock-to-output arcs
  and keep that margin on its input checks.
- The model has only ``clk_dpd``. The ``fb_*`` and ``pkt_*`` arcs are against the
  ``clk_dpd`` edge, and the chip must time them with the two and four ``clk_dpd``
  cycles that the phase enables give, with hold on the launch edge.
- OpenSTA writes one clock-to-output arc per output, from the latest path. The
  early libraries shift each output's delays by the spread between its latest and
  earliest path at 10 fF, so at other loads the earliest clock-to-output is an
  estimate.
- The model lumps the wire inside the block at the output driver. On
  ``obs_phase`` and ``cfg_phase``, whose wires are long, this gives the largest
  differences against flat timing.
- ``rst_n`` is modelled by its recovery and removal arcs at the synchronizers,
  whereas the constraints bound it without clock latency.
- The model covers functional mode only. Shift timing needs the netlist, the
  parasitics and the shift constraints.
- The register files have a typical view only, with a 10% derate at sign-off. No
  port path of run f05 passes a register file, and the model notes this.
- ASAP7 has one set of extraction rules, so the SS and FF parasitics are the same
  extraction.
- In run f05 the cross-ratio table shows hold misses at FF of 1.1 ps
  (``clk_dpd`` to ``clk_dpd``) and 3.6 ps (``clk_obs`` to ``clk_obs``), which
  remain for sign-off.
