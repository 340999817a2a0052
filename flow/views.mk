# Hand-off views

VIEWS := build/views$(GRADE_SUFFIX)
VIEWS_THREADS := 4

# The views come from the leakage-recovery ECO. VIEWS_SOURCE=build/flow/results takes the flow's
# final layout instead.
VIEWS_SOURCE ?= $(ECO_RESULTS)
FINAL = $(VIEWS_SOURCE)/6_final
VIEW := $(VIEWS)/$(DESIGN_NAME)
VIEW_FILES := $(addprefix $(VIEW),.gds .lef _ss.lib _ff.lib .v .spef .sdc)
MODEL_SDC := $(VIEWS)/model/$(DESIGN_NAME)_func.sdc
VIEWS_ORFS = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(abspath $(VIEWS)/logs) VIEWS_DIR=$(abspath $(VIEWS)) \
  VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE))

# Drop the tool's version line from every view that is committed, because it names the tool and
# would make a committed view differ from a rebuilt one after a tool update.
STRIP_VERSION := sed -i '1{/generated-by:/d}'

# The Makefile may include this file before it sets FUNC_SDC, so prerequisites that name it are
# expanded a second time, once every file has been read.
.SECONDEXPANSION:

.PHONY: views views-check
views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

# record the source, so that every view is made again when it changes
VIEWS_KEY := $(VIEWS)/source.key
$(VIEWS_KEY): FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_SOURCE)) | cmp -s - $@ || echo $(abspath $(VIEWS_SOURCE)) > $@

# layout, netlist and constraints as the source holds them
# The GDS takes a fixed time stamp in place of the build time, so that a rebuild gives the same sum.
$(VIEW).gds: $$(FINAL).gds $(VIEWS_KEY) scripts/gds_fixed_time.py
	@mkdir -p $(@D)
	python3 scripts/gds_fixed_time.py $< $@

$(VIEW).v: $$(FINAL).gds $(VIEWS_KEY)
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(VIEW).sdc: $$(FINAL).gds $(VIEWS_KEY)
	@mkdir -p $(@D)
	cp $(FINAL).sdc $@
	$(STRIP_VERSION) $@

# abstract of the routed database
$(VIEW).lef: $$(FINAL).gds $(VIEWS_KEY) flow/scripts/write_abstract.tcl
	@mkdir -p $(VIEWS)/logs
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/scripts/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract run
	test -s $@
	$(STRIP_VERSION) $@

# Parasitics of the routed database, extracted by OpenROAD from the final DEF as sign-off extracts
# them (see the tools' notes), and read by the models and their check. The date is emptied, so that
# a rebuild gives the same sum.
$(VIEW).spef: $$(FINAL).gds $(VIEWS_KEY) flow/scripts/extract_views.tcl
	@mkdir -p $(VIEWS)/logs
	rm -f $@
	$(VIEWS_ORFS) OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/scripts/extract_views.tcl) RUN_LOG_NAME_STEM=extraction run
	test -s $@
	sed -i '1,20s/^\*DATE ".*"$$/*DATE ""/' $@
	head -20 $@ | grep -q '^\*DATE ""$$'

