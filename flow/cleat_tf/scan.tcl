# ==============================================================================
# scan.tcl: top scan flops ahead of the power grid
# ==============================================================================

# scan_replace crashes on this kit once the grid is built, so the swap runs at
# the end of the floorplan step, before the macros and the grid.
source $::env(COMMON_HOOKS)/scan_replace.tcl
replace_scan_flops
