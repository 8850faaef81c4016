# ==============================================================================
# kit_grid.mk: the Metal1 pin grid of the top's GDS outside the kit's SRAMs
# ==============================================================================

# The Metal1 pin grid of the whole top GDS, the tiles' insides included,
# outside the kit's SRAM cells, whose own pin boxes lie 1 nm off the grid
# (top-drc-8, top-drc-9).
KIT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
KIT_GRID      = $(KIT_PYTHON) verify/kit_grid/check_kit_grid.py
KIT_GRID_WORK = $(abspath $(BUILD))/verify_kit_grid

.PHONY: kit-grid kit-grid-bad

kit-grid:
	$(KIT_GRID) $(TOP_FINAL)/6_final.gds --top cleat_tf

# Expected to fail: an own cell with a Metal1 pin box 1 nm off the grid.
kit-grid-bad:
	mkdir -p $(KIT_GRID_WORK)
	$(KIT_PYTHON) verify/kit_grid/make_bad.py $(KIT_GRID_WORK)/bad.gds
	$(KIT_GRID) $(KIT_GRID_WORK)/bad.gds --top bad_top
