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

# routing: signals on M2 to M7, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# settings by stage
include $(addprefix $(FLOW_DIR)/settings/,floorplan.mk place.mk cts.mk global_route.mk detail_route.mk finish.mk)
