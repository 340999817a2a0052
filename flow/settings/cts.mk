# Clock tree settings

# Port budgets follow the tree, so the constraints are read again after it.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# Port registers must sit within 30 ps of the mean arrival and clock pins within 60 ps of slew at
# the typical corner; the tree aims at both at the slow one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60

# Repair keeps 10 ps of hold at FF beyond the estimate, for the extracted wires to take. The SRAM
# inputs ask about 50 ps of hold of their own, which their timing views carry.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
