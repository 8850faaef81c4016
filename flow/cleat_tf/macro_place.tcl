# ==============================================================================
# macro_place.tcl: tiles and constant SRAMs by slot
# ==============================================================================

source $::env(CLEAT_ROOT)/flow/cleat_tf/geometry.tcl
global fp

set block [ord::get_db_block]
set die   [$block getDieArea]
floorplan_geometry [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::tile_master} {
    continue
  }
  if {![regexp {^u_tile([0-3])$} [$inst getName] -> tile]} {
    utl::error FLW 902 "tile instance [$inst getName] has no slot"
  }
  place_macro -macro_name [$inst getName] -location $fp(tile$tile) -orientation [lindex $::tile_orients $tile] -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  utl::error FLW 903 "found $placed tiles, expected 4"
}

# ------------------------------------------------------------------------------
# Constant SRAMs
# ------------------------------------------------------------------------------

# The stores' SRAMs are matched by name (u_cstoreN ... g_sram[S]) and take
# their slot from the table. All stay R0, so their pins face south.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_cstore([0-3])\..*g_sram\\?\[([01])\\?\]} $name -> store half]} {
    utl::error FLW 904 "SRAM $name belongs to no constant store"
  }
  set slot ""
  foreach {row column slot_store slot_half} $::sram_slots {
    if {$slot_store == $store && $slot_half == $half} {
      set slot [list $fp(slot$column) $fp(row$row)]
    }
  }
  if {$slot eq ""} {
    utl::error FLW 905 "SRAM $name has no slot"
  }
  place_macro -macro_name $name -location $slot -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 906 "found $placed constant SRAMs, expected 8"
}
