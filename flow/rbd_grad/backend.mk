# ORFS settings for rbd_grad from the floorplan on: scan, clock tree,
# routing and finishing. Synthesis reads config.mk alone.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the tile's clock arrival at its flops, for the top's tree
export TILE_CLOCK ?= $(TILE_VIEWS)/rnea_tile_clock_SS.txt

# corners
# Repair sees SS and FF together, each with the tile's and the memories'
# views of its own corner.
TOP_MEMORY_LIBS = $(foreach memory,$(TOP_MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rnea_tile_SS.lib $(TOP_MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rnea_tile_FF.lib $(TOP_MEMORY_LIBS)

# The flow times scan_en and test_mode as free inputs, so shift paths get
# hold repair. Sign-off holds them per mode instead.
export TOP_FLOW_SDC = $(PROJECT_ROOT)/constraints/rbd_grad_flow.sdc
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints

# scan
export POST_FLOORPLAN_TCL = $(FLOW_TOP)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/scan_stitch.tcl
export SCAN_CHAINS ?= $(PROJECT_ROOT)/build/rbd_grad/scan_chains.txt

# clock tree
export PRE_CTS_TCL = $(FLOW_TOP)/clock.tcl
export POST_CTS_TCL = $(FLOW_TOP)/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Small clusters keep the leaf slew under the specification's 60 ps at TT
# (30 um clusters left 64 ps at the far flops of a routed tile leaf).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L

# repair
# Hold keeps 15 ps at each corner, and 50 ps more at the memory inputs
# (clock.tcl), whose views are typical only. A 10 ps margin left one scan
# link at -1.0 ps at FF after routing.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP)/route_setup.tcl
export SKIP_REPORT_METRICS = 1

# finishing
# M8 and M9 carry the supply mesh, and the platform gives them no
# resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/route_setup.tcl
TILE_GDS ?= $(PROJECT_ROOT)/build/rnea_tile/eco.gds
# The platform ships no layout of the memories, which stay empty cells in
# the GDS. The tile's layout is its last routed one.
export ADDITIONAL_GDS = $(TILE_GDS)
