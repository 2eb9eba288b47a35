# the base's checks keep build/checks, and the derivative's go beside it, so that both can run at once
CHECKS_DIR     := $(PROJECT_ROOT)/build/checks$(if $(filter-out base,$(CONFIG)),-$(CONFIG))
CHECK_THREADS  := 4
FLOORPLAN_ODB  := $(RESULTS_DIR)/2_floorplan.odb
PLACED_ODB     := $(RESULTS_DIR)/3_place.odb
ROUTED_ODB     := $(RESULTS_DIR)/6_final.odb
ROUTED_NETLIST := $(RESULTS_DIR)/6_final.v
ROUTED_SPEF    := $(RESULTS_DIR)/6_final.spef

# an openroad check that stops on a tool error still ends with a FAIL line
# $(1) script, $(2) log name, $(3) environment
define openroad_check
	@mkdir -p $(dir $(CHECKS_DIR)/$(2))
	cd $(PROJECT_ROOT) && env FLOW_HOME=$(FLOW_HOME) CONFIG_TAPS=$(CONFIG_TAPS) $(CHECK_ENV) $(3) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/$(1) 2>&1 | tee $(CHECKS_DIR)/$(2).log | \
	  sed -n '/^\(PASS\|FAIL\|Error\|corner\|signal\|SS \|FF \)/p' || \
	  { echo "FAIL $(2): see $(CHECKS_DIR)/$(2).log"; exit 1; }
endef

.PHONY: checks-placed checks-routed \
  check-scan-placed check-four-state-placed check-slvt-placed check-floorplan-placed check-cross-ratio-placed \
  check-scan-routed check-four-state-routed check-clocks-routed check-clocks-routed-SS check-clocks-routed-FF \
  check-slvt-routed check-floorplan-routed check-cross-ratio-routed hold-buffers-routed check-chains-routed

# placed database
# the clocks are ideal until the tree is built, so the clock report waits for the routed database
checks-placed: check-scan-placed check-four-state-placed check-slvt-placed check-floorplan-placed \
  check-cross-ratio-placed

$(CHECKS_DIR)/placed/netlist.v: FORCE
	$(call openroad_check,write_netlist.tcl,placed/netlist,ODB=$(PLACED_ODB) NETLIST=$@)

check-scan-placed: $(CHECKS_DIR)/placed/netlist.v
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) CONFIG_TAPS=$(CONFIG_TAPS) scripts/scan_shift_sim $< \
	  $(CHECKS_DIR)/placed/scan_shift

check-four-state-placed: $(CHECKS_DIR)/placed/netlist.v
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) CONFIG_TAPS=$(CONFIG_TAPS) scripts/four_state_netlist $< \
	  $(CHECKS_DIR)/placed/four_state

check-slvt-placed:
	$(call openroad_check,slvt_share.tcl,placed/slvt_share,ODB=$(PLACED_ODB))

check-floorplan-placed:
	$(call openroad_check,floorplan_figures.tcl,placed/floorplan_figures,FLOORPLAN_ODB=$(FLOORPLAN_ODB))

check-cross-ratio-placed:
	$(call openroad_check,cross_ratio_slack.tcl,placed/cross_ratio_SS,\
	  ODB=$(PLACED_ODB) CORNER=SS CLOCKS=ideal ROWS=$(CHECKS_DIR)/placed/cross_ratio_SS.txt)
	$(call openroad_check,cross_ratio_slack.tcl,placed/cross_ratio_FF,\
	  ODB=$(PLACED_ODB) CORNER=FF CLOCKS=ideal ROWS=$(CHECKS_DIR)/placed/cross_ratio_FF.txt)
	cd $(PROJECT_ROOT) && ROWS_SS=$(CHECKS_DIR)/placed/cross_ratio_SS.txt ROWS_FF=$(CHECKS_DIR)/placed/cross_ratio_FF.txt \
	  OUTPUT=$(CHECKS_DIR)/placed/cross_ratio.rst tclsh scripts/cross_ratio_table.tcl

# routed database
checks-routed: check-scan-routed check-four-state-routed check-clocks-routed check-slvt-routed \
  check-floorplan-routed check-cross-ratio-routed hold-buffers-routed check-chains-routed

check-scan-routed:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) CONFIG_TAPS=$(CONFIG_TAPS) scripts/scan_shift_sim $(ROUTED_NETLIST) \
	  $(CHECKS_DIR)/routed/scan_shift

check-four-state-routed:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) CONFIG_TAPS=$(CONFIG_TAPS) scripts/four_state_netlist $(ROUTED_NETLIST) \
	  $(CHECKS_DIR)/routed/four_state

# one target per corner, so that make -k runs both when one fails
check-clocks-routed: check-clocks-routed-SS check-clocks-routed-FF

check-clocks-routed-SS check-clocks-routed-FF: check-clocks-routed-%:
	$(call openroad_check,clock_report.tcl,routed/clock_report_$*,ODB=$(ROUTED_ODB) CORNER=$* SPEF=$(ROUTED_SPEF))

check-slvt-routed:
	$(call openroad_check,slvt_share.tcl,routed/slvt_share,ODB=$(ROUTED_ODB))

# the session counts come from the variant's logs, and the route ECO sessions' edit lists from its
# objects directory
hold-buffers-routed:
	$(call openroad_check,hold_buffers.tcl,routed/hold_buffers,\
	  ODB=$(ROUTED_ODB) LOG_DIR=$(LOG_DIR) ECO_DIR=$(FLOW_WORK)/objects/asap7/bisha_dpd/$(FLOW_VARIANT))

# the chain checks of the floorplan script, with the domains taken from the divider gate copies
check-chains-routed:
	$(call openroad_check,check_chains_routed.tcl,routed/scan_chains,ODB=$(ROUTED_ODB))

check-floorplan-routed:
	$(call openroad_check,floorplan_figures.tcl,routed/floorplan_figures,\
	  FLOORPLAN_ODB=$(FLOORPLAN_ODB) ROUTED_ODB=$(ROUTED_ODB))

check-cross-ratio-routed:
	$(call openroad_check,cross_ratio_slack.tcl,routed/cross_ratio_SS,\
	  ODB=$(ROUTED_ODB) CORNER=SS CLOCKS=propagated SPEF=$(ROUTED_SPEF) ROWS=$(CHECKS_DIR)/routed/cross_ratio_SS.txt)
	$(call openroad_check,cross_ratio_slack.tcl,routed/cross_ratio_FF,\
	  ODB=$(ROUTED_ODB) CORNER=FF CLOCKS=propagated SPEF=$(ROUTED_SPEF) ROWS=$(CHECKS_DIR)/routed/cross_ratio_FF.txt)
	cd $(PROJECT_ROOT) && ROWS_SS=$(CHECKS_DIR)/routed/cross_ratio_SS.txt ROWS_FF=$(CHECKS_DIR)/routed/cross_ratio_FF.txt \
	  OUTPUT=$(CHECKS_DIR)/cross_ratio.rst tclsh scripts/cross_ratio_table.tcl

FORCE:
