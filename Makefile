# Corrib-RBD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include flow/common/orfs.mk

# Each level adds its own lines to help.
.PHONY: help
help::
	@echo "make tile-synth         synthesize rnea_tile at SS            build/rnea_tile/synth.v, synth.odb"
	@echo "make tile-floorplan     outline, pins, scan flops, taps, grid  build/rnea_tile/floorplan.odb"
	@echo "make tile-global-place  global placement, scan chains         build/rnea_tile/global_place.odb, scan_chains.txt"
	@echo "make tile-place         repair and detailed placement         build/rnea_tile/place.odb, reports/"
	@echo "make tile-cts           clock tree, repair at SS and FF       build/rnea_tile/cts.odb"
	@echo "make tile-grt           global route and repair               build/rnea_tile/grt.odb"
	@echo "make tile-route         detailed route and filler cells       build/rnea_tile/route.odb"
	@echo "make tile-final         final database, GDS, timing reports   build/rnea_tile/final.odb, final.gds"
	@echo "make tile-eco           last repair on the routed database    build/rnea_tile/eco.odb, eco.gds"
	@echo "make tile-views         abstract LEF and SS, TT, FF Liberty   build/rnea_tile/views/"
	@echo "make tile-views-signoff the same with scan_en live, for the   build/rnea_tile/views_signoff/"
	@echo "                        tops' sign-off and the hand-off"
	@echo "make tile-image         picture of the routed tile            runs/rnea_tile_layout.png"
	@echo "make ci-tile            the tile through global placement, with its constraint,"
	@echo "                        macro, supply, floorplan and scan chain checks"

# rnea_tile
TILE_NAME := rnea_tile
TILE_CONFIG := flow/rnea_tile/config.mk
TILE_BACKEND_CONFIG := flow/rnea_tile/backend.mk
TILE_BUILD := build/rnea_tile
TILE_THREADS := 8
TILE_RESULTS := $(call orfs_results,TILE)
TILE_REPORTS := $(TILE_BUILD)/reports

