# ==============================================================================
# cleat_tf.mk: top-level implementation targets
# ==============================================================================

BUILD     ?= build
NUM_CORES ?= 4
PYTHON    ?= python3
# Threads of the top's flow, pinned so that its runs repeat exactly.
# Placement, tree, global and detailed route came out byte for byte the same
# at 3 and 8 threads (runs/signoff_1.rst, section 5); 11 leave four cores of a
# 15-core machine to the tile's sign-off, which runs beside the top's build
# in make signoff. NUM_CORES sets sign-off's jobs only.
TOP_NUM_CORES ?= 11

TOP_WORK    := $(abspath $(BUILD)/cleat_tf)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/cleat_tf/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/cleat_tf/base
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/cleat_tf/eco
# the ECO's database once it exists, else the routed one
TOP_FINAL    = $(if $(wildcard $(TOP_ECO_RESULTS)/6_final.odb),$(TOP_ECO_RESULTS),$(TOP_RESULTS))
TOP_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath flow/cleat_tf/config.mk) \
               WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_NUM_CORES)
TOP_TIMING   = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/cleat_tf/report_timing.tcl)
TOP_CHECK    = openroad -python -exit -no_init flow/check_floorplan_top.py

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-final top-eco top-signoff
.PHONY: top-probe top-timing top-check-floorplan top-early top-picture top-route-picture top-congestion-map top-clean top-abstract handoff handoff-sdc

top: top-place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

top-synth:
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	$(PYTHON) flow/cleat_tf/count_cells.py $(TOP_REPORTS)/synth_stat.txt

