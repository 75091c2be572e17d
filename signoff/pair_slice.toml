# ==============================================================
# pair_slice.toml   Pair slice sign-off configuration
# ==============================================================

include = "signoff/pair_slice.limits.toml"
design  = "designs/pair_slice.json"

[vars]
layout = "build/pair_slice/final"

[files]
synth = "build/pair_slice/synth/pair_slice.v"
def   = "$layout/pair_slice.def"
gds   = "$layout/pair_slice.gds"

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
