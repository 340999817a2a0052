# Clock tree settings

# Port budgets follow the tree, so the constraints are read again after it.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# Port registers must sit within 30 ps of the mean arrival and clock pins within 60 ps of slew at
# the typical corner; the tree aims at both at the slow one.
# The tree is built from BUFx4 to BUFx12f in SLVT at both grades. With the leaf gates, trees of RVT
# or LVT buffers took 575 and 631 buffers at 1.1 GHz against 363, drew 0.5 to 0.9 mW more at TT,
# and RVT missed the insertion limit by 50 ps. The SLVT buffers leak about 0.01 mW at TT.
# CTS_BUF_DISTANCE, where a grade sets it, bounds the wire between two cells of the tree.
CLOCK_BUFFERS = $(foreach size,4 4f 6f 8 10 12 12f,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60 \
  -buf_list {$(CLOCK_BUFFERS)} $(if $(CTS_BUF_DISTANCE),-distance_between_buffers $(CTS_BUF_DISTANCE))

# Repair keeps 10 ps of hold at FF beyond the estimate, for the extracted wires to take. The SRAM
# inputs ask about 50 ps of hold of their own, which their timing views carry.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
