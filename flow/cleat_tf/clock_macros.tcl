# ==============================================================================
# clock_macros.tcl: the macros' clock pins outside the tree builder
# ==============================================================================

# The tree builder balances the registers against the latest macro sink. It
# counts a tile's clock pin with the tile's own insertion delay from its view
# (2.10 to 2.64 ns at the slow corner) and put the tiles and the constant
# SRAMs on one macro tree rooted in the middle of the die, so the tiles' pins
# were reached at 1.9 to 2.4 ns and every register was padded to about
# 4.9 ns with 308 delay buffers (top-cts-22; 4.3 ns with the SRAMs taken
# out, 1.96 ns mean with the delay buffers removed). The specification's
# tree (section 8.2.9) is built here by structure instead:
#
# 1. Before the tree, the tiles' and the SRAMs' clock pins leave the clock
#    net (detach_macro_clocks), so that the builder balances the registers
#    alone.
# 2. After it, the tiles' pins hang on a spine of buf_16 along the south
#    strip from a buffer at the clk pin, each padded to the latest tile
#    (attach_tile_clocks), and buf_16 stages between the pin's buffer and
#    the register tree's root make the registers' mean arrival the tiles'
#    arrival plus the tile's insertion delay (align_registers).
# 3. Each SRAM's clock pin then moves up its pin registers' branch to the
#    first net that leads their arrival by the planned lead
#    (attach_sram_clocks), as before.

set ::cleat_sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::cleat_tile_master cleat_tile

# The tile's mean register clock arrival from its clk pin at the slow corner,
# in seconds, as the tile's view step wrote it (TOP_TILE_INSERTION)
proc tile_insertion {} {
  set value $::env(TOP_TILE_INSERTION)
  if {![string is double -strict $value] || $value <= 0} {
    utl::error FLW 942 "TOP_TILE_INSERTION is '$value': the tile's view step writes it beside the slow view (make tile-abstract)"
  }
  return [expr {$value * 1e-9}]
}

proc clock_port_net {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 920 "no net at port $clock"
  }
  return [$bterm getNet]
}

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------

proc detach_macro_clocks {clock} {
  set port_net [clock_port_net $clock]
  set ::cleat_detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::cleat_sram_master} {
      set pin A_CLK
    } elseif {$master eq $::cleat_tile_master} {
      set pin clk
    } else {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $port_net} {
      utl::error FLW 921 "[$inst getName]/$pin is not on the $clock port's net"
    }
    $iterm disconnect
    lappend ::cleat_detached_clocks [list [$inst getName] $pin $master]
  }
  puts "macro clock pins detached before the tree: [llength $::cleat_detached_clocks]"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late arrival of the rising edge at a pin at the slow corner, in seconds.
proc slow_arrival {pin_name {clock clk}} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock slow rise]
  if {![dict exists $times $key]} {
    utl::error FLW 922 "no clock arrival at $pin_name"
  }
  return [dict get $times $key]
}

proc mean_register_arrival {{clock clk}} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}

