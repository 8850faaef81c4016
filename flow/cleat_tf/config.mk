# ==============================================================================
# config.mk: ORFS settings of the CLEAT-TF top
# ==============================================================================

ifndef CLEAT_ROOT
CLEAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export CLEAT_ROOT
TOP_FLOW   := $(CLEAT_ROOT)/flow/cleat_tf

export COMMON_HOOKS = $(CLEAT_ROOT)/flow/common

export DESIGN_NAME     = cleat_tf
export DESIGN_NICKNAME = cleat_tf
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 4

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

# The tile enters as its abstract, so only the RTL that the top's own units use
# is read, and the tile's instances take their ports from its Liberty view.
SHARED_SOURCES := rtl/cleat_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
TILE_SOURCES   := $(filter-out $(SHARED_SOURCES),$(shell python3 -c "import json; print(' '.join(json.load(open('$(CLEAT_ROOT)/designs/cleat_tile.json'))['files']))"))
TOP_SOURCES    := $(filter-out $(TILE_SOURCES),$(shell python3 -c "import json; print(' '.join(json.load(open('$(CLEAT_ROOT)/designs/cleat_tf.json'))['files']))"))

export VERILOG_FILES = $(addprefix $(CLEAT_ROOT)/,$(TOP_SOURCES))
export SDC_FILE      = $(CLEAT_ROOT)/constraints/cleat_tf_flow.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

SRAM      := RM_IHPSG13_1P_256x64_c2_bm_bist
PDK_ROOT  ?= /opt/pdk
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The tile's views come from its own flow, and TILE_VIEWS can point elsewhere.
TILE_VIEWS    ?= $(CLEAT_ROOT)/build/cleat_tile/results/ihp-sg13g2/cleat_tile/base
TILE_LEF      ?= $(TILE_VIEWS)/cleat_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/cleat_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/cleat_tile_fast.lib
TILE_GDS      ?= $(TILE_VIEWS)/6_final.gds

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_FAST_LIB)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds $(wildcard $(TILE_GDS))

export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS    = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export TOP_UTILIZATION     = 0.52
export TOP_ASPECT          = 2.0
export TOP_CORE_MARGIN     = 10
export TOP_SOUTH_STRIP     = 52.92
export TOP_TILE_CHANNEL    = 30
export TOP_SRAM_HALO       = 10
export TOP_ROW_CHANNEL     = 45
export TOP_SLOT_GAP        = 20
export TOP_KEEPOUT         = 0.15 0.25

# Strip, band and strap pitch from the wire budget (specification section
# 8.2.8, flow/cleat_tf/wire_budget.py): the band above the tiles carries the
# hit bus, the track links and the loader bus, the strip the settings and the
# event counts.
export TOP_BAND            = 151.2
export TOP_STRAP_PITCH     = 151.2

# The macro placer finds every macro fixed and only checks that the cells fit,
# so its halo is set to the SRAM halo.
export MACRO_PLACE_HALO    = 10 10

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/die_size.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan.tcl
export MAKE_TRACKS         = $(COMMON_HOOKS)/make_tracks.tcl
export FASTROUTE_TCL       = $(COMMON_HOOKS)/fastroute.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW)/pins.tcl
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/blockages.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/rows.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.70
# The detailed router held about 4,000 violations after six passes, most of
# them in the band above tile 2 where the constant store's pin registers, the
# merger and the track links meet (top-route-4). Two sites of padding in
# global placement and one in legalization spread the cells there, and with
# them the tree's spread fell from 1.27 to 0.64 ns (top-cts-21).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN   = 1
# The routability mode inflated cells towards a density above 0.99 and the
# placement diverged (overflow held at 0.65 for 40,000 iterations), because the
# top's cells sit in narrow strips between macros. Congestion is judged at
# global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
# Units that the specification places in the south strip (place.tcl)
export TOP_STRIP_UNITS ?= u_rst_sync
# Cells of other units that belong in the strip: the AHB slave's scratch
# register and its clock gate (place.tcl), and the nets of at most this many
# pins by which other cells follow them
export TOP_STRIP_CELLS ?= u_ahb.scratch* u_ahb.u_scratch_gate.*
# Nets whose driver belongs in the strip: the compute reset's bypass
# multiplexer, which ends u_rst_sync but bears no name of it (place.tcl)
export TOP_STRIP_NETS ?= compute_rst_n
# Nets whose loads above the strip get a buffer of their own, so that the
# strip's loads are not fed from the field (place.tcl); a port stands for the
# net behind its input buffer
export TOP_SPLIT_NETS ?= rst_n compute_rst_n
export TOP_STRIP_FOLLOW_FANOUT ?= 12
# Loads of each buffer in the trees from the units' reset stages, and their
# cell (reset_stages.tcl)
export TOP_RESET_FANOUT ?= 8
export TOP_RESET_BUFFER ?= sg13g2_buf_4
# Rows below an SRAM's halo that its pin registers may take (place.tcl)
export TOP_PIN_REGISTER_ROWS ?= 10
# Repair buffers on the links that cross the tile row are first placed over
# the tiles, up to 660 um from the nearest row in the strip or the band, since
# the channels between the tiles hold no cell. The legalizer may move cells up
# to 900 um (the stock reach of 500 sites left them unplaced, DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {900 900}
export POST_RESIZE_TCL     = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export MAX_ROUTING_LAYER   = TopMetal1

# Settings from the clock tree on
include $(TOP_FLOW)/config_route.mk

# The ECO's sessions raise the drivers of SRAM inputs whose slew at the slow
# corner exceeds this (the macros' limit is 0.595 ns), so that the route's
# detours stay within the limit (flow/cleat_tile/eco.tcl)
export ECO_MACRO_INPUT_SLEW    ?= 0.45
export ECO_MACRO_INPUT_MASTERS ?= $(SRAM)
