# nqg engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# Layout steps and sign-off take eight threads, which leaves room for a second job on the machine.
NUM_CORES := 8
DESIGN_NAME := nqg

# Speed grade: the 1.1 GHz block by default, or GRADE=1200 for the 1.2 GHz grade of the same RTL and
# outline. A grade has its own design description, sign-off configuration, flow settings and build
# folders, and its core period reaches the constraints as CLK_PERIOD_PS.
GRADE ?=
GRADE_GIVEN := $(filter command line environment,$(origin GRADE))
override GRADE := $(filter-out 1100,$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
CONFIG_NAME := $(DESIGN_NAME)$(GRADE_SUFFIX)
DESIGN_JSON := design$(GRADE_SUFFIX).json
FLOW_CONFIG := flow/config$(GRADE_SUFFIX).mk
FLOW_CONFIG_FILES := flow/config.mk $(if $(GRADE),$(FLOW_CONFIG))
$(if $(wildcard $(DESIGN_JSON)),,$(error GRADE=$(GRADE) has no design description $(DESIGN_JSON)))
CLK_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * [c for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"][0]["period_ns"]))')
export CLK_PERIOD_PS

# macros and synchronizer modules, as the layout settings name them
SRAM_MASTERS := $(shell sed -n 's/^export SRAM_MASTERS = //p' flow/config.mk)
SYNC_MODULES := $(shell sed -n 's/^export SYNC_MODULES = //p' flow/config.mk)
BUILD := build/flow$(GRADE_SUFFIX)

# sources as the design description lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

include tools/tools.mk
include tests/tests.mk

# write_key: records the contents of a stage's inputs, and touches the key only when they change
define write_key
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { printf '%s\n' '$(strip $(3))'; scripts/content_sums.sh $(2); } > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "Inputs of $(notdir $(1:.key=)) changed"; fi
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
	$(call write_key,$@,$(RTL_FILES) $(SYNTH_SCRIPT_FILE) tools/tools.mk $(FUNC_SDC),$(SYNTH_DONT_USE) $(SYNC_MODULES) clk $(CLK_PERIOD_PS) ps)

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
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(BUILD)/reports) OBJECTS_DIR=$(abspath $(BUILD)/objects) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) $(FLOW_SETTINGS)
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,record_area.tcl pins.tcl sram_row.tcl scan_swap.tcl macros.tcl \
  taps.tcl pdn.tcl check_supply.tcl parasitics.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,post_global_place.tcl scan_stitch.tcl port_buffers.tcl check_constraints.tcl check_modes.tcl write_views.tcl \
  parasitics.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl parasitics.tcl)
STAGE_REPORT := flow/scripts/report_stage.tcl

