Bisha-DPD interface
===================

This document specifies what is seen at the ports and registers of ``bisha_dpd``:
the sample streams, the packet port, the register map, the number formats and
the arithmetic of the actuator and of the LMS pass, the reset and clock start-up
sequence, and the outcome wherever two requests meet on one address or resource.
It is complete enough to verify the block from. The parameter ``TAPS`` (2 or 3,
default 2) is the number of feedforward taps; the figures below that depend on
it are given for both values.

Clock edges are counted on the ``clk_dpd`` root. A value "sampled at edge *t*" is
the value that a register clocked by ``clk_dpd`` takes at rising edge *t*. A
``clk_obs`` or ``clk_cfg`` rising edge is always also a ``clk_dpd`` rising edge.


Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - description
   * - ``clk_dpd``
     - in
     -
     - sample clock, 1228.8 MHz
   * - ``rst_n``
     - in
     - async
     - active-low reset, asserted asynchronously, released synchronously inside
   * - ``in_i[15:0]``, ``in_q[15:0]``
     - in
     - clk_dpd
     - input sample, two's complement
   * - ``in_valid``
     - in
     - clk_dpd
     - input sample valid
   * - ``out_i[15:0]``, ``out_q[15:0]``
     - out
     - clk_dpd
     - predistorted sample, zero while ``out_valid`` is low
   * - ``out_valid``
     - out
     - clk_dpd
     - output sample valid
   * - ``fb_i0[15:0]``, ``fb_q0[15:0]``
     - in
     - clk_obs
     - earlier feedback sample of a word
   * - ``fb_i1[15:0]``, ``fb_q1[15:0]``
     - in
     - clk_obs
     - later feedback sample of a word
   * - ``fb_valid``
     - in
     - clk_obs
     - feedback word valid
   * - ``obs_phase``
     - out
     - clk_dpd
     - high in the ``clk_dpd`` cycle that ends on a ``clk_obs`` rising edge
   * - ``cfg_phase``
     - out
     - clk_dpd
     - high in the ``clk_dpd`` cycle that ends on a ``clk_cfg`` rising edge
   * - ``pkt_in_data[31:0]``, ``pkt_in_valid``
     - in
     - clk_cfg
     - request words
   * - ``pkt_in_ready``
     - out
     - clk_cfg
     - request word accepted when ``pkt_in_valid`` and ``pkt_in_ready`` are both high
   * - ``pkt_out_data[31:0]``, ``pkt_out_valid``
     - out
     - clk_cfg
     - response words
   * - ``pkt_out_ready``
     - in
     - clk_cfg
     - response word taken when ``pkt_out_valid`` and ``pkt_out_ready`` are both high
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - static
     - selects ``scan_clk``, opens the divider clock gates, holds the reset synchronizers inactive
   * - ``scan_en``
     - in
     - scan_clk
     - scan shift enable, also the test enable of the functional clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - scan chain ends, one per chain; ``scan_out`` is driven low until the chains are stitched

``clk_obs`` (divide by 2) and ``clk_cfg`` (divide by 4) are made inside the block
from ``clk_dpd``. The feedback and packet interfaces are timed against them; a
neighbour that has no copy of these clocks uses ``obs_phase`` and ``cfg_phase``,
which are registered on ``clk_dpd``. Every port is timed in functional mode with
``test_mode`` and ``scan_en`` low.


Reset and clock start-up
------------------------

``rst_n`` must be sampled low for at least 17 ``clk_dpd`` edges. ``rst_n`` low stops
``clk_obs`` and ``clk_cfg`` low and resets every register except
the gain tables, the master tables and the capture buffer, which keep their
contents. Edge 1 below is the first ``clk_dpd`` rising edge at which ``rst_n`` is
sampled high.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk_dpd`` edge
   * - divider counter leaves reset
     - 4
   * - first ``clk_obs`` rising edge
     - 5, then every second edge
   * - first ``clk_cfg`` rising edge
     - 7, then every fourth edge
   * - first edge at which ``in_valid`` is accepted
     - 17
   * - first edge at which ``fb_valid`` is accepted
     - 19
   * - first ``clk_cfg`` edge at which ``pkt_in_ready`` can be high
     - 19

