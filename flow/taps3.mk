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

