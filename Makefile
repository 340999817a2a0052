# nqg engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
DESIGN_NAME := nqg

# macros and synchronizer modules, as the layout settings name them
SRAM_MASTERS := $(shell sed -n 's/^export SRAM_MASTERS = //p' flow/config.mk)
SYNC_MODULES := $(shell sed -n 's/^export SYNC_MODULES = //p' flow/config.mk)
BUILD := build/flow

# sources as the design description lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/tools.mk
include tests/tests.mk

# write_key: records the contents of a stage's inputs, and touches the key only when they change
define write_key
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(1:.key=)) changed"; fi
endef

KEYS := $(BUILD)/keys
.PHONY: FORCE
FORCE:

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FUNC_SDC := flow/constraints/nqg_func.sdc
SHIFT_SDC := flow/constraints/nqg_shift.sdc

$(KEYS)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL files: design.json lists none"; exit 1; }
	$(call write_key,$@,$(RTL_FILES) $(SYNTH_SCRIPT_FILE) tools/tools.mk $(FUNC_SDC),$(SYNTH_DONT_USE) $(SYNC_MODULES))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	$(call synth_run,$(SYNTH_DIR),$(DESIGN_NAME),$(RTL_FILES),$(FUNC_SDC))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# layout stages, run by OpenROAD-flow-scripts
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
# Cells that the layout must not use: the platform's list, flops other than RVT scan flops, and
# clock gates, which stay as the RTL has them.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQN* DFFHQN* DFFL* SDFL* \
  SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(BUILD)/reports) OBJECTS_DIR=$(abspath $(BUILD)/objects) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) $(FLOW_SETTINGS)
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,record_area.tcl pins.tcl sram_row.tcl scan_swap.tcl macros.tcl \
  taps.tcl pdn.tcl check_supply.tcl parasitics.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl check_constraints.tcl check_modes.tcl write_views.tcl \
  parasitics.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl parasitics.tcl)
STAGE_REPORT := flow/scripts/report_stage.tcl

# Each key holds the common settings, the stage's own and its scripts, so that a change restarts
# the flow at the first stage that reads it.
$(KEYS)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call write_key,$@,$(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/settings/floorplan.mk $(FLOORPLAN_SCRIPTS),$(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	rm -f $(RESULTS)/[1-6]_*
	$(ORFS) do-yosys do-1_synth
	$(call sdc_unmatched,$(LOGS)/1_synth.log)
	$(ORFS) do-floorplan

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(KEYS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_key,$@,$(RESULTS)/2_floorplan.odb $(SHIFT_SDC) flow/config.mk flow/settings/place.mk $(PLACE_SCRIPTS),$(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(RESULTS)/3_place.odb: $(KEYS)/place.key
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) do-place
	$(ORFS) RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=3_views VIEW_STAGE=3_place run
	$(ORFS) RUN_SCRIPT=$(abspath flow/scripts/check_modes.tcl) RUN_LOG_NAME_STEM=3_sdc_func MODE_SDC=$(abspath $(FUNC_SDC)) run
	$(call sdc_unmatched,$(LOGS)/3_sdc_func.log)
	$(ORFS) RUN_SCRIPT=$(abspath flow/scripts/check_modes.tcl) RUN_LOG_NAME_STEM=3_sdc_shift MODE_SDC=$(abspath $(SHIFT_SDC)) run
	$(call sdc_unmatched,$(LOGS)/3_sdc_shift.log)

.PHONY: place
place: $(RESULTS)/3_place.odb

# clock tree
$(KEYS)/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call write_key,$@,$(RESULTS)/3_place.odb flow/config.mk flow/settings/cts.mk $(CTS_SCRIPTS),$(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) do-cts
	$(ORFS) RUN_SCRIPT=$(abspath $(STAGE_REPORT)) RUN_LOG_NAME_STEM=4_cts_report REPORT_STAGE=4_cts run

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# global route, where timing is judged before the detailed route starts
$(KEYS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call write_key,$@,$(RESULTS)/4_cts.odb flow/config.mk flow/settings/global_route.mk flow/scripts/parasitics.tcl,$(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	$(ORFS) RUN_SCRIPT=$(abspath $(STAGE_REPORT)) RUN_LOG_NAME_STEM=5_1_grt_report REPORT_STAGE=5_1_grt run

.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb

# detailed route and fill cells
$(KEYS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	$(call write_key,$@,$(RESULTS)/5_1_grt.odb flow/config.mk flow/settings/detail_route.mk flow/scripts/parasitics.tcl,$(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(RESULTS)/5_route.odb

# final database, its DEF and netlist, and the GDS streamed from that DEF
$(KEYS)/final.key: $(RESULTS)/5_route.odb FORCE
	$(call write_key,$@,$(RESULTS)/5_route.odb flow/config.mk flow/settings/finish.mk flow/scripts/parasitics.tcl,$(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(RESULTS)/6_final.gds: $(KEYS)/final.key
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

.PHONY: final
final: $(RESULTS)/6_final.gds

# checks of the placed design
.PHONY: check-floorplan check-floorplan-fails place-report picture equivalence early
place-report: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report run

check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan run

# The check must refuse settings that ask for another utilization, and say why.
check-floorplan-fails: $(RESULTS)/3_place.odb
	! $(ORFS) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_fails \
	  CORE_UTILIZATION=60 run
	grep -q '^FAIL utilization: setting 60%' $(LOGS)/check_floorplan_fails.log
	@echo "The floorplan check refused a utilization of 60%, as it must"

picture: $(RESULTS)/3_place.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(BUILD)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/picture.tcl

equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_run,$(RESULTS)/3_place.v)

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS)/3_place.def
