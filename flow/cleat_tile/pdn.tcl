# ==============================================================================
# pdn.tcl: tile power grid on Metal1 to Metal5
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The top reaches the tile on its Metal5 straps, which are also its pins.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# ------------------------------------------------------------------------------
# Cluster buffer
# ------------------------------------------------------------------------------

# The macro's VDD!, VDDARRAY! and VSS! run upright on Metal4, and the core's
# Metal5 straps cross them. Its grid only drops the vias: stripes of its own
# would replace the core straps over the macro and leave it unconnected.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist \
  -orient {R0 MX} -halo $::env(SRAM_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
