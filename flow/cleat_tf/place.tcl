# ==============================================================================
# place.tcl: top scan chains after global placement
# ==============================================================================

source $::env(COMMON_HOOKS)/scan_stitch.tcl

# Two compute chains on scan_in[29:28] and one fabric chain on scan_in[30].
# The tiles' chains pass through on their own pins and are not touched. No
# chain ends on a synchronizer's first stage.
set top_scan_in  {}
set top_scan_out {}
for {set chain 28} {$chain < 31} {incr chain} {
  lappend top_scan_in  "scan_in\[$chain\]"
  lappend top_scan_out "scan_out\[$chain\]"
}

stitch_scan_chains {clk 2 ahb_hclk 1} -scan_in $top_scan_in -scan_out $top_scan_out \
  -avoid_end {*stage1*} -report $::env(REPORTS_DIR)/3_scan_chains.txt

estimate_parasitics -placement
