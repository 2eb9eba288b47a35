include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/sdc/bisha_dpd_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L
# routing took 8 to 14 ps of hold from the placement estimate at FF in runs f02 to f05, so
# the repair before routing keeps 15 ps and the routed ECO mends the rest
export HOLD_SLACK_MARGIN      = 15
export MIN_CLK_ROUTING_LAYER  = M5

# routing
# slew, capacitance and hold are mended on the routed wires in the detailed-route process, one
# corner a session
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_report.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_eco.tcl
