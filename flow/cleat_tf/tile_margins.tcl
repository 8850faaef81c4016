# ==============================================================================
# tile_margins.tcl: setup margin at the tiles' inputs in the top's ECO
# ==============================================================================

# The top is timed with the tile's Liberty view. Flat timing of the routed
# top with its routed tiles once read the tiles' inputs up to 0.61 ns worse
# than the view at the slow corner (signoff-8), from the view's clock driver
# and its checks without derates, and this margin was 0.55 ns. The view
# now has neither (cleat_tile_view.sdc, flow/cleat_tile/abstract.tcl) and
# reads the inputs pessimistic; the ECO's repair still sees a setup
# uncertainty at the tiles' clock pins that is TOP_TILE_INPUT_MARGIN above
# the SDC's 0.21 ns, for what the routes after the repair move. It binds
# only the checks at the tiles' own pins.
#
# The view's delay arcs from the clk pin to the outputs are single tables,
# which the hold checks at the top read with the early derate, and the
# tile's clk pin is a lumped capacitance, which slows the top's clock
# driver beside it: on the routed top before its ECO, flat timing read the
# hold of the tiles' outputs at the fast corner 0.019 to 0.041 ns worse than
# the view (constant store 3's fetch_stage1 from tile 3's cst_req: -0.122 ns
# flat, -0.087 ns in the view; 0.019 ns of it at the pin, the rest inside
# the tile), against arcs of about 1.3 ns. The ECO times the tiles' cells
# with an early derate TOP_TILE_EARLY_DERATE below the SDC's 0.95, so that
# its hold repair keeps about 3% more of the arcs at their outputs.
#
# Sign-off reads the mode SDCs and sees none of it.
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

set tile_cells [lmap pin $tile_clock_pins {get_cells -of_objects $pin}]
set_timing_derate -early -cell_delay $::env(TOP_TILE_EARLY_DERATE) $tile_cells
puts [format "tile outputs: early cell derate %.2f on %d tiles" \
  $::env(TOP_TILE_EARLY_DERATE) [llength $tile_cells]]
