# rbd_grad_eco1: the top with ECO 1 (port wait counters), a functional ECO on
# the released top's routed database after its last repair

# The released RTL and benches stay as they are; ECO 1's change is a patch
# applied to a copy in the build folder, from which its synthesis, design
# file (eco/design.json) and benches are taken.
ECO1_SOURCE := build/eco1
# The ECO's last stage, whose database and GDS sign-off, the checks and the
# hand-off take
ECO1_LAST := eco1_clean
ECO1_PATCH := eco/eco1.patch
ECO1_SOURCE_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO1_PATCH)
ECO1_SOURCE_FILES := $(shell $(PYTHON) -c "import json; d = json.load(open('eco/design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: eco1-source
help::
	@echo "make eco1-source        released RTL and benches with ECO 1's patch  build/eco1/rtl, tb"
eco1-source: $(ECO1_SOURCE_FILES)

$(ECO1_SOURCE)/source.stamp: $(ECO1_SOURCE_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_SOURCE_INPUTS))

$(ECO1_SOURCE_FILES) &: $(ECO1_SOURCE)/source.stamp
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	touch $(ECO1_SOURCE_FILES)

# Synthesis of the patched RTL by the top's own script and settings, for
# sign-off's equivalence check of the ECO's netlist
ECO1_NAME := rbd_grad
ECO1_CONFIG := $(TOP_CONFIG)
ECO1_BUILD := $(ECO1_SOURCE)
ECO1_THREADS := $(TOP_THREADS)
# the top's RTL files in the patched copy, with the new unit
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(TOP_RTL)) $(ECO1_SOURCE)/rtl/port_wait.sv
ECO1_SYNTH_INPUTS := $(ECO1_RTL) constraints/rbd_grad_func.sdc $(TOP_TILE_VIEWS) $(TOP_CONFIG) flow/common/orfs.mk
ECO1_RESULTS := $(call orfs_results,ECO1)

.PHONY: eco1-synth
help::
	@echo "make eco1-synth         the patched RTL through the top's synthesis  build/eco1/synth.v"
eco1-synth: $(ECO1_SOURCE)/synth.v

$(ECO1_SOURCE)/synth.stamp: $(ECO1_SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_SYNTH_INPUTS),$(ECO1_RTL) $(TILE_VIEWS) $(ASAP7_DONT_USE) $(ECO1_THREADS))

$(ECO1_SOURCE)/synth.v: $(ECO1_SOURCE)/synth.stamp
	$(call orfs,ECO1,do-yosys-canonicalize do-yosys do-1_synth,TOP_RTL='$(abspath $(ECO1_RTL))' \
	  TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_CLOCK=$(abspath $(TILE_CLOCK)))
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

# ECO 1's grafted logic: graft.sv around the patched port_wait, synthesized
# by the top's script and settings, then flattened into the cell list that
# the ECO stage reads
GRAFT_NAME := eco1_graft
GRAFT_CONFIG := flow/rbd_grad_eco1/graft.mk
GRAFT_BUILD := build/rbd_grad_eco1/graft
GRAFT_THREADS := 2
GRAFT_RTL := flow/rbd_grad_eco1/graft.sv $(ECO1_SOURCE)/rtl/port_wait.sv $(ECO1_SOURCE)/rtl/clock_gate.sv
# The top's settings give synthesis the tile's LEF and Liberty (the routed
# tile's views), so they are inputs of the graft too and are made first.
GRAFT_TILE_VIEWS := $(ECO_TILE_VIEWS)
GRAFT_INPUTS := $(GRAFT_RTL) $(GRAFT_CONFIG) $(TOP_CONFIG) flow/rbd_grad_eco1/graft.sdc flow/common/orfs.mk \
  flow/rbd_grad_eco1/graft_cells.py $(GRAFT_TILE_VIEWS)/rnea_tile.lef $(GRAFT_TILE_VIEWS)/rnea_tile_SS.lib

.PHONY: eco1-graft
eco1-graft: $(GRAFT_BUILD)/graft_cells.tcl

$(GRAFT_BUILD)/graft.stamp: $(GRAFT_INPUTS) FORCE
	$(call stamp,$@,$(GRAFT_INPUTS),$(ASAP7_DONT_USE))