``obs_phase`` is therefore first high in the cycle ending at edge 5 and
``cfg_phase`` in the cycle ending at edge 7. When ``rst_n`` falls, ``pkt_in_ready``
and ``pkt_out_valid`` go low at once, and ``in_valid`` and ``fb_valid`` are
ignored from the next edge. The dividers keep running for 16 ``clk_dpd`` cycles
after ``rst_n`` falls, so that every ``clk_obs`` and ``clk_cfg`` register is reset
on a clock edge, including the memory write enables, before the divided clocks
stop. Reset assertion reaches the synchronously reset registers only through
registers of their own clock.

Each domain also has a soft reset, set and cleared through the ``CTRL`` register
and never by ``rst_n`` alone:

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves alone
   * - ``ACT_SRST`` (clk_dpd)
     - the actuator pipeline and delay line (to zero samples), the capture packer;
       ``in_valid`` is ignored and ``out_valid`` is low while it is set
     - divider, shadow registers, tables, packet unit, LMS engine
   * - ``ADAPT_SRST`` (clk_obs)
     - capture control, LMS engine, the clk_obs side of the memory ports;
       ``fb_valid`` is ignored while it is set
     - divider, shadow registers, tables, actuator, packet unit

A capture in progress is abandoned by either soft reset and by ``rst_n``, and a
pass in progress by ``ADAPT_SRST`` and by ``rst_n``; ``STATUS.ABANDON_RESET`` is set
(for ``rst_n``, the status itself is reset, so the bit is not set). A pass runs
on through ``ACT_SRST``. A ``START`` while ``ACT_SRST`` or ``ADAPT_SRST`` is set is
abandoned at once and sets ``ABANDON_RESET``, and no ``STATUS`` read shows it with
``CAPTURE_ACTIVE`` set. A ``START`` while a pass runs under ``ACT_SRST`` is instead
ignored and sets ``START_IGNORED``, as is any ``START`` while a capture or pass is
active. Table and capture packets received while ``ADAPT_SRST`` is set
are answered with status RESET and touch no memory. Register packets are always
served. The shadow registers are reset only by ``rst_n``; an apply received while
either soft reset is set loads every shadow as usual.

With *W* the ``clk_cfg`` edge at which the data word of the ``CTRL`` write is
accepted, setting ``ACT_SRST`` puts the last output sample in the cycle ending at
edge *W* + 6, and ``in_valid`` has no effect from edge *W* + 4. After a clear
written the same way, the first sample is accepted at edge *W* + 6.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input, output and feedback samples
     - 16-bit two's complement I and Q, Q1.15
   * - gain bank word (actuator)
     - 16-bit I and Q, Q2.14 (unity gain 16384), range -32767 to 32767
   * - master table entry
     - 20-bit I and Q, Q2.18, range -524288 to 524287
   * - loop gain ``LOOP_GAIN``
     - 16-bit I and Q, Q2.14
   * - magnitude *R*
     - 16-bit unsigned
   * - table position
     - 14 bits: entry (6 bits) and fraction (8 bits), at most entry 62, fraction 255

Divisions by powers of two below are arithmetic right shifts (floor).
``sat(v, lo, hi)`` clamps *v* to [lo, hi].


Indexing
--------

For a sample (*i*, *q*), following *Efficient Digital Baseband Predistortion for
Modern Wireless Handsets*, section 6.2:

1. *ai* = \|*i*\|, *aq* = \|*q*\| (16-bit unsigned; \|-32768\| = 32768),
   *Ir* = max(*ai*, *aq*), *Qr* = min(*ai*, *aq*).
2. Interval 1 if 4 *Qr* < *Ir*, else interval 2 if 16 *Qr* < 9 *Ir*, else interval 3.
3. *R* = (*a* *Ir* + *b* *Qr*) >> 6 with (*a*, *b*) = (64, 6), (60, 23), (51, 39)
   for intervals 1, 2 and 3. *R* is at most 46080.

The compander (sections 4.3 and chapter 5 of the same reference) has eight
segments *s* = 0 to 7, each with a breakpoint ``BRK[s]``, a slope ``SLOPE[s]``
(unsigned Q4.8) and a base position ``BASE[s]``:

4. *s* is the largest segment with *R* >= ``BRK[s]``, where ``BRK[0]`` is taken as 0
   whatever is programmed. Breakpoints need not be ascending.
