# ==============================================================================
# legalizer.tcl: legalizer reach from the clock tree stage on
# ==============================================================================

# The tree builder puts some buffers on the routes of long clock wires, over
# the tiles and in the blocked strip east of them, where the nearest rows lie
# beyond the legalizer's stock reach of 100 rows. The stage's own legalization
# then stopped on them (DPL-0036, 49 cells). Every legalization from the tree
# on may move cells up to 900 um, as at placement.
if {[info commands ::cleat_detailed_placement] eq ""} {
  rename ::detailed_placement ::cleat_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {900 900}
    }
    uplevel 1 [list ::cleat_detailed_placement {*}$args]
  }
}
