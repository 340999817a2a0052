# Leakage recovery ECO

ECO := build/eco$(GRADE_SUFFIX)
ECO_WORK := build/eco_work$(GRADE_SUFFIX)
ECO_RESULTS := $(ECO)/results
ECO_LOGS := $(ECO)/logs
ECO_LIBERTY := $(ECO_WORK)/liberty
ECO_KEYS := $(ECO_WORK)/keys
ECO_THREADS := 4

# inputs: the closed database and what sign-off extracted and timed on it
ECO_DB := $(RESULTS)/6_final.odb
ECO_SDC := $(RESULTS)/6_final.sdc
ECO_PARASITICS := $(SIGNOFF_OUT)/parasitics
ECO_SIGNOFF_TIMING := $(SIGNOFF_OUT)/timing
ECO_SCRIPTS := eco/vt_recovery.tcl eco/eco_check.tcl eco/gds_vias.py

# Swaps per round, the setup margin added to the measured difference from sign-off (ps), and the
# slew and capacitance margins as shares of their limits.
ECO_BATCH := 2000
ECO_MARGIN := 5
ECO_SLEW_BAND := 0.1
ECO_CAPACITANCE_BAND := 0.1

# the layout flow for the GDS merge, on the ECO's own folders
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ECO_WORK)) \
  RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(ECO_LOGS)) \
  REPORTS_DIR=$(abspath $(ECO_WORK)/reports) OBJECTS_DIR=$(abspath $(ECO_WORK)/objects) \
  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(FLOW_SETTINGS)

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

# eco_check: corner, database, figures file, and the closed database's figures where hold must not
# get worse (FF)
define eco_check
	ECO_CORNER=$(1) ECO_LIBRARIES=$(ECO_LIBERTY)/$(1).list ECO_CHECK_DB=$(2) ECO_SPEF=$(ECO_PARASITICS)/$(1).spef \
	ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_FIGURES=$(3) $(if $(4),ECO_REFERENCE=$(4)) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) eco/eco_check.tcl 2>&1 | tee $(3:.tsv=.log)
endef

$(ECO_KEYS)/eco.key: FORCE
	@for input in $(ECO_DB) $(ECO_SDC) $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_PARASITICS)/TT.spef \
	  $(ECO_SIGNOFF_TIMING)/func/SS/sta.tsv $(ECO_SIGNOFF_TIMING)/shift/SS/sta.tsv; do \
	  test -f $$input || { echo "The ECO needs $$input: close the block and run its sign-off first"; exit 1; }; \
	done
	$(call write_key,$@,$(ECO_DB) $(ECO_SDC) $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_PARASITICS)/TT.spef \
	  $(ECO_SIGNOFF_TIMING)/func/SS/sta.tsv $(ECO_SIGNOFF_TIMING)/shift/SS/sta.tsv $(FUNC_SDC) $(SHIFT_SDC) eco/eco.mk $(ECO_SCRIPTS), \
	  $(ECO_BATCH) $(ECO_MARGIN) $(ECO_SLEW_BAND) $(ECO_CAPACITANCE_BAND) $(ORFS_DONT_USE) $(FLOW_SETTINGS))

$(ECO_RESULTS)/6_final.gds: $(ECO_KEYS)/eco.key
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/objects
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(call eco_liberty,SS,SLOW_LIB_FILES)
	$(call eco_liberty,FF,FAST_LIB_FILES)
	$(call eco_liberty,TT,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
	ECO_DB=$(ECO_DB) ECO_SPEF=$(ECO_PARASITICS)/SS.spef ECO_LIBRARIES=$(ECO_LIBERTY)/SS.list \
	ECO_FUNC_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_LOGS=$(ECO_LOGS) ECO_BATCH=$(ECO_BATCH) ECO_MARGIN=$(ECO_MARGIN) \
	ECO_SLEW_BAND=$(ECO_SLEW_BAND) ECO_CAPACITANCE_BAND=$(ECO_CAPACITANCE_BAND) \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) eco/vt_recovery.tcl 2>&1 | tee $(ECO_LOGS)/vt_recovery.log
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	python3 eco/gds_vias.py $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds | tee $(ECO_LOGS)/gds_vias.log
	$(call eco_check,FF,$(ECO_DB),$(ECO_LOGS)/closed_FF.tsv)
	$(call eco_check,FF,$(ECO_RESULTS)/6_final.odb,$(ECO_LOGS)/eco_FF.tsv,$(ECO_LOGS)/closed_FF.tsv)
	$(call eco_check,TT,$(ECO_DB),$(ECO_LOGS)/closed_TT.tsv)
	$(call eco_check,TT,$(ECO_RESULTS)/6_final.odb,$(ECO_LOGS)/eco_TT.tsv)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds
