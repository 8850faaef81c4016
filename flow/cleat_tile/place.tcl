# ==============================================================================
# place.tcl: tile scan chains after the first global placement
# ==============================================================================

source $::env(COMMON_HOOKS)/scan_stitch.tcl

# Seven chains of about 1,000 flops, none ending on the reset synchronizer's
# first stage.
stitch_scan_chains {clk 7} -avoid_end {*reset_sync*stage1*} \
  -report $::env(REPORTS_DIR)/3_scan_chains.txt

estimate_parasitics -placement
