# ==============================================================================
# cleat_tile.toml: sector tile sign-off configuration
# ==============================================================================

include = "signoff/cleat_tile.limits.toml"
design  = "designs/cleat_tile.json"

[files]
synth = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/1_synth.v"
odb   = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/6_final.odb"
gds   = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cleat_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cleat_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the tile is tested where it stands, so the top's constant macros are simulated too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
reason = "the top's compute reset, synchronized again by the tile's own reset synchronizer"
