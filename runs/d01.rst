d01: three taps, first placement
================================

d01 is the first placement of the derivative: ``make CONFIG=taps3 report`` from an empty build, on
the RTL of release 1.3 with ``BISHA_DPD_TAPS=3`` and the outline and zones of the specification
(section *Derivative at three taps*). The floorplan placed the nine macros as planned: three bank
pairs at a 43.7 um pitch, and the capture buffer, master 0 and master 1 in a row from 168.8 um.

Synthesis gave 69,592 cells with 7,654 flops (r02 gave 69,491 before RTL freeze), and 7,648 flops
were swapped to scan flops. Placed timing at SS met on every clock with 18 endpoints repaired
(7 cells swapped to SLVT, 0.0% SLVT after placement). ``make check`` and the legal floorplan
check passed.

The placer drew the packet unit 65 um west of its pins, under the register-file row (x mean
204 um, from 72 to 283 um), and the LMS datapath spread around it to the east edge::

   packets/*     3673 cells, x mean  204.4, from  71.9 to 283.4
   lms/*        19135 cells, x mean  228.5, from  56.6 to 283.0
   pkt_in_valid x 284.928

The plan puts the packet unit under the ``pkt_*`` pins on the east edge, so run d02 adds an
exclusive fence over the packet zone. The figures are in d02's table.

The base's stage hashes
-----------------------

The derivative changes one base input, the top's define for the tap count. ``make
stage-hashes`` was run on fresh clones of release 1.3 (``c82b2a7``) and of this work with an
empty build, and once more on the second clone with the release's ``rtl/bisha_dpd.sv`` put back
(first 12 digits shown)::

   stage        release 1.3  this work    this work, release top
   synth        3582df7db634 229d64bd7264 3582df7db634
   floorplan    0dc06d398fa3 b852515f9fea 0dc06d398fa3
   globalplace  2794ae02dcb7 13c8f055e02c 2794ae02dcb7
   place        8ff83537c5ba c238192e90ec 8ff83537c5ba
   report       dd38ba01439d c9a2954d1b3b dd38ba01439d
   cts          896cf21d0f49 896cf21d0f49 896cf21d0f49
   globalroute  b4134ae2d8e0 b4134ae2d8e0 b4134ae2d8e0
   route        f138909f0d34 f138909f0d34 f138909f0d34
   final        38db66507e08 38db66507e08 38db66507e08

With the release's top every hash is the release's, so every other input of the base (settings,
stage scripts, constraints) is byte-equal. The tree stage and later ones hash the placed
database itself, which the empty build did not have. The base's synthesis with the define gave a
netlist that differs from release 1.3's only in eight ``src`` attributes of the top (line numbers
moved by six), and a ``1_synth.odb`` equal to the release's byte for byte, so the base's
floorplan stage starts from release 1.3's database. The base's later stages were not rebuilt here.
