# nqg layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export PLATFORM = asap7
export DESIGN_NAME = nqg
export DESIGN_NICKNAME = nqg

# constraints
export SDC_FILE = $(FLOW_DIR)/constraints/nqg_func.sdc
export NQG_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# libraries: RVT first, so that flops and clock buffers are RVT; slow and fast corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MASTERS = fakeram_256x64 fakeram7_256x32
export SYNC_MODULES = sync_2ff reset_sync
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# floorplan: 53% of the core for cells and macros, 1.2 wide to 1 high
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

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_constraints.tcl

# clock tree: port budgets follow the tree, so the constraints are read again after it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# routing: signals on M2 to M7, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
