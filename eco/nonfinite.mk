# Functional ECO of the non-finite flags

NONFINITE_DIR ?= build/nonfinite$(GRADE_SUFFIX)
NONFINITE_RESULTS ?= $(NONFINITE_DIR)/results
NONFINITE_LOGS := $(NONFINITE_DIR)/logs
NONFINITE_WORK := $(NONFINITE_DIR)/work
NONFINITE_KEYS := $(NONFINITE_WORK)/keys
NONFINITE_LIBERTY := $(NONFINITE_WORK)/liberty
# Four threads, so that both grades can run side by side; results repeat exactly at a fixed count.
NONFINITE_THREADS := 4

# patched sources and their synthesis, which is the configuration's files.synth
NONFINITE_SRC ?= build/nonfinite/src
NONFINITE_RTL = $(patsubst rtl/%,$(NONFINITE_SRC)/rtl/%,$(RTL_FILES))
NONFINITE_SYNTH_DIR := $(NONFINITE_DIR)/synth
NONFINITE_SYNTH ?= $(NONFINITE_SYNTH_DIR)/$(DESIGN_NAME).v

# inputs: the released Vt-recovered database, its sign-off parasitics and the released chains
NONFINITE_DB := $(ECO_RESULTS)/6_final.odb
NONFINITE_DEF := $(ECO_RESULTS)/6_final.def
NONFINITE_SPEF := $(ECO_SIGNOFF_OUT)/parasitics/SS.spef
NONFINITE_CHAINS := $(RESULTS)/scan_chains.txt
NONFINITE_SCRIPTS := eco/nonfinite.mk eco/nonfinite.tcl eco/nonfinite_patch.py eco/nonfinite_gds.py

# Setup margin (ps) below which a new cell is made faster, and the hold slack (ps) that repair
# gives new paths at FF, above the released block's worst hold.
NONFINITE_SETUP_MARGIN := 30
NONFINITE_HOLD_MARGIN := 10
# Released nets with less setup slack than this (ps) at their driver feed new loads through a buffer.
NONFINITE_ISOLATE_SLACK := 60
# Rounds of Vt swaps on released paths that the ECO left worse and under zero.
NONFINITE_COMPENSATE_ROUNDS := 10
# Hold slack (ps) above the released worst that the registers of a leaf net must keep for a new flop
# to join it.
NONFINITE_LEAF_HOLD_MARGIN := 4
# Distance (um) from the nearest sink of its leaf net within which a new flop is placed, so that the
# branch that it adds to the leaf stays short and the leaf's other sinks keep their arrival.
NONFINITE_CLOCK_REACH := 1.5
# 1: each new flop joins its leaf net by a stub routed to the nearest released sink of the leaf, and
# the leaf keeps its released wire, held while the routers work.
NONFINITE_GRAFT := 1
# 1: hold the wires of every clock net, not only of the grafted leaves. Held nets lose their
# non-default spacing while they are held, so new wires come nearer the trunks; runs/16 records it.
NONFINITE_HOLD_WIRES := 0

# the layout flow for the GDS merge and the flow's settings, on the stage's own folders
NONFINITE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(NONFINITE_WORK)) \
  RESULTS_DIR=$(abspath $(NONFINITE_RESULTS)) LOG_DIR=$(abspath $(NONFINITE_LOGS)) \
  REPORTS_DIR=$(abspath $(NONFINITE_WORK)/reports) OBJECTS_DIR=$(abspath $(NONFINITE_WORK)/objects) \
  NUM_CORES=$(NONFINITE_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(FLOW_SETTINGS)
NONFINITE_FLOW_VARIABLES := PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT

# nonfinite_liberty: corner, the flow's variables that list its libraries
# The copies of the sequential libraries drop the condition on the clock gate's clock arc, as the
# leakage-recovery ECO's do, so that shift times the registers behind the gates.
define nonfinite_liberty
	@mkdir -p $(NONFINITE_LIBERTY)
	for library in $$($(NONFINITE_ORFS) $(addprefix print-,$(2)) | sed -n 's/^[A-Z_]*: //p'); do \
	  case $$library in \
	    */asap7sc7p5t_SEQ_*) \
	      sed '/when : "(ENA) + (!ENA \* SE)";/d' $$library > $(NONFINITE_LIBERTY)/$$(basename $$library); \
	      echo $(abspath $(NONFINITE_LIBERTY))/$$(basename $$library) ;; \
	    *) echo $$library ;; \
	  esac; \
	done > $(NONFINITE_LIBERTY)/$(1).list
