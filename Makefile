SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := report

FLOW_HOME    ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_WORK    := $(PROJECT_ROOT)/build/flow
# configuration: base (TAPS = 2, the release) or taps3 (the derivative at TAPS = 3)
# the derivative's flow settings are flow/taps3.mk, read after the base's, and its stage scripts are
# the base's with those of flow/taps3/ in their place, gathered in a folder of the build
CONFIG ?= base
ifeq ($(CONFIG),base)
FLOW_VARIANT   ?= base
SIGNOFF_CONFIG ?= signoff/bisha_dpd.toml
CONFIG_TAPS    := 2
FLOW_CONFIG    := flow/config.mk
ROUTE_CONFIG   := flow/config_route.mk
VARIANT_FILES  :=
FLOW_DIR       := flow
CHECK_ENV      := PARASITICS_FILE=flow/parasitics.tcl CLOCK_LIMITS='340 410 410'
else ifeq ($(CONFIG),taps3)
FLOW_VARIANT   ?= taps3
SIGNOFF_CONFIG ?= signoff/bisha_dpd_taps3.toml
CONFIG_TAPS    := 3
FLOW_CONFIG    := flow/config_taps3.mk
ROUTE_CONFIG   := flow/config_route_taps3.mk
VARIANT_FILES  := flow/taps3.mk
FLOW_DIR       := build/flow/scripts/taps3
# the own checks estimate wires as the derivative's sessions do, and hold its routed clocks to
# 345 and 415 ps (specification, Derivative at three taps)
CHECK_ENV      := PARASITICS_FILE=$(FLOW_DIR)/parasitics.tcl CLOCK_LIMITS='345 415 415' \
                  CLOCK_TRUNK_LAYERS='$(shell sed -n 's/^export CLOCK_TRUNK_LAYERS *= *//p' flow/taps3.mk)'
else
$(error CONFIG is base or taps3, not $(CONFIG))
endif
RESULTS_DIR  := $(FLOW_WORK)/results/asap7/bisha_dpd/$(FLOW_VARIANT)
LOG_DIR      := $(FLOW_WORK)/logs/asap7/bisha_dpd/$(FLOW_VARIANT)
REPORTS_DIR  := $(FLOW_WORK)/reports/asap7/bisha_dpd/$(FLOW_VARIANT)
STAMP_DIR    := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

