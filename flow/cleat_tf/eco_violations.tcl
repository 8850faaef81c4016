# ==============================================================================
# eco_violations.tcl: nets that an earlier ECO session's route left with a
# violation are routed again
# ==============================================================================

# Sourced by the ECO's second session (eco.tcl, ECO_PRE_REPAIR_TCL) between
# the start and the end of the incremental global route. The first
# session's detailed route writes its violations to ECO_DRC_REPORT; each
# signal net named there loses its wires and is routed again, as eco.tcl
# does for the flow's own route report (top-eco-6's first session ended
# with one violation after 60 passes). A report that is missing stops the
# session.
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/tile_margins.tcl]
if {![file exists $::env(ECO_DRC_REPORT)]} {
  utl::error FLW 934 "no route report $::env(ECO_DRC_REPORT)"
}
set report [open $::env(ECO_DRC_REPORT)]
set names {}
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names [string map {\\ ""} $name]
  }
}
close $report
set ripped 0
foreach name [lsort -unique $names] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "eco: $ripped nets with a violation of the first session's route to route again"

# Held nets that the previous session's extraction shows over their limits
# are cut at the tile row (tile_row_nets.tcl), and the nets across the row
# are held from this session's repairs.
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/tile_row_nets.tcl]
cut_loaded_held_nets
set held [nets_across_tile_row]
puts "eco: [llength $held] nets across the tile row held from buffering"
if {[llength $held] > 0} {
  set_dont_touch $held
}

# Nets that bear an instance's name are renamed (unique_names.tcl).
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/unique_names.tcl]
puts "eco: [rename_colliding_nets] nets renamed that bore an instance's name"
