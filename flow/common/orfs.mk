# Shared make settings for running ORFS on one block in place
#
# A level sets PREFIX_NAME, PREFIX_CONFIG, PREFIX_BUILD and PREFIX_THREADS
# and runs ORFS targets with $(call orfs,PREFIX,TARGETS,VARIABLES). Stages
# are stamped by content with $(call stamp,STAMP,FILES,SETTINGS).

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which SDFH replaces.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The ORFS call runs its goals one after another (-j1), whatever -j the
# project's make has: ORFS's goals and its own sub-makes read each other's
# results, and under a parallel job server they ran at once.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$($(1)_CONFIG) WORK_HOME=$(CURDIR)/$($(1)_BUILD)/orfs \
  NUM_CORES=$($(1)_THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' $(3) $(2)

# results folder of a block's ORFS run
orfs_results = $($(1)_BUILD)/orfs/results/asap7/$($(1)_NAME)/base

# stamp STAMP FILES SETTINGS
# Settings are hashed with the checkout's path taken out, so a checkout at
# another path reuses a build folder of the same content.
stamp = @$(PYTHON) flow/common/stamp.py $(1) $(2) -- '$(subst $(CURDIR)/,,$(3))'

.PHONY: FORCE
FORCE:
