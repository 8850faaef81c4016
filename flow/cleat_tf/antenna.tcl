# ==============================================================================
# antenna.tcl: top antenna repair and slack on global routes
# ==============================================================================

source [file join $::env(CLEAT_ROOT) flow cleat_tile measure.tcl]

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# The macros' input pins and the gates on the macros' nets already have
# diodes beside them (global_route.tcl, eco_diodes.tcl). The rest are
# repaired here with diodes, as in the tile. In the first design the crowded SRAM channels left
# no room to legalize them (DPL-0036); revision A's channels are nearly empty.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack grt
report_clock_tree grt
