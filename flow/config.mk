# design
export DESIGN_NAME     = bisha_dpd
export DESIGN_NICKNAME = bisha_dpd
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_ROOT
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/sdc/bisha_dpd_flow.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_canonicalize.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 813.8

# floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/check_supply.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# placement
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY         = 0.62
export SKIP_REPORT_METRICS   = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