# Each key holds the database and constraints of the stage before, the common settings, the
# stage's own and its scripts. A change restarts the flow at the first stage that reads it, and a
# stage whose result comes out the same leaves the later ones as they are.
$(KEYS)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call write_key,$@,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG_FILES) flow/settings/floorplan.mk $(FLOORPLAN_SCRIPTS),$(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	rm -f $(RESULTS)/[12]_*
	$(ORFS) do-yosys do-1_synth
	$(call sdc_unmatched,$(LOGS)/1_synth.log)
	$(ORFS) do-floorplan

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(KEYS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_key,$@,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(SHIFT_SDC) $(FLOW_CONFIG_FILES) flow/settings/place.mk $(PLACE_SCRIPTS),$(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(RESULTS)/3_place.odb: $(KEYS)/place.key
	rm -f $(RESULTS)/3_*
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
	$(call write_key,$@,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FUNC_SDC) $(FLOW_CONFIG_FILES) flow/settings/cts.mk $(CTS_SCRIPTS),$(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	$(ORFS) RUN_SCRIPT=$(abspath $(STAGE_REPORT)) RUN_LOG_NAME_STEM=4_cts_report REPORT_STAGE=4_cts run

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# Power of the clock network after the tree, at TT with placement parasitics, with the activity of
# a sign-off power run where its pin names match (POWER_ACTIVITY; the block's own by default)
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
.PHONY: clock-power
clock-power: $(RESULTS)/4_cts.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/scripts/clock_power.tcl) RUN_LOG_NAME_STEM=4_clock_power \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) run

# global route, where timing is judged before the detailed route starts
$(KEYS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call write_key,$@,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_CONFIG_FILES) flow/settings/global_route.mk flow/scripts/parasitics.tcl,$(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	rm -f $(RESULTS)/5_1_*
	$(ORFS) do-5_1_grt
	$(ORFS) RUN_SCRIPT=$(abspath $(STAGE_REPORT)) RUN_LOG_NAME_STEM=5_1_grt_report REPORT_STAGE=5_1_grt run

.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb

# detailed route and fill cells
$(KEYS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	$(call write_key,$@,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(FLOW_CONFIG_FILES) flow/settings/detail_route.mk flow/scripts/parasitics.tcl,$(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(RESULTS)/5_route.odb

# final database, its DEF and netlist, and the GDS streamed from that DEF
$(KEYS)/final.key: $(RESULTS)/5_route.odb FORCE
	$(call write_key,$@,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW_CONFIG_FILES) flow/settings/finish.mk flow/scripts/parasitics.tcl,$(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(RESULTS)/6_final.gds: $(KEYS)/final.key
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

.PHONY: final
final: $(RESULTS)/6_final.gds

# leakage-recovery ECO on the closed database, from the parasitics of the block's sign-off
SIGNOFF_OUT := $(BUILD)/signoff
ECO_SIGNOFF_OUT := build/eco$(GRADE_SUFFIX)/signoff
include eco/eco.mk

# checks of the placed design
.PHONY: check-floorplan check-floorplan-fails place-report picture equivalence early
place-report: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report run

check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan run

# The check must refuse a core 0.27 um lower than the fixed outline, and say why.
check-floorplan-fails: $(RESULTS)/3_place.odb
	! $(ORFS) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_fails \
	  CORE_AREA='2.052 2.160 155.520 129.600' run
	grep -q '^FAIL outline: die .* fixed at' $(LOGS)/check_floorplan_fails.log
	@echo "The floorplan check refused a core 0.27 um lower than the fixed outline, as it must"

# The picture of the final layout for the documents must stay under 300 KB, so its colours are cut to 32.
PICTURE_SOURCE ?= $(ECO_RESULTS)
PICTURE_MARK ?=
PICTURE := doc/layout$(GRADE_SUFFIX).png
picture: $(PICTURE_SOURCE)/6_final.gds
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PICTURE_SOURCE)/6_final.def PICTURE_PNG=$(BUILD)/6_final.png \
	  PICTURE_WIDTH=800 PICTURE_MARK=$(PICTURE_MARK) PICTURE_MARK_OUT=$(BUILD)/6_final_marks.tsv \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/picture.tcl
	python3 flow/scripts/palette.py $(BUILD)/6_final.png $(PICTURE) 32 \
	  $(if $(PICTURE_MARK),$(BUILD)/6_final_marks.tsv)
	@size=$$(stat -c %s $(PICTURE)); test $$size -le 307200 || { echo "$(PICTURE) has $$size bytes, over 300 KB"; exit 1; }

equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_run,$(RESULTS)/3_place.v)

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(CONFIG_NAME).toml --early $(RESULTS)/3_place.def

# Sign-off of the closed block, then the leakage-recovery ECO on it and the views made from the ECO,
# then the ECO's own sign-off and the project's own checks. Each run goes on after a failure of the
# one before, and the target fails at the end if any did; the own checks run with -k, so that one
# failing check does not keep the others from running. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from both whole runs, and SIGNOFF_FLAGS=--release judges the release bars.
OWN_CHECKS ?= scan-shift reset-x vt-mix vt-mix-block core-clocks power-idle power-idle-block leakage check-models \
  gate-activity views-spef

.PHONY: signoff signoff-block signoff-eco own-checks
# make signoff takes every grade in turn, or the one that GRADE names.
SIGNOFF_GRADES := $(if $(GRADE_GIVEN),$(or $(GRADE),1100),1100 1200)

.PHONY: signoff-grade
signoff:
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "Sign-off of grade $$grade"; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

signoff-grade: $(SYNTH_NETLIST) $(RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff-block || status=1; \
	$(MAKE) --no-print-directory eco views || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory -k -j 3 own-checks || status=1; \
	exit $$status

signoff-block: $(SYNTH_NETLIST) $(RESULTS)/6_final.gds
	signoff run signoff/$(CONFIG_NAME).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-eco: $(SYNTH_NETLIST) $(ECO_RESULTS)/6_final.gds
	signoff run signoff/$(CONFIG_NAME)-eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The [frozen] table of the ECO's configuration lists the cells that resizing moved. Commit the file
# after a change of the ECO or of the block.
.PHONY: frozen-table
frozen-table: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_frozen.py --start $(RESULTS)/6_final.def --resized $(ECO_LOGS)/resized.tsv \
	  --output signoff/$(CONFIG_NAME)-eco.frozen.toml

own-checks: $(OWN_CHECKS)
	@echo "Own checks: $(if $(strip $(OWN_CHECKS)),$(strip $(OWN_CHECKS)) passed,none listed)"

# record the sign-off figures of both configurations after a change that moves them; commit
# runs/signoff.csv
.PHONY: record
record: $(SYNTH_NETLIST) $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	signoff run signoff/$(CONFIG_NAME).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) --record
	signoff run signoff/$(CONFIG_NAME)-eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) --record

# The project's own checks, on the ECO's layout by default. OWN_RESULTS=build/flow/results takes the
# block as the flow closed it, and OWN_RESULTS=build/flow/results OWN_STAGE=3_place the placed design.
OWN := build/own$(GRADE_SUFFIX)
OWN_RESULTS ?= $(ECO_RESULTS)
OWN_CHAINS := $(RESULTS)/scan_chains.txt
OWN_DESIGN_JSON := $(DESIGN_JSON)
OWN_SYNTH := $(SYNTH_NETLIST)
OWN_CONFIG := $(CONFIG_NAME)-eco
OWN_SIGNOFF_OUT := $(ECO_SIGNOFF_OUT)
OWN_STAGE ?= 6_final
OWN_NETLIST = $(OWN_RESULTS)/$(OWN_STAGE).v
OWN_DEF = $(OWN_RESULTS)/$(OWN_STAGE).def
OWN_THREADS := 4
OWN_FAILS := scan-shift-fails reset-x-fails reset-x-assert-fails reset-x-gates-fails vt-mix-fails \
  core-clocks-fails power-idle-fails leakage-fails check-models-fails model-shift-fails gds-time-fails \
  gate-activity-fails views-spef-fails
CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: scan-shift reset-x vt-mix vt-mix-block core-clocks power-idle power-idle-block leakage \
  gate-activity views-spef $(OWN_FAILS) own-checks-fails
own-checks-fails: $(OWN_FAILS)
	@echo "Own checks: each refused its wrong input"

scan-shift:
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --build $(OWN)/scan --threads $(OWN_THREADS)

# The check must refuse a chain record with one flop moved from chain 0 to chain 1.
scan-shift-fails:
	@mkdir -p $(OWN)/scan
	python3 tests/scan/misrecord_chains.py $(RESULTS)/scan_chains.txt $(OWN)/scan/misrecorded_chains.txt
	! python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN)/scan/misrecorded_chains.txt \
	  --build $(OWN)/scan --threads $(OWN_THREADS) | tee $(OWN)/scan/fails.log
	grep -q '^chain 0: FAIL' $(OWN)/scan/fails.log
	grep -q '^chain 1: FAIL' $(OWN)/scan/fails.log
	@echo "The scan shift check refused a misrecorded chain, as it must"

reset-x:
	python3 scripts/reset_x.py --design $(OWN_DESIGN_JSON) --build $(OWN)/reset --netlist $(OWN_SYNTH) --netlist $(OWN_NETLIST) \
	  --threads $(OWN_THREADS)

# The check must fail when neither reset is asserted.
reset-x-fails:
	@mkdir -p $(OWN)/reset_fails
	! python3 scripts/reset_x.py --design $(DESIGN_JSON) --build $(OWN)/reset_fails --reset-clk-cycles 0 --threads $(OWN_THREADS) \
	  | tee $(OWN)/reset_fails/fails.log
	grep -q 'samples of control outputs unknown' $(OWN)/reset_fails/fails.log
	@echo "The reset check failed without a reset, as it must"

# The check must fail on an assertion planted in a copy of the engine control that fails at every
# clk edge once the reset is released.
reset-x-assert-fails:
	python3 tests/reset/plant_assertion.py rtl/engine_control.sv $(OWN)/reset_assert/engine_control.sv
	! python3 scripts/reset_x.py --design $(DESIGN_JSON) --build $(OWN)/reset_assert --threads $(OWN_THREADS) \
	  --replace rtl/engine_control.sv=$(OWN)/reset_assert/engine_control.sv | tee $(OWN)/reset_assert/fails.log
	grep -q '^RTL: .* assertion failures, the first reset_x_tb.dut.u_engine_control.reset_x_planted at' \
	  $(OWN)/reset_assert/fails.log
	@echo "The reset check failed on an assertion that fires after reset, as it must"

# The check must fail on a copy of the final netlist whose square-sum gate has its enable tied to 0,
# so that the bank below it never takes the reset.
RESET_X_SHUT_GATE := u_front_end.u_square_sum.u_gate.u_icg
reset-x-gates-fails:
	python3 tests/reset/tie_gate_enable.py $(OWN_NETLIST) $(RESET_X_SHUT_GATE) $(OWN)/reset_gates/gate_shut.v
	! python3 scripts/reset_x.py --design $(DESIGN_JSON) --build $(OWN)/reset_gates --netlist $(OWN)/reset_gates/gate_shut.v \
	  --threads $(OWN_THREADS) | tee $(OWN)/reset_gates/fails.log
	grep -q '^  FAIL $(subst .,\.,$(RESET_X_SHUT_GATE)): .* flops with reset unknown after reset' $(OWN)/reset_gates/fails.log
	grep -q '^netlist gate_shut.v: a gated bank did not take its reset' $(OWN)/reset_gates/fails.log
	@echo "The reset check failed on a clock gate held shut through reset, as it must"

# Vt mix of the ECO's netlist against both targets, and of the block as closed, for the record
vt-mix:
	python3 scripts/vt_mix.py $(OWN_NETLIST) --rvt-min $(or $(RVT_MIN),30) $(addprefix --lef ,$(CELL_LEFS))

vt-mix-block:
	python3 scripts/vt_mix.py $(RESULTS)/6_final.v $(addprefix --lef ,$(CELL_LEFS))

# The check must refuse a netlist whose cells are all SLVT.
vt-mix-fails:
	@mkdir -p $(OWN)/vt
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(OWN_NETLIST) > $(OWN)/vt/all_slvt.v
	! python3 scripts/vt_mix.py $(OWN)/vt/all_slvt.v | tee $(OWN)/vt/fails.log
	grep -q '^FAIL Vt mix: SLVT 100.0% is over 35%' $(OWN)/vt/fails.log
	@echo "The Vt mix check refused an all-SLVT netlist, as it must"

# The layout is timed with the parasitics and compared with the clock arrivals of its own whole
# sign-off run: the ECO's, or the block's when OWN_RESULTS names the block. CHECK_SIGNOFF names another.
core-clocks:
	@mkdir -p $(OWN)
	CHECK_DEF=$(OWN_DEF) CHECK_SDC=$(FUNC_SDC) \
	  CHECK_SIGNOFF=$(or $(CHECK_SIGNOFF),$(if $(filter $(RESULTS),$(OWN_RESULTS)),$(SIGNOFF_OUT),$(OWN_SIGNOFF_OUT))) \
	  openroad -exit -no_init -threads $(OWN_THREADS) \
	  scripts/core_clocks.tcl 2>&1 | tee $(OWN)/core_clocks.log | grep -v '^\[WARNING STA-1212\]'
	grep -q '^PASS core and clocks' $(OWN)/core_clocks.log

# The check must refuse the placed design, whose clocks have no tree, and the block's tree judged
# against a period of 600 ps, whose insertion limit of 240 ps it is far over.
core-clocks-fails:
	@mkdir -p $(OWN)
	! CHECK_DEF=$(RESULTS)/3_place.def CHECK_SDC=$(FUNC_SDC) CHECK_SIGNOFF=$(SIGNOFF_OUT) \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/core_clocks.tcl > $(OWN)/core_clocks_fails.log 2>&1
	grep '^FAIL core and clocks: .*skew' $(OWN)/core_clocks_fails.log
	@echo "The core and clocks check refused a design without a clock tree, as it must"
	! CHECK_DEF=$(RESULTS)/6_final.def CHECK_SDC=$(FUNC_SDC) CHECK_SIGNOFF=$(SIGNOFF_OUT) CHECK_PERIOD=600 \
	  openroad -exit -no_init -threads $(OWN_THREADS) scripts/core_clocks.tcl > $(OWN)/core_clocks_short.log 2>&1
	grep '^FAIL core and clocks: .*clk insertion delay .* is over 40% of 600 ps' $(OWN)/core_clocks_short.log
	@echo "The core and clocks check refused an insertion delay over 40% of 600 ps, as it must"

# Idle against full-load power of the ECO, and of the block as closed, for the record. The full load
# comes from each configuration's whole run, and the idle window from a power run of its own.
power-idle:
	signoff run signoff/$(OWN_CONFIG).toml --only power -j $(OWN_THREADS) --out $(OWN)/power_idle \
	  -D power_from=idle_start_ns -D power_to=idle_end_ns
	python3 scripts/idle_power.py $(OWN_SIGNOFF_OUT)/report.json $(OWN)/power_idle/report.json

power-idle-block:
	signoff run signoff/$(CONFIG_NAME).toml --only power -j $(OWN_THREADS) --out $(OWN)/power_idle_block \
	  -D power_from=idle_start_ns -D power_to=idle_end_ns
	python3 scripts/idle_power.py $(SIGNOFF_OUT)/report.json $(OWN)/power_idle_block/report.json

# Leakage before and after recovery: TT from the two whole runs, SS from a power run of each.
leakage:
	signoff run signoff/$(CONFIG_NAME).toml --only power -j $(OWN_THREADS) --out $(OWN)/power_ss_block \
	  -D power_corner=SS
	signoff run signoff/$(CONFIG_NAME)-eco.toml --only power -j $(OWN_THREADS) --out $(OWN)/power_ss \
	  -D power_corner=SS
	python3 scripts/leakage.py $(SIGNOFF_OUT)/report.json $(ECO_SIGNOFF_OUT)/report.json \
	  $(OWN)/power_ss_block/report.json $(OWN)/power_ss/report.json

# The script must refuse the block and the ECO the wrong way round.
leakage-fails:
	! python3 scripts/leakage.py $(ECO_SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/report.json \
	  | tee $(OWN)/leakage_fails.log
	grep -q '^FAIL leakage: recovery raised leakage' $(OWN)/leakage_fails.log
	@echo "The leakage check refused the block and the ECO swapped, as it must"

# The script must refuse the two reports of power-idle the wrong way round.
power-idle-fails:
	test -f $(ECO_SIGNOFF_OUT)/report.json
	test -f $(OWN)/power_idle/report.json
	! python3 scripts/idle_power.py $(OWN)/power_idle/report.json $(ECO_SIGNOFF_OUT)/report.json \
	  | tee $(OWN)/power_fails.log
	grep -q '^FAIL idle power: idle .* of full load' $(OWN)/power_fails.log
	@echo "The idle power check refused idle and full load swapped, as it must"

# Each clock gate's open rate against the load rate of its bank, from the activity of the ECO's
# whole run: a gate that opens far more often than its bank changes fails.
.PHONY: gate-activity gate-activity-fails
gate-activity:
	python3 scripts/gate_activity.py $(OWN_SIGNOFF_OUT)/activity/activity.tcl $(OWN_SIGNOFF_OUT)/layout/final.v

# The check must refuse the same activity with one leaf gate held open.
gate-activity-fails:
	@mkdir -p $(OWN)
	gate=$$(python3 tests/power/plant_open_gate.py $(OWN_SIGNOFF_OUT)/activity/activity.tcl $(OWN)/planted_activity.tcl) && \
	  ! python3 scripts/gate_activity.py $(OWN)/planted_activity.tcl $(OWN_SIGNOFF_OUT)/layout/final.v \
	  | tee $(OWN)/gate_activity_fails.log && \
	  awk -v gate="$$gate" '$$1 == gate && $$NF == "FAIL" { found = 1 } END { exit !found }' $(OWN)/gate_activity_fails.log
	@echo "The gate activity check refused a gate held open, as it must"

# hand-off views
# The views' SPEF against sign-off's extraction of the same database, at every corner that sign-off
# extracted.
OWN_SIGNOFF_SPEFS = $(wildcard $(OWN_SIGNOFF_OUT)/parasitics/*.spef)
views-spef:
	python3 scripts/views_spef.py $(VIEW).spef $(or $(OWN_SIGNOFF_SPEFS),$(OWN_SIGNOFF_OUT)/parasitics/SS.spef)

# The check must refuse a copy of the views' SPEF with its first capacitance changed by a tenth.
views-spef-fails:
	@mkdir -p $(OWN)
	awk '!done && capacitance && NF >= 3 { $$NF = $$NF * 1.1; done = 1 } /^\*CAP/ { capacitance = 1 } { print }' \
	  $(VIEW).spef > $(OWN)/views_changed.spef
	! cmp -s $(VIEW).spef $(OWN)/views_changed.spef
	! python3 scripts/views_spef.py $(OWN)/views_changed.spef $(OWN_SIGNOFF_OUT)/parasitics/SS.spef \
	  | tee $(OWN)/views_spef_fails.log
	grep -q '^FAIL views spef: ' $(OWN)/views_spef_fails.log
	grep -q 'line [0-9]* differs' $(OWN)/views_spef_fails.log
	@echo "The views' SPEF check refused a changed capacitance, as it must"

include flow/views.mk