$(GRAFT_BUILD)/graft.v $(GRAFT_BUILD)/graft_cells.tcl &: $(GRAFT_BUILD)/graft.stamp
	$(call orfs,GRAFT,do-yosys-canonicalize do-yosys do-1_synth,GRAFT_RTL='$(abspath $(GRAFT_RTL))' \
	  TILE_VIEWS=$(abspath $(GRAFT_TILE_VIEWS)))
	cp $(call orfs_results,GRAFT)/1_2_yosys.v $(GRAFT_BUILD)/graft.v
	yosys -q -p 'read_verilog $(GRAFT_BUILD)/graft.v; write_json $(GRAFT_BUILD)/graft.json'
	$(PYTHON) flow/rbd_grad_eco1/graft_cells.py $(GRAFT_BUILD)/graft.json > $(GRAFT_BUILD)/graft_cells.tcl

# The ECO stage: the released top after its last repair (stage eco), with
# the graft added, placed, stitched, repaired and routed by eco1.tcl. Its
# result is the fill stage of an ORFS variant of its own in the ECO's build
# folder, which then writes the final database and the GDS with the tile's.
ECO1_STAGE_NAME := rbd_grad
ECO1_STAGE_CONFIG := $(TOP_BACKEND_CONFIG)
ECO1_STAGE_BUILD := build/rbd_grad_eco1
ECO1_STAGE_THREADS := $(TOP_THREADS)
ECO1_RESULTS_DIR := $(ECO1_STAGE_BUILD)/orfs/results/asap7/rbd_grad/eco1
ECO1_REPORTS := $(ECO1_STAGE_BUILD)/reports
ECO1_ORFS = $(call orfs,ECO1_STAGE,$(1),TOP_RTL='$(abspath $(TOP_RTL))' TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) \
  TILE_CLOCK=$(abspath $(TILE_CLOCK)) SCAN_CHAINS=$(CURDIR)/$(TOP_BUILD)/scan_chains.txt \
  TILE_GDS=$(abspath $(TILE_GDS)) FLOW_VARIANT=eco1 $(2))

# The repair keeps the released last repair's hold margin.
ECO1_HOLD_MARGIN := $(TOP_ECO_HOLD_MARGIN)
# New nets of small drivers longer than this (um) get a driving buffer.
ECO1_LONG_NET := 40
ECO1_SETTINGS := ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO1_LONG_NET=$(ECO1_LONG_NET) $(TOP_ROUTE_SETTINGS)
ECO1_INPUTS := $(TOP_BUILD)/eco.stamp $(GRAFT_BUILD)/graft.stamp flow/rbd_grad_eco1/eco1.tcl \
  flow/rbd_grad_eco1/query.tcl flow/rbd_grad_eco1/route.tcl constraints/rbd_grad_flow.sdc \
  flow/rbd_grad/eco_setup.tcl flow/rbd_grad/final_report.tcl flow/rbd_grad/detail_route_setup.tcl

.PHONY: eco1
help::
	@echo "make eco1               ECO 1 on the routed top after its last    build/rbd_grad_eco1/eco1.odb, eco1.gds"
	@echo "                        repair: cells, scan, repair, route        scan_chains.txt, reports/"
eco1: $(ECO1_STAGE_BUILD)/eco1.odb

$(ECO1_STAGE_BUILD)/eco1.stamp: $(ECO1_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_INPUTS),$(ECO_TILE_VIEWS) $(ECO1_SETTINGS))

