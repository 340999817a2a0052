# Tools of the flow

comma := ,
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# place and route: OpenROAD's commands, run by the flow scripts
PNR_EXE := /usr/local/bin/laypnr

# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT_FILE := $(TOOLS_DIR)/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*

# synth_run: netlist folder, top, sources, constraints
define synth_run
	mkdir -p $(1)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_OUT=$(abspath $(1)) DESIGN_NAME=$(2) NUM_CORES=$(NUM_CORES) \
	SYNTH_MACROS='$(SRAM_MASTERS)' SYNC_MODULES='$(SYNC_MODULES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SOURCES='$(abspath $(3))' \
	SYNTH_SDC=$(abspath $(4)) $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE) 2>&1 | tee $(1)/synth.log
endef

# sdc_unmatched: fails where the log of a step that read the constraints shows a name that matched
# nothing or a constraint that did nothing
define sdc_unmatched
	! grep -E 'STA-(0349|0350|0351|0363|0366|0391|0471)|not found\.' $(1)
endef

# equivalence of a placed netlist against the RTL, with scan shift held off and the scan outputs left out
EQ_EXE := eqcheck
EQ_DIR := $(BUILD)/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# equivalence_run: netlist
define equivalence_run
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(EQ_DIR)/in/ref.found $(abspath $(RTL_FILES))
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[15:0\] scan_out;/d' -e '/^ *assign scan_out\[/d' $(1) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1800" \
	  > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ_EXE) --config job.yaml
endef