RTL_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# flow settings that the platform overwrites go on the command line
# synthesis maps without SLVT, so that SLVT enters only where repair needs it
NUM_CORES      := 8
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE_CELLS) *_SL
ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(RTL_FILES)'
ORFS       := env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_SYNTH := env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# the derivative's stage scripts: the base's, with its own from flow/taps3/ in their place, gathered
# at every start; rsync replaces only files whose content changed, and each in one step, so that a
# stage running beside it reads whole files
ifneq ($(FLOW_DIR),flow)
$(shell mkdir -p $(FLOW_DIR) && staging=$$(mktemp -d) && cp flow/*.tcl flow/*.py $$staging/ && \
  cp flow/$(CONFIG)/* $$staging/ && rsync -rc --delete $$staging/ $(FLOW_DIR)/ && rm -rf $$staging)
endif

# stage hashes
# each stage is redone when the content of its inputs changes, whatever the files' dates,
# and it reads only its own section of flow/config.mk (and of the derivative's flow/taps3.mk, whose
# sections have the same names); the derivative's stage scripts enter as their gathered copies
# (an apostrophe in a section is escaped, which leaves the hash of a section without one as it was)
hash = $(firstword $(shell (echo '$(subst ','\'',$(2))'; cat $(1)) | sha256sum))
settings = $(shell sed -n '/^# $(1)$$/,/^$$/p' flow/config.mk $(filter %.mk,$(VARIANT_FILES)))
COMMON_SETTINGS  := $(call settings,design) $(call settings,macros) $(call settings,corners)
SYNTH_HASH       := $(call hash,$(RTL_FILES) $(FLOW_DIR)/synth_canonicalize.tcl,$(COMMON_SETTINGS) $(call settings,synthesis) $(NUM_CORES) $(SYNTH_DONT_USE))
FLOORPLAN_HASH   := $(call hash,$(wildcard sdc/*.sdc) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/zones.tcl \
                      $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/check_supply.tcl $(FLOW_DIR)/parasitics.tcl,\
                      $(SYNTH_HASH) $(call settings,floorplan) $(DONT_USE_CELLS))
GLOBALPLACE_HASH := $(call hash,$(FLOW_DIR)/pins.tcl $(FLOW_DIR)/place_regions.tcl $(FLOW_DIR)/post_global_place.tcl $(FLOW_DIR)/scan_stitch.tcl,\
                      $(FLOORPLAN_HASH) $(call settings,placement))
PLACE_HASH       := $(call hash,$(FLOW_DIR)/place_repair.tcl,$(GLOBALPLACE_HASH))
REPORT_HASH      := $(call hash,$(FLOW_DIR)/report_placed.tcl $(FLOW_DIR)/layout_image.py,$(PLACE_HASH))

# run a stage unless its stamp holds the same hash and its result exists
define stage
	@mkdir -p $(STAMP_DIR)
	@if [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$(2)" ] && [ -f $(3) ]; then \
	  echo "$(1): inputs unchanged, kept $(notdir $(3))"; \
	else \
	  rm -f $(STAMP_DIR)/$(1) && $(4) && echo "$(2)" > $(STAMP_DIR)/$(1); \
	fi
endef

.PHONY: synth floorplan globalplace place report check early flow clean-flow stage-hashes

synth:
	$(call stage,synth,$(SYNTH_HASH),$(RESULTS_DIR)/1_synth.odb,\
	  $(ORFS_SYNTH) clean_synth && $(ORFS_SYNTH) synth)

# the constraints enter at the netlist's database, which is rebuilt with them
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_HASH),$(RESULTS_DIR)/2_floorplan.odb,\
	  cp sdc/bisha_dpd_flow.sdc $(RESULTS_DIR)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan)

globalplace: floorplan
	$(call stage,globalplace,$(GLOBALPLACE_HASH),$(RESULTS_DIR)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: globalplace
	$(call stage,place,$(PLACE_HASH),$(RESULTS_DIR)/3_place.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

report: place
	$(call stage,report,$(REPORT_HASH),$(REPORTS_DIR)/placed_summary.txt,\
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed && \
	  klayout -zz -rd cells_path=$(REPORTS_DIR)/placed_cells.txt -rd die_path=$(REPORTS_DIR)/placed_die.txt \
	    -rd png_path=$(REPORTS_DIR)/placed.png -rd width=1400 -rd height=380 -r $(FLOW_DIR)/layout_image.py)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan_legal \
	  CHECK_ODB=$(RESULTS_DIR)/3_place.odb SYNTH_ODB=$(RESULTS_DIR)/1_synth.odb CHECK_LEGAL=1 CONFIG_TAPS=$(CONFIG_TAPS)

# checks on the globally placed design, run every time
check: globalplace
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=3_8_check_placed \
	  CHECK_ODB=$(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan \
	  CHECK_ODB=$(RESULTS_DIR)/3_3_place_gp.odb SYNTH_ODB=$(RESULTS_DIR)/1_synth.odb CONFIG_TAPS=$(CONFIG_TAPS)

early: globalplace
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_3_place_gp.odb

flow: check early

# the configuration's stage hashes, to show which stages a change reaches
stage-hashes:
	@echo "synth $(SYNTH_HASH)"; echo "floorplan $(FLOORPLAN_HASH)"; echo "globalplace $(GLOBALPLACE_HASH)"; \
	echo "place $(PLACE_HASH)"; echo "report $(REPORT_HASH)"; echo "cts $(CTS_HASH)"; \
	echo "globalroute $(GLOBALROUTE_HASH)"; echo "route $(ROUTE_HASH)"; echo "final $(FINAL_HASH)"

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/bisha_dpd/$(FLOW_VARIANT) $(LOG_DIR) $(REPORTS_DIR) $(STAMP_DIR) \
	  $(FLOW_WORK)/objects/asap7/bisha_dpd/$(FLOW_VARIANT)

include mk/test.mk
include mk/checks.mk
include mk/route.mk
include mk/views.mk