5. *pos* = ``BASE[s]`` + (((*R* - ``BRK[s]``) x ``SLOPE[s]``) >> 8), then
   *pos* = min(*pos*, 16127).
6. Entry *e* = *pos* >> 8 (0 to 62) and fraction *λ* = *pos* & 255.

Because *e* is at most 62, both entries of an interpolation exist and the bank
address never wraps.


Actuator
--------

Each accepted input sample is given its entry and fraction by the indexing above,
with the compander in effect when the sample was accepted, and enters a delay
line of eight stages. Tap *k* uses the sample *u* = *x*\[*n* - *d_k*\] together with
that sample's entry *e* and fraction *λ*, where *d_k* is the tap delay (0 to 7).
Delays count accepted samples: a cycle with ``in_valid`` low moves nothing. The
delay line is cleared to zero samples with entry 0 and fraction 0 by ``rst_n``
and ``ACT_SRST``.

Tap *k* reads its gain table *G_k*, stored as an even bank (entries 0, 2, ..., 62
at address *e*/2) and an odd bank (entries 1, 3, ..., 63 at address (*e*-1)/2).
Entries *e* and *e*+1 are read together: the even bank at (*e*+1) >> 1 and the
odd bank at *e* >> 1. A bank word whose parity fails reads as gain 0 and sets
``STATUS.PARITY_ERR[k]``. Only the reads made for accepted samples set the flag,
in bypass as well, and a cycle without an accepted sample reads no bank. Per
component:

- *g* = *lo* + (((*hi* - *lo*) x *λ*) >> 8), with *lo* = *G_k*\[*e*\] and *hi* = *G_k*\[*e*+1\]
- *p_k* = *u* x *g* as a complex product at full precision:
  *p_i* = *u_i* *g_i* - *u_q* *g_q*, *p_q* = *u_i* *g_q* + *u_q* *g_i*

The output is *out* = sat((Σ_k *p_k* + 8192) >> 14, -32768, 32767) per component.
With ``CONFIG.BYPASS`` set, *out* = *x*\[*n*\] unchanged.

The actuator latency is **18** ``clk_dpd`` cycles for every setting, bypass and
every tap delay included: a sample accepted at edge *t* appears on ``out_i``,
``out_q`` with ``out_valid`` high in the cycle ending at edge *t* + 18. Samples
leave in order, one per cycle at most, at the full rate of one per ``clk_dpd``
cycle. ``out_valid`` is ``in_valid`` (as accepted) delayed by 18 cycles.

A read of a bank entry that meets the LMS or table write of that entry at the
same edge returns the new word. Because the LMS engine writes the two entries of
one update pair at one edge, an interpolation never combines a new entry with
its stale partner from the same update.


Configuration and apply
-----------------------

Configuration registers are written through the packet port and take effect only
at an apply. An apply loads every shadow register, those of the actuator on
``clk_dpd`` and those of the capture unit and LMS engine on ``clk_obs``, on one
``clk_cfg`` edge: the second ``clk_cfg`` edge after the edge at which the data word
of the ``APPLY`` write is accepted. Call it *A*. Only a running pass holds the LMS
shadows back, as below. Register contents are held for at
least two ``clk_cfg`` cycles before *A*, because an apply always follows the last
register write by at least the two words of its own packet.

- The compander applies to samples accepted at edge *A* and later: each keeps the
  entry and fraction computed when it was accepted.
- Tap delays and ``BYPASS`` apply to output samples whose own input sample was
  accepted at edge *A* or later.
- ``MU_SHIFT``, ``LOOP_GAIN``, the LMS copy of the compander and the tap delays
  used by the LMS are loaded at *A* unless a pass is running. For a pass that
  starts at edge *P* (see *LMS pass*) and ends at the edge *Q* at which
  ``PASS_ACTIVE`` falls, an apply with *P* < *A* <= *Q* is held back from these
  shadows until edge *Q* + 2, no later than the first read that can show
  ``PASS_DONE``. Every slot of a pass therefore uses the values of the last apply
  with *A* <= *P*. While an apply is held back, a ``REG_WRITE`` to ``TAP_DELAY``,
  ``CONFIG``, ``LOOP_GAIN``, ``COMP_SEG`` or ``COMP_BASE`` waits after its header
  (see *Packet port*).
