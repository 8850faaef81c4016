# ==============================================================================
# place.tcl: constant SRAM pin registers and top scan chains after global
# placement
# ==============================================================================

source $::env(COMMON_HOOKS)/scan_stitch.tcl
source $::env(COMMON_HOOKS)/pin_registers.tcl

# ------------------------------------------------------------------------------
# Pin registers
# ------------------------------------------------------------------------------

# Global placement left the capture registers of the row B SRAMs in the band
# (store 0: all 64), so that the macros' outputs crossed row A, and some of
# constant store 3's in row B's channel (top-route-7). Each SRAM's registers
# go into the rows below its halo: the channel under its row, or the band
# under row A. They are placed before the chains are stitched by location.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  lassign [place_pin_registers $inst $::env(TOP_SRAM_HALO) column $::env(TOP_PIN_REGISTER_ROWS)] moved rows
  puts "pin registers: $moved beside [$inst getName] in $rows rows below its halo"
}

# ------------------------------------------------------------------------------
# Units of the south strip
# ------------------------------------------------------------------------------

# The strip south of the tiles holds the reset synchronizer and the AHB
# slave's local registers beside the south pins (specification section 8.2).
# Global placement drew the synchronizer into the band towards the feeder and
# the merger: it stood 1.4 mm from the rst_n pin, so the reset of test mode
# went up and back down to the tiles' reset pins and missed its 2.0 ns by
# 0.616 ns (top-full-5). A region fence for the strip's units in global
# placement did not converge (overflow held at 1.12, then a logger error,
# top-place-24), and with the whole AHB slave and the handshake moved the
# global route overflowed by 18,054 (top-place-26's probe), so those stay
# where global placement puts them. Each cell of TOP_STRIP_UNITS and
# TOP_STRIP_CELLS above the strip moves into the strip's top row at its own
# x, and the detailed placement that follows spreads them over the strip's
# rows.
set block [ord::get_db_block]
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cleat_tile"} {
    set bottom [[$inst getBBox] yMin]
    set strip_top [expr {$strip_top eq "" ? $bottom : min($strip_top, $bottom)}]
  }
}
set row_h [ord::microns_to_dbu 3.78]
set core  [$block getCoreArea]
set strip_row [expr {[$core yMin] + (($strip_top - [$core yMin]) / $row_h - 1) * $row_h}]
set pattern "^([join $::env(TOP_STRIP_UNITS) |])\\."
proc in_strip {inst strip_top} {
  expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] <= $strip_top}
}
proc to_strip {inst core strip_row} {
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $strip_row
}
set moved 0
set listed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach glob $::env(TOP_STRIP_CELLS) {
    if {[string match $glob $name]} {
      lappend listed_cells $inst
    }
  }
  if {[$inst isFixed] || [in_strip $inst $strip_top]} {
    continue
  }
  set listed [regexp $pattern $name]
  foreach glob $::env(TOP_STRIP_CELLS) {
    if {[string match $glob $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  to_strip $inst $core $strip_row
  incr moved
}
puts "strip units: $moved cells of [join [concat $::env(TOP_STRIP_UNITS) $::env(TOP_STRIP_CELLS)] {, }] moved into the strip"

# The compute reset's scan bypass multiplexer ends u_rst_sync, but synthesis
# gives it no name of the unit, and global placement pulled it to the unit
# reset stages in the field: rst_n then crossed the tile row twice on its way
# to the tiles' pins in the strip, over 1.4 mm of Metal4 in a channel each
# way that no repair may buffer, and reached tile 3's pin at 2.95 ns against
# the 2.0 ns that the specification gives the top's part (top-flat-8). The
# driver of each net of TOP_STRIP_NETS moves into the strip as well.
set drivers_moved 0
foreach name $::env(TOP_STRIP_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 939 "strip net $name is not in the netlist"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 940 "strip net $name has [llength $drivers] drivers; one was expected"
  }
  set driver [lindex $drivers 0]
  if {![$driver isFixed] && ![in_strip $driver $strip_top]} {
    to_strip $driver $core $strip_row
    incr drivers_moved
  }
}
puts "strip nets: $drivers_moved drivers of [join $::env(TOP_STRIP_NETS) {, }] moved into the strip"

# With the multiplexer in the strip, the repair still built each reset net's
# buffer tree from its loads' centre, which lies in the field, so that the
# tiles' pins hung on a branch that came back down from the field (rst_n
# reached tile 3's pin at 3.94 ns in the first placement so made). Each net of
# TOP_SPLIT_NETS (a port's name stands for the net behind its input buffer)
# therefore gives its loads above the strip a buffer of their own, placed at
# their centre: the strip's loads keep the net, and one branch crosses the
# tile row.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
    lappend found [$inst getName]
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL"} {
      lappend found {*}[tree_buffers $out]
    }
  }
  return $found
}
proc split_net {block name strip_top} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set pins [[$bterm getNet] getITerms]
    if {[llength $pins] != 1 || ![is_buffer [[lindex $pins 0] getInst]]} {
      utl::error FLW 942 "split net $name: its port has no input buffer"
    }
    set source [[lindex $pins 0] getInst]
    set source_pin X
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 941 "split net $name is not in the netlist"
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
        set source_pin [[$iterm getMTerm] getName]
      }
    }
    if {$source eq ""} {
      utl::error FLW 941 "split net $name has no driver"
    }
  }
  # The placer's timing mode left a buffer tree on the net; it goes, so that
  # the split sees the net's own loads, and the repair that follows builds
  # each branch again.
  set buffers [tree_buffers [[$source findITerm $source_pin] getNet]]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set net [[$source findITerm $source_pin] getNet]
  set field {}
  set strip 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    if {[$box yMin] <= $strip_top} {
      incr strip
      continue
    }
    lappend field $iterm
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$strip == 0 || [llength $field] == 0} {
    utl::error FLW 943 "split net $name: [$net getName] has $strip loads in the strip and [llength $field] above it after [llength $buffers] buffers were removed"
  }
  set tag [string map {[ _ ] "" . _} $name]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffer [odb::dbInst_create $block $master ${tag}_field_buffer]
  set branch [new_net $block ${tag}_field]
  foreach iterm $field {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set n [llength $field]
  $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
  $buffer setPlacementStatus PLACED
  puts "split nets: [$net getName] ([llength $buffers] buffers removed) keeps $strip loads in the strip; $n loads above it behind ${tag}_field_buffer at [ord::dbu_to_microns [expr {$sum_x / $n}]] [ord::dbu_to_microns [expr {$sum_y / $n}]]"
}
# Each unit's reset stage moves beside its unit, with a balanced tree to the
# unit's registers (reset_stages.tcl), before the reset nets are split, so
# that the field's buffers stand at the centre of the stages where they are.
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/reset_stages.tcl]
set stage_count 0
while {[llength [reset_stage_cells $block $stage_count]] > 0} {
  incr stage_count
}
if {$stage_count == 0} {
  utl::error FLW 954 "reset stages: none found in the netlist"
}
set reset_tree_buffers [place_reset_stages $block $stage_count]
puts "reset stages: $stage_count stages beside their units, $reset_tree_buffers tree buffers"

