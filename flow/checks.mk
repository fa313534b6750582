# Own sign-off checks of the targets that the signoff command does not measure

PYTHON ?= python3
CHECKS_WORK := build/checks
CHECKS_THREADS := 4

# Sign-off runs of both levels, with layout/final.v and parasitics/CORNER.spef
TILE_SIGNOFF_DIR ?= build/signoff/rnea_tile
TOP_SIGNOFF_DIR ?= build/signoff/rbd_grad

# Databases of the flows, the stages that TILE_LAST and TOP_LAST name
CHECKS_TILE_DB ?= build/rnea_tile/$(TILE_LAST).odb
CHECKS_TILE_SYNTH_DB ?= build/rnea_tile/synth.odb
CHECKS_TOP_DB ?= build/rbd_grad/$(TOP_LAST).odb
CHECKS_TOP_PLACED_DB ?= build/rbd_grad/place.odb
CHECKS_TILE_CHAINS ?= build/rnea_tile/scan_chains.txt
CHECKS_TOP_CHAINS ?= build/rbd_grad/scan_chains.txt
CHECKS_MEMORY_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv

CHECKS_STA = $(PYTHON) scripts/run_sta.py $(1) --level $(2) --tile-signoff $(TILE_SIGNOFF_DIR) \
  --top-signoff $(TOP_SIGNOFF_DIR) --work $(CHECKS_WORK) --threads 3

.PHONY: checks checks-tile checks-top check-clock-tile check-clock-top check-flat-tile check-flat-top check-flat-top-shift \
  check-vt-tile check-vt-top check-channels check-scan-tile check-scan-top

help::
	@echo "make -k checks          own sign-off checks of both levels (clock tree, flat timing, Vt,"
	@echo "                        channels and utilization, scan shift), PASS or FAIL each"
	@echo "make checks-tile        the same for rnea_tile alone"

checks: checks-tile checks-top
checks-tile: check-clock-tile check-flat-tile check-vt-tile check-scan-tile
checks-top: check-clock-top check-flat-top check-flat-top-shift check-vt-top check-channels check-scan-top

# clock tree at SS, TT and FF
# Without a sign-off run the tile is read from its database, with estimated
# parasitics, and the check says so.
check-clock-tile:
	$(call CHECKS_STA,clock,tile) --odb $(CHECKS_TILE_DB)

check-clock-top:
	$(call CHECKS_STA,clock,top)

# flat timing at SS and FF
check-flat-tile:
	$(call CHECKS_STA,timing,tile) --odb $(CHECKS_TILE_DB)

check-flat-top:
	$(call CHECKS_STA,timing,top) --odb $(CHECKS_TILE_DB)

# flat timing in shift, with the paths from scan_en into the tiles
check-flat-top-shift:
	$(call CHECKS_STA,timing,top) --mode shift --odb $(CHECKS_TILE_DB)

# SLVT share at each level
check-vt-tile:
	$(PYTHON) scripts/vt_share.py $(CHECKS_TILE_DB)

check-vt-top:
	$(PYTHON) scripts/vt_share.py $(CHECKS_TOP_DB)

# channels between the tiles, and the tile's utilization at RTL freeze
check-channels:
	$(PYTHON) scripts/channels.py --top $(CHECKS_TOP_PLACED_DB) --tile-synth $(CHECKS_TILE_SYNTH_DB) \
	  --tile $(CHECKS_TILE_DB)

# scan shift through every chain of the final netlists
check-scan-tile:
	$(PYTHON) scripts/scan_shift.py --top rnea_tile --chains 2 --netlist $(TILE_SIGNOFF_DIR)/layout/final.v \
	  --chain-list $(CHECKS_TILE_CHAINS) --work $(CHECKS_WORK)/scan_rnea_tile --threads $(CHECKS_THREADS)

check-scan-top:
	$(PYTHON) scripts/scan_shift.py --top rbd_grad --chains 19 --netlist $(TOP_SIGNOFF_DIR)/layout/final.v \
	  --netlist $(TILE_SIGNOFF_DIR)/layout/final.v $(addprefix --model ,$(CHECKS_MEMORY_MODELS)) \
	  --chain-list $(CHECKS_TOP_CHAINS) --block-chain-list rnea_tile=$(CHECKS_TILE_CHAINS) \
	  --work $(CHECKS_WORK)/scan_rbd_grad --threads $(CHECKS_THREADS)
