# ==============================================================================
# capacity.tcl: global routing capacity held back per layer at the top
# ==============================================================================

# TOP_GRT_ADJUST lists layer and share pairs. Revision A's routes were
# planned with no capacity held back (top-grt-13, top-grt-14), and the
# detailed router then could not realize them: 2,215 to 3,638 violations over
# the SRAM rows and in the band (top-route-4 to top-route-6).
foreach {layer share} $::env(TOP_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}


# ------------------------------------------------------------------------------
# Over the constant SRAMs
# ------------------------------------------------------------------------------

# The 688 violations that top-route-7 left lay over the SRAMs of rows A and B
# above tiles 1 and 2: Metal4 wires that the detailed router laid between the
# macros' supply bars, off the global route's guides, shorted the bars' via
# arrays under the Metal5 stripes, and Metal5 jogs crowded beside them. The
# macro's signal pins are on Metal2 at its south edge, so Metal4 over the
# macro carries no pin access: an obstruction keeps signals off it. Links
# that cross a row do so on TopMetal1, whose capacity over each macro is held
# back by TOP_SRAM_TM1_ADJUST, so that the global route spreads them over
# the row and into the gaps between the macros (Metal2 and Metal4 there)
# instead of stacking them in the column over a tile's data pins.
set sram_layers {}
foreach layer $::env(TOP_SRAM_BLOCK_LAYERS) {
  lappend sram_layers [[[ord::get_db] getTech] findLayer $layer]
}
set sram_blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer $sram_layers {
    odb::dbObstruction_create [ord::get_db_block] $layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set_global_routing_region_adjustment \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -layer TopMetal1 -adjustment $::env(TOP_SRAM_TM1_ADJUST)
  incr sram_blocks
}
puts "constant SRAMs: $sram_blocks with [join $::env(TOP_SRAM_BLOCK_LAYERS) {, }] obstructed, TopMetal1 held back by $::env(TOP_SRAM_TM1_ADJUST)"
