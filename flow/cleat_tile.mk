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

# Views of the tile for the top, one corner a session: with several corners
# loaded the fast view takes the slow clock to output. They are written in
# mission mode from their own SDC, without port drivers.
TILE_ABSTRACT_SOURCE ?= 3_place
TILE_VIEW_ODB   = $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb
TILE_KIT_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TILE_SRAM_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
TILE_VIEW       = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEW_ODB=$(TILE_VIEW_ODB) \
                  VIEW_SDC=constraints/cleat_tile_view.sdc VIEW_LEF=$(TILE_RESULTS)/cleat_tile.lef

tile-abstract: tile-place
	$(TILE_VIEW) VIEW_LIBS="$(TILE_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TILE_SRAM_LIB)_slow_1p08V_125C.lib" \
	  VIEW_OUT=$(TILE_RESULTS)/cleat_tile_slow.lib openroad -exit -no_init flow/cleat_tile/abstract.tcl
	$(TILE_VIEW) VIEW_LIBS="$(TILE_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(TILE_SRAM_LIB)_fast_1p32V_m55C.lib" \
	  VIEW_OUT=$(TILE_RESULTS)/cleat_tile_fast.lib openroad -exit -no_init flow/cleat_tile/abstract.tcl
	$(TILE_VIEW) VIEW_LIBS="$(TILE_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(TILE_SRAM_LIB)_typ_1p20V_25C.lib" \
	  VIEW_OUT=$(TILE_RESULTS)/cleat_tile_typ.lib openroad -exit -no_init flow/cleat_tile/abstract.tcl

tile-clean:
	rm -rf $(TILE_WORK)
