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
