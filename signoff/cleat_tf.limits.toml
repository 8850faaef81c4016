# ==============================================================================
# cleat_tf.limits.toml: block top-level limits from the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000                          # twice the top level's estimate of 12,000

[limits]
ir_drop_pct = 1.5                      # the top level's share of the 3% static drop

[routing]
top_layer        = "TopMetal1"         # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.142                   # crossings and resets within one compute period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.142                 # 140 MHz compute clock
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["ahb_hclk"]
modes          = ["func"]
period_ns      = 20.0                  # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0                  # 25 MHz scan shift
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["clu_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]                 # the detector interface block abuts
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["trk_*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]                 # the merge block sits across the die half
output_ns = [0.0, 3.2]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]                # tester at 25 MHz
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["trk_*"]
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_event"      # FIGURE cycles_per_event, sustained workload
max    = 112

[[goal]]
figure = "die_area_um2"                # the 2:1 outline that 52% at the top gives, at RTL freeze
max    = 6526438                       # 3612.88 x 1806.44 um
