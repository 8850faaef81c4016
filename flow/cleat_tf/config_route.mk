# ==============================================================================
# config_route.mk: top settings from the clock tree to the GDS
# ==============================================================================

TILE_HOOKS := $(CLEAT_ROOT)/flow/cleat_tile

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too. The tree builder read the
# tiles' insertion delay from their views, put tiles and SRAMs on one macro
# tree in the middle of the die and padded every register to about 4.9 ns
# at the slow corner (top-cts-22). The builder now balances the registers
# alone; the tiles and the SRAMs are clocked by structure after it
# (clock_macros.tcl): a spine of buf_16 at most TOP_SPINE_STEP um apart in
# the south strip reaches the tiles' pins, each padded to within
# TOP_SPINE_MATCH ns of the latest, and the registers are delayed to the
# tiles' arrival plus TOP_TILE_INSERTION, the tile's mean register clock
# arrival from its clk pin at the slow corner, which the tile's view step
# writes beside its slow view (flow/cleat_tile/abstract.tcl). It was a
# constant of 2.37 ns, the midpoint of an older view's clock tree paths,
# while the tile's view of signoff-8 gave 2.19 to 2.75 ns with its driver.
# Probes of the builder on the placement of top-place-22 with the SRAMs out
# of its reach read a mean register latency of 4.35 ns with buffers every
# 200 um and 4.17 ns every 500 um, spread 0.43 and 0.37 ns (top-clock-3
# and 5, runs/top_route_9_11.rst).
export TOP_SPINE_STEP     ?= 600
export TOP_SPINE_MATCH    ?= 0.05
# the latency spread that the ECO pads early clock buffers towards
# (eco_clock.tcl): the target of 0.5 ns less 0.1 ns for what the later ECO
# sessions' repairs and routes move, the delay of one padding stage beside
# its buffer at the slow corner, by which a stage is judged before it goes
# in, and the cell of the padding stages. sg13g2_buf_4 holds the spread and
# the tree slew of sg13g2_buf_16 at about a quarter of its power a stage
# (top-exp-4 against top-exp-3 and top-exp-6), and its stage is 0.13 ns
# against 0.10 ns.
export TOP_SPREAD_TARGET  ?= 0.4
export TOP_SPREAD_STAGE   ?= 0.13
export TOP_SPREAD_CELL    ?= sg13g2_buf_4
export TOP_TILE_INSERTION ?= $(shell cat $(TILE_SLOW_LIB).insertion 2>/dev/null || echo missing)
export TOP_SRAM_DRIVER_DELAY ?= 0.12
#
# Left to itself the builder used sg13g2_buf_16 for all 3,486 tree buffers and
# 327 delay buffers, 173,000 um2, which took the rows from 69% to 89% and
# stopped legalization in the channels under the SRAM rows (DPL-0036, 574
# cells). It takes the largest buffer of its list nearly everywhere, so the
# list holds one size. With buf_4 every 100 um the registers' mean latency was
# 7.6 ns at the slow corner and setup -0.9 ns at the counters; buf_8 every
# 200 um gave 5.8 ns and the same spread (top-cts-8 to top-cts-10). CTS_ARGS
# replaces the separate settings, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers 500 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
                  -buf_list {sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 -obstruction_aware
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_SDC           = $(CLEAT_ROOT)/constraints/cleat_tf_flow.sdc
export HOLD_SLACK_MARGIN      = 0.05

# Setup margin of the ECO on the routed top, for the difference between the
# flow's extraction and sign-off's
export ECO_SETUP_MARGIN       = 0.05
# Setup margin at the tiles' inputs in the ECO, above the SDC's uncertainty
# (tile_margins.tcl). Flat timing read the inputs up to 0.61 ns worse than
# the tile's view of signoff-8, whose checks held the mission-mode SDC's
# clock driver and no derates, and so the margin was 0.55 ns. The view now
# has neither, with its checks at the top's transition limit, and flat
# timing of signoff-8's layout read it 0.08 to 0.17 ns pessimistic at the
# inputs; the margin keeps 0.05 ns for what the routes after the repair move.
export TOP_TILE_INPUT_MARGIN ?= 0.05
# Early cell derate of the tiles' view in the ECO, for the hold of the
# tiles' outputs that the view reads up to 0.041 ns better than flat timing
# at the fast corner (tile_margins.tcl)
export TOP_TILE_EARLY_DERATE ?= 0.92
# Held nets across the tile row above this capacitance for each unit of their
# driver's strength (fF, slow corner; the kit allows 300) are cut at the
# row's edges by the ECO (eco_clock.tcl)
export TOP_HELD_NET_CAP ?= 240
# ... or with a slew over this (ns, slow corner) at any pin
export TOP_HELD_NET_SLEW ?= 2.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The first design's global route overflowed, and its flow let the route end
# with overflow and stopped detailed routing after three passes. Revision A's
# probe routes with no overflow (top-probe-3), so the route must converge,
# repair runs on the global routes, and detailed routing runs to the end.
export TOP_ALLOW_CONGESTION  ?= 0
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -verbose

# Capacity held back per layer in the global route and its probe
# (capacity.tcl). With none held back the global route had no overflow and
# the detailed route did not converge (top-route-4 to top-route-6). On the
# final tile views the probe overflowed by 5,422 with 0.65 on Metal2, 0.5 on
# Metal3 and 0.15 above (top-probe-4), by 4,308 with TopMetal1 at 0.0
# (top-probe-6), almost all in gcells over tile 1, and by 166 with these
# shares (top-probe-7), mostly in the channel between tiles 1 and 2.
# TopMetal1's tracks are 2.28 um apart, and only the straps take them. With
# 0.1 on Metal5 the global route after the tree ended with 26 over, 23 of
# them on Metal5 in one column of the band at x = 2966 um beside a strap's
# via stacks (top-grt-15), and with 0.05 one gcell there stayed over
# (top-grt-16). Metal5 carries no stripe in the band, so none of it is held
# back. With congestion allowed, the antenna repair's rerouting left no
# global routes to estimate (EST-0005, top-grt-17). These shares gave no
# overflow (top-grt-18) and 688 detailed-route violations after nine passes
# (top-route-7, 2,215 after five in top-route-6). Keeping signals off Metal4
# over the SRAMs moved the violations to TopMetal1 (758, top-route-8), and
# off Metal4 and TopMetal1 there the global route overflowed by 75 at row
# A's pin edge (top-grt-19); neither was kept (runs/top_route_7_8.rst).
# With the SRAMs' pin registers placed under their pins (place.tcl), the
# band's top rows under row A overflowed by 17 on Metal3 to TopMetal1
# (top-grt-21); Metal3 held back by 0.2 instead of 0.3 routed without
# overflow (top-grt-23).
export TOP_GRT_ADJUST ?= Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.0 TopMetal1 0.0

# Over the constant SRAMs, signals are kept off TOP_SRAM_BLOCK_LAYERS and
# TopMetal1's capacity is held back by TOP_SRAM_TM1_ADJUST (capacity.tcl),
# so that the links crossing a row spread over it and into the gaps between
# the macros.
# TopMetal1 held back by 0.5 and 0.3 there overflowed the band by 75 and 34
# (top-grt-20, top-grt-22); the global route never used Metal4 over the
# SRAMs, with or without the obstruction (top-grt-21, top-grt-24).
export TOP_SRAM_BLOCK_LAYERS ?= Metal4
export TOP_SRAM_TM1_ADJUST   ?= 0.0

# Repair on the global routes added 97 buffers, one legalized 673 um away,
# and its incremental route ended with congestion that stopped the antenna
# repair (GRT-0232, top-grt-11), so it was left to the ECO on the routed
# database. That ECO timed its new nets without parasitics (EST-0027) and
# read setup -4.530 ns (top-eco-3), while top-grt-18, with no repair after
# the tree, read hold -0.410 ns slow and -0.506 ns fast on the global
# routes' estimate. With capacity held back the global route ends without
# overflow, so the flow's repair of design and timing on the global routes'
# parasitics runs again, with the legalizer's reach of the placement.
export SKIP_INCREMENTAL_REPAIR ?= 0

# The detailed route did not converge while signals could use Metal4 over
# the SRAMs: 3,638 violations after six passes (top-route-4), 688 after nine
# with capacity held back per layer (top-route-7) and 406 after fourteen
# (top-route-9). With Metal4 obstructed there and the SRAMs' pin registers
# under their pins it routed to no violation in eight passes and 18 minutes
# at 6 threads (top-route-10), so the route runs to the flow's limit of
# passes again, and antennas are repaired after it with diodes and a further
# route (51 nets were left without, top-route-10).
export DETAILED_ROUTE_END_ITERATION ?= 64
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 0
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 3

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antenna.tcl
export SKIP_ANTENNA_REPAIR   = 1

# ------------------------------------------------------------------------------
# Fill and final report
# ------------------------------------------------------------------------------

export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL     = $(TILE_HOOKS)/fill.tcl
export POST_FINAL_REPORT_TCL = $(TILE_HOOKS)/final.tcl
