# ==============================================================================
# eco.tcl: placement and metal ECO on a routed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ------------------------------------------------------------------------------
# Routed tile and its extractions
# ------------------------------------------------------------------------------

set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $::env(TILE_FLOW_SDC)}]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final_$corner.spef
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] measure.tcl]
report_corner_slack routed

# Pins of each signal net, so that every net whose pins change or move is
# routed again, whichever repair changed it.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# A level's own edits ahead of the repair (ECO_PRE_REPAIR_TCL; the top
# aligns its tiles' clock pins there)
# It is sourced inside a procedure, so that its variables cannot overwrite
# this script's: a hook's 'before' once replaced the pin record below, and
# every net of the top was routed again (top-eco-10's first start).
proc eco_pre_repair {} {
  source $::env(ECO_PRE_REPAIR_TCL)
}
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  eco_pre_repair
}

# ------------------------------------------------------------------------------
# Cluster buffer outputs
# ------------------------------------------------------------------------------

# Some read data registers were placed up to 350 um from the macro, whose
# outputs are limited to 64 fF. The buffer stands just below the halo and
# drives the long wire instead.
set slow [sta::find_scene slow]
set sram u_cluster_buffer.u_sram.u_macro
foreach pin [get_pins -quiet $sram/A_DOUT*] {
  set net [get_nets -of_objects $pin]
  set cap [expr {[$net capacitance $slow max] * 1e15}]
  if {$cap <= $::env(ECO_DOUT_CAP)} continue

  set bit [regsub {.*\[(\d+)\]$} [get_full_name $pin] {\1}]
  set box [[$block findITerm [get_full_name $pin]] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - $::env(SRAM_HALO) - 3.0}]
  set loads [get_pins -of_objects $net -filter "direction == input"]

  insert_buffer -buffer_cell $::env(ECO_DOUT_BUFFER) -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name dout_buffer_${bit}_ -net_name dout_buffered_${bit}_
  puts [format "A_DOUT\[%s\] %.1f fF, buffer at %.2f %.2f" $bit $cap $x $y]
}

# ------------------------------------------------------------------------------
# Setup, then hold at both corners
# ------------------------------------------------------------------------------

# The top also repairs slew and capacitance here, since its route runs no
# repair on the global routes; ECO_REPAIR_DESIGN_ARGS may give it margins.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  set repair_args {}
  if {[env_var_exists_and_non_empty ECO_REPAIR_DESIGN_ARGS]} {
    set repair_args $::env(ECO_REPAIR_DESIGN_ARGS)
  }
  # ECO_REPAIR_DONT_USE keeps cells out of this repair alone: a buf_1 that it
  # placed on a long link without parasitics drove 478 fF (top-eco-15)
  if {[env_var_exists_and_non_empty ECO_REPAIR_DONT_USE]} {
    set_dont_use $::env(ECO_REPAIR_DONT_USE)
  }
  repair_design {*}$repair_args
  if {[env_var_exists_and_non_empty ECO_REPAIR_DONT_USE]} {
    unset_dont_use $::env(ECO_REPAIR_DONT_USE)
  }
}

# Macro inputs whose slew limit lies far below the cells' own (the top's
# SRAM data inputs, 0.595 ns at the slow corner) kept a few misses after
# every repair of slew: the repair sized their drivers on wires that the
# route then lengthened, or that it estimated for nets without parasitics
# (EST-0027; 8 pins up to 0.816 ns on top-eco-13, one a buf_1 on a 300 um
# wire, one a buf_4 on two pins 430 um apart). Here each such pin above
# ECO_MACRO_INPUT_SLEW at the slow corner has its driver raised a size at a
# time within its family, and the pins that stay above are reported.
proc size_macro_input_drivers {target masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  set left {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins [$iterm getName]]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} continue
      for {set step 0} {$step < 4} {incr step} {
        if {[get_property $pin slew_max] <= $target} break
        set name [[$driver getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $name -> family size]} break
        set bigger ""
        foreach next {2 4 8 16} {
          if {$next > $size && [$db findMaster $family$next] ne "NULL"} {
            set bigger $family$next
            break
          }
        }
        if {$bigger eq ""} break
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$bigger] 0]
        incr resized
      }
      if {[get_property $pin slew_max] > $target} {
        lappend left [format "%s %.3f" [$iterm getName] [get_property $pin slew_max]]
      }
    }
  }
  puts "macro inputs: $resized drivers raised a size toward [format %.3f $target] ns; [llength $left] pins above it"
  foreach line [lrange $left 0 19] {
    puts "  $line"
  }
}
if {[env_var_exists_and_non_empty ECO_MACRO_INPUT_SLEW]} {
  size_macro_input_drivers $::env(ECO_MACRO_INPUT_SLEW) $::env(ECO_MACRO_INPUT_MASTERS)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Antenna diodes beside macro pins and the gates on their nets
# (ECO_DIODE_TCL, eco_diodes.tcl), after the repairs, so that no buffer
# they insert stands between a diode and its gate. Sourced inside a
# procedure, as the hook above.
proc place_eco_diodes {} {
  source $::env(ECO_DIODE_TCL)
}
if {[env_var_exists_and_non_empty ECO_DIODE_TCL]} {
  place_eco_diodes
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that the ECO left alone are locked, so only new and resized cells move.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# The top's repair buffers on links over the tiles need the legalizer's
# longer reach (ECO_PLACEMENT_ARGS; DPL-0036 on two of them in top-eco-2).
set place_args {}
if {[env_var_exists_and_non_empty ECO_PLACEMENT_ARGS]} {
  set place_args $::env(ECO_PLACEMENT_ARGS)
}
detailed_placement {*}$place_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
if {[info commands eco_diode_report] ne ""} {
  eco_diode_report
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed cells new or resized, $rerouted nets to route"

# Nets that the routed database left with a violation (the detailed router's
# report) are routed again from scratch as well. In revision A's tile the
# router held 52 Metal2 spacing and short markers among the input FIFO's
# entry clocks for several passes (tile-route-3).
set drc_report [file join [file dirname $source_dir] .. .. .. reports ihp-sg13g2 \
  [file tail [file dirname $source_dir]] [file tail $source_dir] 5_route_drc.rpt]
set drc_nets {}
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend drc_nets [string map {\\ ""} $name]
    }
  }
  close $report
}
set ripped 0
foreach name [lsort -unique $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "eco: $ripped nets with a violation of the routed database to route again"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# A hook may hold nets from the repairs (dont_touch); the antenna repair may
# need a diode on one, which a held net refuses (ODB-0373 on a cut crossing
# of the top, top-eco-12's first start). The hold ends with the repairs, and
# each session that repairs holds its nets again.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Long nets that were routed again can break an antenna rule again. The
# first round moves wires up with jumpers only: in tile-eco-2 the router got
# stuck for 25 minutes in one region after nine diodes had been placed among
# the input FIFO's registers. Later rounds may place diodes.
set rounds 0
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
# ECO_ANTENNA_JUMPERS = 0 leaves the jumper round out: on the routed tile
# it placed no jumper on any of the 5 nets (tile-eco-7).
set jumpers [expr {[info exists ::env(ECO_ANTENNA_JUMPERS)] ? $::env(ECO_ANTENNA_JUMPERS) : 1}]
while {$rounds < $antenna_rounds && [check_antennas]} {
  if {$rounds == 0 && $jumpers} {
    repair_antennas -iterations 1 -jumper_only
  } else {
    repair_antennas -iterations 1
  }
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

if {![design_is_routed]} {
  utl::error FLW 904 "the ECO left nets unrouted"
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Decap cells break M1.b on this kit.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