endef

# nonfinite_plan: folder under the work folder, more options
define nonfinite_plan
	python3 eco/nonfinite_patch.py $(addprefix --liberty ,$(EQ_LIBS)) --def $(NONFINITE_DEF) --netlist $(NONFINITE_SYNTH) \
	  --chains $(NONFINITE_CHAINS) --arrivals $(NONFINITE_WORK)/patch/arrivals.tsv --spef $(NONFINITE_SPEF) \
	  --spef-out $(NONFINITE_WORK)/$(1)/SS.spef --out $(NONFINITE_WORK)/$(1) $(2) 2>&1 | tee $(NONFINITE_LOGS)/$(1).log
endef

# nonfinite_router: folder of the patch under the work folder, more variables
define nonfinite_router
	. $(NONFINITE_WORK)/flow.sh; \
	NONFINITE_DB=$(NONFINITE_DB) NONFINITE_PATCH=$(NONFINITE_WORK)/$(1)/patch.tsv NONFINITE_SPEF=$(NONFINITE_WORK)/$(1)/SS.spef \
	NONFINITE_SS_LIBRARIES=$(NONFINITE_LIBERTY)/SS.list NONFINITE_FF_LIBRARIES=$(NONFINITE_LIBERTY)/FF.list \
	NONFINITE_FUNC_SDC=$(FUNC_SDC) NONFINITE_SHIFT_SDC=$(SHIFT_SDC) NONFINITE_PARASITICS=flow/scripts/parasitics.tcl \
	NONFINITE_RULES=$$PLATFORM_DIR/rcx_patterns.rules NONFINITE_DONT_USE='$(ORFS_DONT_USE)' \
	NONFINITE_LAYER_ADJUSTMENT=0.25 NONFINITE_PADDING=$$CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
	NONFINITE_DRT_ITERATIONS=$$DETAILED_ROUTE_END_ITERATION NONFINITE_ANTENNA_ROUNDS=$$MAX_REPAIR_ANTENNAS_ITER_DRT \
	NONFINITE_FILL_CELLS="$$FILL_CELLS" NONFINITE_PREFIX=nonfinite_ NONFINITE_PROTECT=r_tready \
	NONFINITE_FLOPS=$$(wc -l < $(NONFINITE_WORK)/$(1)/flops.tsv) \
	NONFINITE_SETUP_MARGIN=$(NONFINITE_SETUP_MARGIN) NONFINITE_HOLD_MARGIN=$(NONFINITE_HOLD_MARGIN) \
	NONFINITE_ISOLATE_SLACK=$(NONFINITE_ISOLATE_SLACK) NONFINITE_BUFFER=BUFx2_ASAP7_75t_R \
	NONFINITE_COMPENSATE_ROUNDS=$(NONFINITE_COMPENSATE_ROUNDS) NONFINITE_LEAF_HOLD_MARGIN=$(NONFINITE_LEAF_HOLD_MARGIN) \
	NONFINITE_CLOCK_REACH=$(NONFINITE_CLOCK_REACH) NONFINITE_HOLD_WIRES=$(NONFINITE_HOLD_WIRES) NONFINITE_GRAFT=$(NONFINITE_GRAFT) \
	NONFINITE_RESULTS=$(NONFINITE_RESULTS) NONFINITE_LOGS=$(NONFINITE_LOGS) $(2) \
	  $(PNR_EXE) -exit -no_init -threads $(NONFINITE_THREADS) eco/nonfinite.tcl 2>&1 | tee $(NONFINITE_LOGS)/router_$(1).log
