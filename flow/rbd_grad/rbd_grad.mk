# rbd_grad: the top, with eight hardened rnea_tile copies and five memories

TOP_NAME := rbd_grad
TOP_CONFIG := flow/rbd_grad/config.mk
TOP_BUILD := build/rbd_grad
TOP_THREADS := 6
TOP_RESULTS := $(call orfs_results,TOP)
TOP_REPORTS := $(TOP_BUILD)/reports

# The tile is hardened, so its RTL stays out of the top's synthesis. The top
# is built on early views of the tile's global route (TILE_VIEWS), so that
# its back end runs beside the tile's detailed route, and its last repair
# and sign-off take the routed tile's views (ECO_TILE_VIEWS). The abstract
# LEF is the same in both.
TOP_RTL ?= $(shell $(PYTHON) flow/common/rtl_files.py --top rbd_grad --stop=rnea_tile \
  $(wildcard rtl/rbd_pkg.sv rtl/rnea_schedule_pkg.sv) \
  $(filter-out rtl/rbd_pkg.sv rtl/rnea_schedule_pkg.sv,$(wildcard rtl/*.sv)))
TILE_VIEWS ?= $(TOP_BUILD)/tile_views
# Synthesis keeps the tile as a black box and needs only its pins; timing
# from the floorplan on reads its Liberty.
TOP_TILE_VIEWS := $(TILE_VIEWS)/rnea_tile.lef
TOP_TILE_TIMING := $(TILE_VIEWS)/rnea_tile_SS.lib $(TILE_VIEWS)/rnea_tile_FF.lib
# The tile's clock arrival at its flops, which the top's tree is balanced
# to. It may come from a later tile database than the views.
TILE_CLOCK ?= $(TILE_VIEWS)/rnea_tile_clock_SS.txt
TOP_SDC := constraints/rbd_grad_func.sdc constraints/rbd_grad_shift.sdc
TOP_ORFS = $(call orfs,TOP,$(1),TOP_RTL='$(abspath $(TOP_RTL))' TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
  TILE_CLOCK=$(abspath $(TILE_CLOCK)) $(2))
# From the floorplan on, the stages read the back-end settings, which
# include config.mk. TILE_GDS names the tile layout merged into the top's.
TOP_BACKEND_CONFIG := flow/rbd_grad/backend.mk
TILE_GDS ?= build/rnea_tile/$(TILE_LAST).gds
TOP_BACKEND_ORFS = $(call TOP_ORFS,$(1),DESIGN_CONFIG=$(CURDIR)/$(TOP_BACKEND_CONFIG) \
  SCAN_CHAINS=$(CURDIR)/$(TOP_BUILD)/scan_chains.txt TILE_GDS=$(abspath $(TILE_GDS)) $(2))

# Synthesis reads the functional constraints alone.
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/rbd_grad_func.sdc $(TOP_TILE_VIEWS) $(TOP_CONFIG) flow/common/orfs.mk
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth.stamp $(TOP_TILE_TIMING) flow/rbd_grad/geometry.tcl flow/rbd_grad/floorplan.tcl \
  flow/rbd_grad/pins.tcl flow/rbd_grad/macros.tcl flow/common/floorplan.tcl $(TOP_BACKEND_CONFIG) \
  constraints/rbd_grad_flow.sdc flow/common/scan.tcl flow/rbd_grad/scan_swap.tcl
TOP_PDN_INPUTS := $(TOP_BUILD)/floorplan.stamp flow/rbd_grad/pdn.tcl
TOP_GLOBAL_PLACE_INPUTS := $(TOP_BUILD)/pdn.stamp flow/common/global_connect.tcl flow/rbd_grad/scan_stitch.tcl
TOP_PLACE_INPUTS := $(TOP_BUILD)/global_place.stamp flow/rbd_grad/resize_pre.tcl flow/rbd_grad/resize_post.tcl \
  flow/rbd_grad/place_report.tcl flow/common/reports.tcl
TOP_CTS_INPUTS := $(TOP_BUILD)/place.stamp flow/rbd_grad/clock.tcl flow/rbd_grad/post_clock.tcl \
  flow/common/clock_balance.tcl flow/rbd_grad/clock_rc.tcl $(TILE_CLOCK)
TOP_GRT_INPUTS := $(TOP_BUILD)/cts.stamp flow/rbd_grad/route_setup.tcl flow/rbd_grad/clock_rc.tcl
TOP_ROUTE_INPUTS := $(TOP_BUILD)/grt.stamp flow/rbd_grad/detail_route_setup.tcl
TOP_FINAL_INPUTS := $(TOP_BUILD)/route.stamp $(TILE_GDS) flow/rbd_grad/final_report.tcl

.PHONY: top-tile-views top-synth top-floorplan top-pdn top-global-place top-place top-cts top-grt top-route top-final \
  top-image top-bumps top-check ci-top

help::
	@echo "make top-synth          synthesize rbd_grad at SS, tiles kept  build/rbd_grad/synth.v, synth.odb"
	@echo "make top-floorplan      outline, pins, tiles, memories, taps   build/rbd_grad/floorplan.odb"
	@echo "make top-pdn            power grid, M1 to M9                   build/rbd_grad/pdn.odb"
	@echo "make top-global-place   global placement                       build/rbd_grad/global_place.odb"
	@echo "make top-place          repair and detailed placement          build/rbd_grad/place.odb, reports/"
	@echo "make top-tile-views     early tile views from the tile's      build/rbd_grad/tile_views/"
	@echo "                        global route, for TILE_VIEWS"
	@echo "make top-cts            trunk, H-tree, local trees, repair     build/rbd_grad/cts.odb"
	@echo "make top-grt            global route and repair                build/rbd_grad/grt.odb"
	@echo "make top-route          detailed route and filler cells        build/rbd_grad/route.odb"
	@echo "make top-final          final database, GDS with the tile's,   build/rbd_grad/final.odb, final.gds"
	@echo "                        timing at SS and FF                    reports/final_*.rpt"
	@echo "make top-eco            last repair on the routed top, with    build/rbd_grad/eco.odb, eco.gds"
	@echo "                        the tile's routed views"
	@echo "make top-check          constraint, macro and supply checks on place.odb, both modes"
	@echo "make top-image          picture of the placed top              build/rbd_grad/place.png"
	@echo "make top-bumps          bump model, the [power] sources of signoff/rbd_grad.toml"
	@echo "make ci-top             the top through global placement, with its constraint,"
	@echo "                        macro and supply checks"

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
top-image: $(TOP_BUILD)/place.png

# stamps
$(TOP_BUILD)/synth.stamp: $(TOP_SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(TOP_SYNTH_INPUTS),$(TOP_RTL) $(TILE_VIEWS) $(ASAP7_DONT_USE) $(TOP_THREADS))

$(TOP_BUILD)/floorplan.stamp: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/pdn.stamp: $(TOP_PDN_INPUTS) FORCE
	$(call stamp,$@,$(TOP_PDN_INPUTS))

$(TOP_BUILD)/global_place.stamp: $(TOP_GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_GLOBAL_PLACE_INPUTS))

$(TOP_BUILD)/place.stamp: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/cts.stamp: $(TOP_CTS_INPUTS) FORCE
	$(call stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_BUILD)/grt.stamp: $(TOP_GRT_INPUTS) FORCE
	$(call stamp,$@,$(TOP_GRT_INPUTS))

$(TOP_BUILD)/route.stamp: $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_SETTINGS))

$(TOP_BUILD)/final.stamp: $(TOP_FINAL_INPUTS) FORCE
	$(call stamp,$@,$(TOP_FINAL_INPUTS))

# stages
$(TOP_BUILD)/synth.v $(TOP_BUILD)/synth.odb $(TOP_BUILD)/synth_stat.txt &: $(TOP_BUILD)/synth.stamp
	$(call TOP_ORFS,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb
	cp $(TOP_BUILD)/orfs/reports/asap7/rbd_grad/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

# outline, pins, tiles, memories, scan flops and taps
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/synth.v
	$(call TOP_BACKEND_ORFS,do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell)
	cp $(TOP_RESULTS)/2_3_floorplan_tapcell.odb $@

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp $(TOP_BUILD)/floorplan.odb
	$(call TOP_BACKEND_ORFS,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# scan chains are stitched after global placement
$(TOP_BUILD)/global_place.odb $(TOP_BUILD)/scan_chains.txt &: $(TOP_BUILD)/global_place.stamp $(TOP_BUILD)/pdn.odb
	$(call TOP_BACKEND_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/global_place.odb

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/global_place.odb
	$(call TOP_BACKEND_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	mkdir -p $(TOP_REPORTS)
	$(call TOP_BACKEND_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report TOP_REPORTS=$(CURDIR)/$(TOP_REPORTS))
	cp $(TOP_RESULTS)/3_place.odb $@
	@head -2 $(TOP_REPORTS)/place_timing.rpt
	@cat $(TOP_REPORTS)/place_area.rpt

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/place.odb
	$(call TOP_BACKEND_ORFS,do-4_1_cts do-4_cts)
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp $(TOP_BUILD)/cts.odb
	$(call TOP_BACKEND_ORFS,do-5_1_grt)
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# A marker that the router can't remove would otherwise keep it for all 64
# passes.
TOP_ROUTE_SETTINGS := PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/rbd_grad/detail_route_setup.tcl \
  DETAILED_ROUTE_END_ITERATION=20

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp $(TOP_BUILD)/grt.odb
	$(call TOP_BACKEND_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_ROUTE_SETTINGS))
	cp $(TOP_RESULTS)/5_route.odb $@

# top_timing DATABASE NAME: reports/NAME_func.rpt and NAME_shift.rpt, with the
# tile's views from TILE_VIEWS unless named
# top_timing DATABASE NAME [TILE_VIEWS]
top_timing = mkdir -p $(TOP_REPORTS) && $(foreach mode,func shift,$(call TOP_BACKEND_ORFS,run, \
  RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/final_report.tcl RUN_LOG_NAME_STEM=$(2)_report_$(mode) \
  REPORT_DB=$(CURDIR)/$(1) REPORT_MODE=$(mode) REPORT_NAME=$(2) TOP_REPORTS=$(CURDIR)/$(TOP_REPORTS) \
  TILE_VIEWS=$(abspath $(or $(3),$(TILE_VIEWS)))) &&) true

# final database and GDS, merged with the tile's, and timing at SS and FF
# from extracted parasitics
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds &: $(TOP_BUILD)/final.stamp $(TOP_BUILD)/route.odb $(TILE_GDS)
	$(call TOP_BACKEND_ORFS,do-finish do-gds)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final_untimed.odb
	$(call top_timing,$(TOP_BUILD)/final_untimed.odb,final)
	mv $(TOP_BUILD)/final_untimed.odb $(TOP_BUILD)/final.odb

# Last repair on the routed database, timed with the tile's routed views.
# A top routed on early tile views (TILE_VIEWS) is repaired here against the
# final ones (ECO_TILE_VIEWS). The result is the fill stage of an ORFS
# variant of its own, which then writes the final database and GDS.
ECO_TILE_VIEWS ?= build/rnea_tile/views
TOP_ECO_INPUTS := $(TOP_BUILD)/final.stamp flow/common/eco.tcl flow/common/extract.tcl flow/rbd_grad/route_setup.tcl \
  flow/rbd_grad/eco_setup.tcl \
  $(foreach view,rnea_tile.lef rnea_tile_SS.lib rnea_tile_FF.lib,$(ECO_TILE_VIEWS)/$(view)) $(TILE_GDS)
TOP_ECO_RESULTS := $(TOP_BUILD)/orfs/results/asap7/rbd_grad/eco
TOP_ECO_ORFS = $(call TOP_BACKEND_ORFS,$(1),TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) $(2))

.PHONY: top-eco
top-eco: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/eco.stamp: $(TOP_ECO_INPUTS) FORCE
	$(call stamp,$@,$(TOP_ECO_INPUTS),$(ECO_TILE_VIEWS) $(TOP_ECO_SETTINGS))

# Once the repair has work, it keeps 5 ps of hold. A 20 ps margin, meant to
# cover the tile views' optimistic output hold before they had early arcs
# (up to 21 ps at SS), put 4,197 endpoints under repair.
TOP_ECO_HOLD_MARGIN := 5
# Slew is repaired to 10 ps under the specification's 320 ps, since the
# repair's extraction and sign-off's differ by a few ps.
TOP_ECO_SLEW_LIMIT := 310
# The block's skew limit is 100 ps at SS and the tiles' latest flops are
# clocked at 552.6 ps (own clock check, back end 5), so spine leaves whose
# core_clk flops are clocked before 456 ps go to RVT (about 5.5 ps later).
TOP_ECO_CLOCK_FLOOR := 456
# The router starts again from the global routes on the whole top: its
# keep-the-wires mode stopped on DRT-1231 on back end 5 (see eco.tcl).
TOP_ECO_SETTINGS := ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) \
  ECO_CLOCK_FLOOR=$(TOP_ECO_CLOCK_FLOOR) ECO_CLOCK_NAME=core_clk ECO_CLOCK_DERATE=1.05 ECO_REROUTE_ALL=1 $(TOP_ROUTE_SETTINGS)
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.gds &: $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/final.odb $(call view_files,$(ECO_TILE_VIEWS))
	mkdir -p $(TOP_ECO_RESULTS)
	$(call TOP_ECO_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  EXTRACT_DB=$(CURDIR)/$(TOP_BUILD)/final.odb EXTRACT_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/eco_in.spef)
	$(call TOP_ECO_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_IN=$(CURDIR)/$(TOP_BUILD)/final.odb ECO_OUT=$(CURDIR)/$(TOP_ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/eco_in.spef \
	  ECO_SDC=$(CURDIR)/constraints/rbd_grad_flow.sdc ECO_SETUP=$(CURDIR)/flow/rbd_grad/eco_setup.tcl \
	  $(TOP_ECO_SETTINGS))
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call TOP_ECO_ORFS,do-6_report do-gds,FLOW_VARIANT=eco)
	$(call top_timing,$(TOP_ECO_RESULTS)/6_final.odb,eco,$(ECO_TILE_VIEWS))
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/eco.gds
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_BUILD)/eco.odb

# CI: constraints in both modes, then macros and supplies, on the globally
# placed database. top-check does the same on the legalized one, with every
# cell's supply pins.
ci-top: $(TOP_BUILD)/global_place.odb
	$(call top_checks,$<,grid)

top-check: $(TOP_BUILD)/place.odb
	$(call top_checks,$<,cells)

# top_checks DATABASE SCOPE
top_checks = $(call TOP_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/ci.tcl RUN_LOG_NAME_STEM=ci_rbd_grad_func \
	  CHECK_DB=$(CURDIR)/$(1) CHECK_SDC=$(CURDIR)/constraints/rbd_grad_func.sdc CHECK_LAYOUT=$(2)) && \
	$(call TOP_ORFS,run,RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/ci.tcl RUN_LOG_NAME_STEM=ci_rbd_grad_shift \
	  CHECK_DB=$(CURDIR)/$(1) CHECK_SDC=$(CURDIR)/constraints/rbd_grad_shift.sdc)

# picture of the placement, drawn by klayout from a DEF
TOP_IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(TILE_VIEWS))/rnea_tile.lef \
  $(foreach memory,fakeram_256x64 fakeram7_128x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(TOP_TILE_VIEWS) flow/rbd_grad/image.py
	openroad -no_splash -exit /dev/stdin <<< 'read_db $<; write_def $(TOP_BUILD)/place.def' > /dev/null
	$(PYTHON_EXE) flow/rbd_grad/image.py $(TOP_BUILD)/place.def $@ --lef $(TOP_IMAGE_LEFS)

# The database that sign-off, the own checks and the hand-off take: final,
# or eco for the last repair. Since back end 5 the last repair routes the
# whole top again from its global routes (1 h 20 min on 6 threads, 0
# markers): its keep-the-wires router had stopped on DRT-1231.
TOP_LAST ?= eco

# picture of the routed top with the tiles merged, for the README
.PHONY: top-layout-image
top-layout-image: build/rbd_grad/$(TOP_LAST).gds flow/rnea_tile/image.py
	$(PYTHON_EXE) flow/rnea_tile/image.py build/rbd_grad/$(TOP_LAST).gds runs/rbd_grad_layout.png

# bump model for the [power] table of the top's sign-off configuration
top-bumps: $(TOP_BUILD)/pdn.odb
	@TOP_ODB=$< FLOW_TOP=flow/rbd_grad openroad -no_splash -exit flow/rbd_grad/bumps.tcl 2>&1 \
	  | sed -n '/^\[power\]/,$$p'

# Early tile views, for a top built before the tile is routed: one corner a
# session, from the tile's globally routed database. The tile's database is
# read as it is and never rebuilt from here. These estimates keep the one
# late clock-to-output arc of write_timing_model: the routed views
# (ECO_TILE_VIEWS) add the early arcs (flow/common/early_arcs.tcl), and the
# top's last repair and sign-off take those, while the top's back end is
# kept as released.
TILE_VIEW_DB ?= build/rnea_tile/grt.odb
top-tile-views: $(TOP_BUILD)/tile_views/rnea_tile.lef

$(TOP_BUILD)/tile_views.stamp: $(TILE_VIEW_DB) FORCE
	$(call stamp,$@,$(TILE_VIEW_DB) flow/rbd_grad/tile_views.tcl)

$(call view_files,$(TOP_BUILD)/tile_views) &: $(TOP_BUILD)/tile_views.stamp
	mkdir -p $(TOP_BUILD)/tile_views
	$(foreach corner,WC TC BC,$(call orfs,TILE,run,TILE_RTL=x CORNER=$(corner) CORNERS= NUM_CORES=2 \
	  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/tile_views/orfs RUN_SCRIPT=$(CURDIR)/flow/rbd_grad/tile_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_DB=$(CURDIR)/$(TILE_VIEW_DB) \
	  VIEW_DIR=$(CURDIR)/$(TOP_BUILD)/tile_views) &&) true
