# ==============================================================================
# cleat_tf.toml: block top-level sign-off configuration
# ==============================================================================

include  = "signoff/cleat_tf.limits.toml"
design   = "designs/cleat_tf.json"
patience = 4

[files]
synth = "build/cleat_tf/results/ihp-sg13g2/cleat_tf/base/1_synth.v"
odb   = "build/cleat_tf/results/ihp-sg13g2/cleat_tf/base/6_final.odb"
gds   = "build/cleat_tf/results/ihp-sg13g2/cleat_tf/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cleat_tf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cleat_tf_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched in the flow, after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "compute reset, asserted and released through the two-stage reset synchronizer"