$(ECO1_STAGE_BUILD)/eco1.odb $(ECO1_STAGE_BUILD)/eco1.gds $(ECO1_STAGE_BUILD)/scan_chains.txt &: $(ECO1_STAGE_BUILD)/eco1.stamp \
  $(TOP_BUILD)/eco.odb $(GRAFT_BUILD)/graft_cells.tcl $(call view_files,$(ECO_TILE_VIEWS))
	mkdir -p $(ECO1_RESULTS_DIR) $(ECO1_REPORTS)
	$(call ECO1_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad_eco1/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO1_IN=$(CURDIR)/$(TOP_BUILD)/eco.odb ECO1_OUT=$(CURDIR)/$(ECO1_RESULTS_DIR)/6_1_fill.odb \
	  ECO1_SDC=$(CURDIR)/constraints/rbd_grad_flow.sdc ECO1_SETUP=$(CURDIR)/flow/rbd_grad/eco_setup.tcl \
	  ECO1_GRAFT=$(CURDIR)/$(GRAFT_BUILD)/graft_cells.tcl ECO1_CHAINS_IN=$(CURDIR)/$(TOP_BUILD)/scan_chains.txt \
	  ECO1_CHAINS_OUT=$(CURDIR)/$(ECO1_STAGE_BUILD)/scan_chains.txt ECO1_REPORTS=$(CURDIR)/$(ECO1_REPORTS) $(ECO1_SETTINGS))
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS_DIR)/6_1_fill.sdc
	$(call ECO1_ORFS,do-6_report do-gds)
	$(foreach mode,func shift,$(call ECO1_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/final_report.tcl \
	  RUN_LOG_NAME_STEM=eco1_report_$(mode) REPORT_DB=$(CURDIR)/$(ECO1_RESULTS_DIR)/6_final.odb REPORT_MODE=$(mode) \
	  REPORT_NAME=eco1 TOP_REPORTS=$(CURDIR)/$(ECO1_REPORTS)) &&) true
	cp $(ECO1_RESULTS_DIR)/6_final.gds $(ECO1_STAGE_BUILD)/eco1.gds
	cp $(ECO1_RESULTS_DIR)/6_final.odb $(ECO1_STAGE_BUILD)/eco1.odb

# picture of the top with ECO 1, the added cells marked, and an inset of the
# spine around them, for the README
.PHONY: eco1-image
eco1-image: $(ECO1_STAGE_BUILD)/$(ECO1_LAST).gds flow/rbd_grad_eco1/image.py
	$(PYTHON_EXE) flow/rbd_grad_eco1/image.py $(ECO1_STAGE_BUILD)/$(ECO1_LAST).gds $(ECO1_REPORTS)/new_cells.txt \
	  runs/rbd_grad_eco1_layout.png runs/rbd_grad_eco1_inset.png

# The router's check around the new cells, on the released database and on
# the ECO stage's, and a route of both nets of every violation that is new:
# the ECO's routes hold the other wires as fixed shapes, from whose corners
# the router checks no corner spacing. In these rounds the nets near the
# rerouted ones stay ordinary routing. A second round of check and route
# takes what the first one left, and must leave nothing. The clean stage
# below takes its result.
ECO1_DRC_RESULTS := $(ECO1_STAGE_BUILD)/orfs/results/asap7/rbd_grad/eco1_drc
ECO1_DRC_ORFS = $(call ECO1_ORFS,$(1),FLOW_VARIANT=eco1_drc $(2))
ECO1_DRC_INPUTS := $(ECO1_STAGE_BUILD)/eco1.stamp flow/rbd_grad_eco1/eco1_drc.tcl flow/rbd_grad_eco1/route.tcl \
  flow/rbd_grad/detail_route_setup.tcl

.PHONY: eco1-drc
help::
	@echo "make eco1-drc           router check around ECO 1's cells and a   build/rbd_grad_eco1/eco1_drc.odb, .gds"
	@echo "                        route of the nets it names"
eco1-drc: $(ECO1_STAGE_BUILD)/eco1_drc.odb

$(ECO1_STAGE_BUILD)/eco1_drc.stamp: $(ECO1_DRC_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_DRC_INPUTS),$(ECO1_SETTINGS))

# eco1_drc STEP IN LOG [VARIABLES]
eco1_drc = $(call ECO1_DRC_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad_eco1/eco1_drc.tcl RUN_LOG_NAME_STEM=eco1_drc_$(3) \
  ECO1_DRC_STEP=$(1) ECO1_DRC_IN=$(CURDIR)/$(2) ECO1_SDC=$(CURDIR)/constraints/rbd_grad_flow.sdc \
  ECO1_SETUP=$(CURDIR)/flow/rbd_grad/eco_setup.tcl \
  ECO1_DRC_AREAS=$(CURDIR)/$(ECO1_DRC_RESULTS)/areas.txt $(ECO1_SETTINGS) $(4))

