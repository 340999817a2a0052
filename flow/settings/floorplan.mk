# Floorplan settings

# 53% of the core for cells and macros, 1.2 wide to 1 high
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.8333
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/record_area.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supply.tcl
