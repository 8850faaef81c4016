# ==============================================================================
# cleat_tile.toml: sector tile sign-off configuration
# ==============================================================================

include = "signoff/cleat_tile.limits.toml"
design  = "designs/cleat_tile.json"

[files]
synth = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/1_2_yosys.v"
odb   = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/eco/6_final.odb"
gds   = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/eco/6_final.gds"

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
# Port budgets, derived from the top's registers across the channel
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["hit_valid", "hit_data", "hit_last"]
modes     = ["func"]
input_ns  = [0.0, 4.0]                 # feeder conversion register and the bus, into the pin register

[[timing.port]]
name      = ["hit_room"]
modes     = ["func"]
output_ns = [0.0, 4.0]                 # wire to the feeder's clu_ready register

[[timing.port]]
name      = ["trk_ready"]
modes     = ["func"]
input_ns  = [0.0, 3.0]                 # merger input register

[[timing.port]]
name      = ["trk_valid", "trk_data", "trk_last"]
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["cst_valid", "cst_data"]
modes     = ["func"]
input_ns  = [0.0, 3.5]                 # constant store output register at the macro

[[timing.port]]
name      = ["cst_req", "cst_addr"]
modes     = ["func"]
output_ns = [0.0, 3.5]                 # constant store input register at the macro

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.5]                 # control registers in the south strip

[[timing.port]]
name      = ["sts_*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]                # tester at 25 MHz
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["trk_*"]
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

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

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the tile's reset synchronizer, so the pin drives the resets directly in test"

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The design's bench list holds the twelve runs that the bench allows, so the
# run of one sector's short events, the input FIFO's overrun case, is drawn
# into mutants and coverage as a bench of its own. make bench-short runs it
# on the RTL.
[[extra_bench]]
top      = "cleat_tf_tb"
files    = ["rtl/cleat_pkg.sv",
             "rtl/clock_gate.sv",
             "rtl/sync_2ff.sv",
             "rtl/reset_sync.sv",
             "rtl/reset_stage.sv",
             "rtl/sram_256x64.sv",
             "rtl/feeder_ready.sv",
             "rtl/cluster_feeder.sv",
             "rtl/constant_store.sv",
             "rtl/track_merge.sv",
             "rtl/ahb_slave.sv",
             "rtl/cdc_request.sv",
             "rtl/control_regs.sv",
             "rtl/constant_loader.sv",
             "rtl/cleat_tf.sv",
             "tb/cleat_tf_tb.sv"]
plusargs = ["+test=short_sector +seed=7"]
