# ==============================================================================
# cleat_tile.mk: sector tile implementation targets
# ==============================================================================

FLOW_HOME       ?= /opt/orfs/flow
# Threads of the tile's flow, pinned so that its runs repeat exactly. The
# routed database came out byte for byte the same at 7 (tile-route-6) and 12
# threads (signoff-1), and the ECO's the same as at 4 (tile-eco-9); the route
# took 3 h 34 min at 4 (tile-route-5), 1 h 53 min at 7 and 2 h 9 min at 12
# beside other runs (runs/signoff_1.rst)
TILE_NUM_CORES  ?= 12
TILE_WORK       ?= $(abspath $(BUILD)/cleat_tile)
TILE_VARIANT    ?= base
TILE_CONFIG     := $(abspath flow/cleat_tile/config.mk)
TILE_RESULTS    := $(TILE_WORK)/results/ihp-sg13g2/cleat_tile/$(TILE_VARIANT)
TILE_PLACED_ODB := $(TILE_RESULTS)/3_place.odb
TILE_ORFS        = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
                   WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(TILE_NUM_CORES)
TILE_CHECK       = $(PYTHON) flow/check_floorplan.py tile --odb $(TILE_PLACED_ODB) --config $(TILE_CONFIG)

.PHONY: tile tile-synth tile-floorplan tile-place tile-check tile-report tile-abstract tile-clean
.PHONY: tile-cts tile-route tile-final tile-signoff tile-eco tile-route-picture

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

# The routed tile is only built here when it is missing, so that the ECO never
# starts the whole flow again on a newer source date.
$(TILE_RESULTS)/6_final.odb:
	$(TILE_ORFS) finish

# ECO on the routed tile, as variants of their own: buffers, repair, routing
# of the changed nets and fill, then antenna diodes, then the stock final
# report and GDS
TILE_ECO_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/cleat_tile/eco
# the ECO's database once it exists, else the routed one
TILE_FINAL       = $(if $(wildcard $(TILE_ECO_RESULTS)/6_final.odb),$(TILE_ECO_RESULTS),$(TILE_RESULTS))
TILE_ECO_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
                   WORK_HOME=$(TILE_WORK) FLOW_VARIANT=eco NUM_CORES=$(TILE_NUM_CORES)

tile-eco: $(TILE_ECO_RESULTS)/6_final.gds

# The ECO runs in two sessions. The first (variant eco_repair) repairs timing
# and routes what it changed; the second (variant eco) starts from the first
# one's final report, repairs nothing, and places diodes on the nets that the
# first one's route left over the antenna ratio. Diodes in the first session
# stalled the router (tile-eco-2, tile-eco-3); in a session of their own the
# 5 nets of tile-eco-6 were repaired with 5 diodes (tile-eco-8).
TILE_REPAIR_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/cleat_tile/eco_repair
TILE_REPAIR_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
                      WORK_HOME=$(TILE_WORK) FLOW_VARIANT=eco_repair NUM_CORES=$(TILE_NUM_CORES)

# Both sessions put a diode beside each gate on the tile's input ports and on
# its SRAM's nets, and beside each SRAM input pin (eco_diodes.tcl): the top's
# wire into a tile joins the gates behind its pin through whatever metal the
# top's router takes, and the strict antenna check of the top's GDS found
# such gates over the kit's ratio with the top's diode beside the pin.
# The second session places only those that the first one's diodes do not
# already cover, such as beside its own hold buffers.
TILE_ECO_DIODES = ECO_DIODE_TCL=$(abspath flow/cleat_tile/eco_diodes.tcl) ECO_DIODE_PORTS=1

$(TILE_REPAIR_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb flow/cleat_tile/eco.tcl flow/cleat_tile/eco_diodes.tcl $(TILE_CONFIG)
	mkdir -p $(TILE_REPAIR_RESULTS)
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_REPAIR_RESULTS)/6_1_fill.sdc
	$(TILE_REPAIR_ORFS) run RUN_SCRIPT=$(abspath flow/cleat_tile/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(TILE_RESULTS) $(TILE_ECO_DIODES)
	test -f $@

$(TILE_REPAIR_RESULTS)/6_final.odb: $(TILE_REPAIR_RESULTS)/6_1_fill.odb
	$(TILE_REPAIR_ORFS) do-6_report
	cp $(TILE_REPAIR_RESULTS)/6_1_fill.sdc $(TILE_REPAIR_RESULTS)/6_final.sdc

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_REPAIR_RESULTS)/6_final.odb
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_REPAIR_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/cleat_tile/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(TILE_REPAIR_RESULTS) ECO_SETUP_MARGIN=0.0 HOLD_SLACK_MARGIN=0.0 \
	  ECO_ANTENNA_ROUNDS=2 ECO_ANTENNA_JUMPERS=0 $(TILE_ECO_DIODES)
	test -f $@

# The tile's GDS has its own cells renamed (unique_gds.py), since the top's
# GDS merge joins cells of one name: both levels' grids build a via named
# VIA_via3_4_2200_440_1_5_410_410, with different Metal4 landings, and every
# top via of that name took the tile's 2.2 um landing (top-drc-11). The
# renamed GDS is the one that the tile signs off and the top reads.
$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_ECO_ORFS) do-6_report do-gds
	$(or $(PYTHON_EXE),python3) flow/cleat_tile/unique_gds.py --top cleat_tile \
	  --kit $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds --kit $(SRAM_GDS_FILE) \
	  $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_RESULTS)/6_final.unique.gds
	mv $(TILE_ECO_RESULTS)/6_final.unique.gds $(TILE_ECO_RESULTS)/6_final.gds
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc

