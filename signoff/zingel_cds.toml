# ==============================================================
# zingel_cds.toml   Top-level sign-off configuration
# ==============================================================

include = "signoff/zingel_cds.limits.toml"
design  = "designs/zingel_cds.json"

[vars]
layout      = "build/zingel_cds/final"
slice_views = "build/pair_slice/views"
slice_gds   = "build/pair_slice/final/pair_slice.gds"
mesh_views  = "build/mesh_port_unit/views"
mesh_gds    = "build/mesh_port_unit/final/mesh_port_unit.gds"

[files]
synth = "build/zingel_cds/synth/zingel_cds.v"
def   = "$layout/zingel_cds.def"
gds   = "$layout/zingel_cds.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zingel_cds.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zingel_cds.shift.sdc"]

# --------------------------------------------------------------
# Ports outside the specification's list
# --------------------------------------------------------------

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["fclk", "sclk", "frst_n", "srst_n"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"

# --------------------------------------------------------------
# Macros and hardened partitions
# --------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "pair_slice"
lef  = "$slice_views/pair_slice.lef"
gds  = "$slice_gds"
lib  = { slow = "$slice_views/pair_slice.slow.lib", typical = "$slice_views/pair_slice.typical.lib", fast = "$slice_views/pair_slice.fast.lib" }

[[macro]]
name = "mesh_port_unit"
lef  = "$mesh_views/mesh_port_unit.lef"
gds  = "$mesh_gds"
lib  = { slow = "$mesh_views/mesh_port_unit.slow.lib", typical = "$mesh_views/mesh_port_unit.typical.lib", fast = "$mesh_views/mesh_port_unit.fast.lib" }

# --------------------------------------------------------------
# Logic
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells and stitched during layout"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls are set by the tester before the clocks start and held through each mode"

[[crossing]]
scheme = "reset"
from   = ["frst_n", "srst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in the domain it resets"

[[crossing]]
scheme = "other"
from   = ["frst_n", "srst_n"]
modes  = ["shift"]
reason = "test_mode holds every reset_sync output inactive, so shift never sees a reset release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fault.u_fclk_side.set_request*", "u_fault.u_fclk_side.clear_request*"]
reason = "fault set and clear requests are held until acknowledged and enter sync_2ff on sclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fault.u_sclk_side.u_set_request_sync.stage2*", "u_fault.u_sclk_side.u_clear_request_sync.stage2*"]
reason = "acknowledges are the synchronized requests held until withdrawn and enter sync_2ff on fclk"
