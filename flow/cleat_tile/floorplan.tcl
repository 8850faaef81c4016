# ==============================================================================
# floorplan.tcl: tile macro placement and scan flops
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cluster buffer macro
# ------------------------------------------------------------------------------

# The macro's pins are all on its bottom edge, so R0 at the north edge faces
# them to the logic. It is never rotated.
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" ? $inst : [continue]}
}]
if {[llength $macros] != 1} {
  utl::error FLW 901 "expected one cluster buffer macro, found [llength $macros]"
}
set sram [lindex $macros 0]

set sram_height [[$sram getMaster] getHeight]
$sram setOrient R0
$sram setLocation [$core xMin] [expr {[$core yMax] - $sram_height}]
$sram setPlacementStatus FIRM
set sram_box [$sram getBBox]
puts "cluster buffer [$sram getName] at [ord::dbu_to_microns [$sram_box xMin]] [ord::dbu_to_microns [$sram_box yMin]] R0"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# scan_replace crashes on this kit once the power grid is built, so the swap
# runs here, at the end of the floorplan step.
source $::env(COMMON_HOOKS)/scan_replace.tcl
replace_scan_flops
