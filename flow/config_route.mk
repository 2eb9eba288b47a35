include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/sdc/bisha_dpd_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L
# hold margins of the repair before routing, in ps, by endpoint kind and corner (flow/hold.tcl):
# the 5 ps of the route ECO, plus the shift from the placement estimate to the extracted slack at the
# 5th percentile of the worst of runs f08 to f11 and the spread of that percentile between them
# (specification, Hold repair); the input ports keep 15 ps of their own
export HOLD_MARGINS_FAST      = hop 7 register 11 register_file 14 output 19 input 15
export HOLD_MARGINS_SLOW      = hop 8 register 16 register_file 14 output 19 input 15
# the balance between the trees counts the endpoints under 15 ps (flow/clock_balance.tcl)
export HOLD_SLACK_MARGIN      = 15
export MIN_CLK_ROUTING_LAYER  = M5

# routing
# slew, capacitance and hold are mended on the routed wires in the detailed-route process, one
# corner a session
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_report.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_eco.tcl
