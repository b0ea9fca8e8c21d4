# ============================================================================
# sheepshead_wds.limits.toml  Top-level limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 36000                               # twice the top's own 18,000-cell estimate

[limits]
ir_drop_pct = 2.25                          # top's share of 3% per rail; the partition holds 0.75%

# No macro_mw for the SRAM: sign-off adds it to the SRAM Liberty's own power,
# which already exceeds the specification's 3 mW per SRAM on the workload.

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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
name           = "lane_clk*"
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
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "lane_data*"
modes    = ["func"]
input_ns = [0.120, 0.420]
against  = "pin"

[[timing.port]]
name     = "lane_header*"
modes    = ["func"]
input_ns = [0.120, 0.420]
against  = "pin"

[[timing.port]]
name     = "lane_valid*"
modes    = ["func"]
input_ns = [0.120, 0.420]
against  = "pin"

[[timing.port]]
name      = "wp_data*"
modes     = ["func"]
output_ns = [-0.300, 0.350]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "wp_check*"
modes     = ["func"]
output_ns = [-0.300, 0.350]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "wp_valid*"
modes     = ["func"]
output_ns = [-0.300, 0.350]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "lane_credit*"
modes     = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name     = "rdret_in*"
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = "rdret_out*"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = "cmd_*"
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name     = "ring_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Ports, scan shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Ports, default
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_write_bursts_per_kcycle"    # permutation workload, eight lanes at full rate
min    = 1980

[[goal]]
figure = "die_area_um2"                     # outline fixed at RTL freeze: 416 x 260 um, 1.6:1
min    = 108160
max    = 108160
