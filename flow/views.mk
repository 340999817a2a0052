# Hand-off views

VIEWS := build/views
VIEWS_THREADS := 4
FINAL = $(RESULTS)/6_final
VIEW := $(VIEWS)/$(DESIGN_NAME)
VIEW_FILES := $(addprefix $(VIEW),.gds .lef _ss.lib _ff.lib .v .spef .sdc)
MODEL_SDC := $(VIEWS)/model/$(DESIGN_NAME)_func.sdc
VIEWS_ORFS = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(abspath $(VIEWS)/logs) VIEWS_DIR=$(abspath $(VIEWS))

# The Makefile may include this file before it sets RESULTS and FUNC_SDC, so prerequisites that name
# them are expanded a second time, once every file has been read.
.SECONDEXPANSION:

.PHONY: views views-check
views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

# layout, netlist and constraints as the flow closed them
$(VIEW).gds: $$(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $$(FINAL).gds
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(VIEW).sdc: $$(FINAL).gds
	@mkdir -p $(@D)
	cp $(FINAL).sdc $@

# abstract and parasitics of the routed database
$(VIEW).lef $(VIEW).spef &: $$(FINAL).gds flow/scripts/write_abstract.tcl
	@mkdir -p $(VIEWS)/logs
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/scripts/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract run
	test -s $(VIEW).lef
	test -s $(VIEW).spef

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

# read the views back in a fresh session and compare the two corners
views-check:
	@mkdir -p $(VIEWS)/logs
	VIEWS_DIR=$(VIEWS) DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/check_views.tcl 2>&1 | tee $(VIEWS)/logs/check.log
	grep -q '^PASS views' $(VIEWS)/logs/check.log
