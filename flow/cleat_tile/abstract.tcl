# ==============================================================================
# abstract.tcl: one corner's timing view and the LEF of the tile
# ==============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# a built tree is timed as it stands, and the source latency stays outside
if {[llength [get_cells -hierarchical -quiet clkbuf*]] > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_OUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
