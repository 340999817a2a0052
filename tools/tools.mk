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
$(call equivalence_run_on,$(1),$(EQ_DIR),$(RTL_FILES),$(SYNTH_DIR)/stages,$(NUM_CORES))
endef

# equivalence_run_on: netlist, folder, sources, stages of their synthesis, threads
define equivalence_run_on
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) --remove-port scan_out -o $(2)/in/ref.v $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(2)/in/ref.found $(abspath $(3))
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[15:0\] scan_out;/d' -e '/^ *assign scan_out\[/d' $(1) > $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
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
	  "threads: $(5)" \
	  "budget_wall_s: 1800" \
	  > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQ_EXE) --config job.yaml
endef

# equivalence_paired: netlist, folder, golden netlist, sources of the golden, threads
# Both netlists come from synthesis with the same register names, so registers are paired one to one
# and each differing register is named.
define equivalence_paired
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) --remove-port scan_out -o $(2)/in/ref.v $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(2)/in/ref.found $(abspath $(4))
	sed -e 's/^    scan_en, scan_in, scan_out);/    scan_en, scan_in);/' -e 's/^  output \[15:0\] scan_out;/  wire [15:0] scan_out;/' \
	  $(3) > $(2)/in/golden.v
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[15:0\] scan_out;/d' -e '/^ *assign scan_out\[/d' $(1) > $(2)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(5)" \
	  "budget_wall_s: 1800" \
	  > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQ_EXE) --config job.yaml
endef
