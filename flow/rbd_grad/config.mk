# ORFS settings for rbd_grad
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rbd_grad
export DESIGN_NICKNAME = rbd_grad
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_TOP = $(PROJECT_ROOT)/flow/rbd_grad

# design
# TOP_RTL comes from the Makefile, without the tile's files.
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rbd_grad_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# hardened tile and memories
# The tile's Liberty names it as a cell, so synthesis keeps every copy as a
# black box, and the memories likewise.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/rnea_tile/views
TOP_MEMORIES = fakeram_256x64 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rnea_tile.lef \
  $(foreach memory,$(TOP_MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rnea_tile_SS.lib \
  $(foreach memory,$(TOP_MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# libraries
# As in the tile: LVT first, SS for synthesis and placement. RVT stays in
# because the ports are driven by BUFx4_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER ?= WC

# synthesis
# The memories are macros, so slang infers none, and any register array
# stays flops.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
# Hierarchy is kept, so the broadcast registers at the quarter points are not
# merged into one register for all eight tiles.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA ?= 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_TOP)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_TOP)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_connect.tcl
export PRE_RESIZE_TCL = $(FLOW_TOP)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_TOP)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/global_connect.tcl
