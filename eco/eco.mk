# Leakage recovery ECO

ECO := build/eco$(GRADE_SUFFIX)
ECO_WORK := build/eco_work$(GRADE_SUFFIX)
ECO_RESULTS := $(ECO)/results
ECO_LOGS := $(ECO)/logs
ECO_LIBERTY := $(ECO_WORK)/liberty
ECO_KEYS := $(ECO_WORK)/keys
ECO_SWAPPED := $(ECO_WORK)/swapped
ECO_DOWNSIZED := $(ECO_WORK)/downsized
ECO_THREADS := 4

# inputs: the closed database and what sign-off extracted, timed and simulated on it
ECO_DB := $(RESULTS)/6_final.odb
ECO_SDC := $(RESULTS)/6_final.sdc
ECO_GDS := $(RESULTS)/6_final.gds
ECO_PARASITICS := $(SIGNOFF_OUT)/parasitics
ECO_SIGNOFF_TIMING := $(SIGNOFF_OUT)/timing
ECO_ACTIVITY := $(SIGNOFF_OUT)/activity/activity.tcl
ECO_SCRIPTS := eco/downsize.tcl eco/vt_recovery.tcl eco/eco_check.tcl eco/gds_vias.py
ECO_INPUTS = $(ECO_DB) $(ECO_SDC) $(ECO_GDS) $(ECO_ACTIVITY) $(foreach corner,SS FF TT,$(ECO_PARASITICS)/$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_SIGNOFF_TIMING)/$(mode)/$(corner)/sta.tsv))

# Resizes or swaps per round, the setup margin added to the measured difference from sign-off (ps),
# the slew and capacitance margins as shares of their limits, and the routes that resizing may take
# before it gives up on the misses that it foretells.
ECO_BATCH := 2000
ECO_MARGIN := 5
ECO_SLEW_BAND := 0.1
ECO_CAPACITANCE_BAND := 0.1
ECO_ROUTE_ATTEMPTS := 3

# the layout flow for its settings and the GDS merge, on the ECO's own folders
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ECO_WORK)) \
  RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(ECO_LOGS)) \
  REPORTS_DIR=$(abspath $(ECO_WORK)/reports) OBJECTS_DIR=$(abspath $(ECO_WORK)/objects) \
  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(FLOW_SETTINGS)

# eco_flow: a variable of the layout flow as the flow sets it, in quotes
eco_flow = "$$($(ECO_ORFS) print-$(1) | sed -n 's/^$(1): //p')"

# eco_liberty: corner, the flow's variables that list its libraries
# OpenSTA passes no clock edge through an ICG whose enable input is held at 1, so in shift the
# registers behind the clock gates would go untimed. The copies of the sequential libraries drop
# the condition on the gate's clock arc, as sign-off does.
define eco_liberty
	@mkdir -p $(ECO_LIBERTY)
	for library in $$($(ECO_ORFS) $(addprefix print-,$(2)) | sed -n 's/^[A-Z_]*: //p'); do \
	  case $$library in \
	    */asap7sc7p5t_SEQ_*) \
	      sed '/when : "(ENA) + (!ENA \* SE)";/d' $$library > $(ECO_LIBERTY)/$$(basename $$library); \
	      echo $(abspath $(ECO_LIBERTY))/$$(basename $$library) ;; \
	    *) echo $$library ;; \
	  esac; \
	done > $(ECO_LIBERTY)/$(1).list
endef

# eco_check: corner, database, parasitics, figures file, and the closed database's figures where
# hold must keep its floor
# The closed database and the ECO's are both timed on the ECO's own extraction of their wires, so
# that the comparison sees the change of layout and not the change of extractor.
define eco_check
	ECO_CORNER=$(1) ECO_LIBRARIES=$(ECO_LIBERTY)/$(1).list ECO_CHECK_DB=$(2) ECO_SPEF=$(3) \
	ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_FIGURES=$(4) ECO_MARGIN=$(ECO_MARGIN) $(if $(5),ECO_REFERENCE=$(5)) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) eco/eco_check.tcl 2>&1 | tee $(4:.tsv=.log)
endef

