# ==============================================================
# mesh_port_unit_base_r.toml   Mesh port unit sign-off, repaired base revision
# ==============================================================

include = "signoff/mesh_port_unit.limits.toml"
design  = "designs/mesh_port_unit_base_r.json"
name    = "mesh_port_unit_base_r"

[vars]
layout = "build/base_r/mesh_port_unit/final"

[files]
synth = "build/base_r/mesh_port_unit/synth/mesh_port_unit.v"
def   = "$layout/mesh_port_unit.def"
gds   = "$layout/mesh_port_unit.gds"

# --------------------------------------------------------------
# Bench runs of the repairs
# --------------------------------------------------------------

# The design's bench holds its twelve runs, so the runs that the repairs
# add run as a second bench on the same sources.
[[extra_bench]]
top       = "zingel_cds_tb"
files     = ["build/eco/base_r/rtl/zingel_cds.v", "build/eco/base_r/rtl/top_*.v", "build/eco/base_r/rtl/pair_slice.v",
             "build/eco/base_r/rtl/slice_*.v", "build/eco/base_r/rtl/reset_sync.v", "build/eco/base_r/rtl/sync_2ff.v",
             "build/eco/base_r/tb/cds_tb_pkg.sv", "build/eco/base_r/tb/zingel_cds_tb.sv"]
inc       = ["build/eco/base_r/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=restart_snoop +seed=27", "+test=restart_switch_end +seed=28",
             "+test=rsp_independent +seed=29", "+test=reset_edge +seed=30",
             "+test=restart_early_read +seed=31", "+test=restart_switch_early_read +seed=32",
             "+test=restart_fence_idle +seed=33", "+test=restart_writes +seed=34"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mesh_port_unit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mesh_port_unit.shift.sdc"]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = ["mesh*"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.78]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["s*_up_*", "s*_dn_*"]
modes     = ["func"]
input_ns  = [0.005, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ctl_*", "frst_sync_n", "sts_*"]
modes     = ["func"]
input_ns  = [0.010, 0.30]
output_ns = [0.0, 0.545]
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
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells and stitched during layout"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls are set by the tester before the clocks start and held through each mode"
