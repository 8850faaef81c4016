# =============================================================================
# Makefile: CLEAT-TF build, bench and implementation
# =============================================================================

SHELL       := /bin/bash
# A target whose recipe fails is removed, so that the next make runs it again
# (the tile's GDS, written by the flow and then renamed, stood once after its
# rename had failed)
.DELETE_ON_ERROR:
BUILD       ?= build
NUM_CORES   ?= 4
PYTHON      ?= python3
# where the machine's flow and kit lie, when the environment does not say
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
export NUM_CORES FLOW_HOME PDK_ROOT

.PHONY: all model cases bench mutants early check ci signoff clean

all: tile top

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --check

# -----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/cleat_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile
	signoff run signoff/cleat_tf.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

# -----------------------------------------------------------------------------
# Implementation, one file per level
# -----------------------------------------------------------------------------

include flow/cleat_tile.mk
include flow/cleat_tf.mk
include $(sort $(wildcard verify/*.mk))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

mutants:
	signoff run signoff/cleat_tf.toml -j 8 --only mutants,coverage --out $(BUILD)/signoff/mutants_top

TOP_SYNTH_V  = $(TOP_RESULTS)/1_2_yosys.v
KIT_LIB      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# the top's synthesis reads the placed tile's views
early: tile-abstract
	$(MAKE) top-synth
	signoff run signoff/cleat_tile.toml --early $(TILE_PLACED_ODB) --out $(BUILD)/signoff/early_tile
	signoff run signoff/cleat_tf.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early_top

# floorplan and scan targets, then constraints, macros and supplies of the placed tile
check: tile-place
	$(TILE_CHECK)
	CHECK_ODB=$(TILE_PLACED_ODB) CHECK_SDC=constraints/cleat_tile_flow.sdc \
	CHECK_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	CHECK_SUPPLIES="VDD VSS" openroad -exit -no_init flow/ci_place_checks.tcl

ci: model cases bench bench-short mutants check early

# -----------------------------------------------------------------------------
# Sign-off: every level to GDS, then the command and the project's own checks
# -----------------------------------------------------------------------------

SIGNOFF_CHECKS = scan-shift four-state targets flat-timing kit-grid
# jobs of the top's sign-off, which runs once both levels are built, and
# threads of the strict antenna check beside it and the project's checks
# (31 to 33 minutes on the top at 3 and 8 threads, runs antenna-1 and
# antenna-2)
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_ANTENNA_THREADS ?= 3

# Every check runs even when one before it fails, and the target fails at the
# end if any did. The tile's views come from its ECO database before the top
# is built on them, and both levels sign off their ECO databases.
# The tile's sign-off runs while the top is built on its views, and the
# top's waits for it, since the top's checks of the tile read its report.
# The strict antenna check of the top's GDS runs beside the top's sign-off.
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-eco
	$(MAKE) tile-abstract
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/cleat_tile.toml -j $(NUM_CORES) --out $(BUILD)/signoff/tile_full \
	  > $(BUILD)/signoff/tile_full.log 2>&1 & tile=$$!; \
	$(MAKE) top-final && $(MAKE) top-eco || status=1; \
	wait $$tile || status=1; \
	cat $(BUILD)/signoff/tile_full.log; \
	$(MAKE) antenna-strict ANTENNA_THREADS=$(SIGNOFF_ANTENNA_THREADS) \
	  > $(BUILD)/signoff/antenna_strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/cleat_tf.toml -j $(SIGNOFF_TOP_JOBS) --out $(BUILD)/signoff/top_full || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	wait $$antenna || status=1; \
	cat $(BUILD)/signoff/antenna_strict.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/cleat_tile $(BUILD)/cleat_tf $(BUILD)/signoff
