Trunk layers in global route, derivative at three taps
======================================================

The tree stage of ``taps3_t04`` sets the clock range to M6-M7 (``cts_prepare.tcl``) and
``4_cts.odb`` keeps it (clock layers 6-7). After the global-route stage three trunk nets have
most of their guides on M4, and the clock report on ``5_1_grt.odb`` with global-route parasitics
reads clk_dpd 366.1 ps at SS, skew 84.6, against 336.4 ps at the tree stage.

All runs below worked on copies of ``taps3_t04/4_cts.odb`` and ``4_cts.sdc`` under
``/var/cache/bisha_dpd/work_grt/``, loaded as the stage loads them::

   make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=/work/main/flow/config_route_taps3.mk \
     WORK_HOME=/var/cache/bisha_dpd/work_grt/w FLOW_VARIANT=x NUM_CORES=4 run RUN_SCRIPT=<script>

The script repeats the stage: ``pin_access``, ``global_route`` with ``GLOBAL_ROUTE_ARGS``, the
power recovery routes, then the steps of ``route_report.tcl``. Guide length is summed per layer
from ``dbNet getGuides`` after each step.

Which step
----------

The first ``global_route`` of the stage already puts the three nets on M4. Its log matched the
stage's (422,983 um, 555,118 vias), and the guides, in um:

=========================  ======  ======  ======
net                        M4      M5      M6
=========================  ======  ======  ======
clocks_trunk_root          70.7    4.0     70.7
clocks_trunk_middle_west   71.2    4.0     8.6
clocks_trunk_middle_east   88.3    4.6     25.6
clocks_trunk_files_2       1.7     35.3    1.7
=========================  ======  ======  ======

``repair_design`` (4 buffers in 2 nets) and ``repair_timing`` left every trunk guide as it was.
The incremental route after ``detailed_placement`` routed the trunk nets again:
clocks_trunk_root and clocks_trunk_middle_west went to M6 (136.8 and 74.7 um), and
clocks_trunk_middle_east took more M4 (105.4 um here, 111.1 um in ``5_1_grt.odb``).

A ``global_route`` of ``4_cts.odb`` without ``pin_access`` put clocks_trunk_root and
clocks_trunk_middle_west on M6 (135.7 and 75.2 um) and clocks_trunk_middle_east mostly on M6
(94.0 um, 20.5 um on M4). So which layer these nets take moves with the pin access points and
the rest of the route, and nothing holds them to M6-M7.

Is the range honoured
---------------------

Calling ``set_routing_layers -clock M6-M7`` again before ``pin_access`` gave the same route,
wirelength, vias and trunk guides as without it. The range in the database is the one the router
sees, and it does not hold these nets. clocks_trunk_root drives four BUFx16f and no flop, yet
has 70.7 um on M4, and clocks_trunk_files_2 has 35 um on M5 in every run. The router lists 960
clock nets (GRT-0019), but for these nets M6-M7 is not a limit.

Clock report
------------

::

   env PARASITICS_FILE=/work/main/build/flow/scripts/taps3/parasitics.tcl CLOCK_TRUNK_LAYERS="M6 M7" \
     CLOCK_LIMITS="345 415 415" CONFIG_TAPS=3 ESTIMATE=global_route CORNER=SS ODB=<db> \
     FLOW_HOME=/opt/orfs/flow openroad -exit -no_init -threads 1 scripts/clock_report.tcl

==========================  ==============  ======
database                    clk_dpd (ps)    skew
==========================  ==============  ======
taps3_t04/5_1_grt.odb       366.1           84.6
stage repeated              367.3           85.8
==========================  ==============  ======

clk_obs 381.5 and clk_cfg 392.1 to 392.3 pass in both. The repeat ran on four threads and its
``repair_timing`` inserted 7 buffers, where the stage's inserted 38 on eight.

Not done
--------

No fix was found. Setting the range again before global route changes nothing, so no change to
``flow/taps3/`` or ``flow/taps3.mk`` is made. These were not checked:

- why the router does not hold these nets to the range, whether it leaves them out as clock nets
  or applies the range to no clock net; its source was not at hand
- a fix by route guides or by a routing layer adjustment on M2-M5 for the trunk nets alone
- routing the trunk again after the incremental route, and detailed routing of any of it
- the clock report at FF