endef

# synthesis of the patched RTL with the release settings
$(NONFINITE_KEYS)/synth.key: $(NONFINITE_SRC)/applied FORCE
	$(call write_key,$@,$(NONFINITE_RTL) $(SYNTH_SCRIPT_FILE) tools/tools.mk $(FUNC_SDC),$(SYNTH_DONT_USE) $(SYNC_MODULES) clk $(CLK_PERIOD_PS) ps)

$(NONFINITE_SYNTH): NUM_CORES := $(NONFINITE_THREADS)
$(NONFINITE_SYNTH): $(NONFINITE_KEYS)/synth.key
	$(call synth_run,$(NONFINITE_SYNTH_DIR),$(DESIGN_NAME),$(NONFINITE_RTL),$(FUNC_SDC))

.PHONY: nonfinite-synth
nonfinite-synth: $(NONFINITE_SYNTH)

# the stage
$(NONFINITE_KEYS)/eco.key: $(NONFINITE_SYNTH) FORCE
	@for input in $(NONFINITE_DB) $(NONFINITE_DEF) $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.gds \
	  $(NONFINITE_SPEF) $(NONFINITE_CHAINS); do \
	  test -f $$input || { echo "The functional ECO needs $$input: build the leakage-recovery ECO and its sign-off first"; exit 1; }; \
	done
	$(call write_key,$@,$(NONFINITE_SYNTH) $(NONFINITE_DB) $(NONFINITE_DEF) $(ECO_RESULTS)/6_final.sdc \
	  $(NONFINITE_SPEF) $(NONFINITE_CHAINS) $(FUNC_SDC) $(SHIFT_SDC) flow/scripts/parasitics.tcl $(NONFINITE_SCRIPTS), \
	  $(NONFINITE_SETUP_MARGIN) $(NONFINITE_HOLD_MARGIN) $(NONFINITE_ISOLATE_SLACK) $(NONFINITE_COMPENSATE_ROUNDS) $(NONFINITE_LEAF_HOLD_MARGIN) $(NONFINITE_CLOCK_REACH) $(NONFINITE_HOLD_WIRES) $(NONFINITE_GRAFT) $(ORFS_DONT_USE) $(FLOW_SETTINGS) clk $(CLK_PERIOD_PS) ps)

