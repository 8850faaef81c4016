# ==============================================================================
# tile_margins.tcl: setup margin at the tiles' inputs in the top's ECO
# ==============================================================================

# The top is timed with the tile's Liberty view, and flat timing of the
# routed top with its routed tiles read the tiles' inputs 0.44 to 0.53 ns
# worse than the view did at the slow corner (configuration, constants, hit
# link and track inputs; top-flat-5 on top-eco-9), where the feeder's hit
# link into tile 3 missed by 0.094 ns with +0.373 ns in the view. The tiles'
# outputs read 0.25 to 0.34 ns better flat. The ECO's repair therefore sees a
# setup uncertainty at the tiles' clock pins that is TOP_TILE_INPUT_MARGIN
# above the SDC's 0.21 ns, which binds only the checks at the tiles' own
# pins. Sign-off reads the mode SDCs and sees none of it.
set tile_input_margin [expr {0.21 + $::env(TOP_TILE_INPUT_MARGIN)}]
set tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cleat_tile"} {
    lappend tile_clock_pins [get_pins [$inst getName]/clk]
  }
}
if {[llength $tile_clock_pins] != 4} {
  utl::error FLW 936 "tile inputs: [llength $tile_clock_pins] tile clock pins found, 4 expected"
}
set_clock_uncertainty -setup $tile_input_margin $tile_clock_pins
puts [format "tile inputs: setup uncertainty %.2f ns at %d tiles' clock pins" \
  $tile_input_margin [llength $tile_clock_pins]]
