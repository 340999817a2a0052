# Floorplan settings

# Release 1.0 sized its core for 53% of cells and macros, 1.2 wide to 1 high. Later releases and
# revisions drop into the same slot, so both grades take that die and core as fixed coordinates.
# Pins and macros follow from the outline.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 157.562 131.963
export CORE_AREA = 2.052 2.160 155.520 129.870
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/record_area.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supply.tcl
