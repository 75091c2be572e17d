# ==============================================================
# pair_slice_f1125_d.toml   Pair slice sign-off, ECO D on f1125
# ==============================================================

include = "signoff/pair_slice_f1125.limits.toml"
design  = "designs/pair_slice_f1125_d.json"
name    = "pair_slice_f1125_d"

# ECO D is laid on the routed f1125 slice in build/f1125 under the
# specification's ECO rules, and writes its own layout and synthesis
# under build/f1125_d/pair_slice.
[vars]
base   = "build/f1125/pair_slice/final"
layout = "build/f1125_d/pair_slice/final"

[files]
synth = "build/f1125_d/pair_slice/synth/pair_slice.v"
def   = "$layout/pair_slice.def"
gds   = "$layout/pair_slice.gds"

# --------------------------------------------------------------
# Frozen against the starting layout
# --------------------------------------------------------------

# The outline, the pins, the placement and the clock tree stay as
# routed. The metal-only form of D missed 888 ps, so D takes spares
# within 20 um of its logic and adds the cells that it needs, within the
# specification's 2% (make eco-count-pair_slice). Its seven registers are
# clocked from existing fclk leaf buffers, which adds a sink to each of
# those leaves. Two of them are the spare flops spare_f2 and spare_f3,
# which take the registers' names, and legalization moved two of the
# spare gates that D uses by less than a micron.
[frozen]
start  = "$base/pair_slice.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["turn_held_q*", "turn_wait*", "turn_hold_due*", "spare_f2_SDFHx1", "spare_f3_SDFHx1",
          "spare_6_4_OR2x2", "spare_7_8_XOR2x2"]
reason = "ECO D adds seven registers, turn_held_q, turn_wait[4:0] and turn_hold_due, each clocked from an existing fclk leaf buffer; two of them are the spare flops spare_f2 and spare_f3 renamed to the registers they hold, and the spare gates spare_6_4_OR2x2 and spare_7_8_XOR2x2 that D uses moved by less than a micron in legalization; no other start cell moved and the clock tree's buffers and places are unchanged"

# --------------------------------------------------------------
# Bench runs of the ECOs
# --------------------------------------------------------------

# The design's bench holds its twelve runs, so the runs that ECOs A to D
# add run as a second bench on the same sources.
[[extra_bench]]
top       = "zingel_cds_tb"
files     = ["build/eco/f1125_d/rtl/zingel_cds.v", "build/eco/f1125_d/rtl/top_*.v", "build/eco/f1125_d/rtl/mesh_port_unit.v",
             "build/eco/f1125_d/rtl/mpu_*.v", "build/eco/f1125_d/rtl/reset_sync.v", "build/eco/f1125_d/rtl/sync_2ff.v",
             "build/eco/f1125_d/tb/cds_tb_pkg.sv", "build/eco/f1125_d/tb/zingel_cds_tb.sv"]
inc       = ["build/eco/f1125_d/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=credit_threshold +seed=13", "+test=drain_full_rate +seed=14",
             "+test=drain_flag +seed=15", "+test=drain_flag_fault +seed=16",
             "+test=tracker_share +seed=1", "+test=tracker_share +seed=2", "+test=tracker_share +seed=3",
             "+test=tracker_turn_order +seed=17", "+test=tracker_turn_alone +seed=18",
             "+test=tracker_turn_switch +seed=19", "+test=tracker_turn_reset +seed=20",
             "+test=tracker_turn_threshold +seed=21", "+test=tracker_turn_lag +seed=22",
             "+test=tracker_turn_skid +seed=23", "+test=tracker_turn_hold_restart +seed=24",
             "+test=tracker_turn_hold_switch +seed=25", "+test=tracker_turn_hold_reset +seed=26"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/f1125/pair_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/f1125/pair_slice.shift.sdc"]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.49]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["up_*", "dn_*"]
modes     = ["func"]
input_ns  = [0.005, 0.444]
output_ns = [0.0, 0.444]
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
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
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
