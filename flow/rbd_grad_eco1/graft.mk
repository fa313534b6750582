# ORFS settings for the synthesis of ECO 1's grafted logic: the top's own,
# with the graft as the design
include $(dir $(lastword $(MAKEFILE_LIST)))../rbd_grad/config.mk

export DESIGN_NAME = eco1_graft
export DESIGN_NICKNAME = eco1_graft

# GRAFT_RTL comes from the Makefile: graft.sv and the patched RTL's
# port_wait.sv and clock_gate.sv.
export VERILOG_FILES = $(GRAFT_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/rbd_grad_eco1/graft.sdc