- ``LOOP_DELAY`` is taken by the capture unit when a capture is armed.

Registers read back the programmed values, not the shadows. Register writes
without an apply never change a running pass or the actuator.


Capture
-------

Writing ``CAPTURE`` with ``START`` set arms a capture, once the memory ports are
free. With *C* the ``clk_cfg`` edge at which the data word of that write is accepted,
*x*\[0\] is the first sample accepted at a ``clk_obs`` rising edge at or after
edge *C* + 8 (``obs_phase`` is high in the cycle ending at such an edge); *x*\[1\] to *x*\[127\] must follow at the next 127 edges. Feedback
samples are labelled by time: the word accepted at ``clk_obs`` edge *E* holds
*f*\[*E* - 2\] in ``fb_i0``, ``fb_q0`` and *f*\[*E* - 1\] in ``fb_i1``, ``fb_q1``. With
*t0* the edge of *x*\[0\] and *D* = ``LOOP_DELAY`` (0 to 1023, in samples), the
feedback window is *y*\[*n*\] = *f*\[*t0* + *D* + *n*\], *n* = 0 to 127. An odd *D*
re-pairs the feedback across words, so every delay is captured exactly.

Both windows must be contiguous. If ``in_valid`` is low at any edge from *x*\[0\]
to *x*\[127\], or ``fb_valid`` is low at any ``clk_obs`` edge whose word holds a
sample of the feedback window, the capture is abandoned before any table is
touched, the memory ports are released, and ``STATUS.ABANDON_GAP`` is set. A
filling capture that meets both a gap and a soft reset sets either
``ABANDON_GAP`` or ``ABANDON_RESET``, never both, and which one is not specified.

The capture buffer holds 128 words of 64 bits. Word *w* (0 to 63) holds
*x*\[2*w*\] in bits 31:0 and *x*\[2*w*+1\] in bits 63:32, and word 64 + *w* holds
*y*\[2*w*\] and *y*\[2*w*+1\] likewise. Each 32-bit sample holds I in bits 15:0 and Q
in bits 31:16. When *y*\[127\] is stored, ``STATUS.CAPTURE_DONE`` is set, and with
``UPDATE`` set the LMS pass follows at once; otherwise the ports are released.

A capture abandoned by ``ACT_SRST`` keeps the input words that it completed. Input word
*w* is written if *x*\[2*w*+1\] was accepted before the first ``clk_cfg`` edge after the
edge at which the data word of the ``CTRL`` write is accepted, and no later input word
is written. The input words that are not written keep their contents, so that a
read-back shows exactly the part of the input window taken before the reset. The
feedback words of an abandoned capture, and the whole buffer after any other
abandonment, are not specified.


LMS pass
--------

The pass follows the low-complexity normalized LMS of sections 7.1 and 7.2 and the
loop-gain normalization of section 9.2 of *Efficient Digital Baseband
Predistortion for Modern Wireless Handsets*, applied to the memory structure of
*Multi Look-up Table Digital Predistortion for RF Power Amplifier
Linearization*, chapter 5. It runs tap by tap, *k* = 0 to TAPS - 1, and within a
tap sample by sample, *n* = 0 to 127, in two update slots per sample, one
``clk_obs`` cycle each: 2 x 128 x TAPS slots (512 at two taps, 768 at three), in consecutive
``clk_obs`` cycles. The updates behave exactly as if done one after another in
that order, each reading the master value left by the one before. The pass
starts at edge *P* = *E* + 4, where *E* is the ``clk_obs`` edge at which the
feedback word holding *y*\[127\] is accepted. ``PASS_ACTIVE`` is high from *P*
until the pass ends at edge *Q* = *P* + 4 x 128 x TAPS + 38, after its last bank
write.

For slot pair (*k*, *n*) with *n* >= *d_k* (slots with *n* < *d_k* write nothing):

1. *u* = *x*\[*n* - *d_k*\]; *R*, *e*, *λ* from the indexing of *u*.
2. *yn* = sat((*y*\[*n*\] x *G* + 8192) >> 14, -32768, 32767) per component, with
   *G* = ``LOOP_GAIN``, a complex product.
3. *err* = *x*\[*n*\] - *yn* (17-bit components).
4. *s_i* = +1 if *u_i* >= 0 else -1, *s_q* likewise;
   *d_i* = *s_i* *err_i* + *s_q* *err_q*, *d_q* = *s_i* *err_q* - *s_q* *err_i*.
