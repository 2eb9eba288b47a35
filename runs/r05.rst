r05: both ends held, regions given up
=====================================

r05 keeps the index region of r04 and adds one for the packet unit at the east end, so that the
register file stays beside the ``pkt_*`` pins and only the multicycle configuration transfer
crosses the strip. After setup repair, only the cells that repair touched were legalized.

The first attempt stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 16 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 16 instances were port buffers of the packet port and ``cfg_phase``. The legalizer keeps
cells that are not in a region's group out of the region, even an inclusive one, and the packet
region reached the east core edge where those buffers sit. The regions were then stopped
3.24 um short of the core edges.

Result
------

Both units stayed in their zones, but the index unit's compander stage got longer still inside
its region, and the incremental legalization after repair lost 30 ps that repair had won::

   -30.5 ps  15 cells  184.3 um  dpd_path/index/radius[0] -> dpd_path/index/offset[10]

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (three taps, no region)
     - r04 (index region)
     - r05 (index and packet regions)
   * - clk_dpd WNS / TNS
     - +8.1 / 0 ps
     - -10.1 / -28.1 ps
     - -30.5 / -553 ps
   * - failing endpoints
     - 0
     - 5
     - 35
   * - overflowed routing tiles
     - 96 (0.15%)
     - 571 (1.09%)
     - 613 (1.17%)
   * - placed wirelength (HPWL)
     - 224,500 um
     - 224,800 um
     - 270,900 um

Holding the units by regions costs timing and routing room on every count, so the regions were
removed. The flow places the index unit and the shadows where the placer puts them, which is
beside the register file at the east end, and the paths that this stretches are listed for the
RTL in the timing findings. Keeping the index unit at the west end needs the compander
configuration to reach it without 336 wires from the east end, which is an architecture
question.
