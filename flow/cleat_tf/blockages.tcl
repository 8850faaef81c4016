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

# ------------------------------------------------------------------------------
# Strip east of the tile row
# ------------------------------------------------------------------------------

# Width beyond the tile row is left east of the last tile. Beside the tile
# that strip is narrower than a scan flop (15.8 um for 17.3 um), and the
# legalizer could not move a flop placed there out of it (DPL-0036), so the
# strip is blocked up to the tiles' north edge.
set core       [$block getCoreArea]
set tile_east  0
set tile_south 0
set tile_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cleat_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $tile_east} {
    set tile_east  [$box xMax]
    set tile_south [$box yMin]
    set tile_north [$box yMax]
  }
}
if {[$core xMax] > $tile_east} {
  create_blockage -region [list \
    [ord::dbu_to_microns $tile_east] [ord::dbu_to_microns $tile_south] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $tile_north]]
}

# ------------------------------------------------------------------------------
# Channels between the tiles
# ------------------------------------------------------------------------------

# The channels between the tiles are plain: a hard blockage keeps every cell
# out, and the links between the south strip and the field cross them, or the
# tiles on TopMetal1, with their buffers in the strip and the band.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cleat_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
  set west [[lindex $tiles $i 1] getBBox]
  set east [[lindex $tiles [expr {$i + 1}] 1] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# ------------------------------------------------------------------------------
# Gaps between the SRAMs of a row
# ------------------------------------------------------------------------------

# The 20 um between two halos of a row hold one scan flop a row and nothing
# beside it. Flops of a feeder FIFO placed there could not be legalized once
# the clock tree had put its buffers among them (DPL-0036), so the gaps are
# blocked.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::sram_master} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo [ord::microns_to_dbu $fp(halo)]
set span [ord::microns_to_dbu [expr {2 * $fp(halo) + $::env(TOP_SLOT_GAP) + 1.0}]]
foreach west $srams {
  foreach east $srams {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    if {$ey0 != $wy0 || $ex0 <= $wx1 || $ex0 - $wx1 > $span} {
      continue
    }
    create_blockage -region [list \
      [ord::dbu_to_microns [expr {$wx1 + $halo}]] [ord::dbu_to_microns [expr {$wy0 - $halo}]] \
      [ord::dbu_to_microns [expr {$ex0 - $halo}]] [ord::dbu_to_microns [expr {$wy1 + $halo}]]]
  }
}
