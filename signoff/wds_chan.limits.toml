# ============================================================================
# wds_chan.limits.toml  Channel partition limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 40000                               # twice the partition's 20,000-cell estimate

[limits]
ir_drop_pct = 0.75                          # partition's share of 3% per rail; the top holds 2.25%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.941                        # crossings bounded to one core period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "lane_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]
