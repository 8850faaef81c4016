# ==============================================================================
# pins.tcl: tile pin sides, ahead of the io placer
# ==============================================================================

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------

# Data links leave on the north edge, the rest on the south edge.
set north [port_names {hit_* trk_* cst_*}]
set south [port_names {clk rst_n cfg_* sts_* scan_*}]

set signals [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set missing [lmap name $signals {expr {$name in $north || $name in $south ? [continue] : $name}}]
if {$missing ne ""} {
  utl::error FLW 902 "ports without a side: $missing"
}

# No pin lies above the cluster buffer, whose obstructions cover Metal1 to
# Metal4, nor in its halo.
set sram [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
# The io placer puts a pin's centre, not its edge, at the region's start, so
# the region begins 1 um beyond the halo (two cst_data pins of tile-route-1
# lay 0.02 um inside it).
set north_from [expr {[ord::dbu_to_microns [[$sram getBBox] xMax]] + $::env(SRAM_HALO) + 1.0}]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]

set_io_pin_constraint -region top:$north_from-$die_width -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south

# ------------------------------------------------------------------------------
# Placer arguments
# ------------------------------------------------------------------------------

# The stock io placement runs next and reads its arguments from here.
set ::env(PLACE_PINS_ARGS) "-corner_avoidance 10 -min_distance 1 -min_distance_in_tracks -exclude top:0-$north_from"
