# ==============================================================================
# scan_shift.mk: gate-level scan shift of the tile and the top
# ==============================================================================

SCAN_BUILD        ?= $(BUILD)/verify_scan
SCAN_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v
SCAN_TILE_REPORT  ?= $(TILE_WORK)/reports/ihp-sg13g2/cleat_tile/$(TILE_VARIANT)/3_scan_chains.txt
SCAN_TOP_REPORT   ?= $(TOP_REPORTS)/3_scan_chains.txt
SCAN_TOP_RUN      ?= top
SCAN_BROKEN_CHAIN ?= 2
SCAN_SHIFT         = set -o pipefail; $(PYTHON) verify/scan_shift/scan_shift.py

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-broken scan-shift-top-placed

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT) tile --netlist $(SCAN_TILE_NETLIST) --chain-report $(SCAN_TILE_REPORT) \
	  --out $(SCAN_BUILD)/tile | tee $(SCAN_BUILD)/tile.log

scan-shift-top:
	mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT) top --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_TILE_NETLIST) \
	  --chain-report $(SCAN_TOP_REPORT) --out $(SCAN_BUILD)/$(SCAN_TOP_RUN) | tee $(SCAN_BUILD)/$(SCAN_TOP_RUN).log

# One SI pin of a tile chain tied low in a copy of the netlist: this run must fail.
scan-shift-broken:
	mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT) tile --netlist $(SCAN_TILE_NETLIST) --broken $(SCAN_BROKEN_CHAIN) \
	  --out $(SCAN_BUILD)/broken | tee $(SCAN_BUILD)/broken.log

# The top before routing, from the placed database.
scan-shift-top-placed:
	mkdir -p $(SCAN_BUILD)
	NETLIST_ODB=$(TOP_RESULTS)/3_place.odb NETLIST_OUT=$(abspath $(SCAN_BUILD))/cleat_tf_3_place.v \
	  openroad -exit -no_init verify/scan_shift/write_netlist.tcl
	$(MAKE) --no-print-directory scan-shift-top \
	  SCAN_TOP_NETLIST=$(SCAN_BUILD)/cleat_tf_3_place.v SCAN_TOP_RUN=top_placed
