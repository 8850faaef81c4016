# ==============================================================================
# antenna.mk: strict antenna check of the top's GDS, the tiles' insides included
# ==============================================================================

# Sign-off reads each tile as a black box, so the nets that cross a tile's
# edge are judged by no antenna check there, and the kit's deck credits a
# driver that only a higher metal joins. This check runs a strict copy of
# the kit's antenna deck on the whole top GDS (verify/antenna/check_antenna.py
# says what it judges). On the top it took 33 minutes at 3 threads and
# 3.9 GB, and 31 minutes at 8 (runs antenna-1 and antenna-2, record of
# signoff-4, section 3).
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 4
ANTENNA_DECKS    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK     = $(abspath $(BUILD))/verify_antenna
ANTENNA_CHECK    = $(ANTENNA_PYTHON) verify/antenna/check_antenna.py
ANTENNA_RUN      = klayout -b -r $(ANTENNA_WORK)/strict.drc -rd threads=$(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-bad antenna-deck antenna-trace

antenna-deck:
	mkdir -p $(ANTENNA_WORK)
	bash verify/antenna/strict_deck.sh $(ANTENNA_DECKS) $(ANTENNA_WORK)/strict.drc

antenna-strict: antenna-deck
	rm -f $(ANTENNA_WORK)/top.lyrdb
	$(ANTENNA_RUN) -rd input=$(TOP_FINAL)/6_final.gds -rd topcell=cleat_tf \
	  -rd report=$(ANTENNA_WORK)/top.lyrdb -rd log=$(ANTENNA_WORK)/top.log > $(ANTENNA_WORK)/top.out 2>&1
	set -o pipefail; $(ANTENNA_CHECK) $(ANTENNA_WORK)/top.lyrdb | tee $(ANTENNA_WORK)/top.check

# Names what the top's database holds under each gate that the last
# antenna-strict reported (verify/antenna/trace_gates.py): an aid to reading
# the check, which judges nothing.
antenna-trace:
	openroad -python -exit -no_init verify/antenna/trace_gates.py --odb $(TOP_FINAL)/6_final.odb \
	  --log $(ANTENNA_WORK)/top.check

# Expected to fail: two gates on 300 um of Metal1, one without a diode
# (verify/antenna/make_bad.py); the check must report that one alone.
antenna-strict-bad: antenna-deck
	rm -f $(ANTENNA_WORK)/bad.lyrdb
	$(ANTENNA_PYTHON) verify/antenna/make_bad.py $(ANTENNA_WORK)/bad.gds
	$(ANTENNA_RUN) -rd input=$(ANTENNA_WORK)/bad.gds -rd topcell=antenna_bad \
	  -rd report=$(ANTENNA_WORK)/bad.lyrdb -rd log=$(ANTENNA_WORK)/bad.log > $(ANTENNA_WORK)/bad.out 2>&1
	$(ANTENNA_CHECK) $(ANTENNA_WORK)/bad.lyrdb