foreach name $::env(TOP_SPLIT_NETS) {
  split_net $block $name $strip_top
}

# The AHB slave's scratch register took its data from the write data bus,
# which also runs to the handshake in the band, and global placement put 15
# of its 32 registers, and the read multiplexers behind them, in the band and
# between the SRAM rows. The tree builder then cloned their clock gate there,
# and the gate's enable crossed the tile row as a held net from a buf_1
# (558 fF, a slew of 3.7 ns, top-full-8). The logic on the paths from the
# cells of TOP_STRIP_CELLS to the registers and pins of the strip follows
# them: each combinational cell in the fan-out of those cells that is also in
# the fan-in of the strip's registers, through nets of at most
# TOP_STRIP_FOLLOW_FANOUT pins and up to eight levels each way. Scan pins,
# stitched later, lead nowhere.
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}
}
proc cone {starts forward limit} {
  set seen [dict create]
  set front $starts
  for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
        if {$forward != [$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
          if {$forward == [$other isOutputSignal]} continue
          if {[[$other getMTerm] getName] in {SCD SCE}} continue
          set cell [$other getInst]
          if {[[$cell getMaster] isBlock] || [is_register $cell] || [dict exists $seen $cell]} continue
          dict set seen $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return [dict keys $seen]
}
set strip_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [in_strip $inst $strip_top]} {
    lappend strip_registers $inst
  }
}
set ahead [dict create]
foreach inst [cone $listed_cells 1 $::env(TOP_STRIP_FOLLOW_FANOUT)] {
  dict set ahead $inst 1
}
set followed 0
foreach inst [cone $strip_registers 0 $::env(TOP_STRIP_FOLLOW_FANOUT)] {
  if {[dict exists $ahead $inst] && ![$inst isFixed] && ![in_strip $inst $strip_top]} {
    to_strip $inst $core $strip_row
    incr followed
  }
}
puts "strip units: $followed cells on the paths from them to the strip's registers followed them"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Two compute chains on scan_in[29:28] and one fabric chain on scan_in[30].
# The tiles' chains pass through on their own pins and are not touched. No
# chain ends on a synchronizer's first stage.
set top_scan_in  {}
set top_scan_out {}
for {set chain 28} {$chain < 31} {incr chain} {
  lappend top_scan_in  "scan_in\[$chain\]"
  lappend top_scan_out "scan_out\[$chain\]"
}

stitch_scan_chains {clk 2 ahb_hclk 1} -scan_in $top_scan_in -scan_out $top_scan_out \
  -avoid_end {*stage1*} -report $::env(REPORTS_DIR)/3_scan_chains.txt

# The RTL ties these chains' outputs low and leaves their inputs unread, so
# the flow's port buffering passed them by, and a chain whose gate stands near
# its pin kept no buffer between them (scan_in[30] and scan_out[30],
# top-full-8). Each of the chains' ports gets a buffer beside its pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [concat $top_scan_in $top_scan_out] {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set tag   [string map {[ _ ] ""} $port]
  set pins  [$net getITerms]
  if {[llength $pins] != 1} {
    utl::error FLW 935 "$port meets [llength $pins] pins; its chain gate alone was expected"
  }
  set gate [[lindex $pins 0] getInst]
  if {[is_buffer $gate]} continue
  set buffer [odb::dbInst_create $block $port_buffer ${tag}_buffer]
  set inner  [new_net $block ${tag}_buffered]
  [lindex $pins 0] disconnect
  [lindex $pins 0] connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan port buffer: $port at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

estimate_parasitics -placement