# Write the timing models from the functional constraints without their driving cells, because the
# model would count the input driver into every arc.
$(MODEL_SDC): $$(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

# Write each corner's model in a session of its own with only that corner's libraries, because with
# both loaded the fast model takes the slow clock-to-output delays.
$(VIEW)_ss.lib: MODEL_CORNER := slow
$(VIEW)_ff.lib: MODEL_CORNER := fast
$(VIEW)_%.lib: $$(FINAL).gds $(VIEW).spef $(MODEL_SDC) flow/scripts/write_timing_model.tcl
	@mkdir -p $(VIEWS)/logs
	$(VIEWS_ORFS) CORNERS=$(MODEL_CORNER) MODEL_SDC=$(abspath $(MODEL_SDC)) MODEL_LIB=$(abspath $@) \
	  RUN_SCRIPT=$(abspath flow/scripts/write_timing_model.tcl) RUN_LOG_NAME_STEM=$(DESIGN_NAME)_$* run
	test -s $@
	$(STRIP_VERSION) $@

# read the views back in a fresh session and compare the two corners
views-check:
	@mkdir -p $(VIEWS)/logs
	VIEWS_DIR=$(VIEWS) DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/check_views.tcl 2>&1 | tee $(VIEWS)/logs/check.log
	grep -q '^PASS views' $(VIEWS)/logs/check.log

# commit the abstract, the models and the constraints, a grade's in a folder of its own and release
# 1.2's beside the released ones
COMMITTED_VIEWS := $(addprefix $(VIEW),.lef _ss.lib _ff.lib .sdc)
COMMITTED_DIR := views$(if $(GRADE),/$(GRADE))

.PHONY: views-commit
views-commit: views
	@mkdir -p $(COMMITTED_DIR)
	cp $(COMMITTED_VIEWS) $(COMMITTED_DIR)/
	@echo "Copied $(notdir $(COMMITTED_VIEWS)) from $(VIEWS_SOURCE) into $(COMMITTED_DIR)/"

# The GDS stamp must refuse a file that is not a GDS stream.
.PHONY: gds-time-fails
gds-time-fails:
	@mkdir -p $(VIEWS)
	! python3 scripts/gds_fixed_time.py $(VIEW).lef $(VIEWS)/not_a_stream.gds | tee $(VIEWS)/gds_time_fails.log
	grep -q '^FAIL GDS time: .*does not start with a HEADER record' $(VIEWS)/gds_time_fails.log
	@echo "The GDS stamp refused a file that is not a GDS stream, as it must"

# timing models against flat timing of the netlist, each corner and each side in a session of its own
MODEL_CHECK := $(VIEWS)/check_models
MODEL_CHECK_ORFS = $(ORFS) NUM_CORES=$(VIEWS_THREADS) OPENROAD_EXE=$(shell command -v openroad) \
  LOG_DIR=$(abspath $(MODEL_CHECK)) VIEWS_DIR=$(abspath $(VIEWS)) MODEL_SDC=$(abspath $(MODEL_SDC)) \
  RUN_SCRIPT=$(abspath scripts/check_models.tcl)

# model_check: step, corner, model, log name
define model_check
	$(MODEL_CHECK_ORFS) CHECK_STEP=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(abspath $(3)) \
	  CHECK_FIGURES=$(abspath $(MODEL_CHECK)/$(2)_flat.tcl) RUN_LOG_NAME_STEM=$(4) run
endef

$(MODEL_CHECK)/%_flat.tcl: $(VIEW).v $(VIEW).spef $(MODEL_SDC) scripts/check_models.tcl
	@mkdir -p $(@D)
	$(call model_check,flat,$*,$(VIEW)_$*.lib,$*_flat)
	test -s $@

.PHONY: check-models check-models-fails
check-models: $(MODEL_CHECK)/ss_flat.tcl $(MODEL_CHECK)/ff_flat.tcl $(VIEW).lef $(VIEW)_ss.lib $(VIEW)_ff.lib
	status=0; \
	$(call model_check,model,ss,$(VIEW)_ss.lib,ss_model) || status=1; \
	$(call model_check,model,ff,$(VIEW)_ff.lib,ff_model) || status=1; \
	exit $$status
	grep -q '^PASS models ss' $(MODEL_CHECK)/ss_model.log
	grep -q '^PASS models ff' $(MODEL_CHECK)/ff_model.log

# damage_model: pin, constraint type, ps added to each of its tables
damage_model = perl -s -pe '$$in = /"\Q$$port\E"/ if /^\s*pin\(/; $$on = 0 if /^\s*(pin|timing)\(/; \
  $$on = $$in if /timing_type : \Q$$type\E;/; s/-?\d+(\.\d+)?/$$&+$$add/ge if $$on && /^\s*(values\()?"/' \
  -- -port='$(1)' -type=$(2) -add=$(3)

# The check must refuse an SS model with 30 ps more setup at w_tdata[0], which is pessimistic, and
# 10 ps less hold at w_tdata[1], which is optimistic.
DAMAGED_MODEL := $(MODEL_CHECK)/$(DESIGN_NAME)_ss_damaged.lib

check-models-fails: $(MODEL_CHECK)/ss_flat.tcl $(VIEW).lef $(VIEW)_ss.lib
	$(call damage_model,w_tdata[0],setup_rising,30) $(VIEW)_ss.lib \
	  | $(call damage_model,w_tdata[1],hold_rising,-10) > $(DAMAGED_MODEL)
	test $$(diff $(VIEW)_ss.lib $(DAMAGED_MODEL) | grep -c '^>') -eq 32
	! $(call model_check,model,ss,$(DAMAGED_MODEL),ss_damaged)
	grep '^FAIL models ss: .*setup at w_tdata\[0\] is .* ps pessimistic' $(MODEL_CHECK)/ss_damaged.log
	grep '^FAIL models ss: .*hold at w_tdata\[1\] is .* ps optimistic' $(MODEL_CHECK)/ss_damaged.log
	@echo "The model check refused an SS model with a setup arc 30 ps too high and a hold arc 10 ps too low, as it must"

# The model step must stop on each planted fault of its script: outputs whose arrival moves between
# its two timings, and fewer tables shifted than it found.
MODEL_FAULTS := $(VIEWS)/model_faults
# model_fault: fault, message that the log must hold
define model_fault
	! $(VIEWS_ORFS) LOG_DIR=$(abspath $(MODEL_FAULTS)) CORNERS=slow MODEL_FAULT=$(1) \
	  MODEL_SDC=$(abspath $(MODEL_SDC)) MODEL_LIB=$(abspath $(MODEL_FAULTS))/$(1).lib \
	  RUN_SCRIPT=$(abspath flow/scripts/write_timing_model.tcl) RUN_LOG_NAME_STEM=$(1) run
	grep -q 'Planted fault: $(1)' $(MODEL_FAULTS)/$(1).log
	grep -q '$(2)' $(MODEL_FAULTS)/$(1).log
endef

.PHONY: model-shift-fails
model-shift-fails: $$(FINAL).gds $(VIEW).spef $(MODEL_SDC)
	@mkdir -p $(MODEL_FAULTS)
	$(call model_fault,output,The model leaves out delay at outputs)
	$(call model_fault,table,Shifted [0-9]* constraint tables of the model. not [0-9]*)
	@echo "The model step stopped on both planted faults, as it must"
