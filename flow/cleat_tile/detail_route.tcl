# ==============================================================================
# detail_route.tcl: the tree's non-default rules off before detailed routing
# ==============================================================================

# The tree builder gives its nets non-default rules (484 nets of the tile's
# global route). The detailed route of signoff-3 and signoff-4 kept its last
# violations for 30 iterations and more, each of them on Metal2 beside an
# entry clock gate of the input FIFO between a clock net with such a rule and
# a signal, and spent about 1 h 30 min of its 2 h 13 min there (record of
# signoff-4, section 1). Without the rules the same global route reached no
# violation after its 5th iteration (counted from 0), in 38 min 45 s at 12
# threads beside other runs (tile-route-11, section 5). The global route keeps
# the rules' spacing in its guides; the detailed route lays the clock nets at
# the default width and spacing, as the top's routes do
# (flow/cleat_tf/global_route.tcl).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets before detailed routing"