# insert_buffer appends a number to the names that it is given, so the
# buffer's full name is returned.
proc clock_buffer {name x y loads} {
  set inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

# A buf_16 at the clock's pin takes every load of the port's net; its output
# net is the root of the structured branches. Returns that net.
proc clock_pin_root {clock} {
  if {[info exists ::cleat_clock_roots($clock)]} {
    return $::cleat_clock_roots($clock)
  }
  set block    [ord::get_db_block]
  set port_net [clock_port_net $clock]
  set core     [$block getCoreArea]
  set y        [expr {[ord::dbu_to_microns [$core yMin]] + 3.78}]
  set pin_x    [ord::dbu_to_microns [[[$block findBTerm $clock] getBBox] xMin]]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [clock_buffer ${clock}_pin_buffer $pin_x $y $loads]
  set ::cleat_clock_root_buffers($clock) $buffer
  set ::cleat_clock_roots($clock) [[[$block findInst $buffer] findITerm X] getNet]
  estimate_parasitics -placement
  return $::cleat_clock_roots($clock)
}

# ------------------------------------------------------------------------------
# Trunks across the tile row
# ------------------------------------------------------------------------------

# The builder's trunk from the strip to the band left the clk pin's buffer
# 400 um beside the nearest channel, and the router took it there and back
# on Metal4 and Metal5: 2.6 mm of wire, 0.68 pF, a slew of 1.21 ns and
# 1.2 ns of delay, which made the routed registers 1.3 ns later than the
# tree's estimate (top-route-11). Each clock net that crosses the tile row
# now has its driver moved to the foot of the nearest channel and a buf_16
# at the channel's mouth driving its loads beyond, so the crossing runs
# straight up the channel.
proc straighten_trunks {clock} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::cleat_tile_master} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set channels {}
  for {set k 0} {$k < [llength $tiles] - 1} {incr k} {
    lappend channels [expr {([lindex $tiles $k 1] + [lindex $tiles [expr {$k + 1}] 0]) / 2}]
  }
  set bottom [lindex $tiles 0 2]
  set top    [lindex $tiles 0 3]
  set row_h  [ord::microns_to_dbu 3.78]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_root_port $net] ne $clock} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_y [lindex [$driver_inst getLocation] 1]
    if {$driver_y >= $bottom && $driver_y < $top} {
      continue
    }
    set driver_south [expr {$driver_y < $bottom}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set y [lindex [[$iterm getInst] getLocation] 1]
      if {($driver_south && $y >= $top) || (!$driver_south && $y < $bottom)} {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [lindex [$driver_inst getLocation] 0]
    set channel [lindex $channels 0]
    foreach c $channels {
      if {abs($c - $x) < abs($channel - $x)} {
        set channel $c
      }
    }
    set foot  [expr {$driver_south ? $bottom - $row_h : $top}]
    set mouth [expr {$driver_south ? $top : $bottom - $row_h}]
    $driver_inst setLocation $channel $foot
    set load [sta::sta_to_db_inst [[lindex $far 0] instance]]
    if {[llength $far] == 1 && [buffer_input $load] ne ""} {
      $load setLocation $channel $mouth
    } else {
      estimate_parasitics -placement
      # named by a serial across calls, since the trunks are straightened twice
      if {![info exists ::cleat_trunk_serial]} {
        set ::cleat_trunk_serial 0
      }
      clock_buffer ${clock}_trunk_$::cleat_trunk_serial [ord::dbu_to_microns $channel] [ord::dbu_to_microns $mouth] $far
      incr ::cleat_trunk_serial
    }
    estimate_parasitics -placement
    puts [format "%s trunk: %s moved to the channel at x = %.1f um, %d loads beyond at its mouth" \
      $clock [$driver_inst getName] [ord::dbu_to_microns $channel] [llength $far]]
    incr count
  }
  puts "$clock trunks straightened: $count"
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Repeaters stand at most TOP_SPINE_STEP um apart in the strip's lowest
# free row. A tile more than TOP_SPINE_MATCH ns ahead of the latest gets
# buf_16 stages beside its pin.
proc attach_tile_clocks {clock} {
  set block    [ord::get_db_block]
  set port_net [clock_port_net $clock]
  set step     $::env(TOP_SPINE_STEP)
  set match    [expr {$::env(TOP_SPINE_MATCH) * 1e-9}]
  set core     [$block getCoreArea]
  set y        [expr {[ord::dbu_to_microns [$core yMin]] + 3.78}]
  set pin_x    [ord::dbu_to_microns [[[$block findBTerm $clock] getBBox] xMin]]

  # the buffer at the pin takes every load of the port's net
  set ::cleat_clock_root_net [clock_pin_root $clock]
  set ::cleat_clock_root_buffer $::cleat_clock_root_buffers($clock)

  # tiles in their order along the strip on each side of the pin
  set west {}
  set east {}
  foreach entry $::cleat_detached_clocks {
    lassign $entry name pin master
    if {$master ne $::cleat_tile_master} {
      continue
    }
    set inst [$block findInst $name]
    set box [[$inst findITerm $pin] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    [$inst findITerm $pin] connect $::cleat_clock_root_net
    if {$x < $pin_x} {
      lappend west [list $name/$pin $x]
    } else {
      lappend east [list $name/$pin $x]
    }
  }
  estimate_parasitics -placement

  # each side from the far end inwards: a driver beside each pin, and
  # repeaters so that no stretch exceeds the step
  set count 0
  foreach side [list [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
    set upstream {}
    set last_x ""
    foreach entry $side {
      lassign $entry pin x
      if {$last_x ne ""} {
        set gaps [expr {int(ceil(abs($x - $last_x) / $step)) - 1}]
        for {set k 1} {$k <= $gaps} {incr k} {
          set rx [expr {$last_x + ($x - $last_x) * $k / ($gaps + 1.0)}]
          set upstream [list [get_pins [clock_buffer clock_spine_$count $rx $y $upstream]/A]]
          incr count
        }
      }
      set driver [clock_buffer "[lindex [split $pin /] 0]_clock_driver" $x $y [get_pins $pin]]
      set upstream [concat $upstream [list [get_pins $driver/A]]]
      set last_x $x
    }
    if {$upstream ne "" && abs($last_x - $pin_x) > $step} {
      set gaps [expr {int(ceil(abs($pin_x - $last_x) / $step)) - 1}]
      for {set k 1} {$k <= $gaps} {incr k} {
        set rx [expr {$last_x + ($pin_x - $last_x) * $k / ($gaps + 1.0)}]
        set upstream [list [get_pins [clock_buffer clock_spine_$count $rx $y $upstream]/A]]
        incr count
      }
    }
  }
  estimate_parasitics -placement

  # pad the early tiles to the latest one
  set arrivals {}
  foreach entry $::cleat_detached_clocks {
    lassign $entry name pin master
    if {$master eq $::cleat_tile_master} {
      dict set arrivals $name [slow_arrival $name/$pin]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set pads 0
  dict for {name arrival} $arrivals {
    set round 0
    while {$latest - $arrival > $match && $round < 12} {
      set box [[[$block findInst $name] findITerm clk] getBBox]
      clock_buffer ${name}_clock_pad_$round [ord::dbu_to_microns [$box xMin]] $y [get_pins $name/clk]
      estimate_parasitics -placement
      set arrival [slow_arrival $name/clk]
      incr round
      incr pads
    }
  }
  foreach name [dict keys $arrivals] {
    puts [format "tile clock: %-8s %.3f ns at the slow corner" $name [expr {[slow_arrival $name/clk] * 1e9}]]
  }
  puts "tile clock spine: $count repeaters, $pads pad stages"
  return $latest
}

# buf_16 stages between the pin's buffer and the register tree, until the
# registers' mean arrival reaches the target or the next stage would pass it
proc align_registers {target} {
  set block [ord::get_db_block]
  set stages 0
  while {$stages < 40} {
    set mean [mean_register_arrival]
    if {$mean + 0.05e-9 >= $target} {
      break
    }
    set loads {}
    foreach iterm [$::cleat_clock_root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match *_clock_driver* [$inst getName]] \
          && ![string match clock_spine_* [$inst getName]]} {
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [[$block findInst $::cleat_clock_root_buffer] getLocation] x y
    clock_buffer clock_align_$stages [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78}] $loads
    estimate_parasitics -placement
    incr stages
  }
  puts [format "register alignment: %d stages, mean register arrival %.3f ns, target %.3f ns" \
    $stages [expr {[mean_register_arrival] * 1e9}] [expr {$target * 1e9}]]
}

# ------------------------------------------------------------------------------
# Registers of the south strip
# ------------------------------------------------------------------------------

# The buffers that this file inserts
proc structured_buffer {name} {
  foreach pattern {clock_spine_* clock_align_* *_clock_driver* *_clock_pad* *_pin_buffer* *_strip* *_trunk_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The net's clock port, found by walking up through buffers and clock gates
proc clock_root_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq "" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The builder reaches the strip's registers from its tree in the band, down
# a long wire across the tile row, so they came 0.56 ns after the mean and
# spread the registers to 0.80 ns (top-cts-27). Each of its buffers whose
# loads all lie in the strip, and whose own driver does not, moves onto a
# branch of buf_16 stages from the pin's buffer, with as many stages as bring
# the strip's registers to the mean arrival.
proc attach_strip_registers {clock} {
  set block  [ord::get_db_block]
  set bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::cleat_tile_master} {
      set y [[$inst getBBox] yMin]
      set bottom [expr {$bottom eq "" ? $y : min($bottom, $y)}]
    }
  }
  set in_strip {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [buffer_input [$driver getInst]] eq ""} {
      continue
    }
    set loads 0
    set strip 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] > $bottom} {
        set strip 0
      }
    }
    set inst [$driver getInst]
    if {$loads > 0 && $strip && [lindex [$inst getLocation] 1] < $bottom \
        && [clock_root_port $net] eq $clock && ![structured_buffer [$inst getName]]} {
      dict set in_strip [$inst getName] $inst
    }
  }
  # The top of each strip subtree, with the pin that the chain drives. A
  # subtree behind a clock gate keeps its gate: the gate's clock pin takes
  # the chain where the gate stands in the strip, and the subtree stays as
  # built where the gate stands north of the tile row, since taking its
  # buffer off the gate's output would clock its registers ungated.
  set heads {}
  dict for {name inst} $in_strip {
    set up [[[$inst findITerm A] getNet] getFirstOutput]
    if {$up ne "NULL" && [dict exists $in_strip [[$up getInst] getName]]} {
      continue
    }
    if {$up eq "NULL" || [buffer_input [$up getInst]] ne ""} {
      lappend heads [list $inst A]
      continue
    }
    set gate [$up getInst]
    if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]] && [lindex [$gate getLocation] 1] < $bottom} {
      # a gate that a strip buffer drives moves with that buffer's subtree
      set gate_up [[[$gate findITerm CLK] getNet] getFirstOutput]
      if {$gate_up eq "NULL" || ![dict exists $in_strip [[$gate_up getInst] getName]]} {
        lappend heads [list $gate CLK]
      }
    } else {
      puts [format "strip registers under %s: left as built, behind %s (%s) north of the tile row" \
        $name [$gate getName] [[$gate getMaster] getName]]
    }
  }
  if {[llength $heads] == 0} {
    puts "strip registers: none"
    return
  }
  if {[llength $heads] > 8} {
    utl::error FLW 925 "[llength $heads] strip subtrees, more than one branch buffer drives"
  }
  # each subtree gets a chain of its own, as deep as brings its registers
  # to the mean arrival
  set root [clock_pin_root $clock]
  lassign [[$block findInst $::cleat_clock_root_buffers($clock)] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [expr {[ord::dbu_to_microns $y] + 7.56}]
  foreach head $heads {
    lassign $head inst pin
    set input [$inst findITerm $pin]
    $input disconnect
    $input connect $root
    estimate_parasitics -placement
    set chain [clock_buffer ${clock}_strip $x $y [get_pins "[$inst getName]/$pin"]]
    estimate_parasitics -placement
    set stages 1
    while {$stages < 40} {
      set strip_mean [subtree_mean $clock [$inst getName]]
      if {$strip_mean eq ""} {
        utl::error FLW 932 "$clock: no register found under the strip subtree of [$inst getName]"
      }
      if {$strip_mean + 0.05e-9 >= [mean_register_arrival $clock]} {
        break
      }
      set chain [clock_buffer ${clock}_strip $x $y [get_pins $chain/A]]
      estimate_parasitics -placement
      incr stages
    }
    puts [format "strip registers under %s: %d stages, mean arrival %.3f ns against %.3f ns" \
      [$inst getName] $stages [expr {$strip_mean * 1e9}] [expr {[mean_register_arrival $clock] * 1e9}]]
  }
  set times {}
  set missing {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[dict get $corners slow] eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend times [expr {[dict get $corners slow] * 1e9}]
    }
  }
  if {$missing ne ""} {
    utl::error FLW 931 "$clock: [llength $missing] clock pins without an arrival, first [lrange $missing 0 9]"
  }
  puts [format "%s registers: %d, slow corner %.3f to %.3f ns, mean %.3f ns" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[mean_register_arrival $clock] * 1e9}]]
}

