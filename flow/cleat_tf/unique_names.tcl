# ==============================================================================
# unique_names.tcl: nets that bear an instance's name are renamed
# ==============================================================================

# The ECO's clock stages of top-eco-8 were inserted with the same base name
# for buffer and net, and insert_buffer's numbering then gave some nets the
# name of another stage's buffer. A netlist that holds a net and a cell of
# one name does not read in Yosys (sign-off's structure, crossings, power
# and IR drop stopped on ahb_hclk_strip_eco13885, top-full-7), and the
# extraction named their parasitics by the cell (16 nets without
# parasitics). Each such net takes the suffix _net. Returns the count.
proc rename_colliding_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  return $renamed
}