$(ECO1_STAGE_BUILD)/eco1_drc.odb $(ECO1_STAGE_BUILD)/eco1_drc.gds &: $(ECO1_STAGE_BUILD)/eco1_drc.stamp \
  $(ECO1_STAGE_BUILD)/eco1.odb $(TOP_BUILD)/eco.odb
	mkdir -p $(ECO1_DRC_RESULTS)
	$(call eco1_drc,areas,$(ECO1_STAGE_BUILD)/eco1.odb,areas,ECO1_CELLS=$(CURDIR)/$(ECO1_REPORTS)/new_cells.txt)
	$(call eco1_drc,check,$(TOP_BUILD)/eco.odb,check_before,ECO1_DRC_OUT=$(CURDIR)/$(ECO1_DRC_RESULTS)/before.txt)
	$(call eco1_drc,check,$(ECO1_STAGE_BUILD)/eco1.odb,check_1,ECO1_DRC_OUT=$(CURDIR)/$(ECO1_DRC_RESULTS)/check_1.txt)
	$(call eco1_drc,route,$(ECO1_STAGE_BUILD)/eco1.odb,route_1,ECO1_DRC_BEFORE=$(CURDIR)/$(ECO1_DRC_RESULTS)/before.txt \
	  ECO1_DRC_NOW=$(CURDIR)/$(ECO1_DRC_RESULTS)/check_1.txt ECO1_DRC_OUT=$(CURDIR)/$(ECO1_DRC_RESULTS)/route_1.odb)
	$(call eco1_drc,check,$(ECO1_DRC_RESULTS)/route_1.odb,check_2,ECO1_DRC_OUT=$(CURDIR)/$(ECO1_DRC_RESULTS)/check_2.txt)
	$(call eco1_drc,route,$(ECO1_DRC_RESULTS)/route_1.odb,route_2,ECO1_DRC_BEFORE=$(CURDIR)/$(ECO1_DRC_RESULTS)/before.txt \
	  ECO1_DRC_NOW=$(CURDIR)/$(ECO1_DRC_RESULTS)/check_2.txt ECO1_DRC_OUT=$(CURDIR)/$(ECO1_DRC_RESULTS)/6_1_fill.odb ECO1_DRC_LAST=1)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_DRC_RESULTS)/6_1_fill.sdc
	$(call ECO1_DRC_ORFS,do-6_report do-gds)
	$(foreach mode,func shift,$(call ECO1_DRC_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/final_report.tcl \
	  RUN_LOG_NAME_STEM=eco1_drc_report_$(mode) REPORT_DB=$(CURDIR)/$(ECO1_DRC_RESULTS)/6_final.odb REPORT_MODE=$(mode) \
	  REPORT_NAME=eco1_drc TOP_REPORTS=$(CURDIR)/$(ECO1_REPORTS)) &&) true
	cp $(ECO1_DRC_RESULTS)/6_final.gds $(ECO1_STAGE_BUILD)/eco1_drc.gds
	cp $(ECO1_DRC_RESULTS)/6_final.odb $(ECO1_STAGE_BUILD)/eco1_drc.odb

# Released wiring back on the nets that the ECO's routes changed with their
# pins unchanged (patches that the router wrote into kept nets, kept nets it
# moved), then the router's check of the whole top against the same check of
# the released database; a restored net that a new item names gets the
# ECO's wiring again, twice at most. Then the patches that the router wrote
# at the markers of the new two-net items are dropped, and a net whose trim
# the next check names gets its patches back. What the last check still finds is
# listed in reports/eco1_clean_left.txt (items between two nets) and
# reports/eco1_clean_nets.txt (nets of every new item). The result is the
# database that sign-off takes (ECO1_LAST).
ECO1_CLEAN_RESULTS := $(ECO1_STAGE_BUILD)/orfs/results/asap7/rbd_grad/eco1_clean
ECO1_CLEAN_THREADS := 12
ECO1_CLEAN_STRIPS := 8
ECO1_CLEAN_ORFS = $(call ECO1_ORFS,$(1),FLOW_VARIANT=eco1_clean NUM_CORES=$(ECO1_CLEAN_THREADS) $(2))
ECO1_CLEAN_INPUTS := $(ECO1_STAGE_BUILD)/eco1_drc.stamp flow/rbd_grad_eco1/eco1_clean.tcl flow/rbd_grad_eco1/restore_nets.py

