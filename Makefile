# =============================================================================
# Makefile: CLEAT-TF build, bench and implementation
# =============================================================================

SHELL       := /bin/bash
BUILD       ?= build
NUM_CORES   ?= 4
PYTHON      ?= python3
export NUM_CORES

.PHONY: all model cases bench mutants early check ci clean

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

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

mutants:
	signoff run signoff/cleat_tf.toml --only mutants --out $(BUILD)/signoff/mutants_top

early: tile-place top-synth
	signoff run signoff/cleat_tile.toml --early $(TILE_PLACED_ODB) --out $(BUILD)/signoff/early_tile
	signoff run signoff/cleat_tf.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early_top

check: tile-place
	$(TILE_CHECK)

ci: model cases bench mutants early check

clean:
	rm -rf $(BUILD)/cleat_tile $(BUILD)/cleat_tf $(BUILD)/signoff
