# ==============================================================================
# scan_replace.tcl: swap every flop for its scan twin
# ==============================================================================

proc replace_scan_flops {} {
  set block [ord::get_db_block]

  set before [count_scan_flops $block]
  scan_replace
  set after [count_scan_flops $block]

  puts "scan flops: [dict get $before scan] of [dict get $before all] before, [dict get $after scan] of [dict get $after all] after"
  if {[dict get $after scan] != [dict get $after all]} {
    utl::error FLW 910 "[expr {[dict get $after all] - [dict get $after scan]}] flops have no scan twin"
  }
}

proc count_scan_flops {block} {
  set all  0
  set scan 0
  foreach cell [all_registers -edge_triggered -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} continue
    incr all
    if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} { incr scan }
  }
  return [dict create all $all scan $scan]
}