.PHONY: eco1-clean
help::
	@echo "make eco1-clean         released wiring back on needlessly        build/rbd_grad_eco1/eco1_clean.odb, .gds"
	@echo "                        changed nets, router check of the top     reports/eco1_clean_left.txt"
eco1-clean: $(ECO1_STAGE_BUILD)/eco1_clean.odb

$(ECO1_STAGE_BUILD)/eco1_clean.stamp: $(ECO1_CLEAN_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_CLEAN_INPUTS),$(ECO1_SETTINGS) $(ECO1_CLEAN_THREADS) $(ECO1_CLEAN_STRIPS))

# eco1_clean STEP IN LOG [VARIABLES]
eco1_clean = $(call ECO1_CLEAN_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad_eco1/eco1_clean.tcl \
  RUN_LOG_NAME_STEM=eco1_clean_$(3) ECO1_CLEAN_STEP=$(1) ECO1_DRC_IN=$(CURDIR)/$(2) \
  ECO1_SDC=$(CURDIR)/constraints/rbd_grad_flow.sdc ECO1_SETUP=$(CURDIR)/flow/rbd_grad/eco_setup.tcl \
  ECO1_CLEAN_STRIPS=$(ECO1_CLEAN_STRIPS) ECO1_DRC_BEFORE=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/before.txt $(ECO1_SETTINGS) $(4))

# eco1_clean_check DATABASE N: check and compare, to check_N.txt, pairs_N.txt, nets_N.txt, boxes_N.txt
eco1_clean_check = $(call eco1_clean,check,$(1),check_$(2),ECO1_DRC_OUT=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/check_$(2).txt) && \
  $(call eco1_clean,compare,$(1),compare_$(2),ECO1_CLEAN_NOW=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/check_$(2).txt \
    ECO1_CLEAN_PAIRS=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/pairs_$(2).txt ECO1_CLEAN_NETS=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/nets_$(2).txt \
    ECO1_CLEAN_BOXES=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/boxes_$(2).txt)

# eco1_clean_undo N: the restored nets that check N names get the ECO's wiring again
eco1_clean_undo = $(PYTHON) flow/rbd_grad_eco1/restore_nets.py undo $(ECO1_CLEAN_RESULTS)/eco.def \
    $(ECO1_CLEAN_RESULTS)/restore.txt $(ECO1_CLEAN_RESULTS)/nets_$(1).txt $(ECO1_CLEAN_RESULTS)/undo_$(1).def \
    $(ECO1_CLEAN_RESULTS)/undo_$(1).txt && \
  $(call eco1_clean,restore,$(ECO1_CLEAN_RESULTS)/step_$(1).odb,undo_$(1),ECO1_CLEAN_LIST=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/undo_$(1).txt \
    ECO1_CLEAN_RESTORE=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/undo_$(1).def ECO1_DRC_OUT=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/step_$(2).odb)

