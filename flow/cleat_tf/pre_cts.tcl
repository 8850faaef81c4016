# ==============================================================================
# pre_cts.tcl: legalizer reach, clock wires and macro clock pins before the
# clock tree
# ==============================================================================

source [file join $::env(CLEAT_ROOT) flow/cleat_tf/legalizer.tcl]
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/clock_macros.tcl]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The top's registers stand 1.5 to 2 mm from the clk pin, across the tile row.
# With the platform's clock wire of 2.5 ohm/um the builder's first trees had
# a mean latency of 4.9 to 5.1 ns and slews of 1.1 ns on the long segments
# (top-cts-A1, A2). Clock nets are routed on Metal4 to TopMetal1 (the global
# route hook), so the builder plans them with Metal5's resistance.
set_wire_rc -clock -layer Metal5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tiles and the constant SRAMs are clocked by structure after the tree
# (clock_macros.tcl, post_cts.tcl).
detach_macro_clocks clk