# Mean slow arrival of the registers whose clock passes the named buffer
proc subtree_mean {clock head} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      if {[[$driver getInst] getName] eq $head} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
        break
      }
      set inst [$driver getInst]
      set input [buffer_input $inst]
      if {$input eq "" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
      }
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

proc buffer_input {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst findITerm A]
}

proc sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# The driver stands beside the tapped net's driver, unless the straight way
# from there to the SRAM's clock pin crosses an SRAM: all eight taps of
# top-cts-30 lay on the tree's root net in the channel above row A, and the
# drivers' wires down to the row A macros' pins, on their south edges,
# crossed store 1's first SRAM on Metal5 and TopMetal1 beside the signals
# that cross there, where the ECO's route stopped with 51 shorts and
# spacing faults (top-eco-5's trial). Such a driver stands below the macro,
# just beyond its edge nearer the tap, so that its input can come down the
# channel between the macros and its output runs along the macro's south
# side in the rows below it.
# Returns the site in database units.
proc sram_driver_site {sram pin tap_x tap_y} {
  set block [ord::get_db_block]
  set box   [[$sram findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [$box yMin]
  set lo_x  [expr {min($tap_x, $pin_x)}]
  set hi_x  [expr {max($tap_x, $pin_x)}]
  set lo_y  [expr {min($tap_y, $pin_y)}]
  set hi_y  [expr {max($tap_y, $pin_y)}]
  set crosses 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::cleat_sram_master} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMin] < $hi_x && [$b xMax] > $lo_x && [$b yMin] < $hi_y && [$b yMax] > $lo_y} {
      set crosses 1
      break
    }
  }
  if {!$crosses} {
    return [list $tap_x $tap_y]
  }
  set b      [$sram getBBox]
  set margin [expr {int([ord::microns_to_dbu [expr {$::env(TOP_SRAM_HALO) + 5.0}]])}]
  if {abs($tap_x - [$b xMin]) <= abs($tap_x - [$b xMax])} {
    set x [expr {[$b xMin] - $margin}]
  } else {
    set x [expr {[$b xMax] + $margin}]
  }
  set y [expr {[$b yMin] - $margin}]
  return [list $x $y]
}

