# ==============================================================================
# handoff_netlist.tcl: hand-off netlist with the antenna diodes kept
# ==============================================================================

read_db $::env(HANDOFF_ODB)

# The flow's final netlist leaves out every physical-only cell, the diodes
# among them, while the SPEF holds the diodes' pins, so an integrator's STA
# would warn on each and lose its capacitance. Only fill, taps and end caps
# are left out here.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH COVER COVER_BUMP RING PAD_SPACER}
        || [string match ENDCAP* $type]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
