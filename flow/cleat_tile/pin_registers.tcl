# ==============================================================================
# pin_registers.tcl: cluster buffer pin registers beside the macro
# ==============================================================================

# Global placement left the read capture registers 270 to 350 um from the
# macro, with buffers between (tile-eco-1), where the 5.2 ns clock to output
# allows no wire. Every register that takes an SRAM output, or drives an SRAM
# input, moves under its pin, in the first free rows below the halo. The
# detailed placement that follows legalizes them within a few sites.

set block [ord::get_db_block]
set sram  [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
set halo   [ord::microns_to_dbu $::env(SRAM_HALO)]
set row_h  [ord::microns_to_dbu 3.78]
set site_w [ord::microns_to_dbu 0.48]
set bottom [expr {[[$sram getBBox] yMin] - $halo}]
set core   [$block getCoreArea]
set top_row [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_h - 1) * $row_h}]

proc is_register {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Registers at the pins
# ------------------------------------------------------------------------------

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
    if {$inst eq $sram || ![is_register $inst]} {
      continue
    }
    set role [[$other getMTerm] getName]
    if {([$iterm isOutputSignal] && $role eq "D") || ([$iterm isInputSignal] && $role eq "Q")} {
      dict set registers [$inst getName] [list $inst $pin_x]
    }
  }
}

# ------------------------------------------------------------------------------
# Rows under the macro
# ------------------------------------------------------------------------------

# Registers go west to east in the order of their pins, each row filled up to
# the macro's east edge plus its halo before the next row down is used.
set ordered [lsort -integer -index 1 [dict values $registers]]
set east    [expr {[[$sram getBBox] xMax] + $halo}]
set row     1
set x       [[$sram getBBox] xMin]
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
puts "pin registers: [llength $ordered] beside [$sram getName] in $row rows below its halo"
