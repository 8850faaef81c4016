# ==============================================================================
# config.mk: ORFS settings of the sector tile
# ==============================================================================

TILE_FLOW  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TILE_ROOT  := $(abspath $(TILE_FLOW)/../..)
COMMON     := $(abspath $(TILE_FLOW)/../common)
PDK_ROOT   ?= /opt/pdk
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM       := RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME     = cleat_tile
export DESIGN_NICKNAME = cleat_tile
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------

# The package can be swapped for a copy (TILE_PACKAGE) to try other sizes.
TILE_PACKAGE   ?= $(TILE_ROOT)/rtl/cleat_pkg.sv
ifeq ($(origin TILE_RTL),undefined)
TILE_RTL       := $(shell cd $(TILE_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("designs/cleat_tile.json"))["files"]))')
endif

export VERILOG_FILES       = $(TILE_PACKAGE) $(addprefix $(TILE_ROOT)/,$(filter-out rtl/cleat_pkg.sv,$(TILE_RTL)))
export SDC_FILE            = $(TILE_ROOT)/constraints/cleat_tile_flow.sdc
export SYNTH_HDL_FRONTEND  = slang

export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS     = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES           = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# typical views, read only when the tile's typical view is written
export TYP_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC's area script is the one that maps for delay on this kit, and -noabc
# leaves all of the mapping to it.
export ABC_AREA            = 1
export SYNTH_ARGS          = -noabc
export REMOVE_ABC_BUFFERS  = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export TILE_WIDTH          ?= 998.88
export TILE_HEIGHT         ?= 1319.22
export TILE_CORE_MARGIN    ?= 7.56
export SRAM_HALO           ?= 10.0

export DIE_AREA            = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA           := $(shell python3 -c 'w, h, m = $(TILE_WIDTH), $(TILE_HEIGHT), $(TILE_CORE_MARGIN); print(m, m, round(w - m, 3), round(h - m, 3))')

export MAKE_TRACKS         = $(COMMON)/make_tracks.tcl
export FASTROUTE_TCL       = $(COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

export POST_FLOORPLAN_TCL  = $(TILE_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl
export COMMON_HOOKS        = $(COMMON)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.65
export GPL_TIMING_DRIVEN   = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/pin_registers.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export POST_RESIZE_TCL     = $(TILE_FLOW)/resize.tcl
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2 Metal4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Leaves of eight flops keep within the kit's fanout limit of 8. At one flop
# per 200 um2 of free core, eight of them cover about 40 x 40 um, and a
# buffer every 100 um keeps the slew low on the 1,240 um of the tile's height.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 100

# Timing is repaired in the hook, after the SDC has been read on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(TILE_FLOW)/post_cts.tcl
export TILE_FLOW_SDC        = $(TILE_ROOT)/constraints/cleat_tile_flow.sdc
export HOLD_SLACK_MARGIN    = 0.05

# The input FIFO's write-select nets came out of detailed routing with 30 to
# 50% more capacitance than the global route had estimated, on buf_1 drivers
# of 60 to 200 fF, and the FIFO paths lost about 1.1 ns between the global
# route (-0.066 ns) and the routed tile (-1.349 ns, tile-route-3). Over the
# whole tile the two estimates agree (98% of the routed capacitance on the
# slow corner's 4,160 path nets), so the RC per layer stays and the repairs
# of the tree and the global route keep a margin instead.
export SETUP_SLACK_MARGIN   = 0.4

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The worst tenth of the nets by slack go first in the congestion iterations,
# so that the FIFO's select nets keep their short routes.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 \
                               -critical_nets_percentage 10 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/antenna.tcl
export SKIP_ANTENNA_REPAIR   = 1

# ------------------------------------------------------------------------------
# Detailed route, fill and final report
# ------------------------------------------------------------------------------

# The tree's non-default rules come off before the detailed route
# (detail_route.tcl says why).
export PRE_DETAIL_ROUTE_TCL  = $(TILE_FLOW)/detail_route.tcl

# Decap cells break M1.b on this kit.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL     = $(TILE_FLOW)/fill.tcl
export POST_FINAL_REPORT_TCL = $(TILE_FLOW)/final.tcl

# ------------------------------------------------------------------------------
# ECO on the routed tile
# ------------------------------------------------------------------------------

# Cluster buffer outputs above ECO_DOUT_CAP (fF, slow corner) get a buffer at
# the macro pin. The setup margin covers the 20 ps or so by which sign-off's
# own extraction reads worse than the flow's, and the route of the nets that
# the repair changes: tile-eco-4 repaired to +0.045 ns and lost 0.64 ns when
# the nets of its 45 resized cells were routed again among the FIFO's.
# With 0.3 ns, tile-eco-5 read +0.031 ns on the flow's extraction and
# -0.005 ns at sign-off (tile-full-5).
export ECO_DOUT_CAP          = 50
export ECO_DOUT_BUFFER       = sg13g2_buf_4
export ECO_SETUP_MARGIN      = 0.4


# After the ECO's route, antenna repair placed nine diodes among the input
# FIFO's registers, and the router then stalled in one region for over 20
# minutes, twice (tile-eco-2, tile-eco-3, the second with jumpers tried
# first). The repair session places no diode; a session of its own does
# (flow/cleat_tile.mk).
export ECO_ANTENNA_ROUNDS    = 0

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export NUM_CORES           ?= 4
