# ==============================================================================
# tile_row_nets.tcl: the signal nets whose top-level pins lie on both sides
# of the tile row
# ==============================================================================

# Links across the tile row run in the plain channels and on TopMetal1 with
# no cell between (specification section 8.2). A repeater that a repair puts
# on such a net lands over a tile, and legalization then moves it to the
# nearest row in the band or the strip: on the global routes the flow's
# legalizer stopped on them (DPL-0036, top-grt-25 and 26), and in the ECO
# (top-eco-7's first attempt) a buf_1 moved to the band's edge and drove the
# whole 1.3 mm link, with a slew of 4.6 ns. Repairs hold these nets.
# Returns them as STA nets.
proc nets_across_tile_row {} {
  set block [ord::get_db_block]
  set bottom ""
  set top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cleat_tile"} {
      set box [$inst getBBox]
      set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
      set top    [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "cleat_tile"} {
        continue
      }
      set y [lindex [[$iterm getInst] getLocation] 1]
      if {$y < $bottom} {
        set south 1
      } elseif {$y >= $top} {
        set north 1
      }
    }
    foreach bterm [$net getBTerms] {
      set y [[$bterm getBBox] yMin]
      if {$y < $bottom} {
        set south 1
      } elseif {$y >= $top} {
        set north 1
      }
    }
    if {$south && $north} {
      lappend held [get_nets [$net getName]]
    }
  }
  return $held
}

# A held net is not buffered, so one that runs far along a side as well as
# across the row carries more than its driver may: on top-eco-10's first
# session the AHB slave's fabric_start register drove 637 fF and the
# handshake's gate saw 4.2 ns of slew, and on top-eco-10 the scratch read
# multiplexers' select, which the strip's move left crossing the row, reached
# 3.07 ns at its loads with less than its driver's limit (top-full-9). Each
# held net over TOP_HELD_NET_CAP for each unit of its driver's strength (the
# kit allows 300 fF), or with a slew over TOP_HELD_NET_SLEW at any of its
# pins, at the slow corner, is cut where it crosses: a buf_16 at the foot of
# the row on the driver's side and another at its mouth on the far side,
# both at the far loads' middle x, so that only the straight crossing
# between them stays held. Needs the routed parasitics and measure.tcl's
# worst_slew. Returns the number of nets cut.
proc cut_loaded_held_nets {} {
  set block [ord::get_db_block]
  set slow  [sta::find_scene slow]
  set row_bottom ""
  set row_top ""
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "cleat_tile"} continue
    set box [$tile getBBox]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top    [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
  }
  set row_h [ord::microns_to_dbu 3.78]
  set core  [$block getCoreArea]
  if {![info exists ::cleat_cut_serial]} {
    set ::cleat_cut_serial 0
  }
  set cut 0
  foreach net [nets_across_tile_row] {
    set cap    [expr {[$net capacitance $slow max] * 1e15}]
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    # a port counts as the SDC's driving buf_4
    set strength 4
    if {$driver ne "NULL"} {
      set strength 1
      regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength
    }
    set slew [lindex [worst_slew [get_pins -quiet -of_objects $net] [list $slow]] 0]
    if {$cap <= $::env(TOP_HELD_NET_CAP) * $strength && $slew <= $::env(TOP_HELD_NET_SLEW)} continue
    if {$driver ne "NULL"} {
      set driver_y [lindex [[$driver getInst] getLocation] 1]
    } else {
      set driver_y [[[lindex [$db_net getBTerms] 0] getBBox] yMin]
    }
    set south [expr {$driver_y < $row_bottom}]
    set far {}
    set xs {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set y [lindex [[$iterm getInst] getLocation] 1]
      if {($south && $y >= $row_top) || (!$south && $y < $row_bottom)} {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
      }
    }
    if {[llength $far] == 0} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 20])}]
    set foot  [expr {$south ? $row_bottom - $row_h : $row_top}]
    set mouth [expr {$south ? $row_top : $row_bottom - $row_h}]
    set k $::cleat_cut_serial
    incr ::cleat_cut_serial
    if {[$db_net isDoNotTouch]} {
      unset_dont_touch $net
    }
    set mouth_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $mouth]] \
      -buffer_name held_mouth_$k -net_name held_mouth_net_$k]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [get_full_name $mouth_buffer]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $foot]] \
      -buffer_name held_foot_$k -net_name held_foot_net_$k
    puts [format "eco: held net %s, %.1f fF, slew %.3f ns, cut at x = %.1f um with %d far loads" \
      [get_full_name $net] $cap $slew [ord::dbu_to_microns $x] [llength $far]]
    incr cut
  }
  puts "eco: $cut held nets cut at the tile row"
  return $cut
}