$(ECO1_STAGE_BUILD)/eco1_clean.odb $(ECO1_STAGE_BUILD)/eco1_clean.gds &: $(ECO1_STAGE_BUILD)/eco1_clean.stamp \
  $(ECO1_STAGE_BUILD)/eco1_drc.odb $(TOP_BUILD)/eco.odb
	rm -rf $(ECO1_CLEAN_RESULTS)
	mkdir -p $(ECO1_CLEAN_RESULTS)
	$(call eco1_clean,def,$(TOP_BUILD)/eco.odb,def_released,ECO1_CLEAN_DEF=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/released.def)
	$(call eco1_clean,def,$(ECO1_STAGE_BUILD)/eco1_drc.odb,def_eco,ECO1_CLEAN_DEF=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/eco.def)
	$(PYTHON) flow/rbd_grad_eco1/restore_nets.py select $(ECO1_CLEAN_RESULTS)/released.def $(ECO1_CLEAN_RESULTS)/eco.def \
	  $(ECO1_CLEAN_RESULTS)/restore.def $(ECO1_CLEAN_RESULTS)/restore.txt
	$(call eco1_clean,restore,$(ECO1_STAGE_BUILD)/eco1_drc.odb,restore,ECO1_CLEAN_LIST=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/restore.txt \
	  ECO1_CLEAN_RESTORE=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/restore.def ECO1_DRC_OUT=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/step_1.odb)
	$(call eco1_clean,check,$(TOP_BUILD)/eco.odb,check_before,ECO1_DRC_OUT=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/before.txt)
	$(call eco1_clean_check,$(ECO1_CLEAN_RESULTS)/step_1.odb,1)
	$(call eco1_clean_undo,1,2)
	$(call eco1_clean_check,$(ECO1_CLEAN_RESULTS)/step_2.odb,2)
	$(call eco1_clean_undo,2,3)
	$(call eco1_clean_check,$(ECO1_CLEAN_RESULTS)/step_3.odb,3)
	$(call eco1_clean,def,$(ECO1_CLEAN_RESULTS)/step_3.odb,def_3,ECO1_CLEAN_DEF=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/step_3.def)
	$(PYTHON) flow/rbd_grad_eco1/restore_nets.py trim $(ECO1_CLEAN_RESULTS)/step_3.def $(ECO1_CLEAN_RESULTS)/boxes_3.txt \
	  $(ECO1_CLEAN_RESULTS)/trim.def $(ECO1_CLEAN_RESULTS)/trim.txt
	$(call eco1_clean,restore,$(ECO1_CLEAN_RESULTS)/step_3.odb,trim,ECO1_CLEAN_LIST=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/trim.txt \
	  ECO1_CLEAN_RESTORE=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/trim.def ECO1_DRC_OUT=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/step_4.odb)
	$(call eco1_clean_check,$(ECO1_CLEAN_RESULTS)/step_4.odb,4)
	$(PYTHON) flow/rbd_grad_eco1/restore_nets.py undo $(ECO1_CLEAN_RESULTS)/step_3.def $(ECO1_CLEAN_RESULTS)/trim.txt \
	  $(ECO1_CLEAN_RESULTS)/nets_4.txt $(ECO1_CLEAN_RESULTS)/undo_4.def $(ECO1_CLEAN_RESULTS)/undo_4.txt
	$(call eco1_clean,restore,$(ECO1_CLEAN_RESULTS)/step_4.odb,undo_4,ECO1_CLEAN_LIST=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/undo_4.txt \
	  ECO1_CLEAN_RESTORE=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/undo_4.def ECO1_DRC_OUT=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/step_5.odb)
	$(call eco1_clean_check,$(ECO1_CLEAN_RESULTS)/step_5.odb,5)
	cp $(ECO1_CLEAN_RESULTS)/pairs_5.txt $(ECO1_REPORTS)/eco1_clean_left.txt
	cp $(ECO1_CLEAN_RESULTS)/nets_5.txt $(ECO1_REPORTS)/eco1_clean_nets.txt
	cp $(ECO1_CLEAN_RESULTS)/step_5.odb $(ECO1_CLEAN_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_CLEAN_RESULTS)/6_1_fill.sdc
	$(call ECO1_CLEAN_ORFS,do-6_report do-gds)
	$(foreach mode,func shift,$(call ECO1_CLEAN_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/final_report.tcl \
	  RUN_LOG_NAME_STEM=eco1_clean_report_$(mode) REPORT_DB=$(CURDIR)/$(ECO1_CLEAN_RESULTS)/6_final.odb REPORT_MODE=$(mode) \
	  REPORT_NAME=eco1_clean TOP_REPORTS=$(CURDIR)/$(ECO1_REPORTS)) &&) true
	cp $(ECO1_CLEAN_RESULTS)/6_final.gds $(ECO1_STAGE_BUILD)/eco1_clean.gds
	cp $(ECO1_CLEAN_RESULTS)/6_final.odb $(ECO1_STAGE_BUILD)/eco1_clean.odb
