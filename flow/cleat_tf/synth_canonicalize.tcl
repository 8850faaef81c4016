# ==============================================================================
# synth_canonicalize.tcl: tile instances without parameters
# ==============================================================================

# The SystemVerilog front end gives the black-boxed tile the genvar of its MAC
# loop as a parameter, and OpenSTA cannot read a parameter on a macro
# instance. The tile takes no parameter, so it is removed.
setparam -unset m t:cleat_tile