5. *lz* = min(number of leading zeros of *R* as a 16-bit value, 7).
6. First slot, entry *e*, weight *w* = 256 - *λ*; second slot, entry *e* + 1,
   weight *w* = *λ*.
7. *δ* = ((*d* x *w*) << *lz*) >> (5 + ``MU_SHIFT``) per component.
8. *M_k*\[*entry*\] = sat(*M_k*\[*entry*\] + *δ*, -524288, 524287).

After the second slot, both bank words, *G_k*\[*e*\] and *G_k*\[*e*+1\], are written
at one ``clk_obs`` edge, each component as sat((*M* + 8) >> 4, -32767, 32767).
The pass ends with ``STATUS.PASS_DONE`` set and the memory ports released.

A pass cut by ``ADAPT_SRST`` or ``rst_n`` leaves a prefix of its master updates
and a prefix of its pair writes, never half a pair. Until those entries are next
written, the master tables can be up to three slots ahead of the banks.


Bank and table words
--------------------

A bank word is 34 bits of the 46-bit macro word: bits 15:0 gain I, bit 16 parity
of I, bits 32:17 gain Q, bit 33 parity of Q. A parity bit is the XOR of its 16
gain bits. While ``CTRL.PARITY_INJECT`` is set, every bank write (LMS or table
load) stores the inverted I parity bit. Master entry *e* of tap *k* is word
(*k* mod 2) x 64 + *e* of master macro *k* / 2, with I in bits 19:0 and Q in
bits 39:20.


Packet port
-----------

Requests and responses are sequences of 32-bit words. Every request gets exactly
one response, in order. A request header is followed by its payload words:

.. list-table::
   :header-rows: 1

   * - opcode [31:28]
     - request
     - header fields
     - payload
     - response data
   * - 1
     - REG_WRITE
     - [7:0] address
     - 1 data word
     - none
   * - 2
     - REG_READ
     - [7:0] address
     - none
     - 1 word
   * - 3
     - TABLE_WRITE
     - [23:16] count - 1, [15:8] tap *k*, [7:0] first entry
     - 2 words per entry: I, then Q, in bits 19:0 (bits 31:20 ignored)
     - none
   * - 4
     - TABLE_READ
     - as TABLE_WRITE
     - none
     - 2 words per entry, sign-extended
   * - 5
     - CAPTURE_READ
     - [23:16] count - 1, [7:0] first word
     - none
     - 2 words per capture word: bits 31:0, then 63:32

Header bits that no field uses are ignored: bits 27:24 of every header, 23:8
of REG_WRITE and REG_READ, and 15:8 of CAPTURE_READ. The response header is
{opcode [31:28], status [27:24], request header [23:0]}. Data words follow only
with status OK.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - when
   * - 0
     - OK
     -
   * - 1
     - BUSY
     - table or capture request while a capture is armed or filling
   * - 2
     - RESET
     - table or capture request while ``ADAPT_SRST`` is set
   * - 3
     - BAD_ARG
     - tap >= TAPS, first entry + count > 64, first word + count > 128,
       or a register address that is unmapped (read or write) or read-only (write)
   * - 4
     - MALFORMED
     - any other opcode

Status is decided on the header, in the order MALFORMED, BAD_ARG, RESET, BUSY.
A request with an error status still consumes its payload and discards it,
without waiting for a pass. A MALFORMED request has no payload: the next word is
taken as a header.

