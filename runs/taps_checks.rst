Tap count of the own checks
===========================

The four-state simulations, the scan shift simulation, the routed chain checks, the clock report
and the hold classification compare the design's tap count with ``CONFIG_TAPS``, which make passes
from the configuration (2 for the base, 3 for ``CONFIG=taps3``). A check fails with one line when
the variable is missing or the counts differ, before it does any other work. The RTL run reads
``TAPS`` of the register file, which the identification register returns. A netlist or database
keeps no parameter, so there the tap count is read from the register files: 2 x ``TAPS`` of
``fakeregfile_32x46`` and (``TAPS`` + 1) / 2 + 1 of ``fakeregfile_128x64``, 4 and 2 at
``TAPS`` = 2, 6 and 3 at ``TAPS`` = 3.

All outputs were written under ``/var/cache/bisha_dpd/work_taps/`` by setting ``CHECKS_DIR`` (or
the script's work folder) on the command line. The databases of release 1.3 were only read. The
openroad checks ran on four threads one at a time, except where a command below sets
``CHECK_THREADS=2`` because two one-thread simulations ran beside it.

Base, routed block of release 1.3
---------------------------------

These ran on ``build/flow/results/asap7/bisha_dpd/base/6_final.odb`` and ``6_final.v``, for the
targets ``check-four-state-routed``, ``check-scan-routed``, ``check-chains-routed``,
``check-clocks-routed-SS``, ``check-clocks-routed-FF`` and ``hold-buffers-routed``::

   make CONFIG_TAPS=3 CHECKS_DIR=/var/cache/bisha_dpd/work_taps/base_at_3 <target>
   make CHECK_THREADS=2 CHECKS_DIR=/var/cache/bisha_dpd/work_taps/base_at_2 <target>

With ``CONFIG_TAPS=3`` every target failed on the tap count. The two simulations printed the
first line, and the four openroad checks printed the second::

   FOURSTATE FAIL: 6_final.v is not TAPS 3: 4 fakeregfile_32x46 and 2 fakeregfile_128x64, where TAPS 3 has 6 and 3
   SCAN SHIFT FAIL: 6_final.v is not TAPS 3: 4 fakeregfile_32x46 and 2 fakeregfile_128x64, where TAPS 3 has 6 and 3
   FAIL 6_final.odb is not TAPS 3: 4 fakeregfile_32x46 and 2 fakeregfile_128x64, where TAPS 3 has 6 and 3

At the base's own count every target passed::

   6_final.v is TAPS 2: 4 fakeregfile_32x46 and 2 fakeregfile_128x64, as configured
   PASS 6_final.odb is TAPS 2: 4 fakeregfile_32x46 and 2 fakeregfile_128x64, as configured

Apart from this line and the thread count, the logs of the chain check, the clock reports and the
hold classification are the same as those of the earlier run in ``build/checks/routed``. The four-state simulation
log differs only in the line number of the testbench's ``$finish``, and the scan shift log is the
same (``SCAN SHIFT PASS: 8 chains, 6662 flops, 128 bits through each``).

Run directly with ``CONFIG_TAPS`` unset, every script stopped on the first of these lines, and the
clock report on the second when the variable was ``two``::

   FAIL CONFIG_TAPS is not set
   FAIL CONFIG_TAPS two is not a tap count

The two simulation scripts print the same line with ``FOURSTATE`` or ``SCAN SHIFT`` in front.

Derivative, synthesized and placed
----------------------------------

The derivative has no routed database yet. The placed checks ran on the netlist written from
``build/flow/results/asap7/bisha_dpd/taps3/3_place.odb``, and the routed checks ran on that
database or on ``1_synth.odb`` of the same folder::

   make -k CONFIG=taps3 CONFIG_TAPS=3 CHECKS_DIR=/var/cache/bisha_dpd/work_taps/taps3_placed_at_3 check-four-state-placed check-scan-placed
   make CONFIG=taps3 CONFIG_TAPS=3 CHECKS_DIR=/var/cache/bisha_dpd/work_taps/taps3_placed_at_3 \
     ROUTED_ODB=build/flow/results/asap7/bisha_dpd/taps3/3_place.odb check-chains-routed
   make CONFIG=taps3 CONFIG_TAPS=3 CHECKS_DIR=/var/cache/bisha_dpd/work_taps/taps3_placed_at_3 \
     ROUTED_ODB=build/flow/results/asap7/bisha_dpd/taps3/3_place.odb check-clocks-routed-SS
   CONFIG_TAPS=3 ODB=build/flow/results/asap7/bisha_dpd/taps3/1_synth.odb CTS_ODB=<same> PRE_ODB=<same> \
     LOG_DIR=build/flow/logs/asap7/bisha_dpd/taps3 openroad -exit -no_init -threads 2 scripts/hold_buffers.tcl

The same commands ran with ``CONFIG_TAPS=2`` into ``taps3_placed_at_2``. The clock report and the
chain check also ran on ``1_synth.odb`` with ``CHECK_THREADS=2``, and the simulation scripts ran
directly on ``1_2_yosys.v``. That netlist keeps its hierarchy, and each register file still
appears once in it.

At 3 the placed netlist passed both simulations, and ``3_place.odb`` passed every chain check::

   netlist.v is TAPS 3: 6 fakeregfile_32x46 and 3 fakeregfile_128x64, as configured
   FOURSTATE PASS: clk_obs first at edge 5, clk_cfg first at edge 7, 78 and 39 rising edges
   SCAN SHIFT PASS: 8 chains, 7525 flops, 128 bits through each
   PASS 3_place.odb is TAPS 3: 6 fakeregfile_32x46 and 3 fakeregfile_128x64, as configured
   PASS scan chains of 3_place.odb

The clock report passed the tap count on ``3_place.odb`` and ``1_synth.odb``, then failed with
``FAIL no clock tree``, as it must before the tree stage. The hold classification passed it on
``1_synth.odb``, then failed because the tree stage's log
``build/flow/logs/asap7/bisha_dpd/taps3/4_2_hold.log`` does not exist yet. The scan shift script
passed it on ``1_2_yosys.v``, then failed to trace chains, which the flow builds only at floorplan
and global placement.

At 2 every check failed on the tap count, on the placed netlist, ``3_place.odb``,
``1_synth.odb`` and ``1_2_yosys.v``::

   FOURSTATE FAIL: netlist.v is not TAPS 2: 6 fakeregfile_32x46 and 3 fakeregfile_128x64, where TAPS 2 has 4 and 2
   SCAN SHIFT FAIL: netlist.v is not TAPS 2: 6 fakeregfile_32x46 and 3 fakeregfile_128x64, where TAPS 2 has 4 and 2
   FAIL 3_place.odb is not TAPS 2: 6 fakeregfile_32x46 and 3 fakeregfile_128x64, where TAPS 2 has 4 and 2
   FAIL 1_synth.odb is not TAPS 2: 6 fakeregfile_32x46 and 3 fakeregfile_128x64, where TAPS 2 has 4 and 2

RTL four-state simulation
-------------------------

``make fourstate`` runs ``CONFIG_TAPS=2 FOURSTATE_WORK=build/fourstate tests/fourstate/run.sh``,
and ``make CONFIG=taps3 fourstate`` runs the same command with 3 and ``build/fourstate-taps3``.
The script passes ``-DBISHA_DPD_TAPS`` from ``CONFIG_TAPS``. These commands ran with the work
folder under ``/var/cache/bisha_dpd/work_taps/``, and both passed::

   TAPS 2 elaborated, as configured
   TAPS 3 elaborated, as configured

Both were followed by the usual ``FOURSTATE PASS`` line. With ``CONFIG_TAPS=3``, two bad inputs
failed. The first was a later ``-DBISHA_DPD_TAPS=2`` on the script's command line. The second was
the top of release 1.3, which has no define, given in place of ``rtl/bisha_dpd.sv`` through
``FOURSTATE_SOURCES``::

   FOURSTATE FAIL: the RTL elaborated TAPS 2, the configuration has TAPS 3

With ``CONFIG_TAPS`` unset, the script printed ``FOURSTATE FAIL: CONFIG_TAPS is not set``.

Floorplan checks
----------------

The floorplan and scan check (``scripts/check_floorplan.tcl``, in ``make check`` and in the
placement report) and the floorplan figures (``scripts/floorplan_figures.tcl``) count the register
files in the same way. They ran on the globally placed and floorplan databases of each
configuration (``3_3_place_gp.odb`` and ``2_floorplan.odb``: run f12 for the base, run d02 for the
derivative) with both counts::

   FAIL 4 gain banks and 2 128x64 macros for TAPS = 3
   pass 4 gain banks and 2 128x64 macros for TAPS = 2
   FAIL 6 gain banks and 3 128x64 macros for TAPS = 2
   pass 6 gain banks and 3 128x64 macros for TAPS = 3

A failing count failed the check (``FLW-0971``, one check failed) and the figures (exit 1); every
other line of both scripts passed on both databases.

The derivative's placed database in the sections above is that of run d01, the first placement,
before the packet fence of run d02.

Not run
-------

The derivative's routed checks, scan shift and four-state on ``6_final.v``, the clock report with
a tree and the hold classification's session counts wait for the derivative's routed database.
``make fourstate`` was not run into ``build/fourstate``, because other runs use that folder.
