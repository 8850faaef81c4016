# =============================================================================
# Makefile: CLEAT-TF build, bench and implementation
# =============================================================================

SHELL       := /bin/bash
BUILD       ?= build
NUM_CORES   ?= 4
PYTHON      ?= python3
export NUM_CORES

.PHONY: all model cases bench mutants tile top signoff ci clean

all: tile top

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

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

clean:
	rm -rf $(BUILD)/cleat_tile $(BUILD)/cleat_tf $(BUILD)/signoff
