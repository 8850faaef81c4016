# ==============================================================================
# pin_registers.tcl: cluster buffer pin registers beside the macro
# ==============================================================================

# Global placement left the read capture registers 270 to 350 um from the
# macro, with buffers between (tile-eco-1), where the 5.2 ns clock to output
# allows no wire. The shared procedure moves them under their pins.
source [file join $::env(COMMON_HOOKS) pin_registers.tcl]

set block [ord::get_db_block]
set sram  [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
lassign [place_pin_registers $sram $::env(SRAM_HALO)] moved rows
puts "pin registers: $moved beside [$sram getName] in $rows rows below its halo"
