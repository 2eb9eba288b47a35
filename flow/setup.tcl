source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# setup repair after the hold repair, with both corners loaded
# the fast-corner hold session cannot see slow-corner setup, and in run f01 it put hold
# buffers on setup-critical paths (the apply enable into the actuator shadows), so setup is
# repaired once more here by sizing and buffering, before global routing
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
# no buffer removal: in run f02 it took out hold buffers, and hold then missed at sign-off
# 20 ps of margin: routing took 10 to 30 ps from the placed slack in runs f02 and f03
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup -skip_buffer_removal
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
