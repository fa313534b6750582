# ORFS settings for the synthesis of ECO 1's grafted logic, as the top's
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = eco1_graft
export DESIGN_NICKNAME = eco1_graft

# GRAFT_RTL comes from the Makefile: graft.sv and the patched RTL's
# port_wait.sv and clock_gate.sv.
export VERILOG_FILES = $(GRAFT_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/rbd_grad_eco1/graft.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# libraries and synthesis, as in flow/rbd_grad/config.mk
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER ?= WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA ?= 0
