# setup repair on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing_helper -setup

# only the cells that repair added or resized move, so that the legal placement keeps its timing
detailed_placement -incremental
optimize_mirroring
global_connect

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
