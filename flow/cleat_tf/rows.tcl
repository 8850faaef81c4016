# ==============================================================================
# rows.tcl: rows around the macros, their halos and the keep-out
# ==============================================================================

source $::env(CLEAT_ROOT)/flow/cleat_tf/geometry.tcl
global fp

cut_rows

set block [ord::get_db_block]
set die   [$block getDieArea]
floorplan_geometry [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]

# Splits every row that crosses the box into the parts west and east of it.
proc cut_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left  [ord::microns_to_dbu $x0]
  set right [ord::microns_to_dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $y0] || [$box yMin] >= [ord::microns_to_dbu $y1]
        || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set west [expr {($left - $x) / $spacing}]
    set east_x [expr {$x + (($right - $x + $spacing - 1) / $spacing) * $spacing}]
    set east [expr {([$box xMax] - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west $spacing
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east $spacing
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM halos
# ------------------------------------------------------------------------------

# No rail runs in a halo, so that the grid's via stacks stay clear of the
# macros' obstructions and the pins' access.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} {
    continue
  }
  set box [$inst getBBox]
  cut_rows_at [expr {[ord::dbu_to_microns [$box xMin]] - $fp(halo)}] \
              [expr {[ord::dbu_to_microns [$box yMin]] - $fp(halo)}] \
              [expr {[ord::dbu_to_microns [$box xMax]] + $fp(halo)}] \
              [expr {[ord::dbu_to_microns [$box yMax]] + $fp(halo)}]
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

cut_rows_at {*}$fp(keepout)
