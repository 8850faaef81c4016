# ==============================================================================
# eco_diodes.tcl: antenna diodes beside macro pins and the gates on their nets
# ==============================================================================

# Sourced by eco.tcl (ECO_DIODE_TCL) after the session's repairs and before
# its legalization, in the first and the last session of each level's ECO,
# and at the top also before the global route (global_route.tcl).
#
# Neither OpenROAD's antenna check nor sign-off's sees the wire and gates
# inside a hard macro (a tile at the top, an SRAM at either level), and the
# kit's rule counts a diode or a driver only from the metal that joins it to
# the gate. A diode that the router joins to the net through a higher metal
# than the wire that breaks the ratio protects nothing below that metal. So
# every gate that can be reached across a macro's edge gets a diode of its
# own beside it, whichever way the net is routed:
#
# * each signal input pin of a macro, clocks excepted, gets a diode beside
#   the pin, outside the macro;
# * each cell input on a net that touches a signal pin of a macro, in either
#   direction, gets a diode beside its cell;
# * with ECO_DIODE_PORTS = 1 (the tile), each cell input on a net of a signal
#   input port of the level, clocks excepted, gets a diode beside its cell,
#   since the top's wire into the tile joins there.
#
# Each new diode carries the name of the pin or cell input that it serves
# (odb property cleat_diode_for). A pin or cell input keeps the diode that
# names it, wherever the legalization put it, and gets no other; one without
# such a diode also keeps a diode of its net within ECO_DIODE_REACH um (10),
# such as the top's tile-edge diodes or the flows' antenna repairs. Without
# the names the tile's second session placed 292 diodes again for the 307
# of 431 that its first session's legalization had moved more than 10 um. The new diodes are
# placed at their pin or cell and legalized with the session's other new
# cells; eco.tcl routes their nets again, since their pins changed.
# eco_diode_report, called by eco.tcl after the legalization, prints how far
# each new diode landed from the place that it was given.

set block      [ord::get_db_block]
set db         [ord::get_db]
set diode      [$db findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 940 "eco diodes: no master sg13g2_antennanp"
}
set diode_pin  [[$diode findMTerm A] getName]
set reach      [ord::microns_to_dbu [expr {[info exists ::env(ECO_DIODE_REACH)] ? $::env(ECO_DIODE_REACH) : 10}]]
set ::eco_diode_reach $reach
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::eco_diodes {}
# the new diodes' names: eco_diode_N, or macro_diode_N where the top's global
# route places them (global_route.tcl sets the prefix)
if {![info exists ::eco_diode_prefix]} {
  set ::eco_diode_prefix eco_diode
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# A clock net, or a pin that its master marks as a clock, gets no diode.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  # a net that the timing graph holds as a clock (the tree's nets and the
  # clock ports, which odb may leave typed SIGNAL)
  return [dict exists $::eco_clock_nets [$net getName]]
}
set ::eco_clock_nets {}
foreach clock_net [sta::find_all_clk_nets] {
  dict set ::eco_clock_nets [$clock_net getName] 1
}

# Does a diode of this net name the target, or stand within reach of (x, y)?
proc has_diode_near {net target x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst cleat_diode_for]
    if {$property ne "NULL" && [$property getValue] eq $target} {
      return 1
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc add_diode {block diode diode_pin net target x y why} {
  set index [llength $::eco_diodes]
  while {[$block findInst "${::eco_diode_prefix}_$index"] ne "NULL"} {
    incr index
  }
  set name "${::eco_diode_prefix}_$index"
  set inst [odb::dbInst_create $block $diode $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  # A net held from the repairs refuses a new pin (ODB-0373): the hold is
  # lifted for the connection and set again.
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  odb::dbITerm_connect [$inst findITerm $diode_pin] $net
  odb::dbStringProperty_create $inst cleat_diode_for $target
  if {$held} {
    $net setDoNotTouch 1
  }
  lappend ::eco_diodes [list $name [expr {int($x - $width / 2)}] [expr {int($y)}] $why]
}

# Every cell input of the net but diodes and macros gets a diode beside it.
proc diodes_at_gates {block diode diode_pin net reach why} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_diode $inst] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target "gate [$load getName]"
    if {[has_diode_near $net $target $x $y $reach]} continue
    add_diode $block $diode $diode_pin $net $target $x [$box yMin] $why
  }
}

# The place just outside the macro's edge that the pin lies on.
proc outside_pin {inst iterm row_height diode} {
  set outline [$inst getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [$diode getWidth]
  set to_bottom [expr {$y - [$outline yMin]}]
  set to_top    [expr {[$outline yMax] - $y}]
  set to_left   [expr {$x - [$outline xMin]}]
  set to_right  [expr {[$outline xMax] - $x}]
  set nearest [lindex [lsort -integer [list $to_bottom $to_top $to_left $to_right]] 0]
  if {$nearest == $to_bottom} {
    return [list $x [expr {[$outline yMin] - $row_height}]]
  } elseif {$nearest == $to_top} {
    return [list $x [$outline yMax]]
  } elseif {$nearest == $to_left} {
    return [list [expr {[$outline xMin] - $width}] $y]
  }
  return [list [expr {[$outline xMax] + $width}] $y]
}

set pins_done 0
set nets_done {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [is_clock_net $net]} continue
    if {[$iterm isInputSignal]} {
      lassign [outside_pin $inst $iterm $row_height $diode] x y
      set target "pin [$iterm getName]"
      if {![has_diode_near $net $target $x $y $reach]} {
        add_diode $block $diode $diode_pin $net $target $x $y $target
      }
      incr pins_done
    }
    if {[lsearch -exact $nets_done [$net getName]] < 0} {
      lappend nets_done [$net getName]
      diodes_at_gates $block $diode $diode_pin $net $reach "gate on [$net getName]"
    }
  }
}
set port_nets 0
if {[info exists ::env(ECO_DIODE_PORTS)] && $::env(ECO_DIODE_PORTS)} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_clock_net $net]} continue
    incr port_nets
    diodes_at_gates $block $diode $diode_pin $net $reach "gate on port [$bterm getName]"
  }
}
puts "eco diodes: [llength $::eco_diodes] new, for $pins_done macro input pins, [llength $nets_done] macro nets and $port_nets input port nets"

proc eco_diode_report {} {
  set block [ord::get_db_block]
  set far 0
  set worst 0
  foreach entry $::eco_diodes {
    lassign $entry name x y why
    set inst [$block findInst $name]
    lassign [$inst getLocation] lx ly
    set moved [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$moved > $worst} {
      set worst $moved
    }
    if {$moved > $::eco_diode_reach} {
      incr far
      if {$far <= 20} {
        puts [format "eco diodes: %s (%s) legalized %.1f um away" $name $why [ord::dbu_to_microns $moved]]
      }
    }
  }
  puts [format "eco diodes: %d placed, %d more than %.1f um from their place, the farthest %.1f um" \
    [llength $::eco_diodes] $far [ord::dbu_to_microns $::eco_diode_reach] [ord::dbu_to_microns $worst]]
}
