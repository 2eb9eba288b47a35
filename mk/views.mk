VIEWS_DIR     ?= $(PROJECT_ROOT)/build/views
VIEWS_RESULTS ?= $(RESULTS_DIR)
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_ODB     := $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS := SS FF
VIEWS_MODES   := func shift
# the constraints are read back against sign-off's slacks on the same database
VIEWS_SIGNOFF ?= $(PROJECT_ROOT)/$(SIGNOFF_OUT)/report.json

# two sessions run side by side on one thread each
VIEWS_OPENROAD := env FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1
VIEWS_STA      := env FLOW_HOME=$(FLOW_HOME) sta -threads 1 -exit

# a session that stops on a tool error still ends with a FAIL line
# $(1) log name, $(2) command
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@cd $(PROJECT_ROOT) && $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || \
	  { grep -h '^FAIL' $(VIEWS_LOGS)/$(1).log; echo "FAIL $(1): see $(VIEWS_LOGS)/$(1).log"; exit 1; }
	@grep -h '^\(PASS\|largest\|bisha_dpd\)' $(VIEWS_LOGS)/$(1).log || true
endef

VIEWS_FILES := $(VIEWS_DIR)/bisha_dpd.gds $(VIEWS_DIR)/bisha_dpd.lef $(VIEWS_DIR)/bisha_dpd.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bisha_dpd_$(corner).lib $(VIEWS_DIR)/bisha_dpd_$(corner).spef \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/bisha_dpd_$(mode)_$(corner).sdc)) \
  $(VIEWS_DIR)/cross_ratio.rst
VIEWS_CHECKS := views-check-abstract views-check-gds views-check-ports \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),views-check-sdc-$(mode)-$(corner)))

# the read-back of the constraints is a pattern rule, which make never applies to a phony target
.PHONY: views views-files views-checks views-check-abstract views-check-gds views-check-ports

# every view is written afresh from the variant's results, so none is left from another run
views:
	@test -f $(VIEWS_ODB) || { echo "FAIL views: $(VIEWS_ODB) is missing, the variant is not routed"; exit 1; }
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_LOGS)
	@echo "$(VIEWS_RESULTS)" > $(VIEWS_DIR)/source.txt
	@status=0; \
	$(MAKE) --no-print-directory -j2 views-files || status=1; \
	if [ $$status = 0 ]; then $(MAKE) --no-print-directory -j2 -k views-checks || status=1; fi; \
	if [ $$status = 0 ]; then echo "PASS views from $(VIEWS_RESULTS) in $(VIEWS_DIR)"; \
	else echo "FAIL views from $(VIEWS_RESULTS): see $(VIEWS_LOGS)"; fi; \
	exit $$status

views-files: $(VIEWS_FILES)
views-checks: $(VIEWS_CHECKS)

# layout, netlist and parasitics as routed
# the kit has one set of extraction rules, so the SS and FF parasitics are the same extraction
$(VIEWS_DIR)/bisha_dpd.gds: FORCE
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/bisha_dpd.v: FORCE
	cp $(VIEWS_RESULTS)/6_final.v $@

$(VIEWS_DIR)/bisha_dpd_%.spef: FORCE
	cp $(VIEWS_RESULTS)/6_final.spef $@

$(VIEWS_DIR)/bisha_dpd.lef: FORCE
	$(call views_run,abstract,env ODB=$(VIEWS_ODB) LEF=$@ PINS=$(VIEWS_DIR)/pins.txt \
	  $(VIEWS_OPENROAD) scripts/views/write_abstract.tcl)

# one corner a session, because with both loaded the fast model takes the slow clock-to-output
$(VIEWS_DIR)/bisha_dpd_%.lib: FORCE
	$(call views_run,timing_model_$*,env CORNER=$* ODB=$(VIEWS_ODB) SPEF=$(VIEWS_RESULTS)/6_final.spef LIBERTY=$@ \
	  EARLY_LIBERTY=$(VIEWS_DIR)/bisha_dpd_$*_early.lib $(VIEWS_OPENROAD) scripts/views/write_timing.tcl)

# the clock gates that the mode holds open are found in a session without the tree, ahead of the copy
$(VIEWS_DIR)/bisha_dpd_%.sdc: FORCE
	@mkdir -p $(VIEWS_DIR)/checks
	$(call views_run,held_gates_$*,env MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  ODB=$(VIEWS_ODB) HELD=$(VIEWS_DIR)/checks/held_gates_$*.txt $(VIEWS_OPENROAD) scripts/views/held_gates.tcl)
	$(call views_run,sdc_$*,env MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  ODB=$(VIEWS_ODB) SPEF=$(VIEWS_RESULTS)/6_final.spef SDC=$@ SLACK=$(basename $@).slack \
	  HELD=$(VIEWS_DIR)/checks/held_gates_$*.txt $(VIEWS_OPENROAD) scripts/views/write_sdc.tcl)

