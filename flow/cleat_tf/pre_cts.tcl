# ==============================================================================
# pre_cts.tcl: legalizer reach for the clock tree stage
# ==============================================================================

# The tree builder puts some buffers on the routes of long clock wires, over
# the tiles and in the blocked strip east of them, where the nearest rows lie
# beyond the legalizer's stock reach of 100 rows. The stage's own legalization
# then stopped on them (DPL-0036, 49 cells). Every legalization in this stage
# may move cells up to 900 um, as at placement.
if {[info commands ::cleat_detailed_placement] eq ""} {
  rename ::detailed_placement ::cleat_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {900 900}
    }
    uplevel 1 [list ::cleat_detailed_placement {*}$args]
  }
}

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The top's registers stand 1.5 to 2 mm from the clk pin, across the tile row.
# With the platform's clock wire of 2.5 ohm/um the builder's first trees had
# a mean latency of 4.9 to 5.1 ns and slews of 1.1 ns on the long segments
# (top-cts-A1, A2). Clock nets are routed on Metal4 to TopMetal1 (the global
# route hook), so the builder plans them with Metal5's resistance.
set_wire_rc -clock -layer Metal5
