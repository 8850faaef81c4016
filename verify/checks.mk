# ==============================================================================
# checks.mk: four-state benches and layout target checks
# ==============================================================================

VERIFY_BUILD := $(abspath $(BUILD)/verify_checks)

.PHONY: four-state four-state-bad four-state-gates four-state-gates-top targets targets-tile targets-top targets-bad

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

FOUR_STATE = $(PYTHON) verify/four_state/four_state.py --work $(VERIFY_BUILD)/four_state

four-state:
	$(FOUR_STATE) tile
	$(FOUR_STATE) top

# Expected to fail: a copy of the RTL with one reset taken out. Both levels
# run, and the target fails when either of them reports the fault.
four-state-bad:
	status=0; \
	$(FOUR_STATE) tile --bad || status=1; \
	$(FOUR_STATE) top --bad || status=1; \
	exit $$status

# routed tile netlist with the kit's cell models, zero delay
four-state-gates:
	$(FOUR_STATE) tile --netlist $(TILE_FINAL)/6_final.v

# routed top netlist with the routed tile netlist inside it
TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v
TILE_NETLIST ?= $(TILE_FINAL)/6_final.v

four-state-gates-top:
	$(FOUR_STATE) top --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST)

# ------------------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------------------

# TARGETS_STAGE picks the database of both levels, for example 3_place.
TARGETS_STAGE ?= 6_final
TARGETS        = openroad -python -exit -no_init -no_splash verify/targets/check_targets.py \
                 --tile-results $(TILE_RESULTS)

# The final stage is read from each level's ECO database where it exists.
targets_dir = $(if $(and $(filter 6_final,$(TARGETS_STAGE)),$(wildcard $(1)/6_final.odb)),$(1),$(2))
TARGETS_TILE = tile --odb $(call targets_dir,$(TILE_ECO_RESULTS),$(TILE_RESULTS))/$(TARGETS_STAGE).odb \
               --bound-odb $(TILE_RESULTS)/3_place.odb
TARGETS_TOP  = top --odb $(call targets_dir,$(TOP_ECO_RESULTS),$(TOP_RESULTS))/$(TARGETS_STAGE).odb \
               --bound-odb $(TOP_RESULTS)/2_floorplan.odb

targets-tile:
	$(TARGETS) $(TARGETS_TILE)

targets-top:
	$(TARGETS) $(TARGETS_TOP)

targets:
	status=0; \
	$(TARGETS) $(TARGETS_TILE) || status=1; \
	$(TARGETS) $(TARGETS_TOP) || status=1; \
	exit $$status

# Expected to fail: the placed top with one cell moved into the keep-out.
TARGETS_BAD_ODB = $(VERIFY_BUILD)/targets/top_keep_out_bad.odb

targets-bad:
	mkdir -p $(dir $(TARGETS_BAD_ODB))
	openroad -python -exit -no_init -no_splash verify/targets/move_into_keep_out.py \
	  $(TOP_RESULTS)/3_place.odb $(TARGETS_BAD_ODB)
	$(TARGETS) top --odb $(TARGETS_BAD_ODB) --bound-odb $(TOP_RESULTS)/2_floorplan.odb
