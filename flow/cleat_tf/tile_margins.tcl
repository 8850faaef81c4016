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

# The reset's part at the top is bounded at 2.0 ns to each tile's rst_n pin
# (the SDC's set_max_delay), but the tile's view checks that pin with a
# recovery arc whose negative setup adds about 1.74 ns to the required time
# at the slow corner: rst_n reached tile 3's pin at 2.66 ns (top-flat-5) and
# then 3.29 ns (top-eco-10's first full run), with the top's own timing
# reading +0.45 ns and flat timing -0.661 ns. Each tile's bound is set again,
# less that arc's share, so that the ECO's repair sees 2.0 ns at the pin.
set reset_port [get_ports rst_n]
foreach pin $tile_clock_pins {
  set reset_pin [get_pins [get_name [$pin instance]]/rst_n]
  set path [lindex [find_timing_paths -from $reset_port -to $reset_pin -path_delay max] 0]
  if {$path eq "" || ![$path is_path_delay]} {
    utl::error FLW 938 "tile inputs: no bounded path from rst_n to [get_full_name $reset_pin]"
  }
  set share [expr {[$path data_required_time] - 2.0e-9}]
  set bound [expr {(2.0e-9 - $share) * 1e9}]
  set_max_delay $bound -ignore_clock_latency -from $reset_port -to $reset_pin
  puts [format "tile inputs: %s bounded at %.3f ns (view's arc %.3f ns)" \
    [get_full_name $reset_pin] $bound [expr {$share * 1e9}]]
}
