# ==============================================================================
# cleat_tile.limits.toml: sector tile limits from the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000                          # twice the tile's estimate of 18,000

[limits]
ir_drop_pct = 1.5                      # the tile's share of the 3% static drop

[routing]
top_layer        = "Metal5"
top_supply_layer = "Metal5"

[timing]
max_delay_ns = 7.142                   # reset and crossing bounds within one compute period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.142                 # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0                  # 25 MHz scan shift
uncertainty_ns = [0.05, 0.21]