# eco_downsize: 1 to resize or 0 to keep the Vt swaps alone, and the log's name
# Where resizing cannot be routed without an endpoint under the margin after the attempts, the
# stage runs again without resizing, so that the Vt swaps stand alone.
define eco_downsize
	ECO_DB=$(ECO_DB) ECO_SWAPS=$(ECO_LOGS)/swaps.tsv ECO_PARASITICS=$(ECO_PARASITICS) ECO_LIBERTY=$(ECO_LIBERTY) ECO_ACTIVITY=$(ECO_ACTIVITY) \
	ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING) ECO_RESIZE=$(1) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_DOWNSIZED=$(ECO_DOWNSIZED) ECO_LOGS=$(ECO_LOGS) ECO_BATCH=$(ECO_BATCH) ECO_MARGIN=$(ECO_MARGIN) \
	ECO_SLEW_BAND=$(ECO_SLEW_BAND) ECO_CAPACITANCE_BAND=$(ECO_CAPACITANCE_BAND) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	DONT_USE_CELLS='$(ORFS_DONT_USE)' FILL_CELLS=$(call eco_flow,FILL_CELLS) PLATFORM_DIR=$(call eco_flow,PLATFORM_DIR) \
	FASTROUTE_TCL=$(call eco_flow,FASTROUTE_TCL) MIN_ROUTING_LAYER=$(call eco_flow,MIN_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call eco_flow,MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call eco_flow,MAX_ROUTING_LAYER) \
	DETAILED_ROUTE_END_ITERATION=$(call eco_flow,DETAILED_ROUTE_END_ITERATION) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) eco/downsize.tcl 2>&1 | tee $(ECO_LOGS)/$(2).log
endef

$(ECO_KEYS)/eco.key: FORCE
	@for input in $(ECO_INPUTS); do \
	  test -f $$input || { echo "The ECO needs $$input: close the block and run its sign-off first"; exit 1; }; \
	done
	$(call write_key,$@,$(ECO_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) eco/eco.mk $(ECO_SCRIPTS), \
	  $(ECO_BATCH) $(ECO_MARGIN) $(ECO_SLEW_BAND) $(ECO_CAPACITANCE_BAND) $(ECO_ROUTE_ATTEMPTS) $(ORFS_DONT_USE) $(FLOW_SETTINGS))

# The Vt swaps come first, on the closed database and sign-off's parasitics, and resizing takes
# them over from their log. A swap to RVT also cuts the cell's internal power at TT, and it needs
# no new wire, so the swaps are judged on sign-off's own extraction and keep the narrower band.
# The vias are counted after the swaps, which keep every wire. Resizing reroutes nets, so its GDS is
# left to sign-off's DRC and LVS.
$(ECO_RESULTS)/6_final.gds: $(ECO_KEYS)/eco.key
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/objects $(ECO_SWAPPED) $(ECO_DOWNSIZED)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_SWAPPED)/logs $(ECO_DOWNSIZED)
	$(call eco_liberty,SS,SLOW_LIB_FILES)
	$(call eco_liberty,FF,FAST_LIB_FILES)
	$(call eco_liberty,TT,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
	ECO_DB=$(ECO_DB) ECO_SPEF=$(ECO_PARASITICS)/SS.spef ECO_LIBRARIES=$(ECO_LIBERTY)/SS.list \
	ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING) \
	ECO_RESULTS=$(ECO_SWAPPED) ECO_LOGS=$(ECO_LOGS) ECO_BATCH=$(ECO_BATCH) ECO_MARGIN=$(ECO_MARGIN) \
	ECO_SLEW_BAND=$(ECO_SLEW_BAND) ECO_CAPACITANCE_BAND=$(ECO_CAPACITANCE_BAND) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) eco/vt_recovery.tcl 2>&1 | tee $(ECO_LOGS)/vt_recovery.log
	$(ECO_ORFS) RESULTS_DIR=$(abspath $(ECO_SWAPPED)) LOG_DIR=$(abspath $(ECO_SWAPPED)/logs) \
	  OBJECTS_DIR=$(abspath $(ECO_SWAPPED)/objects) do-gds
	python3 eco/gds_vias.py $(ECO_SWAPPED)/6_final.gds $(ECO_GDS) | tee $(ECO_LOGS)/gds_vias.log
	$(call eco_downsize,1,downsize) || \
	  { grep -q 'still miss after' $(ECO_LOGS)/downsize.log && $(call eco_downsize,0,downsize_swaps_alone); }
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	$(call eco_check,SS,$(ECO_DB),$(ECO_DOWNSIZED)/closed.spef,$(ECO_LOGS)/closed_SS.tsv)
	$(call eco_check,SS,$(ECO_RESULTS)/6_final.odb,$(ECO_DOWNSIZED)/resized.spef,$(ECO_LOGS)/eco_SS.tsv,$(ECO_LOGS)/closed_SS.tsv)
	$(call eco_check,FF,$(ECO_DB),$(ECO_DOWNSIZED)/closed.spef,$(ECO_LOGS)/closed_FF.tsv)
	$(call eco_check,FF,$(ECO_RESULTS)/6_final.odb,$(ECO_DOWNSIZED)/resized.spef,$(ECO_LOGS)/eco_FF.tsv,$(ECO_LOGS)/closed_FF.tsv)
	$(call eco_check,TT,$(ECO_DB),$(ECO_DOWNSIZED)/closed.spef,$(ECO_LOGS)/closed_TT.tsv)
	$(call eco_check,TT,$(ECO_RESULTS)/6_final.odb,$(ECO_DOWNSIZED)/resized.spef,$(ECO_LOGS)/eco_TT.tsv)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds
