# ==============================================================================
# cleat_tile.mk: sector tile implementation targets
# ==============================================================================

FLOW_HOME       ?= /opt/orfs/flow
TILE_WORK       ?= $(abspath $(BUILD)/cleat_tile)
TILE_VARIANT    ?= base
TILE_CONFIG     := $(abspath flow/cleat_tile/config.mk)
TILE_RESULTS    := $(TILE_WORK)/results/ihp-sg13g2/cleat_tile/$(TILE_VARIANT)
TILE_PLACED_ODB := $(TILE_RESULTS)/3_place.odb
TILE_ORFS        = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
                   WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(NUM_CORES)
TILE_CHECK       = $(PYTHON) flow/check_floorplan.py tile --odb $(TILE_PLACED_ODB) --config $(TILE_CONFIG)

.PHONY: tile tile-synth tile-floorplan tile-place tile-check tile-report tile-abstract tile-clean
.PHONY: tile-cts tile-route tile-final tile-signoff

tile: tile-place

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place

tile-cts: tile-place
	$(TILE_ORFS) cts

tile-route: tile-cts
	$(TILE_ORFS) route

# GDS and the final report, with parasitics extracted for each corner
tile-final: tile-route
	$(TILE_ORFS) finish

tile-signoff: tile-final
	signoff run signoff/cleat_tile.toml -j $(NUM_CORES) --out $(BUILD)/signoff/tile_full

tile-check: tile-place
	$(TILE_CHECK)

# slow-corner paths of the placed tile, in the reports folder
tile-report: tile-place
	echo "source $(abspath flow/cleat_tile/report.tcl)" | $(TILE_ORFS) GUI_TIMING=1 open_3_place.odb

# Views of the placed tile for the top, one corner a session: with both
# corners loaded the fast view takes the slow clock to output.
TILE_ABSTRACT_SOURCE ?= 3_place

tile-abstract: $(if $(filter 6_final,$(TILE_ABSTRACT_SOURCE)),tile-final,tile-place)
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=slow
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=fast
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=typ

tile-clean:
	rm -rf $(TILE_WORK)
