# ==============================================================
# mesh_port_unit_f1125_r.toml   Mesh port unit sign-off, repaired f1125
# ==============================================================

include = "signoff/mesh_port_unit_f1125.limits.toml"
design  = "designs/mesh_port_unit_f1125_r.json"
name    = "mesh_port_unit_f1125_r"

[vars]
layout = "build/f1125_r/mesh_port_unit/final"

[files]
synth = "build/f1125_r/mesh_port_unit/synth/mesh_port_unit.v"
def   = "$layout/mesh_port_unit.def"
gds   = "$layout/mesh_port_unit.gds"

# --------------------------------------------------------------
# Bench runs of the ECOs
# --------------------------------------------------------------

# The design's bench holds its twelve runs, so the runs that ECOs A to D
# and the repairs add run as a second bench on the same sources.
[[extra_bench]]
top       = "zingel_cds_tb"
files     = ["build/eco/f1125_r/rtl/zingel_cds.v", "build/eco/f1125_r/rtl/top_*.v", "build/eco/f1125_r/rtl/pair_slice.v",
             "build/eco/f1125_r/rtl/slice_*.v", "build/eco/f1125_r/rtl/reset_sync.v", "build/eco/f1125_r/rtl/sync_2ff.v",
             "build/eco/f1125_r/tb/cds_tb_pkg.sv", "build/eco/f1125_r/tb/zingel_cds_tb.sv"]
inc       = ["build/eco/f1125_r/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=credit_threshold +seed=13", "+test=drain_full_rate +seed=14",
             "+test=drain_flag +seed=15", "+test=drain_flag_fault +seed=16",
             "+test=tracker_share +seed=1", "+test=tracker_share +seed=2", "+test=tracker_share +seed=3",
             "+test=tracker_turn_order +seed=17", "+test=tracker_turn_alone +seed=18",
             "+test=tracker_turn_switch +seed=19", "+test=tracker_turn_reset +seed=20",
             "+test=tracker_turn_threshold +seed=21", "+test=tracker_turn_lag +seed=22",
             "+test=tracker_turn_skid +seed=23", "+test=tracker_turn_hold_restart +seed=24",
             "+test=tracker_turn_hold_switch +seed=25", "+test=tracker_turn_hold_reset +seed=26",
             "+test=restart_snoop +seed=27", "+test=restart_switch_end +seed=28",
             "+test=rsp_independent +seed=29", "+test=reset_edge +seed=30",
             "+test=restart_early_read +seed=31", "+test=restart_switch_early_read +seed=32",
             "+test=restart_fence_idle +seed=33", "+test=restart_writes +seed=34"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/f1125/mesh_port_unit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/f1125/mesh_port_unit.shift.sdc"]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["mesh*"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.615]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["s*_up_*", "s*_dn_*"]
modes     = ["func"]
input_ns  = [0.005, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ctl_*", "frst_sync_n", "sts_*"]
modes     = ["func"]
input_ns  = [0.010, 0.30]
output_ns = [0.0, 0.615]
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
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells and stitched during layout"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls are set by the tester before the clocks start and held through each mode"