TILE_RTL ?= $(shell $(PYTHON) flow/common/rtl_files.py --top rnea_tile \
  $(wildcard rtl/rbd_pkg.sv rtl/rnea_schedule_pkg.sv) \
  $(filter-out rtl/rbd_pkg.sv rtl/rnea_schedule_pkg.sv,$(wildcard rtl/*.sv)))
TILE_SDC := constraints/rnea_tile_func.sdc constraints/rnea_tile_shift.sdc
TILE_ORFS = $(call orfs,TILE,$(1),TILE_RTL='$(abspath $(TILE_RTL))' $(2))
# From the floorplan on, the stages read the back-end settings, which
# include config.mk.
TILE_BACKEND_ORFS = $(call orfs,TILE,$(1),TILE_RTL='$(abspath $(TILE_RTL))' \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_BACKEND_CONFIG) SCAN_CHAINS=$(CURDIR)/$(TILE_BUILD)/scan_chains.txt $(2))

# SLVT is kept for repair on failing paths, so synthesis maps to LVT and RVT.
TILE_SYNTH_DONT_USE := $(ASAP7_DONT_USE) *_ASAP7_75t_SL

TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) flow/common/orfs.mk
TILE_FLOORPLAN_INPUTS := $(TILE_BUILD)/synth.stamp flow/rnea_tile/floorplan.tcl \
  flow/rnea_tile/pins.tcl flow/rnea_tile/pdn.tcl flow/common/floorplan.tcl \
  $(TILE_BACKEND_CONFIG) constraints/rnea_tile_flow.sdc flow/common/scan.tcl flow/rnea_tile/scan_swap.tcl
TILE_GLOBAL_PLACE_INPUTS := $(TILE_BUILD)/floorplan.stamp flow/common/global_connect.tcl \
  flow/rnea_tile/scan_stitch.tcl
TILE_PLACE_INPUTS := $(TILE_BUILD)/global_place.stamp flow/rnea_tile/place_report.tcl flow/common/reports.tcl
TILE_CTS_INPUTS := $(TILE_BUILD)/place.stamp flow/rnea_tile/clock.tcl flow/rnea_tile/post_clock.tcl \
  flow/rnea_tile/balance_gates.tcl flow/rnea_tile/closure.mk
TILE_GRT_INPUTS := $(TILE_BUILD)/cts.stamp flow/rnea_tile/route_setup.tcl
TILE_ROUTE_INPUTS := $(TILE_BUILD)/grt.stamp
TILE_FINAL_INPUTS := $(TILE_BUILD)/route.stamp flow/rnea_tile/final_report.tcl
TILE_ECO_INPUTS := $(TILE_BUILD)/final.stamp flow/common/eco.tcl flow/common/extract.tcl
# The database that the views, the picture, the top and sign-off take:
# final, or eco for the last repair on the routed tile. The routed tile
# meets every limit, so it is taken as it is.
TILE_LAST ?= final
TILE_VIEWS_INPUTS := $(TILE_BUILD)/$(TILE_LAST).stamp flow/rnea_tile/views.tcl flow/common/early_arcs.tcl
# view_files FOLDER: the abstract LEF, each corner's Liberty and clock arrival,
# and the SDC copy that the Liberty was written from
view_files = $(addprefix $(1)/,rnea_tile.lef rnea_tile_views.sdc \
  $(foreach corner,SS TT FF,rnea_tile_$(corner).lib rnea_tile_clock_$(corner).txt))
TILE_VIEW_FILES := $(call view_files,$(TILE_BUILD)/views)

TILE_STAGES := synth floorplan global-place place cts grt route final eco views
.PHONY: $(addprefix tile-,$(TILE_STAGES)) tile-views-signoff tile-image ci-tile

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-global-place: $(TILE_BUILD)/global_place.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-route: $(TILE_BUILD)/route.odb
tile-final: $(TILE_BUILD)/final.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-views: $(TILE_BUILD)/views/rnea_tile.lef
tile-views-signoff: $(TILE_BUILD)/views_signoff/rnea_tile.lef
tile-image: runs/rnea_tile_layout.png

# stamps of each stage's inputs
$(TILE_BUILD)/synth.stamp: $(TILE_SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(TILE_SYNTH_INPUTS),$(TILE_RTL) $(TILE_SYNTH_DONT_USE))

$(TILE_BUILD)/floorplan.stamp: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(TILE_FLOORPLAN_INPUTS),$(ASAP7_DONT_USE))

$(TILE_BUILD)/global_place.stamp: $(TILE_GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(TILE_GLOBAL_PLACE_INPUTS))

$(TILE_BUILD)/place.stamp: $(TILE_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(TILE_PLACE_INPUTS))

$(TILE_BUILD)/cts.stamp: $(TILE_CTS_INPUTS) FORCE
	$(call stamp,$@,$(TILE_CTS_INPUTS))

$(TILE_BUILD)/grt.stamp: $(TILE_GRT_INPUTS) FORCE
	$(call stamp,$@,$(TILE_GRT_INPUTS))

$(TILE_BUILD)/route.stamp: $(TILE_ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(TILE_ROUTE_INPUTS))

$(TILE_BUILD)/final.stamp: $(TILE_FINAL_INPUTS) FORCE
	$(call stamp,$@,$(TILE_FINAL_INPUTS))

$(TILE_BUILD)/eco.stamp: $(TILE_ECO_INPUTS) FORCE
	$(call stamp,$@,$(TILE_ECO_INPUTS))

$(TILE_BUILD)/views.stamp: $(TILE_VIEWS_INPUTS) FORCE
	$(call stamp,$@,$(TILE_VIEWS_INPUTS),$(TILE_LAST))

# stages
# Every file that a recipe leaves and another rule reads is a target of that
# recipe (a grouped target), so that make can build it from an empty folder.
$(TILE_BUILD)/synth.v $(TILE_BUILD)/synth.odb $(TILE_BUILD)/synth_stat.txt &: $(TILE_BUILD)/synth.stamp
	$(call TILE_ORFS,do-yosys-canonicalize do-yosys do-1_synth,DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)')
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/synth.odb
	cp $(TILE_BUILD)/orfs/reports/asap7/rnea_tile/base/synth_stat.txt $(TILE_BUILD)/synth_stat.txt
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth.v

# scan flops are swapped in right after the outline
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp $(TILE_BUILD)/synth.v
	$(call TILE_BACKEND_ORFS,do-floorplan)
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# chains are stitched after global placement
$(TILE_BUILD)/global_place.odb $(TILE_BUILD)/scan_chains.txt &: $(TILE_BUILD)/global_place.stamp $(TILE_BUILD)/floorplan.odb
	$(call TILE_BACKEND_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_BUILD)/global_place.odb

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp $(TILE_BUILD)/global_place.odb
	$(call TILE_BACKEND_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	mkdir -p $(TILE_REPORTS)
	$(call TILE_BACKEND_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rnea_tile/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report TILE_REPORTS=$(CURDIR)/$(TILE_REPORTS))
	cp $(TILE_RESULTS)/3_place.odb $@

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp $(TILE_BUILD)/place.odb
	$(call TILE_BACKEND_ORFS,do-4_1_cts do-4_cts)
	cp $(TILE_RESULTS)/4_cts.odb $@

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/grt.stamp $(TILE_BUILD)/cts.odb
	$(call TILE_BACKEND_ORFS,do-5_1_grt)
	cp $(TILE_RESULTS)/5_1_grt.odb $@

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.stamp $(TILE_BUILD)/grt.odb
	$(call TILE_BACKEND_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TILE_RESULTS)/5_route.odb $@

# tile_timing DATABASE NAME: reports/NAME_func.rpt and NAME_shift.rpt
tile_timing = mkdir -p $(TILE_REPORTS) && $(foreach mode,func shift,$(call TILE_BACKEND_ORFS,run, \
  RUN_SCRIPT=$(CURDIR)/flow/rnea_tile/final_report.tcl RUN_LOG_NAME_STEM=$(2)_report_$(mode) \
  REPORT_DB=$(CURDIR)/$(1) REPORT_MODE=$(mode) REPORT_NAME=$(2) TILE_REPORTS=$(CURDIR)/$(TILE_REPORTS)) &&) true

# final database, GDS and timing at SS and FF from extracted parasitics
$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds &: $(TILE_BUILD)/final.stamp $(TILE_BUILD)/route.odb
	$(call TILE_BACKEND_ORFS,do-finish do-gds)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/final_untimed.odb
	$(call tile_timing,$(TILE_BUILD)/final_untimed.odb,final)
	mv $(TILE_BUILD)/final_untimed.odb $(TILE_BUILD)/final.odb

# Last repair on the routed database. Its result is the fill stage of an
# ORFS variant of its own, which then writes the final database and GDS.
TILE_ECO_RESULTS := $(TILE_BUILD)/orfs/results/asap7/rnea_tile/eco
$(TILE_BUILD)/eco.odb $(TILE_BUILD)/eco.gds &: $(TILE_BUILD)/eco.stamp $(TILE_BUILD)/final.odb
	mkdir -p $(TILE_ECO_RESULTS)
	$(call TILE_BACKEND_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  EXTRACT_DB=$(CURDIR)/$(TILE_BUILD)/final.odb EXTRACT_SPEF=$(CURDIR)/$(TILE_ECO_RESULTS)/eco_in.spef)
	$(call TILE_BACKEND_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_IN=$(CURDIR)/$(TILE_BUILD)/final.odb ECO_OUT=$(CURDIR)/$(TILE_ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TILE_ECO_RESULTS)/eco_in.spef \
	  ECO_SDC=$(CURDIR)/constraints/rnea_tile_flow.sdc ECO_HOLD_MARGIN=4 ECO_SLEW_LIMIT=310)
	cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	$(call TILE_BACKEND_ORFS,do-6_report do-gds,FLOW_VARIANT=eco)
	$(call tile_timing,$(TILE_ECO_RESULTS)/6_final.odb,eco)
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_BUILD)/eco.gds
	cp $(TILE_ECO_RESULTS)/6_final.odb $(TILE_BUILD)/eco.odb

# One corner a session: with several loaded, every view gets the slow
# corner's clock to output.
$(TILE_VIEW_FILES) &: $(TILE_BUILD)/views.stamp $(TILE_BUILD)/$(TILE_LAST).odb
	mkdir -p $(TILE_BUILD)/views
	$(foreach corner,WC TC BC,$(call TILE_BACKEND_ORFS,run,CORNER=$(corner) CORNERS= RUN_SCRIPT=$(CURDIR)/flow/rnea_tile/views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_DB=$(CURDIR)/$(TILE_BUILD)/$(TILE_LAST).odb VIEW_DIR=$(CURDIR)/$(TILE_BUILD)/views) &&) true

# Views for sign-off and hand-off, from the same database and script with
# scan_en live, so that the top's shift mode times the SE pins and clock-gate
# test enables in the tiles. The layout flow reads the views above.
TILE_SIGNOFF_VIEWS := $(TILE_BUILD)/views_signoff
TILE_SIGNOFF_VIEW_FILES := $(call view_files,$(TILE_SIGNOFF_VIEWS))

$(TILE_BUILD)/views_signoff.stamp: $(TILE_VIEWS_INPUTS) FORCE
	$(call stamp,$@,$(TILE_VIEWS_INPUTS),$(TILE_LAST) VIEW_SCAN_EN=live)

$(TILE_SIGNOFF_VIEW_FILES) &: $(TILE_BUILD)/views_signoff.stamp $(TILE_BUILD)/$(TILE_LAST).odb
	mkdir -p $(TILE_SIGNOFF_VIEWS)
	$(foreach corner,WC TC BC,$(call TILE_BACKEND_ORFS,run,CORNER=$(corner) CORNERS= VIEW_SCAN_EN=live \
	  RUN_SCRIPT=$(CURDIR)/flow/rnea_tile/views.tcl RUN_LOG_NAME_STEM=views_signoff_$(corner) \
	  VIEW_DB=$(CURDIR)/$(TILE_BUILD)/$(TILE_LAST).odb VIEW_DIR=$(CURDIR)/$(TILE_SIGNOFF_VIEWS)) &&) true

# picture of the routed tile for the run records
runs/rnea_tile_layout.png: $(TILE_BUILD)/$(TILE_LAST).gds flow/rnea_tile/image.py
	$(PYTHON_EXE) flow/rnea_tile/image.py $(TILE_BUILD)/$(TILE_LAST).gds $@

# CI: constraints in both modes, macros and supplies, then the floorplan and
# scan targets
ci-tile: $(TILE_BUILD)/global_place.odb
	$(foreach sdc,$(TILE_SDC),$(call TILE_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rnea_tile/ci.tcl \
	  RUN_LOG_NAME_STEM=ci_$(basename $(notdir $(sdc))) CHECK_DB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/$(sdc)) &&) true
	openroad -no_splash -python -exit scripts/check_floorplan.py --targets flow/rnea_tile/targets.toml \
	  --synth $(TILE_BUILD)/synth.odb --placed $< --settings $(TILE_CONFIG)

-include flow/rbd_grad/rbd_grad.mk
-include flow/rbd_grad_eco1/eco1.mk
-include flow/checks.mk

# continuous integration
.PHONY: ci xcheck model-test
help::
	@echo "  ci               model tests, reset check, benches and mutants, tile flow to global placement, early sign-off"
	@echo "  xcheck           four-state reset simulation of both levels"
	@echo "  model-test       tests of the reference model and schedule"

ci:
	python3 scripts/ci.py

xcheck:
	python3 scripts/xcheck.py

model-test:
	python3 -m pytest -q tests/test_model.py

# Views of the globally placed tile, so that CI can synthesize the top
# without the tile's back end. Their timing means nothing.
CI_TILE_VIEWS := build/ci/tile_views
.PHONY: ci-tile-views
ci-tile-views: $(TILE_BUILD)/global_place.odb
	mkdir -p $(CI_TILE_VIEWS)
	$(foreach corner,WC TC BC,$(call TILE_ORFS,run,CORNER=$(corner) RUN_SCRIPT=$(CURDIR)/flow/rnea_tile/views.tcl \
	  RUN_LOG_NAME_STEM=ci_views_$(corner) VIEW_DB=$(CURDIR)/$< VIEW_DIR=$(CURDIR)/$(CI_TILE_VIEWS)) &&) true

# recursion bound of every marked load in one tile bench run
.PHONY: recursion-report
help::
	@echo "  recursion-report cycles of every marked load in the tile bench's extremes test"
recursion-report:
	$(PYTHON) scripts/recursion_report.py

# Sign-off: every level from a clean checkout to GDS, ECO 1 included, the
# sign-off command on the tile, the released top and the top with ECO 1, and
# the project's own checks on both tops. The tile's sign-off runs beside the
# top's back end, and the released top's beside ECO 1's stage; each top's
# sign-off waits for the tile's, since its levels check reads that verdict.
# Every part runs and leaves its exit code in build/signoff/status/, and the
# target fails if any of them failed.
.PHONY: signoff signoff-tile signoff-top signoff-eco1 signoff-checks signoff-checks-eco1 handoff
help::
	@echo "  signoff          every level to GDS with ECO 1, the sign-off command at each, and the own checks"
	@echo "  handoff          the hand-off views in build/handoff/"

# SIGNOFF_ARGS passes more options to every run, such as --record or
# --release. Each run's jobs fit beside what runs at the same time.
SIGNOFF_ARGS ?=
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_TILE_JOBS := 8
SIGNOFF_TOP_JOBS := 8
SIGNOFF_ECO1_JOBS := 14
ECO1_CHECKS := TOP_SIGNOFF_DIR=build/signoff/rbd_grad_eco1 CHECKS_TOP_DB=build/rbd_grad_eco1/$(ECO1_LAST).odb \
  CHECKS_TOP_PLACED_DB=build/rbd_grad_eco1/$(ECO1_LAST).odb CHECKS_TOP_CHAINS=build/rbd_grad_eco1/scan_chains.txt \
  CHECKS_WORK=build/checks_eco1

signoff-tile: tile-views
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rnea_tile.toml -D stage=$(TILE_LAST) -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/rnea_tile; echo $$? > $(SIGNOFF_STATUS)/rnea_tile

signoff-top: signoff-tile tile-views-signoff build/rbd_grad/$(TOP_LAST).odb
	signoff run signoff/rbd_grad.toml -D stage=$(TOP_LAST) -D tile_stage=$(TILE_LAST) -j $(SIGNOFF_TOP_JOBS) \
	  $(SIGNOFF_ARGS) --out build/signoff/rbd_grad; echo $$? > $(SIGNOFF_STATUS)/rbd_grad

signoff-checks: signoff-top
	$(MAKE) -k checks; echo $$? > $(SIGNOFF_STATUS)/checks

# ECO 1's sign-off takes the whole machine, so it follows the released
# top's sign-off and checks.
signoff-eco1: signoff-tile tile-views-signoff build/rbd_grad_eco1/$(ECO1_LAST).odb eco1-synth eco1-source | signoff-checks
	signoff run signoff/rbd_grad_eco1.toml -D tile_stage=$(TILE_LAST) -j $(SIGNOFF_ECO1_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/rbd_grad_eco1; echo $$? > $(SIGNOFF_STATUS)/rbd_grad_eco1

signoff-checks-eco1: signoff-eco1
	$(MAKE) -k checks-top $(ECO1_CHECKS); echo $$? > $(SIGNOFF_STATUS)/checks_eco1

signoff: signoff-tile signoff-top signoff-checks signoff-eco1 signoff-checks-eco1
	@status=0; for part in rnea_tile rbd_grad checks rbd_grad_eco1 checks_eco1; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); echo "signoff: $$part exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# hand-off views, from the sign-off run's netlists and parasitics
HANDOFF := build/handoff
HANDOFF_CHECK_WORK := build/liberty_check
# top_handoff FOLDER DATABASE SIGNOFF_RUN CHECKS_WORK: a top's views, its
# flat timing across the hierarchy at SS and FF (every lane's accumulate
# loop, from the own check on the sign-off run) and its abstract
top_handoff = mkdir -p $(1)/flat_timing && \
  cp $(2:.odb=.gds) $(3)/layout/final.v $(3)/parasitics/*.spef constraints/rbd_grad_func.sdc \
    constraints/rbd_grad_shift.sdc $(1)/ && \
  rm -rf $(1)/timing && cp -r $(3)/timing $(1)/timing && \
  for corner in SS FF; do \
    cp $(4)/timing_rbd_grad/timing_$$corner.log $(4)/timing_rbd_grad/paths_$$corner.rpt $(1)/flat_timing/ || exit 1; \
    mkdir -p $(1)/flat_timing/shift && cp $(4)/timing_rbd_grad_shift/timing_$$corner.log \
      $(4)/timing_rbd_grad_shift/paths_$$corner.rpt $(1)/flat_timing/shift/ || exit 1; \
  done && \
  ABSTRACT_DB=$(2) ABSTRACT_LEF=$(1)/rbd_grad.lef openroad -no_splash -exit flow/common/abstract.tcl

# The delivered top is the one with ECO 1 (rbd_grad/); the released top of
# 1.0.1 stays beside it (rbd_grad_1.0.1/).
handoff: tile-views-signoff
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rnea_tile $(HANDOFF_CHECK_WORK)
	$(call top_handoff,$(HANDOFF)/rbd_grad,build/rbd_grad_eco1/$(ECO1_LAST).odb,build/signoff/rbd_grad_eco1,build/checks_eco1)
	cp build/rbd_grad_eco1/scan_chains.txt $(HANDOFF)/rbd_grad/
	$(call top_handoff,$(HANDOFF)/rbd_grad_1.0.1,build/rbd_grad/$(TOP_LAST).odb,build/signoff/rbd_grad,$(CHECKS_WORK))
	cp build/rbd_grad/scan_chains.txt $(HANDOFF)/rbd_grad_1.0.1/
	cp $(TILE_SIGNOFF_VIEWS)/rnea_tile.lef $(TILE_SIGNOFF_VIEWS)/rnea_tile_SS.lib $(TILE_SIGNOFF_VIEWS)/rnea_tile_TT.lib \
	  $(TILE_SIGNOFF_VIEWS)/rnea_tile_FF.lib $(HANDOFF)/rnea_tile/
	cp build/signoff/rnea_tile/layout/final.v build/signoff/rnea_tile/parasitics/*.spef $(HANDOFF)/rnea_tile/
	status=0; for corner in SS TT FF; do \
	  $(PYTHON) scripts/liberty_check.py --corner $$corner --netlist build/signoff/rnea_tile/layout/final.v \
	    --spef build/signoff/rnea_tile/parasitics/$$corner.spef --liberty $(TILE_SIGNOFF_VIEWS)/rnea_tile_$$corner.lib \
	    --sdc $(TILE_SIGNOFF_VIEWS)/rnea_tile_views.sdc --config $(TILE_CONFIG) --flow-home $(FLOW_HOME) \
	    --work $(HANDOFF_CHECK_WORK) > $(HANDOFF)/rnea_tile/liberty_check_$$corner.txt 2>&1 || status=1; \
	  cat $(HANDOFF)/rnea_tile/liberty_check_$$corner.txt; \
	done; echo $$status > $(HANDOFF_CHECK_WORK)/status
	commit=$$(git rev-parse HEAD) && tree=$$(git status --porcelain) && \
	( echo "# Generated by make handoff: sha256, bytes, file, source database"; \
	  echo "commit $$commit $$(test -z "$$tree" && echo clean || echo dirty)"; \
	  cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	    case $$file in rnea_tile/*) source=build/rnea_tile/$(TILE_LAST).odb ;; rbd_grad_1.0.1/*) source=build/rbd_grad/$(TOP_LAST).odb ;; \
      *) source=build/rbd_grad_eco1/$(ECO1_LAST).odb ;; esac; \
	    sum=$$(sha256sum "$$file") && size=$$(stat -c %s "$$file") || exit 1; \
	    echo "$${sum%% *} $$size $$file $$source"; \
	  done ) > $(HANDOFF)/MANIFEST.txt.tmp && mv $(HANDOFF)/MANIFEST.txt.tmp $(HANDOFF)/MANIFEST.txt
	@# The views and the manifest are written whatever the Liberty check says;
	@# the target then fails if the check failed at any corner.
	@if [ "$$(cat $(HANDOFF_CHECK_WORK)/status)" != 0 ]; then echo "handoff: the Liberty check failed (see $(HANDOFF)/rnea_tile/liberty_check_*.txt)"; exit 1; fi
