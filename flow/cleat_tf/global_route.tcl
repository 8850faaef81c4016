# ==============================================================================
# global_route.tcl: top routing capacity and diodes at the tile edges
# ==============================================================================

# ------------------------------------------------------------------------------
# Capacity per layer
# ------------------------------------------------------------------------------

# Set here rather than in the floorplan, because the placer reads the
# floorplan's adjustments and would inflate the cells by them. The tiles block
# Metal1 to Metal5, so the links between tiles and SRAM rows run in the
# channels and on Metal5 over the SRAMs, whose obstructions end at Metal4.
# No capacity is held back: the probes of top-grt-1 to top-grt-3 overflowed
# by 47,956 with 0.65, 0.5 and 0.15, and by 36,070 with none.
source [file join [file dirname [info script]] capacity.tcl]

# Clock nets run on Metal4 to TopMetal1, as the tree builder planned them
# (pre_cts.tcl), so that the trunk crosses the tile row on TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

# TOP_ALLOW_CONGESTION = 1 lets the global route end with overflow, as the
# first design's had to, so that detailed routing, the GDS and the sign-off
# run could follow. The flow's own calls of global_route -end_incremental then
# also take -allow_congestion. Revision A leaves it off.
if {[info exists ::env(TOP_ALLOW_CONGESTION)] && $::env(TOP_ALLOW_CONGESTION)} {
  if {[info commands ::cleat_global_route] eq ""} {
    rename ::global_route ::cleat_global_route
    proc ::global_route {args} {
      if {[lsearch -exact $args -allow_congestion] < 0} {
        lappend args -allow_congestion
      }
      return [::cleat_global_route {*}$args]
    }
  }
}

# The tree's nets carry double-spacing rules, which the router took off one
# round of 30 iterations at a time over congested places (GRT-0273) and spent
# over 20 minutes doing so. The clock nets are routed at default spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ------------------------------------------------------------------------------
# Diodes at the tile edges
# ------------------------------------------------------------------------------

# OpenROAD's antenna check at the top reads a tile pin's gate and diffusion
# areas from the tile's abstract (antenna_lef.py) but not its wires inside
# the tile, and no check but the strict one of the whole GDS (verify/antenna)
# sees a gate inside a tile or an SRAM. Every tile input gets a diode beside
# its pin, and every gate that a tile output drives gets one beside it. Then
# eco_diodes.tcl gives each SRAM input pin a diode, and each gate on any net
# that touches a tile or SRAM pin one of its own, where none stands within
# reach; the ECO's first and last sessions place those that their repairs
# need again. A diode beside the pin alone is not enough: the router may
# join it through a higher metal than the wire that breaks the ratio.
set block      [ord::get_db_block]
set db         [ord::get_db]
set diode      [$db findMaster sg13g2_antennanp]
set diode_term [$diode findMTerm A]
set diodes     0

proc place_diode {block diode diode_term net x y} {
  set name "tile_diode_$::tile_diode_count"
  incr ::tile_diode_count
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  odb::dbITerm_connect [$inst findITerm [$diode_term getName]] $net
}

# A pin's diode goes just outside the tile edge that the pin lies on.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::tile_diode_count 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cleat_tile"} continue
  set outline [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      if {[$box yMax] >= [$outline yMax]} {
        set y [$outline yMax]
      } else {
        set y [expr {[$outline yMin] - $row_height}]
      }
      place_diode $block $diode $diode_term $net [$box xMin] $y
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      set box [[$load getInst] getBBox]
      place_diode $block $diode $diode_term $net [$box xMin] [$box yMin]
    }
  }
}
puts "tile edge diodes: $::tile_diode_count"
set ::eco_diode_prefix macro_diode
source [file join $::env(CLEAT_ROOT) flow cleat_tile eco_diodes.tcl]
unset ::eco_diode_prefix

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

# The flow's repair of design on the global routes split the long links
# across the tile row with repeaters, which landed over the tiles; its own
# legalization then found no row within its stock reach and stopped
# (DPL-0036 on five wire buffers, top-grt-25, and again with no wire split
# below 2,500 um, top-grt-26). Links across the tile row run in the plain
# channels and on TopMetal1 with no cell between, so those nets are held
# from repair while it runs (neither buffered nor their drivers sized).
source [file join [file dirname [info script]] tile_row_nets.tcl]
proc ::repair_design_helper {} {
  set held [nets_across_tile_row]
  puts "repair on the global routes: [llength $held] nets across the tile row held from buffering"
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  puts "Perform buffer insertion and gate resizing..."
  set args [list -verbose]
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$args
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
}

# The legalizer gets the same reach as in the clock tree stage.
source [file join [file dirname [info script]] legalizer.tcl]
detailed_placement
check_placement -verbose
global_connect
eco_diode_report
