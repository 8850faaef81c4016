# ==============================================================================
# geometry.tcl: slot table and floorplan sizes of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Slot table
# ------------------------------------------------------------------------------

# Row A faces the tiles and row C lies on the north edge. Each entry names the
# constant store and its SRAM (0 low, 1 high). Row C's west slot is left to
# logic and the keep-out lies east of the field.
set ::sram_slots {
  A 0 0 0
  A 1 1 0
  A 2 2 0
  B 0 0 1
  B 1 1 1
  B 2 2 1
  C 1 3 0
  C 2 3 1
}
set ::sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Tile 3 is mirrored so that its hit and constant pins face the field east of
# the rows, where its constants come down from row C, and not the area under
# the keep-out.
set ::tile_orients {R0 R0 R0 MY}
set ::tile_master cleat_tile
set ::row_height  3.78
set ::site_width  0.48

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] \
               [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps * $grid * 1000.0) / 1000.0}]
}

# West and east ends of the tile's north-edge signal pins, from its view
proc tile_pin_span {} {
  set master [[ord::get_db] findMaster $::tile_master]
  set top [$master getHeight]
  set west ""
  set east ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMax] < $top} {
      continue
    }
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
  }
  if {$west eq ""} {
    utl::error FLW 907 "$::tile_master has no pin on its north edge"
  }
  return [list [ord::dbu_to_microns $west] [ord::dbu_to_microns $east]]
}

# Fills ::fp with every position and size of the floorplan for a die of
# width x height um, so that sizing, macro placement, pins and the grid agree.
proc floorplan_geometry {width height} {
  global fp
  set margin_x [snap $::env(TOP_CORE_MARGIN) $::site_width up]
  set margin_y [snap $::env(TOP_CORE_MARGIN) $::row_height up]
  set strip   $::env(TOP_SOUTH_STRIP)
  set channel $::env(TOP_TILE_CHANNEL)
  set halo    $::env(TOP_SRAM_HALO)
  set under   $::env(TOP_ROW_CHANNEL)
  set gap     $::env(TOP_SLOT_GAP)
  lassign $::env(TOP_KEEPOUT) keepout_x keepout_y
  lassign [master_size $::tile_master] tile_w tile_h
  lassign [master_size $::sram_master] sram_w sram_h

  array unset fp
  set fp(width)   $width
  set fp(height)  $height
  set fp(margin_x) $margin_x
  set fp(margin_y) $margin_y
  set fp(tile_w)  $tile_w
  set fp(tile_h)  $tile_h
  set fp(sram_w)  $sram_w
  set fp(sram_h)  $sram_h
  set fp(halo)    $halo

  # tiles along the south strip, west to east
  set tile_y [expr {$margin_y + [snap $strip $::row_height up]}]
  set tile_pitch [expr {[snap $tile_w $::site_width up] + [snap $channel $::site_width]}]
  for {set t 0} {$t < 4} {incr t} {
    set fp(tile$t) [list [expr {$margin_x + $t * $tile_pitch}] $tile_y]
  }
  set fp(tile_top) [expr {$tile_y + $tile_h}]

  # SRAM rows from the north edge down, each with its pin channel below
  set row_pitch [expr {$sram_h + 2 * $halo + $under}]
  set fp(rowC) [expr {$margin_y + [snap [expr {$height - 2 * $margin_y - $halo - $sram_h}] $::row_height]}]
  set fp(rowB) [expr {$margin_y + [snap [expr {$fp(rowC) - $row_pitch - $margin_y}] $::row_height]}]
  set fp(rowA) [expr {$margin_y + [snap [expr {$fp(rowB) - $row_pitch - $margin_y}] $::row_height]}]
  # Slot k stands over tile k's data pins, which span the tile's north edge
  # east of its cluster buffer, so that a tile's constants run straight down.
  lassign [tile_pin_span] pin_west pin_east
  for {set k 0} {$k < 3} {incr k} {
    set centre [expr {[lindex $fp(tile$k) 0] + ($pin_west + $pin_east) / 2.0}]
    set fp(slot$k) [snap [expr {$centre - $sram_w / 2.0}] $::site_width]
  }
  set fp(field_east) [expr {$fp(slot2) + $sram_w + $halo}]
  set fp(band) [expr {$fp(rowA) - $halo - $fp(tile_top)}]

  # keep-out in the northeast corner of the die
  set fp(keepout) [list [expr {round((1.0 - $keepout_x) * $width * 1000.0) / 1000.0}] \
                        [expr {round((1.0 - $keepout_y) * $height * 1000.0) / 1000.0}] \
                        $width $height]
}

# Area of the core that the top's own cells can use: the core less the tiles,
# the SRAMs with their halos and the part of the keep-out inside the core.
proc free_area {} {
  global fp
  set core_w [expr {$fp(width) - 2 * $fp(margin_x)}]
  set core_h [expr {$fp(height) - 2 * $fp(margin_y)}]
  lassign $fp(keepout) x0 y0 x1 y1
  set keepout [expr {($x1 - $fp(margin_x) - $x0) * ($y1 - $fp(margin_y) - $y0)}]
  set tiles [expr {4 * $fp(tile_w) * $fp(tile_h)}]
  set srams [expr {8 * ($fp(sram_w) + 2 * $fp(halo)) * ($fp(sram_h) + 2 * $fp(halo))}]
  return [expr {$core_w * $core_h - $tiles - $srams - $keepout}]
}