tile-signoff: tile-final
	signoff run signoff/cleat_tile.toml -j $(NUM_CORES) --out $(BUILD)/signoff/tile_full

tile-check: tile-place
	$(TILE_CHECK)

# slow-corner paths of the placed tile, in the reports folder
tile-report: tile-place
	echo "source $(abspath flow/cleat_tile/report.tcl)" | $(TILE_ORFS) GUI_TIMING=1 open_3_place.odb

# Views of the tile for the top, one corner a session: with several corners
# loaded the fast view takes the slow clock to output. They are written in
# mission mode from their own SDC, without port drivers, from the ECO's
# database when there is one, and each corner reads its own extraction
# (the typical one reads the nominal SPEF). Their checks carry the SDC's
# derates, and each view has the tile's mean register clock arrival from its
# clk pin beside it (.insertion, ns), which the top aligns its clock to. Views and GDS are written under a
# temporary name and moved into place, since the top reads them from there.
# The GDS is the ECO's, whose own cells are renamed (above). The LEF of the
# ECO's database carries each pin's antenna figures (antenna_lef.py), which
# write_abstract_lef leaves out; the placed tile's has none, having no wires.
TILE_ABSTRACT_SOURCE ?= 3_place
TILE_VIEW_SOURCE ?= $(if $(wildcard $(TILE_ECO_RESULTS)/6_final.odb),$(TILE_ECO_RESULTS)/6_final,$(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE))
TILE_KIT_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TILE_SRAM_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_GDS_FILE   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
TILE_VIEW       = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEW_ODB=$(TILE_VIEW_SOURCE).odb \
                  VIEW_SDC=constraints/cleat_tile_view.sdc

ifeq ($(TILE_VIEW_SOURCE),$(TILE_ECO_RESULTS)/6_final)
tile-abstract: $(TILE_ECO_RESULTS)/6_final.gds
else
tile-abstract: tile-place
endif
	$(TILE_VIEW) VIEW_LIBS="$(TILE_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TILE_SRAM_LIB)_slow_1p08V_125C.lib" \
	  VIEW_SPEF=$(TILE_VIEW_SOURCE)_slow.spef VIEW_LEF=$(TILE_RESULTS)/cleat_tile.lef.tmp \
	  VIEW_OUT=$(TILE_RESULTS)/cleat_tile_slow.lib.tmp openroad -threads 1 -exit -no_init flow/cleat_tile/abstract.tcl
	$(TILE_VIEW) VIEW_LIBS="$(TILE_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(TILE_SRAM_LIB)_fast_1p32V_m55C.lib" \
	  VIEW_SPEF=$(TILE_VIEW_SOURCE)_fast.spef \
	  VIEW_OUT=$(TILE_RESULTS)/cleat_tile_fast.lib.tmp openroad -threads 1 -exit -no_init flow/cleat_tile/abstract.tcl
	$(TILE_VIEW) VIEW_LIBS="$(TILE_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(TILE_SRAM_LIB)_typ_1p20V_25C.lib" \
	  VIEW_SPEF=$(TILE_VIEW_SOURCE).spef \
	  VIEW_OUT=$(TILE_RESULTS)/cleat_tile_typ.lib.tmp openroad -threads 1 -exit -no_init flow/cleat_tile/abstract.tcl
ifeq ($(TILE_VIEW_SOURCE),$(TILE_ECO_RESULTS)/6_final)
	openroad -python -exit -no_init flow/cleat_tile/antenna_lef.py --odb $(TILE_VIEW_SOURCE).odb \
	  --lef $(TILE_RESULTS)/cleat_tile.lef.tmp --out $(TILE_RESULTS)/cleat_tile.lef.antenna
	mv $(TILE_RESULTS)/cleat_tile.lef.antenna $(TILE_RESULTS)/cleat_tile.lef.tmp
endif
	for view in cleat_tile.lef cleat_tile_slow.lib cleat_tile_fast.lib cleat_tile_typ.lib; do \
	  mv $(TILE_RESULTS)/$$view.tmp $(TILE_RESULTS)/$$view; done
	for corner in slow fast typ; do \
	  mv $(TILE_RESULTS)/cleat_tile_$$corner.lib.tmp.insertion $(TILE_RESULTS)/cleat_tile_$$corner.lib.insertion; done
ifeq ($(TILE_VIEW_SOURCE),$(TILE_ECO_RESULTS)/6_final)
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.gds.tmp
	mv $(TILE_RESULTS)/6_final.gds.tmp $(TILE_RESULTS)/6_final.gds
endif

# Picture of the routed tile for runs/tile_route.png, from the final report's
# image of the ECO (ImageMagick shrinks it to 1,000 pixels and 128 colours)
TILE_PICTURE_VARIANT ?= eco
tile-route-picture:
	magick $(TILE_WORK)/reports/ihp-sg13g2/cleat_tile/$(TILE_PICTURE_VARIANT)/final_all.webp.png -resize 1000x -colors 128 runs/tile_route.png

tile-clean:
	rm -rf $(TILE_WORK)
