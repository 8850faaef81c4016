# ==============================================================================
# blockages.tcl: SRAM halos and the keep-out
# ==============================================================================

source $::env(CLEAT_ROOT)/flow/cleat_tf/geometry.tcl
global fp

set block [ord::get_db_block]
set die   [$block getDieArea]
floorplan_geometry [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------------------------
# SRAM halos
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $fp(halo)}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $fp(halo)}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $fp(halo)}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $fp(halo)}]]
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The keep-out is blocked for placement and on every metal layer, so that the
# grid and the router leave it empty.
create_blockage -region $fp(keepout)

lassign $fp(keepout) x0 y0 x1 y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
