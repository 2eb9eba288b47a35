ORFS_ROUTE := $(subst /$(FLOW_CONFIG),/$(ROUTE_CONFIG),$(ORFS))
route_settings = $(shell sed -n '/^# $(1)$$/,/^$$/p' flow/config_route.mk $(VARIANT_FILES))

# the clock tree starts from the variant's placed database, which is built first if it is missing
# CLOCK_BALANCE and SCAN_REORDER are options of the tree stage's tries, unset in the release flow,
# and enter the stage hash when set
# these hashes are expanded when a recipe runs, because on a clean build the placed database is made
# by the same make
PLACED_HASH       = $(firstword $(shell cat $(RESULTS_DIR)/3_place.odb 2>/dev/null | sha256sum))
CTS_HASH          = $(call hash,$(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/test_distribution.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/electrical.tcl \
                      $(FLOW_DIR)/hold.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/parasitics.tcl,\
                      $(PLACED_HASH) $(call route_settings,clock tree) $(CLOCK_BALANCE) $(SCAN_REORDER))
GLOBALROUTE_HASH  = $(call hash,$(FLOW_DIR)/route_report.tcl,$(CTS_HASH) $(call route_settings,routing))
# detailed routing runs on a fixed twelve threads, with nothing else running beside it
ROUTE_CORES      := 12
ROUTE_HASH        = $(call hash,$(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/tree_offsets.tcl,$(GLOBALROUTE_HASH) $(ROUTE_CORES))
FINAL_HASH        = $(call hash,$(FLOW_DIR)/upper_layer_rc.tcl $(FLOW_DIR)/final_image.py $(FLOW_DIR)/routed_image.tcl \
                      $(FLOW_DIR)/routed_image.py,$(ROUTE_HASH))
SIGNOFF_OUT      ?= build/signoff/full
PYTHON_EXE       ?= python3

.PHONY: cts globalroute route final signoff-full

# the electrical repair after the tree runs in a session of its own, see flow/electrical.tcl
# hold is repaired in a session of its own with the fast corner alone and then in one with the
# slow corner alone (a scan input missed hold at SS only in run f03), see flow/cts.tcl,
# and setup once more after it with both corners, see flow/setup.tcl
cts: $(if $(wildcard $(RESULTS_DIR)/3_place.odb),,place)
	$(call stage,cts,$(CTS_HASH),$(RESULTS_DIR)/4_cts.odb,\
	  $(ORFS_ROUTE) do-4_1_cts do-4_cts && \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/$(FLOW_DIR)/electrical.tcl RUN_LOG_NAME_STEM=4_2_electrical && \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/$(FLOW_DIR)/hold.tcl RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast && \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/$(FLOW_DIR)/hold.tcl RUN_LOG_NAME_STEM=4_2_hold_slow CORNERS=slow && \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/$(FLOW_DIR)/setup.tcl RUN_LOG_NAME_STEM=4_3_setup)

# detailed routing is started only after the global route's overflow and timing are read
globalroute: cts
	$(call stage,globalroute,$(GLOBALROUTE_HASH),$(RESULTS_DIR)/5_1_grt.odb,\
	  $(ORFS_ROUTE) do-5_1_grt)

# a route stage that runs again first removes the route ECO's logs and edit lists of the last one,
# whose later rounds it might not repeat
route: globalroute
	$(call stage,route,$(ROUTE_HASH),$(RESULTS_DIR)/5_route.odb,\
	  rm -f $(LOG_DIR)/5_2_route_eco_* $(FLOW_WORK)/objects/asap7/bisha_dpd/$(FLOW_VARIANT)/route_eco_* && \
	  $(ORFS_ROUTE) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call stage,final,$(FINAL_HASH),$(RESULTS_DIR)/6_final.gds,\
	  $(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  klayout -zz -rd gds_path=$(RESULTS_DIR)/6_final.gds -rd png_path=$(REPORTS_DIR)/routed.png \
	    -rd width=1400 -rd height=380 -r $(FLOW_DIR)/final_image.py && \
	  ROUTED_ODB=$(RESULTS_DIR)/6_final.odb IMAGE_DIR=$(REPORTS_DIR)/routed_image \
	    openroad -exit -no_init -threads 2 $(FLOW_DIR)/routed_image.tcl && \
	  $(PYTHON_EXE) $(FLOW_DIR)/routed_image.py --data $(REPORTS_DIR)/routed_image \
	    --routed $(REPORTS_DIR)/routed_units.png --clock $(REPORTS_DIR)/clock_tree.png)

signoff-full: final
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)

# every result from the committed files: the flow to GDS, the sign-off run in both modes at every
# corner, the project's own checks on the routed block and the hand-off views; outside CI. Every
# part always runs, and the target fails if any does.
.PHONY: signoff
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k --no-print-directory checks-routed || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
