# settings of the derivative at TAPS = 3 (sign-off configuration bisha_dpd_taps3), read after the
# base's in flow/config.mk and flow/config_route.mk; each section enters the derivative's stage hash
# of the same name, as the base's sections enter the base's

# design
# the tap count reaches the RTL by its define, as in the derivative's design JSON, and the stage
# scripts are those of the base with flow/taps3/ in their place (gathered by the Makefile)
export VERILOG_DEFINES = -DBISHA_DPD_TAPS=3
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/build/flow/scripts/taps3

# floorplan
# outline from the rule of the specification (Floorplan, Derivative at three taps): 5,238 sites by
# 261 rows hold the scan netlist of the first synthesis at 54.0%, a core of 282.852 x 70.470 um
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export CORE_SITES        = 5238
export CORE_ROWS         = 261
# west edges of the actuator, its tap columns, the capture and LMS zone and the packet zone
export ZONE_EDGES        = 0.0431 0.1296 0.5929 0.9510

# clock tree
# the clock nets above the leaves (the trunk, the divider copies, the group nets and the upper
# levels of each tree) run on M6 and M7 over the longer strip, in global route (cts_prepare.tcl) and
# in the wire estimate of every session (parasitics.tcl); release 1.3 estimates them at M5 and its
# router takes them on M4 to M7
export CLOCK_TRUNK_LAYERS    = M6 M7
# the balance keeps clk_dpd within the routed target of 345 ps less the largest routing move of
# the records (+1.2 ps, run f10) and the 4.4 ps spread between runs f08 to f10, rounded down as the
# base does for its 340 ps target
export BALANCE_CEILING       = 339.0