$(VIEWS_DIR)/checks/cross_ratio_%.txt: FORCE
	@mkdir -p $(dir $@)
	$(call views_run,cross_ratio_$*,env $(CHECK_ENV) ODB=$(VIEWS_ODB) CORNER=$* CLOCKS=propagated SPEF=$(VIEWS_RESULTS)/6_final.spef \
	  ROWS=$@ $(VIEWS_OPENROAD) scripts/cross_ratio_slack.tcl)

# a negative slack in the table is left to sign-off, and any other failure of the table stops the views
$(VIEWS_DIR)/cross_ratio.rst: $(VIEWS_DIR)/checks/cross_ratio_SS.txt $(VIEWS_DIR)/checks/cross_ratio_FF.txt
	@cd $(PROJECT_ROOT) && ROWS_SS=$(VIEWS_DIR)/checks/cross_ratio_SS.txt ROWS_FF=$(VIEWS_DIR)/checks/cross_ratio_FF.txt OUTPUT=$@ \
	  tclsh scripts/cross_ratio_table.tcl > $(VIEWS_LOGS)/cross_ratio.log 2>&1 || \
	  { grep '^FAIL' $(VIEWS_LOGS)/cross_ratio.log | grep -qv '^FAIL \(setup\|hold\) slack' || [ ! -s $@ ] && \
	    { grep -h '^FAIL' $(VIEWS_LOGS)/cross_ratio.log; echo "FAIL cross_ratio: see $(VIEWS_LOGS)/cross_ratio.log"; \
	      rm -f $@; exit 1; }; \
	    sed -n 's/^FAIL \(.*\)/cross_ratio.rst: \1, for sign-off/p' $(VIEWS_LOGS)/cross_ratio.log; }
	@grep -h '^PASS' $(VIEWS_LOGS)/cross_ratio.log || true

# read-back
views-check-abstract:
	$(call views_run,read_abstract,env LEF=$(VIEWS_DIR)/bisha_dpd.lef PINS=$(VIEWS_DIR)/pins.txt \
	  LIBERTY_SS=$(VIEWS_DIR)/bisha_dpd_SS.lib LIBERTY_FF=$(VIEWS_DIR)/bisha_dpd_FF.lib \
	  LIBERTY_SS_EARLY=$(VIEWS_DIR)/bisha_dpd_SS_early.lib LIBERTY_FF_EARLY=$(VIEWS_DIR)/bisha_dpd_FF_early.lib \
	  $(VIEWS_OPENROAD) scripts/views/read_abstract.tcl)

views-check-gds:
	$(call views_run,read_gds,klayout -zz -rd gds=$(VIEWS_DIR)/bisha_dpd.gds -rd pins=$(VIEWS_DIR)/pins.txt \
	  -r scripts/views/read_gds.py)

$(VIEWS_DIR)/checks/flat_%.rows: FORCE
	@mkdir -p $(dir $@)
	$(call views_run,read_netlist_$*,env CORNER=$* NETLIST=$(VIEWS_DIR)/bisha_dpd.v SPEF=$(VIEWS_DIR)/bisha_dpd_$*.spef \
	  ROWS=$@ DERATED_ROWS=$(VIEWS_DIR)/checks/derated_$*.rows $(VIEWS_STA) scripts/views/read_netlist.tcl)

$(VIEWS_DIR)/checks/model_%.rows: FORCE
	@mkdir -p $(dir $@)
	$(call views_run,read_model_$*,env LIBERTY=$(VIEWS_DIR)/bisha_dpd_$*.lib \
	  EARLY_LIBERTY=$(VIEWS_DIR)/bisha_dpd_$*_early.lib NETLIST=$(VIEWS_DIR)/bisha_dpd.v \
	  WRAPPER=$(VIEWS_DIR)/checks/wrapper.v ROWS=$@ $(VIEWS_STA) scripts/views/read_model.tcl)

views-check-ports: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/checks/flat_$(corner).rows \
  $(VIEWS_DIR)/checks/model_$(corner).rows)
	$(call views_run,compare_ports,env $(foreach corner,$(VIEWS_CORNERS),\
	  FLAT_$(corner)=$(VIEWS_DIR)/checks/flat_$(corner).rows DERATED_$(corner)=$(VIEWS_DIR)/checks/derated_$(corner).rows \
	  MODEL_$(corner)=$(VIEWS_DIR)/checks/model_$(corner).rows) OUTPUT=$(VIEWS_DIR)/port_timing.rst \
	  tclsh scripts/views/compare_ports.tcl)

views-check-sdc-%: FORCE
	$(call views_run,read_sdc_$*,env MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) \
	  NETLIST=$(VIEWS_DIR)/bisha_dpd.v SPEF=$(VIEWS_DIR)/bisha_dpd_$(lastword $(subst -, ,$*)).spef \
	  SDC=$(VIEWS_DIR)/bisha_dpd_$(subst -,_,$*).sdc SLACK=$(VIEWS_DIR)/bisha_dpd_$(subst -,_,$*).slack \
	  SIGNOFF=$(VIEWS_SIGNOFF) ODB_HASH=$$(sha256sum < $(VIEWS_ODB) | cut -c1-64) \
	  $(VIEWS_STA) scripts/views/read_sdc_back.tcl)