# Each SRAM's clock pin gets a buf_16 of its own, whose input starts on the
# clock net of the SRAM's read capture gate and moves up through buffers
# while the arrival there is later than the target less the driver's delay
# (TOP_SRAM_DRIVER_DELAY) and the net above drives fewer than eight loads.
# The driver stands beside the tapped net's driver, so the tree sees one
# buffer input and not the SRAM's pin behind a long wire: attached directly,
# the pins slowed their branches and spread the registers from 0.26 to
# 0.69 ns (top-cts-24).
proc attach_sram_clocks {lead} {
  set block  [ord::get_db_block]
  set target [expr {[mean_register_arrival] - $lead}]
  set tap_target [expr {$target - $::env(TOP_SRAM_DRIVER_DELAY) * 1e-9}]
  puts [format "constant macros: mean register arrival %.3f ns, target %.3f ns" \
    [expr {[mean_register_arrival] * 1e9}] [expr {$target * 1e9}]]
  foreach entry $::cleat_detached_clocks {
    lassign $entry name pin master
    if {$master ne $::cleat_sram_master} {
      continue
    }
    if {![regexp {^(.*)\.u_sram\.u_macro$} $name -> owner]} {
      utl::error FLW 923 "SRAM $name has no owner"
    }
    set gate [$block findInst "$owner.u_dout_gate.u_cell"]
    if {$gate eq "NULL"} {
      utl::error FLW 924 "no read capture gate for $name"
    }
    set net [[$gate findITerm CLK] getNet]
    set arrival [slow_arrival "[$gate getName]/CLK"]
    set levels 0
    while {$arrival > $tap_target} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [buffer_input [$driver getInst]]
      if {$input eq "" || [$input getNet] eq "NULL" || [sink_count [$input getNet]] >= 8} {
        break
      }
      set net [$input getNet]
      set arrival [slow_arrival "[[$input getInst] getName]/A"]
      incr levels
    }
    set sram [$block findInst $name]
    [$sram findITerm $pin] connect $net
    estimate_parasitics -placement
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lassign [sram_driver_site $sram $pin $x $y] x y
    regsub -all {[\\\[\]]} $owner {} short
    regsub -all {\.} $short {_} short
    clock_buffer ${short}_clock_driver [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [get_pins "$name/$pin"]
    estimate_parasitics -placement
    puts [format "%-45s from %s, %d levels above its capture gate, %d loads there, driver at %.1f %.1f um, pin arrival %.3f ns" \
      $name [$net getName] $levels [sink_count $net] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[slow_arrival "$name/$pin"] * 1e9}]]
  }
}
