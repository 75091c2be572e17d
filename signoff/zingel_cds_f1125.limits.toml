# ==============================================================
# zingel_cds_f1125.limits.toml   Top-level limits, 1.125 GHz speed grade
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 22000                          # ceiling: twice the top's own 11,000

[limits]
ir_drop_pct = 2.2                      # share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
# fclk of the speed grade: 1.125 GHz, 888 ps rounded down as 941 ps
# was for 1.0625 GHz; everything else as the 1.0625 GHz grade
name      = ["fclk"]
modes     = ["func"]
period_ns = 0.888

[[timing.clock]]
name      = ["sclk"]
modes     = ["func"]
period_ns = 4.0

[[timing.clock]]
name      = ["fclk", "sclk"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Ports in functional mode
# --------------------------------------------------------------

[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["mesh*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["si_*"]
modes     = ["func"]
output_ns = [0.0, 1.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# --------------------------------------------------------------
# Ports in scan shift
# --------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# --------------------------------------------------------------
# Bench figures
# --------------------------------------------------------------

[[goal]]
figure = "bench_write_bytes_per_cycle"
min    = 64.0

[[goal]]
figure = "bench_uncontended_request_latency_cycles"
max    = 8

[[goal]]
figure = "bench_uncontended_response_latency_cycles"
max    = 7

# --------------------------------------------------------------
# Outline at RTL freeze
# --------------------------------------------------------------

# 186.948 x 299.16 um, 1.6:1, with each partition sized at 45%
# starting utilization
[[goal]]
figure = "die_area_um2"
max    = 55928
