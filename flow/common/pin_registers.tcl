# ==============================================================================
# pin_registers.tcl: SRAM pin registers beside their macro, at both levels
# ==============================================================================

# Every SRAM read is captured by a register at the macro pins, and the inputs
# are driven from registers beside the macro (specification section 7): the
# slow-corner clock to output of about 5.2 ns allows no wire behind it.
# Global placement pulls these registers towards their other loads instead,
# 270 to 350 um from the tile's cluster buffer (tile-eco-1) and across a row
# of other SRAMs at the top (top-route-7). place_pin_registers moves every
# register that takes an SRAM output on D, or drives an SRAM input from Q,
# under its pin in the first free rows below the macro's halo. The detailed
# placement that follows legalizes them within a few sites.

proc is_pin_register {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Returns the number of registers moved and the number of rows they take.
# mode "fill" fills each row before the next, "column" keeps each register
# in its pin's column over up to max_rows rows.
proc place_pin_registers {sram halo_um {mode fill} {max_rows 10}} {
  set block  [ord::get_db_block]
  set halo   [ord::microns_to_dbu $halo_um]
  set row_h  [ord::microns_to_dbu 3.78]
  set site_w [ord::microns_to_dbu 0.48]
  set bottom [expr {[[$sram getBBox] yMin] - $halo}]
  set core   [$block getCoreArea]
  set top_row [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_h - 1) * $row_h}]

  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [string match A_BIST* $pin] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || ![is_pin_register $inst]} {
        continue
      }
      set role [[$other getMTerm] getName]
      if {([$iterm isOutputSignal] && $role eq "D") || ([$iterm isInputSignal] && $role eq "Q")} {
        dict set registers [$inst getName] [list $inst $pin_x]
      }
    }
  }

  set ordered [lsort -integer -index 1 [dict values $registers]]
  if {$mode eq "fill"} {
    # Registers go west to east in the order of their pins, each row filled
    # up to the macro's east edge plus its halo before the next row down is
    # used.
    set east [expr {[[$sram getBBox] xMax] + $halo}]
    set row  1
    set x    [[$sram getBBox] xMin]
    foreach entry $ordered {
      lassign $entry inst pin_x
      set width [[$inst getMaster] getWidth]
      set x [expr {max($x, $pin_x - $width / 2)}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
      if {$x + $width > $east} {
        incr row
        set x [[$sram getBBox] xMin]
      }
      set y [expr {$top_row - ($row - 1) * $row_h}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
    }
    return [list [llength $ordered] $row]
  }

  # "column": each register, in the order of its pin, goes into the row
  # whose next free site lies nearest its pin (the upper row on a tie), so
  # that every register stands within a few sites of its pin's column; with
  # "fill" a register that overflowed a row started the next one at the
  # macro's west edge, up to 700 um from its pin (top-full-6: SRAM outputs
  # loaded with up to 96.5 fF against 64 fF).
  set free {}
  set used 0
  set tolerance [ord::microns_to_dbu 10]
  foreach entry $ordered {
    lassign $entry inst pin_x
    set width  [[$inst getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    set best ""
    for {set row 0} {$row < $max_rows} {incr row} {
      if {$row < [llength $free]} {
        set x [expr {max([lindex $free $row], $target)}]
        set cost [expr {$x - $target}]
      } else {
        # a new row costs as much as a shift of the tolerance
        set x $target
        set cost $tolerance
      }
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $row $cost $x]
      }
      if {$row >= [llength $free]} {
        break
      }
    }
    lassign $best row cost x
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_w - 1) / $site_w) * $site_w}]
    while {[llength $free] <= $row} {
      lappend free [[$sram getBBox] xMin]
    }
    lset free $row [expr {$x + $width}]
    $inst setLocation $x [expr {$top_row - $row * $row_h}]
    $inst setPlacementStatus PLACED
    set used [expr {max($used, $row + 1)}]
  }
  return [list [llength $ordered] $used]
}