$(NONFINITE_RESULTS)/6_final.gds: $(NONFINITE_KEYS)/eco.key
	rm -rf $(NONFINITE_RESULTS) $(NONFINITE_LOGS) $(NONFINITE_WORK)/objects $(NONFINITE_WORK)/patch $(NONFINITE_WORK)/trial
	mkdir -p $(NONFINITE_RESULTS) $(NONFINITE_LOGS) $(NONFINITE_WORK)/patch $(NONFINITE_WORK)/trial
	date +%s > $(NONFINITE_WORK)/started
	$(call nonfinite_liberty,SS,SLOW_LIB_FILES)
	$(call nonfinite_liberty,FF,FAST_LIB_FILES)
	$(NONFINITE_ORFS) $(addprefix print-,$(NONFINITE_FLOW_VARIABLES)) | sed -n 's/^\([A-Z_]*\): \(.*\)/export \1="\2"/p' \
	  > $(NONFINITE_WORK)/flow.sh
	. $(NONFINITE_WORK)/flow.sh; \
	NONFINITE_DB=$(NONFINITE_DB) NONFINITE_ARRIVALS=$(NONFINITE_WORK)/patch/arrivals.tsv NONFINITE_RELEASED_SPEF=$(NONFINITE_SPEF) \
	NONFINITE_SS_LIBRARIES=$(NONFINITE_LIBERTY)/SS.list NONFINITE_FF_LIBRARIES=$(NONFINITE_LIBERTY)/FF.list \
	NONFINITE_FUNC_SDC=$(FUNC_SDC) NONFINITE_SHIFT_SDC=$(SHIFT_SDC) NONFINITE_RESULTS=$(NONFINITE_RESULTS) NONFINITE_LOGS=$(NONFINITE_LOGS) \
	  $(PNR_EXE) -exit -no_init -threads $(NONFINITE_THREADS) eco/nonfinite.tcl 2>&1 | tee $(NONFINITE_LOGS)/arrivals.log
	@echo "Planning a trial patch"
	$(call nonfinite_plan,trial,)
	$(call nonfinite_router,trial,NONFINITE_PROBE=$(NONFINITE_WORK)/trial/critical.txt)
	@echo "Planning the patch, with the endpoints that missed setup in the trial taken first"
	$(call nonfinite_plan,patch,--critical $(NONFINITE_WORK)/trial/critical.txt)
	$(call nonfinite_router,patch,)
	cp $(ECO_RESULTS)/6_final.sdc $(NONFINITE_RESULTS)/6_final.sdc
	cp $(NONFINITE_WORK)/patch/scan_chains.txt $(NONFINITE_RESULTS)/scan_chains.txt
	$(NONFINITE_ORFS) do-gds
	python3 eco/nonfinite_gds.py $(NONFINITE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds | tee $(NONFINITE_LOGS)/gds_vias.log
	@echo "Checking the ECO's netlist against files.synth, register by register"
	$(call equivalence_paired,$(NONFINITE_RESULTS)/6_final.v,$(NONFINITE_WORK)/equivalence_synth,$(NONFINITE_SYNTH),$(NONFINITE_RTL),$(NONFINITE_THREADS)) \
	  2>&1 | tee $(abspath $(NONFINITE_LOGS))/equivalence_synth.log
	@echo "Functional ECO stage: $$(( $$(date +%s) - $$(cat $(NONFINITE_WORK)/started) )) s" | tee $(NONFINITE_LOGS)/time.log

.PHONY: nonfinite
nonfinite: $(NONFINITE_RESULTS)/6_final.gds

# Checks of the stage's result: every endpoint by random simulation against files.synth, the
# equivalence checker against files.synth register by register and against the patched RTL, and a
# shift through every chain.
.PHONY: nonfinite-check nonfinite-compare nonfinite-equivalence-synth nonfinite-equivalence nonfinite-scan
nonfinite-check: nonfinite-compare nonfinite-equivalence-synth nonfinite-equivalence nonfinite-scan

nonfinite-compare: $(NONFINITE_RESULTS)/6_final.gds
	python3 eco/nonfinite_patch.py $(addprefix --liberty ,$(EQ_LIBS)) --def $(NONFINITE_RESULTS)/6_final.def \
	  --netlist $(NONFINITE_SYNTH) --out $(NONFINITE_WORK)/compare --compare-only 2>&1 | tee $(NONFINITE_LOGS)/compare.log

nonfinite-equivalence-synth: $(NONFINITE_RESULTS)/6_final.gds
	$(call equivalence_paired,$(NONFINITE_RESULTS)/6_final.v,$(NONFINITE_WORK)/equivalence_synth,$(NONFINITE_SYNTH),$(NONFINITE_RTL),$(NONFINITE_THREADS))

nonfinite-equivalence: $(NONFINITE_RESULTS)/6_final.gds
	$(call equivalence_run_on,$(NONFINITE_RESULTS)/6_final.v,$(NONFINITE_WORK)/equivalence,$(NONFINITE_RTL),$(NONFINITE_SYNTH_DIR)/stages,$(NONFINITE_THREADS))

nonfinite-scan: $(NONFINITE_RESULTS)/6_final.gds
	python3 scripts/scan_shift.py --netlist $(NONFINITE_RESULTS)/6_final.v --chains $(NONFINITE_RESULTS)/scan_chains.txt \
	  --build $(NONFINITE_WORK)/scan --threads $(NONFINITE_THREADS)
