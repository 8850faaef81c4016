# ==============================================================================
# place.tcl: top scan chains after global placement
# ==============================================================================

source $::env(COMMON_HOOKS)/scan_stitch.tcl

# With both corners loaded, get_lib_cells finds a buffer in each library and
# get_property takes one object, so the first library's cell is asked.
proc is_buffer {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}
}

# The placement stage clears the platform's tie cell setting, which the chain
# output needs, so it is given again.
if {![info exists ::env(TIELO_CELL_AND_PORT)]} {
  set ::env(TIELO_CELL_AND_PORT) "sg13g2_tielo L_LO"
}

# Seven compute chains on scan_in[22:16] and one fabric chain on scan_in[23].
# The tiles' chains pass through on their own pins and are not touched. No
# chain ends on a synchronizer's first stage.
set top_scan_in  {}
set top_scan_out {}
for {set chain 16} {$chain < 24} {incr chain} {
  lappend top_scan_in  "scan_in\[$chain\]"
  lappend top_scan_out "scan_out\[$chain\]"
}

stitch_scan_chains {clk 7 ahb_hclk 1} -scan_in $top_scan_in -scan_out $top_scan_out \
  -avoid_end {*stage1*} -report $::env(REPORTS_DIR)/3_scan_chains.txt

estimate_parasitics -placement