# The floorplan checks report every rule but do not stop the build, since
# the top's utilization of revision A is a listed miss (signoff/pending);
# make top-check-floorplan runs them as a target that fails.
# ORFS tracks only some of the hooks, so a change in the content of any hook up
# to placement starts the floorplan again. The hooks of later stages are read
# by their own stages.
TOP_PLACE_HOOKS := $(sort $(wildcard flow/common/*.tcl) flow/cleat_tf/config.mk \
                   $(filter-out $(addprefix flow/cleat_tf/,pre_cts.tcl post_cts.tcl clock_macros.tcl legalizer.tcl global_route.tcl tile_row_nets.tcl eco_clock.tcl eco_violations.tcl eco_names.tcl unique_names.tcl tile_margins.tcl capacity.tcl probe.tcl report_timing.tcl), \
                   $(wildcard flow/cleat_tf/*.tcl)))
TOP_PLACE_STAMP := $(TOP_RESULTS)/place_inputs.sha1

top-floorplan: top-synth
	if ! sha1sum $(TOP_PLACE_HOOKS) | cmp -s - $(TOP_PLACE_STAMP); then \
	  $(TOP_ORFS) clean_floorplan clean_place; \
	fi
	$(TOP_ORFS) floorplan
	sha1sum $(TOP_PLACE_HOOKS) > $(TOP_PLACE_STAMP)
	-$(TOP_CHECK) $(TOP_RESULTS)/2_floorplan.odb --stage floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_TIMING) TIMING_MODE=func RUN_LOG_NAME_STEM=3_timing_func
	$(TOP_TIMING) TIMING_MODE=shift RUN_LOG_NAME_STEM=3_timing_shift
	-$(TOP_CHECK) $(TOP_RESULTS)/3_place.odb --stage place

top-cts: top-place
	$(TOP_ORFS) cts
	$(TOP_TIMING) TIMING_MODE=func TIMING_STAGE=4_cts RUN_LOG_NAME_STEM=4_timing_func

top-route: top-cts
	$(TOP_ORFS) route

# GDS and the final report, with parasitics extracted for each corner
top-final: top-route
	$(TOP_ORFS) finish
	openroad -python -exit -no_init flow/cleat_tf/power_sources.py \
	  $(TOP_RESULTS)/6_final.odb signoff/cleat_tf.sources.toml

# ECO on the routed top, as for the tile: the tiles' clock pins aligned on the
# extracted top (eco_clock.tcl), slew, capacitance, setup and hold repair,
# routing of the changed nets and fill, then the final report and GDS. The
# top signs off the ECO's database (signoff/cleat_tf.toml).
# The route of top-route-13 needed 44 passes, and the ECO's route of
# top-eco-5's trial stopped at 19 violations after 24 (15 s a pass), so the
# ECO's route may take as many passes as the route's. Its jumper round
# raised the violations from 19 to 64 over store 1's first SRAM, where
# signals cross on Metal5 and TopMetal1 alone, so antennas are repaired
# with diodes only, as in the tile.
TOP_ECO_ROUTE_PASSES ?= 64
# The first session's repair of slew and capacitance ran on global routes for
# the nets that it changed, and after their detailed route 21 SRAM inputs
# stood up to 0.159 ns over their 0.595 ns (top-full-8): it repairs with a
# margin, and the second session repairs again on the first one's extraction.
# Repeaters on wires over 800 um (-max_wire_length) were tried for the reset
# from rst_n to tile 3's pin, which ran along the strip on two wires of 0.39
# and 0.45 pF (2.66 ns against its 2.0 ns to the pin, hidden by the view's
# recovery arc, top-flat-5); the new nets had no parasitics in the session
# (EST-0027), and one such repeater, a buf_1, drove 480 fF (top-eco-10's
# first start). They are left out.
TOP_ECO_REPAIR_ARGS ?= -slew_margin 20 -cap_margin 20
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.odb:
	$(TOP_ORFS) finish

# The ECO runs in sessions, as the tile's. The first (variant
# eco_repair) aligns the clocks, repairs and routes what it changed; the
# second (variant eco_diodes) starts from the first one's final report, repairs
# what its extraction still shows with no margin, and places diodes on the
# nets that the first one's route left over the antenna ratio. In one
# session (top-eco-6) the route after the diodes held one worker on one
# region for over a quarter of an hour, as the tile's did (tile-eco-2).
TOP_REPAIR_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/cleat_tf/eco_repair

# The diodes beside the macros' pins and the gates on their nets are placed
# before the global route (global_route.tcl, eco_diodes.tcl) and not again
# in the ECO: in its first session 976 diodes among 2,009 new or resized
# cells stopped the incremental global route on GRT-0232, and in a fifth
# session of their own, with the global route let through with overflow,
# 977 diodes left the detailed route at 2,354 violations after seven
# iterations (signoff-8). The targets that the ECO's repairs took off their
# diodes are open (README).

$(TOP_REPAIR_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/cleat_tile/eco.tcl flow/cleat_tf/eco_clock.tcl \
                                   flow/cleat_tf/tile_row_nets.tcl flow/cleat_tf/tile_margins.tcl
	mkdir -p $(TOP_REPAIR_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_repair run RUN_SCRIPT=$(abspath flow/cleat_tile/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(TOP_RESULTS) ECO_SDC=$(abspath constraints/cleat_tf_flow.sdc) ECO_REPAIR_DESIGN=1 \
	  ECO_REPAIR_DESIGN_ARGS="$(TOP_ECO_REPAIR_ARGS)" \
	  ECO_PRE_REPAIR_TCL=$(abspath flow/cleat_tf/eco_clock.tcl) \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) ECO_PLACEMENT_ARGS="-max_displacement {900 900}" \
	  ECO_ANTENNA_ROUNDS=0
	test -f $@

$(TOP_REPAIR_RESULTS)/6_final.odb: $(TOP_REPAIR_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_repair do-6_report
	cp $(TOP_REPAIR_RESULTS)/6_1_fill.sdc $(TOP_REPAIR_RESULTS)/6_final.sdc

# The second session (variant eco_diodes) left two Metal5 shorts over store
# 1's first SRAM (top-eco-8); a third (variant eco) routes their nets again
# from scratch with the same settings, which cleared them (top-eco-9). It
# repairs slew once more on the second session's extraction, with no
# margin: buf_1 repeaters that the earlier sessions' repair had sized on
# nets with no parasitics drove SRAM data inputs at up to 1.07 ns against
# 0.595 ns (top-eco-12).
TOP_DIODE_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/cleat_tf/eco_diodes
TOP_ECO_SESSION   = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/cleat_tile/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
                    ECO_SDC=$(abspath constraints/cleat_tf_flow.sdc) \
                    ECO_PRE_REPAIR_TCL=$(abspath flow/cleat_tf/eco_violations.tcl) \
                    ECO_SETUP_MARGIN=0.0 HOLD_SLACK_MARGIN=0.0 \
                    DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) ECO_PLACEMENT_ARGS="-max_displacement {900 900}" \
                    ECO_ANTENNA_JUMPERS=0

$(TOP_DIODE_RESULTS)/6_1_fill.odb: $(TOP_REPAIR_RESULTS)/6_final.odb flow/cleat_tf/eco_violations.tcl flow/cleat_tf/unique_names.tcl \
                                  flow/cleat_tf/tile_row_nets.tcl
	mkdir -p $(TOP_DIODE_RESULTS)
	cp $(TOP_REPAIR_RESULTS)/6_final.sdc $(TOP_DIODE_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_SESSION) FLOW_VARIANT=eco_diodes ECO_SOURCE_DIR=$(TOP_REPAIR_RESULTS) ECO_REPAIR_DESIGN=1 \
	  ECO_REPAIR_DESIGN_ARGS="$(TOP_ECO_REPAIR_ARGS)" \
	  ECO_DRC_REPORT=$(TOP_WORK)/reports/ihp-sg13g2/cleat_tf/eco_repair/6_0_eco_drc.rpt ECO_ANTENNA_ROUNDS=2
	test -f $@

$(TOP_DIODE_RESULTS)/6_final.odb: $(TOP_DIODE_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_diodes do-6_report
	cp $(TOP_DIODE_RESULTS)/6_1_fill.sdc $(TOP_DIODE_RESULTS)/6_final.sdc

TOP_THIRD_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/cleat_tf/eco_third

$(TOP_THIRD_RESULTS)/6_1_fill.odb: $(TOP_DIODE_RESULTS)/6_final.odb
	mkdir -p $(TOP_THIRD_RESULTS)
	cp $(TOP_DIODE_RESULTS)/6_final.sdc $(TOP_THIRD_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_SESSION) FLOW_VARIANT=eco_third ECO_SOURCE_DIR=$(TOP_DIODE_RESULTS) ECO_REPAIR_DESIGN=1 \
	  ECO_DRC_REPORT=$(TOP_WORK)/reports/ihp-sg13g2/cleat_tf/eco_diodes/6_0_eco_drc.rpt ECO_ANTENNA_ROUNDS=1
	test -f $@

$(TOP_THIRD_RESULTS)/6_final.odb: $(TOP_THIRD_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_third do-6_report
	cp $(TOP_THIRD_RESULTS)/6_1_fill.sdc $(TOP_THIRD_RESULTS)/6_final.sdc

# A fourth session (variant eco) repairs what the third one's extraction still
# shows: on top-eco-15 the third session's repair of slew had put a buf_1
# (wire14170) on a 478 fF link to a tile's input, sized without parasitics
# (EST-0027), and one hold path missed by 7 ps at the fast corner
# (top-full-12), which the session read as +0.007 ns. Its repair of design
# may not use the smallest buffer, and it repairs hold to 0.03 ns.
TOP_FOURTH_SESSION = $(subst HOLD_SLACK_MARGIN=0.0,HOLD_SLACK_MARGIN=0.03,$(TOP_ECO_SESSION))
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_THIRD_RESULTS)/6_final.odb
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_THIRD_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_FOURTH_SESSION) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(TOP_THIRD_RESULTS) ECO_REPAIR_DESIGN=1 \
	  ECO_REPAIR_DONT_USE=sg13g2_buf_1 \
	  ECO_DRC_REPORT=$(TOP_WORK)/reports/ihp-sg13g2/cleat_tf/eco_third/6_0_eco_drc.rpt ECO_ANTENNA_ROUNDS=1
	test -f $@

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

# Renames, in the ECO's database, the nets that bear an instance's name, and
# writes its final report and GDS again (applied to top-eco-8, whose clock
# stages were named so)
top-eco-names:
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/cleat_tf/eco_names.tcl) RUN_LOG_NAME_STEM=6_0_names
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

top-signoff: top-final
	signoff run signoff/cleat_tf.toml -j $(NUM_CORES) --out $(BUILD)/signoff/top_full

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# LEF and Liberty of the routed top, one corner a session, as for the tile
TOP_KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_SRAMS    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
top_sram_libs = $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/$(m)_$(1).lib)
TOP_VIEW     = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEW_ODB=$(TOP_FINAL)/6_final.odb \
               VIEW_SDC=constraints/cleat_tf_view.sdc VIEW_LEF=$(TOP_RESULTS)/cleat_tf.lef
TILE_VIEW_DIR = $(BUILD)/cleat_tile/results/ihp-sg13g2/cleat_tile/base

top-abstract:
	$(TOP_VIEW) VIEW_SPEF=$(TOP_FINAL)/6_final_slow.spef \
	  VIEW_LIBS="$(TOP_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(call top_sram_libs,slow_1p08V_125C) $(TILE_VIEW_DIR)/cleat_tile_slow.lib" \
	  VIEW_OUT=$(TOP_RESULTS)/cleat_tf_slow.lib openroad -exit -no_init flow/cleat_tile/abstract.tcl
	$(TOP_VIEW) VIEW_SPEF=$(TOP_FINAL)/6_final_fast.spef \
	  VIEW_LIBS="$(TOP_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call top_sram_libs,fast_1p32V_m55C) $(TILE_VIEW_DIR)/cleat_tile_fast.lib" \
	  VIEW_OUT=$(TOP_RESULTS)/cleat_tf_fast.lib openroad -exit -no_init flow/cleat_tile/abstract.tcl

# GDS, LEF, Liberty, netlist, SPEF, SDC and scan description of both levels in
# one folder, built afresh. The tile's netlist, SPEF and chains come from the
# database that its views are written from: the ECO once it exists.
HANDOFF          = $(BUILD)/handoff
HANDOFF_TILE     = $(if $(wildcard $(TILE_ECO_RESULTS)/6_final.odb),$(TILE_ECO_RESULTS),$(TILE_RESULTS))/6_final
SCAN_DESCRIPTION = openroad -python -exit -no_init flow/scan_description.py

handoff: top-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cleat_tf $(HANDOFF)/cleat_tile
	cp $(HANDOFF_TILE).gds $(HANDOFF)/cleat_tile/cleat_tile.gds
	HANDOFF_ODB=$(HANDOFF_TILE).odb HANDOFF_NETLIST=$(HANDOFF)/cleat_tile/cleat_tile.v \
	  openroad -exit -no_init flow/handoff_netlist.tcl > $(BUILD)/handoff_cleat_tile_netlist.log 2>&1 \
	  || { tail -5 $(BUILD)/handoff_cleat_tile_netlist.log; exit 1; }
	cp $(HANDOFF_TILE)_slow.spef $(HANDOFF)/cleat_tile/cleat_tile_slow.spef
	cp $(HANDOFF_TILE)_fast.spef $(HANDOFF)/cleat_tile/cleat_tile_fast.spef
	cp $(TILE_VIEW_DIR)/cleat_tile.lef $(TILE_VIEW_DIR)/cleat_tile_slow.lib \
	   $(TILE_VIEW_DIR)/cleat_tile_typ.lib $(TILE_VIEW_DIR)/cleat_tile_fast.lib $(HANDOFF)/cleat_tile/
	$(SCAN_DESCRIPTION) $(HANDOFF_TILE).odb $(HANDOFF)/cleat_tile/cleat_tile_scan.txt
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/cleat_tf/cleat_tf.gds
	HANDOFF_ODB=$(TOP_FINAL)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/cleat_tf/cleat_tf.v \
	  openroad -exit -no_init flow/handoff_netlist.tcl > $(BUILD)/handoff_cleat_tf_netlist.log 2>&1 \
	  || { tail -5 $(BUILD)/handoff_cleat_tf_netlist.log; exit 1; }
	cp $(TOP_FINAL)/6_final_slow.spef $(HANDOFF)/cleat_tf/cleat_tf_slow.spef
	cp $(TOP_FINAL)/6_final_fast.spef $(HANDOFF)/cleat_tf/cleat_tf_fast.spef
	cp $(TOP_RESULTS)/cleat_tf.lef $(TOP_RESULTS)/cleat_tf_slow.lib $(TOP_RESULTS)/cleat_tf_fast.lib \
	   $(HANDOFF)/cleat_tf/
	$(SCAN_DESCRIPTION) $(TOP_FINAL)/6_final.odb $(HANDOFF)/cleat_tf/cleat_tf_scan.txt \
	  --tile $(HANDOFF)/cleat_tile/cleat_tile_scan.txt
	$(MAKE) --no-print-directory handoff-sdc

# Plain SDC of each level, mode and corner, with the port budgets' clock
# references resolved on the routed design (flow/handoff_sdc.tcl), each read
# alone by plain STA with the hand-off netlist, Liberty and SPEF
# (flow/check_handoff_sdc.tcl). HANDOFF_RUN names the run in the headers.
HANDOFF_RUN     ?=
HANDOFF_WORK     = $(BUILD)/handoff_sdc
HANDOFF_CORNERS  = slow fast
handoff_kit_lib  = $(TOP_KIT_LIB)/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).lib
handoff_sram     = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
handoff_libs_cleat_tile = $(call handoff_kit_lib,$(1)) $(TOP_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(call handoff_sram,$(1)).lib
handoff_libs_cleat_tf   = $(call handoff_kit_lib,$(1)) $(call top_sram_libs,$(call handoff_sram,$(1))) \
                          $(TILE_VIEW_DIR)/cleat_tile_$(1).lib
handoff_odb_cleat_tile  = $(HANDOFF_TILE).odb
handoff_odb_cleat_tf    = $(TOP_FINAL)/6_final.odb

# level, mode, corner
define handoff_sdc_rule
	HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_ODB=$(handoff_odb_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_CORNER=$(3) HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_FACTS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).facts HANDOFF_BUILD=$(BUILD) HANDOFF_RUN="$(HANDOFF_RUN)" \
	  openroad -exit -no_init flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log; exit 1; }
	$(call handoff_check,$(1),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_WORK)/$(1)_$(2)_$(3).facts) \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3).check.log 2>&1; status=$$?; tail -3 $(HANDOFF_WORK)/$(1)_$(2)_$(3).check.log; [ $$status = 0 ]

endef

# level, corner, SDC, facts of the source, and the netlist if not the
# hand-off one
handoff_check = CHECK_SDC=$(3) CHECK_LIBS="$(call handoff_libs_$(1),$(2))" \
  CHECK_NETLIST=$(if $(5),$(5),$(HANDOFF)/$(1)/$(1).v) CHECK_TOP=$(1) \
  CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef CHECK_FACTS=$(4) sta -no_init -exit flow/check_handoff_sdc.tcl

# The check must refuse the tile's constraints as the project writes them,
# which source the sign-off tool's helper, the tile's written SDC with its
# clock or its output delays taken out, and the flow's own netlist of the
# tile, which lacks the antenna diodes that the SPEF holds.
HANDOFF_BAD  = $(HANDOFF_WORK)/bad
HANDOFF_GOOD = $(HANDOFF)/cleat_tile/cleat_tile_func_slow.sdc
handoff_bad_cases = source:constraints/cleat_tile_func.sdc: no_clock:$(HANDOFF_BAD)/no_clock.sdc: \
                    no_outputs:$(HANDOFF_BAD)/no_outputs.sdc: flow_netlist:$(HANDOFF_GOOD):$(HANDOFF_TILE).v

handoff-sdc:
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_BAD)
	$(foreach level,cleat_tile cleat_tf,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_rule,$(level),$(mode),$(corner)))))
	grep -v '^create_clock' $(HANDOFF_GOOD) > $(HANDOFF_BAD)/no_clock.sdc
	grep -v '^set_output_delay' $(HANDOFF_GOOD) > $(HANDOFF_BAD)/no_outputs.sdc
	for case in $(handoff_bad_cases); do \
	  IFS=: read name sdc netlist <<< "$$case"; netlist=$${netlist:-$(HANDOFF)/cleat_tile/cleat_tile.v}; \
	  log=$(HANDOFF_BAD)/$$name.log; \
	  if $(call handoff_check,cleat_tile,slow,$$sdc,$(HANDOFF_WORK)/cleat_tile_func_slow.facts,$$netlist) > $$log 2>&1; then \
	    echo "the check passed a bad input: $$name"; exit 1; \
	  fi; \
	  grep -q '^HANDOFF SDC FAIL' $$log || { echo "the check ended without a verdict on $$name"; tail -5 $$log; exit 1; }; \
	  echo "refused as it must be: $$name"; grep -m 3 '^  ' $$log; \
	done

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

top-timing:
	$(TOP_TIMING) TIMING_MODE=func RUN_LOG_NAME_STEM=3_timing_func
	$(TOP_TIMING) TIMING_MODE=shift RUN_LOG_NAME_STEM=3_timing_shift

top-check-floorplan:
	$(TOP_CHECK) $(TOP_RESULTS)/2_floorplan.odb --stage floorplan
	$(TOP_CHECK) $(TOP_RESULTS)/3_place.odb --stage place

top-early:
	signoff run signoff/cleat_tf.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/signoff/early_top

# picture of the placed top for the README
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef,$(abspath $(BUILD))/cleat_tile/results/ihp-sg13g2/cleat_tile/base/cleat_tile.lef

# Global-route probe of the placed top, before the clock tree, with its
# congestion map
top-probe:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/cleat_tf/probe.tcl) RUN_LOG_NAME_STEM=3_probe
	openroad -python -exit -no_init flow/cleat_tf/congestion_map.py \
	  $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/probe_congestion.rpt $(TOP_WORK)/probe_congestion.png

# Picture of the global route's overflow (runs/top_congestion.png)
top-congestion-map:
	openroad -python -exit -no_init flow/cleat_tf/congestion_map.py \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/reports/ihp-sg13g2/cleat_tf/base/congestion.rpt \
	  $(TOP_WORK)/congestion.png

# Picture of the routed top for runs/top_route.png, from the final report's
# image (ImageMagick shrinks it to 1,400 pixels and 128 colours)
TOP_PICTURE_VARIANT ?= base
top-route-picture:
	magick $(TOP_WORK)/reports/ihp-sg13g2/cleat_tf/$(TOP_PICTURE_VARIANT)/final_all.webp.png -resize 1400x -colors 128 runs/top_route.png

top-picture:
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def" | openroad -no_init -exit
	klayout -zz -rd lefs=$(TOP_PICTURE_LEFS) -rd defn=$(TOP_WORK)/3_place.def -rd out=$(TOP_WORK)/3_place.png -r flow/render_layout.py

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
