# ORFS settings for rnea_tile from the floorplan on: scan, clock tree,
# routing and finishing. Synthesis reads config.mk alone.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners
# Repair sees SS and FF together, so hold is closed at the fast corner too.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The flow times scan_en and test_mode as free inputs, so shift paths get
# hold repair. Sign-off holds them per mode instead.
export TILE_FLOW_SDC = $(PROJECT_ROOT)/constraints/rnea_tile_flow.sdc
export TILE_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export TILE_FLOW = $(PROJECT_ROOT)/flow/rnea_tile

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/rnea_tile/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/rnea_tile/scan_stitch.tcl
export SCAN_CHAINS ?= $(PROJECT_ROOT)/build/rnea_tile/scan_chains.txt

# clock tree, repair and routing
include $(PROJECT_ROOT)/flow/rnea_tile/closure.mk
