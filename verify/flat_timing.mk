# ==============================================================================
# flat_timing.mk: flat timing of the top with its routed tiles
# ==============================================================================

FLAT_WORK      ?= $(abspath $(BUILD))/verify_flat
FLAT_KIT_LIB   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIB  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ------------------------------------------------------------------------------
# Inputs, {corner} standing for slow or fast
# ------------------------------------------------------------------------------

# The tile is the one that its views are written from: the ECO variant once
# it exists, else the routed tile.
FLAT_TILE_SOURCE ?= $(if $(wildcard $(TILE_ECO_RESULTS)/6_final.odb),$(TILE_ECO_RESULTS),$(TILE_RESULTS))/6_final
FLAT_TILE_ODB  ?= $(FLAT_TILE_SOURCE).odb
FLAT_TILE_SPEF ?= $(FLAT_TILE_SOURCE)_{corner}.spef
FLAT_TILE_VIEW ?= $(TILE_RESULTS)/cleat_tile_{corner}.lib
FLAT_TOP_ODB   ?= $(TOP_FINAL)/6_final.odb
FLAT_TOP_SPEF  ?= $(TOP_FINAL)/6_final_{corner}.spef

# The netlists are written from the databases, so that the antenna diodes
# load their nets as in the SPEF.
FLAT_TILE_V    ?= $(FLAT_WORK)/cleat_tile_$(notdir $(patsubst %/,%,$(dir $(FLAT_TILE_ODB)))).v
FLAT_TOP_V     ?= $(FLAT_WORK)/cleat_tf.v

FLAT_LEVEL     ?= top
FLAT_CORNERS   ?= slow fast
FLAT_MODES     ?= func shift
FLAT_PERIOD    ?=
FLAT_BAD_PERIOD ?= 6.0

FLAT_RUN = $(PYTHON) verify/flat_timing/flat_timing.py \
           --kit-lib $(FLAT_KIT_LIB) --sram-lib $(FLAT_SRAM_LIB) \
           --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
           --block-netlist $(FLAT_TILE_V) --block-spef $(FLAT_TILE_SPEF) --block-view $(FLAT_TILE_VIEW)

.PHONY: flat-timing flat-timing-bad flat-timing-tile flat-timing-dry

$(FLAT_TILE_V): $(FLAT_TILE_ODB) verify/flat_timing/netlist.tcl
	mkdir -p $(FLAT_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -exit -no_init verify/flat_timing/netlist.tcl

$(FLAT_TOP_V): $(FLAT_TOP_ODB) verify/flat_timing/netlist.tcl
	mkdir -p $(FLAT_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -exit -no_init verify/flat_timing/netlist.tcl

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

FLAT_NEEDS = $(FLAT_TILE_V) $(if $(filter top,$(FLAT_LEVEL)),$(FLAT_TOP_V))
FLAT_LEVEL_ARGS = --level $(FLAT_LEVEL) \
  $(if $(filter top,$(FLAT_LEVEL)),--top-netlist $(FLAT_TOP_V) --top-spef '$(FLAT_TOP_SPEF)')

flat-timing: $(FLAT_NEEDS)
	$(FLAT_RUN) $(FLAT_LEVEL_ARGS) --period '$(FLAT_PERIOD)' --out $(FLAT_WORK)/$(FLAT_LEVEL)

# The same run with clk tightened, which must fail on setup.
flat-timing-bad: $(FLAT_NEEDS)
	$(FLAT_RUN) $(FLAT_LEVEL_ARGS) --period '$(FLAT_BAD_PERIOD)' --out $(FLAT_WORK)/bad

# the tile alone, with its own SDC
flat-timing-tile:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=block

# The placed top without its SPEF: a dry run of the scripts, never a result.
flat-timing-dry: $(FLAT_TILE_V)
	mkdir -p $(FLAT_WORK)
	NETLIST_ODB=$(TOP_RESULTS)/3_place.odb NETLIST_OUT=$(FLAT_WORK)/cleat_tf_place.v \
	  openroad -exit -no_init verify/flat_timing/netlist.tcl
	$(FLAT_RUN) --top-netlist $(FLAT_WORK)/cleat_tf_place.v --top-spef '' --out $(FLAT_WORK)/dry
