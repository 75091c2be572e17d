# ==============================================================
# pair_slice.limits.toml   Pair slice limits from the specification
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 40000                          # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 0.8                      # share of the 3% rail budget

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name      = ["fclk"]
modes     = ["func"]
period_ns = 0.941

[[timing.clock]]
name      = ["fclk"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Outline at RTL freeze
# --------------------------------------------------------------

# 105.03 x 73.98 um, sized at 45% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 7771
