# ==============================================================
# pair_slice_eco_ac.toml   Pair slice sign-off after ECO A and ECO C
# ==============================================================

include = "signoff/pair_slice.limits.toml"
design  = "designs/pair_slice_eco_ac.json"
name    = "pair_slice_eco_ac"

# ECO C starts from the routed ECO A slice in build/eco/pair_slice and
# writes its own layout and synthesis under build/eco_abc/pair_slice.
[vars]
base   = "build/eco/pair_slice/final"
layout = "build/eco_abc/pair_slice/final"

[files]
synth = "build/eco_abc/pair_slice/synth/pair_slice.v"
def   = "$layout/pair_slice.def"
gds   = "$layout/pair_slice.gds"

# --------------------------------------------------------------
# Frozen against the starting layout
# --------------------------------------------------------------

# The turn register sits on a spare flop, takes its clock from the
# nearest fclk leaf, which adds one sink to the tree, and joins the fclk
# scan chain ahead of its nearest chained flop. That flop's SI moves to
# the new QN net, which no kept item covers.
[frozen]
start  = "$base/pair_slice.def"
keep   = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["spare_*", "req_turn1*"]
reason = "ECO C changes logic only: the outline, pins, SRAM and cell places and the clock tree stay as routed in the ECO A slice, spare cells are rewired and resized, and the turn register joins an existing fclk leaf"

# --------------------------------------------------------------
# Bench runs of the ECOs
# --------------------------------------------------------------

# The design's bench holds its twelve runs, so the runs that ECO A and
# ECO C add run as a second bench on the same sources.
[[extra_bench]]
top       = "zingel_cds_tb"
files     = ["build/eco/eco_ac/rtl/zingel_cds.v", "build/eco/eco_ac/rtl/top_*.v", "build/eco/eco_ac/rtl/mesh_port_unit.v",
             "build/eco/eco_ac/rtl/mpu_*.v", "build/eco/eco_ac/rtl/reset_sync.v", "build/eco/eco_ac/rtl/sync_2ff.v",
             "build/eco/eco_ac/tb/cds_tb_pkg.sv", "build/eco/eco_ac/tb/zingel_cds_tb.sv"]
inc       = ["build/eco/eco_ac/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=credit_threshold +seed=13", "+test=drain_full_rate +seed=14",
             "+test=tracker_share +seed=1", "+test=tracker_share +seed=2", "+test=tracker_share +seed=3",
             "+test=tracker_turn_order +seed=17", "+test=tracker_turn_alone +seed=18",
             "+test=tracker_turn_switch +seed=19", "+test=tracker_turn_reset +seed=20",
             "+test=tracker_turn_threshold +seed=21", "+test=tracker_turn_lag +seed=22"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pair_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pair_slice.shift.sdc"]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.49]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["up_*", "dn_*"]
modes     = ["func"]
input_ns  = [0.005, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ctl_*", "frst_sync_n", "sts_*"]
modes     = ["func"]
input_ns  = [0.010, 0.30]
output_ns = [0.0, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fclk"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# --------------------------------------------------------------
# Logic
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped to scan cells and stitched during layout"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls are set by the tester before the clocks start and held through each mode"
