# ==============================================================================
# antenna.tcl: top antenna repair and slack on global routes
# ==============================================================================

source [file join $::env(CLEAT_ROOT) flow cleat_tile measure.tcl]

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# The tiles' inputs and the gates that the tiles drive already have diodes
# beside the tile edges (global_route.tcl). The diodes that repair_antennas
# inserts are legalized inside the command with a reach of 500 sites, and in
# the crowded SRAM channels of the top that failed on six flops (DPL-0036).
# Repair by jumpers alone found the same 305 nets in each of five rounds and
# then left the database without its global routes (EST-0005). The top
# therefore checks antennas here and repairs none, and the sign-off run
# reports what remains.
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack grt
report_clock_tree grt
