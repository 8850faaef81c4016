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

# The strip south of the tiles holds the AHB slave, the handshake, the
# control registers and the reset synchronizer beside the south pins
# (specification sections 8.2 and 8.2.8). Global placement drew most of them
# into the band towards the feeder and the merger: the reset synchronizer
# stood 1.4 mm from the rst_n pin, so the reset of test mode went up and
# back down to the tiles' reset pins and missed its 2.0 ns by 0.616 ns, and
# the fabric clock's registers stood on both sides of the tile row and
# spread by 1.212 ns (top-full-5). A region fence for them in global
# placement did not converge (overflow held at 1.12, then a logger error,
# top-place-24). Each cell of TOP_STRIP_UNITS above the strip moves into
# the strip's top row at its own x, and the detailed placement that follows
# spreads them over the strip's rows.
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
set moved 0
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] <= $strip_top} {
    continue
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $strip_row
  incr moved
}
puts "strip units: $moved cells of [join $::env(TOP_STRIP_UNITS) {, }] moved into the strip"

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

estimate_parasitics -placement
