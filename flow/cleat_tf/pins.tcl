# ==============================================================================
# pins.tcl: pin regions of the top
# ==============================================================================

source $::env(CLEAT_ROOT)/flow/cleat_tf/geometry.tcl
global fp

set block [ord::get_db_block]
set die   [$block getDieArea]
floorplan_geometry [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ------------------------------------------------------------------------------
# Cluster stream, west
# ------------------------------------------------------------------------------

# The cluster pins face the band above the tiles and row A, where the feeder
# converts the clusters and fills the tiles' FIFOs.
# Region bounds are whole microns inside each span, so that no pin's edge
# crosses the span's end.
set low  [expr {int(ceil($fp(tile_top))) + 1}]
set high [expr {int(floor($fp(rowA) + $fp(sram_h) + $fp(halo))) - 1}]
set_io_pin_constraint -region left:$low-$high \
  -pin_names [port_names {clu_valid clu_ready clu_data[*] clu_last}]

# ------------------------------------------------------------------------------
# Track stream, east
# ------------------------------------------------------------------------------

# The track pins lie under the keep-out, beside the merger.
set high [expr {int(floor([lindex $fp(keepout) 1])) - 1}]
set_io_pin_constraint -region right:$low-$high \
  -pin_names [port_names {trk_valid trk_ready trk_data[*] trk_last}]

# ------------------------------------------------------------------------------
# AHB, clocks, resets and scan, south
# ------------------------------------------------------------------------------

# Each tile's chain pins face its own south edge.
for {set tile 0} {$tile < 4} {incr tile} {
  set centre [expr {[lindex $fp(tile$tile) 0] + $fp(tile_w) / 2}]
  set chain_pins {}
  for {set chain [expr {7 * $tile}]} {$chain < 7 * $tile + 7} {incr chain} {
    lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region bottom:[expr {int(ceil($centre - 60)) + 1}]-[expr {int(floor($centre + 60)) - 1}] \
    -pin_names [port_names $chain_pins]
}

# The AHB slave, handshake, control registers and reset synchronizer sit in
# the south strip between tiles 1 and 2, whose channel leads to the stores.
set top_chain_pins {}
for {set chain 28} {$chain < 31} {incr chain} {
  lappend top_chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [expr {int(ceil([lindex $fp(tile1) 0] + $fp(tile_w) / 2 + 70)) + 1}]
set east [expr {int(floor([lindex $fp(tile2) 0] + $fp(tile_w) / 2 - 70)) - 1}]
set_io_pin_constraint -region bottom:$west-$east \
  -pin_names [port_names [concat clk rst_n ahb_* scan_en scan_mode $top_chain_pins]]