Table writes set the master entry and write its bank word, rounded as for the
LMS, to the even or odd bank of the entry. A table write has reached the master
tables and the banks when its response is sent, and only a request still in
progress can be cut to a prefix of its entries. Table and capture requests need the
``clk_obs`` memory ports. While an LMS pass owns them, a table or capture request
waits with ``pkt_in_ready`` low after its header until the pass ends; table and
capture requests never wait on an armed or filling capture (they get BUSY), so
the packet port cannot lock. A ``REG_WRITE`` to ``TAP_DELAY``, ``CONFIG``,
``LOOP_GAIN``, ``COMP_SEG`` or ``COMP_BASE`` waits in the same way while an apply is
held back from the LMS shadows (section *Configuration and apply*), that is until
the pass ends. A capture start waits for a table or capture request
in progress to finish. The response is sent after the last payload word of its request has been
accepted. ``pkt_in_ready`` is low while a response is being sent, so
a new header is taken only after the previous response has left. The port
accepts at most one request word every second ``clk_cfg`` cycle. Back-pressure on
``pkt_out_ready`` holds the response word on ``pkt_out_data``.


Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0xB15D00TT
     - TT = TAPS
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ACT_SRST, [1] ADAPT_SRST, [2] PARITY_INJECT
   * - 0x02
     - ``APPLY``
     - WO
     -
     - writing bit 0 high issues an apply
   * - 0x03
     - ``CAPTURE``
     - WO
     -
     - [0] START, [1] UPDATE (run the LMS pass after the capture)
   * - 0x04
     - ``STATUS``
     - W1C
     - 0
     - [0] CAPTURE_ACTIVE (RO), [1] PASS_ACTIVE (RO), [2] CAPTURE_DONE,
       [3] PASS_DONE, [4] ABANDON_RESET, [5] ABANDON_GAP, [6] START_IGNORED,
       [8 + k] PARITY_ERR of tap k
   * - 0x05
     - ``LOOP_DELAY``
     - RW
     - 0
     - [9:0] loop delay in samples
   * - 0x06
     - ``TAP_DELAY``
     - RW
     - delay *k* for tap *k* (0x08 at TAPS = 2, 0x88 at TAPS = 3)
     - [3k+2:3k] delay of tap k
   * - 0x07
     - ``CONFIG``
     - RW
     - 0x40
     - [0] BYPASS, [7:4] MU_SHIFT
   * - 0x08
     - ``LOOP_GAIN``
     - RW
     - 0x00004000
     - [15:0] I, [31:16] Q
   * - 0x09
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] ``clk_obs`` cycles of the last completed pass, from its first update
       slot to its last, inclusive, whether or not a slot writes; reset only by
       ``rst_n``
   * - 0x10 + s
     - ``COMP_SEG``
     - RW
     - 0x005AFFFF
     - [15:0] BRK, [27:16] SLOPE
   * - 0x18 + s
     - ``COMP_BASE``
     - RW
     - 0
     - [13:0] BASE

Fields not listed read as 0, and ``APPLY`` and ``CAPTURE`` read as 0. ``CAPTURE_ACTIVE`` is high from the accepted start
command until the capture ends or is abandoned. A read that finds
``CAPTURE_ACTIVE`` or ``PASS_ACTIVE`` low after a capture or pass also finds the
bit that ended it (``CAPTURE_DONE``, ``PASS_DONE``, ``ABANDON_RESET`` or
``ABANDON_GAP``) unless that bit has been cleared since, and a capture with
``UPDATE`` hands over to its pass in one read, ``PASS_ACTIVE`` with
``CAPTURE_DONE``. A ``START`` while a capture or pass
is active is ignored and sets ``START_IGNORED``. With the reset compander every
sample falls in segment 0 with slope 90/256, so the largest magnitude, 46080,
maps to entry 62 and fraction 255.


Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank read (actuator) and bank write (LMS or table load) of one entry at one edge
     - the read returns the new word
   * - two consecutive LMS updates of one master entry
     - the second reads the result of the first (forwarding)
   * - capture start and a table or capture request in progress
     - the start waits until the request's response is complete
   * - table or capture request and an armed or filling capture
     - BUSY at once, no memory touched
   * - table or capture request and a running pass
     - the request waits after its header until the pass ends
   * - register write and a running pass
     - the pass is unchanged; the write reaches a later pass only through an apply
   * - apply and a running pass
     - the pass is unchanged; the LMS shadows load when the pass ends, and
       writes to their registers wait until then
   * - apply and traffic
     - the switch sample is the first accepted at edge *A*, as above
   * - ``ACT_SRST`` and a capture
     - capture abandoned, ``ABANDON_RESET``
   * - ``ADAPT_SRST`` and a capture, pass or table request in progress
     - abandoned; a table write may have written a prefix of its entries,
       ``ABANDON_RESET``; new table and capture requests get RESET
   * - ``rst_n`` and anything
     - everything but the tables and the capture buffer is reset
   * - feedback gap or input gap inside a window
     - capture abandoned, ``ABANDON_GAP``, tables untouched
