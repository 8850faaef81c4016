# ==============================================================================
# pdn.tcl: top power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. The chip's TopMetal2 straps
# cross them, and TopMetal2 is left to the chip. The pitch is set from the IR
# budget rather than the routing: each pair of straps takes about four
# TopMetal1 tracks, and TopMetal1 is the only layer that crosses the tiles and
# the SRAM rows north to south.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $::env(TOP_STRAP_PITCH) -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Constant SRAMs
# ------------------------------------------------------------------------------

# Four Metal5 stripes cross the macros' Metal4 supply bars: VDD once over
# VDD! in the lower part (0 to 38.8 um) and once over VDDARRAY! in the upper
# part (45.5 to 118.8 um), VSS twice. They rise to the TopMetal1 straps, and
# the rest of Metal5 over the rows is left to east-west links.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 20.0 -pitch 60.0 -offset 14.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

define_pdn_grid -name tile -macro -cells cleat_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
