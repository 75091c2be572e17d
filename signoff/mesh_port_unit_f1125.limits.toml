# ==============================================================
# mesh_port_unit_f1125.limits.toml   Mesh port unit limits, 1.125 GHz grade
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 38000                          # ceiling: twice the planned 19,000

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
# fclk of the speed grade: 1.125 GHz, 888 ps rounded down as 941 ps
# was for 1.0625 GHz; everything else as the 1.0625 GHz grade
name      = ["fclk"]
modes     = ["func"]
period_ns = 0.888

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

# 49.356 x 295.92 um, sized at 45% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 14606
