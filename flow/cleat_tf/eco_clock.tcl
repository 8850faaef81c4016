# ==============================================================================
# eco_clock.tcl: the tiles' clock pins aligned on the extracted top
# ==============================================================================

# The tree is aligned on placement estimates (post_cts.tcl), and the routed
# top's registers came later than those: in top-route-11 the mean register
# arrival was 4.57 ns at the slow corner against 3.23 ns after the tree,
# while the tiles' pins on the strip's short spine stayed at 0.72 to
# 0.77 ns, so the top's registers were clocked 1.46 ns after the tiles'
# (setup -1.280 ns into tile 3's hit pins, hold -0.394 ns from tile 0's
# constant address, top-full-6). Sourced by the ECO on the extracted
# database (eco.tcl), this adds buf_16 stages beside each tile's clock pin
# until its arrival plus TOP_TILE_INSERTION reaches the mean register
# arrival. A tile that is late is reported and left.
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/clock_macros.tcl]

set insertion [expr {$::env(TOP_TILE_INSERTION) * 1e-9}]
set match     [expr {$::env(TOP_SPINE_MATCH) * 1e-9}]
set block     [ord::get_db_block]
set mean      [mean_register_arrival clk]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $::cleat_tile_master} {
    continue
  }
  set name [$tile getName]
  set arrival [slow_arrival $name/clk]
  set stages 0
  while {$mean - $insertion - $arrival > $match && $stages < 30} {
    set box [[$tile findITerm clk] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 7.56}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/clk] \
      -location [list $x $y] -buffer_name ${name}_clock_pad_eco_$stages -net_name ${name}_clock_pad_eco_$stages
    set arrival [slow_arrival $name/clk]
    incr stages
  }
  puts [format "eco clock: %s %d stages, pin %.3f ns, registers' mean %.3f ns, offset %+.3f ns" \
    $name $stages [expr {$arrival * 1e9}] [expr {$mean * 1e9}] \
    [expr {($arrival + $insertion - $mean) * 1e9}]]
}
