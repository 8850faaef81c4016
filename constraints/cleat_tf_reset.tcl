# ==============================================================================
# cleat_tf_reset.tcl: the top's reset bound at the tiles' pins
# ==============================================================================

# The tile's view checks rst_n by a recovery arc from its clock pin, negative
# by about the tile's clock insertion, which a path delay adds to its required
# time (3.74 ns to the pin at the slow corner for a bound of 2.0 ns). Each
# tile's bound is set lower by the arc's value at the session's corner, so
# that the pin is held at 2.0 ns. A tile read as its netlist has no such arc.
proc tile_reset_bound {tile bound} {
  set pin [get_pins $tile/rst_n]
  set check 0.0
  if {![$pin is_hierarchical]} {
    foreach edge [get_timing_edges -from [get_pins $tile/clk] -to $pin] {
      if {[$edge role] ne "recovery"} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        foreach delay [$edge arc_delays $arc] {
          set check [expr {min($check, [sta::time_sta_ui $delay])}]
        }
      }
    }
  }
  return [format %.4f [expr {$bound + $check}]]
}
