# ORFS settings for rnea_tile
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rnea_tile
export DESIGN_NICKNAME = rnea_tile
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# design
TILE_RTL ?= $(shell python3 $(PROJECT_ROOT)/flow/common/rtl_files.py --top rnea_tile \
  $(wildcard $(PROJECT_ROOT)/rtl/rbd_pkg.sv $(PROJECT_ROOT)/rtl/rnea_schedule_pkg.sv) \
  $(filter-out %/rbd_pkg.sv %/rnea_schedule_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rnea_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# libraries
# LVT comes first, so flops and clock buffers are LVT. Synthesis and
# placement see the SS corner only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER ?= WC

# synthesis
# Hierarchy is kept down to the smallest module, so the lanes' Booth, tree and
# adder stages stay as written. The stock adder map (FAx1, HAxp5) is left out
# because it gives slow carry-save trees.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA ?= 0

# The program store (512 words of 58 bits at 3 lanes) is read as a ROM and
# mapped to logic; the force file is flops by design.
export SYNTH_MEMORY_MAX_BITS = 29696

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/rnea_tile/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/rnea_tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/rnea_tile/pdn.tcl
export TILE_UTILIZATION = 58
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY ?= 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Placement and repair add buffers with their supply pins open.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_connect.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/global_connect.tcl
