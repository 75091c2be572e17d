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
# Power
# --------------------------------------------------------------

# The chip feeds the top's M9 straps only at the bump sites of the
# integration notes, so these are the drop analysis's sources.
[power]
# Bumps are 16 um pads on a 40 um checkerboard of VDD and VSS. Each pad
# lands on every M9 strap of its net beneath it, taken as three points
# along each strap.
sources.VDD = [["M9",  11.8,  14.0], ["M9",  11.8,  20.0], ["M9",  11.8,  26.0],
               ["M9",  17.8,  14.0], ["M9",  17.8,  20.0], ["M9",  17.8,  26.0],
               ["M9",  89.8,  14.0], ["M9",  89.8,  20.0], ["M9",  89.8,  26.0],
               ["M9",  95.8,  14.0], ["M9",  95.8,  20.0], ["M9",  95.8,  26.0],
               ["M9", 101.8,  14.0], ["M9", 101.8,  20.0], ["M9", 101.8,  26.0],
               ["M9", 167.8,  14.0], ["M9", 167.8,  20.0], ["M9", 167.8,  26.0],
               ["M9", 173.8,  14.0], ["M9", 173.8,  20.0], ["M9", 173.8,  26.0],
               ["M9", 179.8,  14.0], ["M9", 179.8,  20.0], ["M9", 179.8,  26.0],
               ["M9",  47.8,  54.0], ["M9",  47.8,  60.0], ["M9",  47.8,  66.0],
               ["M9",  53.8,  54.0], ["M9",  53.8,  60.0], ["M9",  53.8,  66.0],
               ["M9",  59.8,  54.0], ["M9",  59.8,  60.0], ["M9",  59.8,  66.0],
               ["M9", 131.8,  54.0], ["M9", 131.8,  60.0], ["M9", 131.8,  66.0],
               ["M9", 137.8,  54.0], ["M9", 137.8,  60.0], ["M9", 137.8,  66.0],
               ["M9",  11.8,  94.0], ["M9",  11.8, 100.0], ["M9",  11.8, 106.0],
               ["M9",  17.8,  94.0], ["M9",  17.8, 100.0], ["M9",  17.8, 106.0],
               ["M9",  89.8,  94.0], ["M9",  89.8, 100.0], ["M9",  89.8, 106.0],
               ["M9",  95.8,  94.0], ["M9",  95.8, 100.0], ["M9",  95.8, 106.0],
               ["M9", 101.8,  94.0], ["M9", 101.8, 100.0], ["M9", 101.8, 106.0],
               ["M9", 167.8,  94.0], ["M9", 167.8, 100.0], ["M9", 167.8, 106.0],
               ["M9", 173.8,  94.0], ["M9", 173.8, 100.0], ["M9", 173.8, 106.0],
               ["M9", 179.8,  94.0], ["M9", 179.8, 100.0], ["M9", 179.8, 106.0],
               ["M9",  47.8, 134.0], ["M9",  47.8, 140.0], ["M9",  47.8, 146.0],
               ["M9",  53.8, 134.0], ["M9",  53.8, 140.0], ["M9",  53.8, 146.0],
               ["M9",  59.8, 134.0], ["M9",  59.8, 140.0], ["M9",  59.8, 146.0],
               ["M9", 131.8, 134.0], ["M9", 131.8, 140.0], ["M9", 131.8, 146.0],
               ["M9", 137.8, 134.0], ["M9", 137.8, 140.0], ["M9", 137.8, 146.0],
               ["M9",  11.8, 174.0], ["M9",  11.8, 180.0], ["M9",  11.8, 186.0],
               ["M9",  17.8, 174.0], ["M9",  17.8, 180.0], ["M9",  17.8, 186.0],
               ["M9",  89.8, 174.0], ["M9",  89.8, 180.0], ["M9",  89.8, 186.0],
               ["M9",  95.8, 174.0], ["M9",  95.8, 180.0], ["M9",  95.8, 186.0],
               ["M9", 101.8, 174.0], ["M9", 101.8, 180.0], ["M9", 101.8, 186.0],
               ["M9", 167.8, 174.0], ["M9", 167.8, 180.0], ["M9", 167.8, 186.0],
               ["M9", 173.8, 174.0], ["M9", 173.8, 180.0], ["M9", 173.8, 186.0],
               ["M9", 179.8, 174.0], ["M9", 179.8, 180.0], ["M9", 179.8, 186.0],
               ["M9",  47.8, 214.0], ["M9",  47.8, 220.0], ["M9",  47.8, 226.0],
               ["M9",  53.8, 214.0], ["M9",  53.8, 220.0], ["M9",  53.8, 226.0],
               ["M9",  59.8, 214.0], ["M9",  59.8, 220.0], ["M9",  59.8, 226.0],
               ["M9", 131.8, 214.0], ["M9", 131.8, 220.0], ["M9", 131.8, 226.0],
               ["M9", 137.8, 214.0], ["M9", 137.8, 220.0], ["M9", 137.8, 226.0],
               ["M9",  11.8, 254.0], ["M9",  11.8, 260.0], ["M9",  11.8, 266.0],
               ["M9",  17.8, 254.0], ["M9",  17.8, 260.0], ["M9",  17.8, 266.0],
               ["M9",  89.8, 254.0], ["M9",  89.8, 260.0], ["M9",  89.8, 266.0],
               ["M9",  95.8, 254.0], ["M9",  95.8, 260.0], ["M9",  95.8, 266.0],
               ["M9", 101.8, 254.0], ["M9", 101.8, 260.0], ["M9", 101.8, 266.0],
               ["M9", 167.8, 254.0], ["M9", 167.8, 260.0], ["M9", 167.8, 266.0],
               ["M9", 173.8, 254.0], ["M9", 173.8, 260.0], ["M9", 173.8, 266.0],
               ["M9", 179.8, 254.0], ["M9", 179.8, 260.0], ["M9", 179.8, 266.0]]
sources.VSS = [["M9",  50.8,  14.0], ["M9",  50.8,  20.0], ["M9",  50.8,  26.0],
               ["M9",  56.8,  14.0], ["M9",  56.8,  20.0], ["M9",  56.8,  26.0],
               ["M9",  62.8,  14.0], ["M9",  62.8,  20.0], ["M9",  62.8,  26.0],
               ["M9", 128.8,  14.0], ["M9", 128.8,  20.0], ["M9", 128.8,  26.0],
               ["M9", 134.8,  14.0], ["M9", 134.8,  20.0], ["M9", 134.8,  26.0],
               ["M9", 140.8,  14.0], ["M9", 140.8,  20.0], ["M9", 140.8,  26.0],
               ["M9",   8.8,  54.0], ["M9",   8.8,  60.0], ["M9",   8.8,  66.0],
               ["M9",  14.8,  54.0], ["M9",  14.8,  60.0], ["M9",  14.8,  66.0],
               ["M9",  20.8,  54.0], ["M9",  20.8,  60.0], ["M9",  20.8,  66.0],
               ["M9",  92.8,  54.0], ["M9",  92.8,  60.0], ["M9",  92.8,  66.0],
               ["M9",  98.8,  54.0], ["M9",  98.8,  60.0], ["M9",  98.8,  66.0],
               ["M9", 170.8,  54.0], ["M9", 170.8,  60.0], ["M9", 170.8,  66.0],
               ["M9", 176.8,  54.0], ["M9", 176.8,  60.0], ["M9", 176.8,  66.0],
               ["M9", 182.8,  54.0], ["M9", 182.8,  60.0], ["M9", 182.8,  66.0],
               ["M9",  50.8,  94.0], ["M9",  50.8, 100.0], ["M9",  50.8, 106.0],
               ["M9",  56.8,  94.0], ["M9",  56.8, 100.0], ["M9",  56.8, 106.0],
               ["M9",  62.8,  94.0], ["M9",  62.8, 100.0], ["M9",  62.8, 106.0],
               ["M9", 128.8,  94.0], ["M9", 128.8, 100.0], ["M9", 128.8, 106.0],
               ["M9", 134.8,  94.0], ["M9", 134.8, 100.0], ["M9", 134.8, 106.0],
               ["M9", 140.8,  94.0], ["M9", 140.8, 100.0], ["M9", 140.8, 106.0],
               ["M9",   8.8, 134.0], ["M9",   8.8, 140.0], ["M9",   8.8, 146.0],
               ["M9",  14.8, 134.0], ["M9",  14.8, 140.0], ["M9",  14.8, 146.0],
               ["M9",  20.8, 134.0], ["M9",  20.8, 140.0], ["M9",  20.8, 146.0],
               ["M9",  92.8, 134.0], ["M9",  92.8, 140.0], ["M9",  92.8, 146.0],
               ["M9",  98.8, 134.0], ["M9",  98.8, 140.0], ["M9",  98.8, 146.0],
               ["M9", 170.8, 134.0], ["M9", 170.8, 140.0], ["M9", 170.8, 146.0],
               ["M9", 176.8, 134.0], ["M9", 176.8, 140.0], ["M9", 176.8, 146.0],
               ["M9", 182.8, 134.0], ["M9", 182.8, 140.0], ["M9", 182.8, 146.0],
               ["M9",  50.8, 174.0], ["M9",  50.8, 180.0], ["M9",  50.8, 186.0],
               ["M9",  56.8, 174.0], ["M9",  56.8, 180.0], ["M9",  56.8, 186.0],
               ["M9",  62.8, 174.0], ["M9",  62.8, 180.0], ["M9",  62.8, 186.0],
               ["M9", 128.8, 174.0], ["M9", 128.8, 180.0], ["M9", 128.8, 186.0],
               ["M9", 134.8, 174.0], ["M9", 134.8, 180.0], ["M9", 134.8, 186.0],
               ["M9", 140.8, 174.0], ["M9", 140.8, 180.0], ["M9", 140.8, 186.0],
               ["M9",   8.8, 214.0], ["M9",   8.8, 220.0], ["M9",   8.8, 226.0],
               ["M9",  14.8, 214.0], ["M9",  14.8, 220.0], ["M9",  14.8, 226.0],
               ["M9",  20.8, 214.0], ["M9",  20.8, 220.0], ["M9",  20.8, 226.0],
               ["M9",  92.8, 214.0], ["M9",  92.8, 220.0], ["M9",  92.8, 226.0],
               ["M9",  98.8, 214.0], ["M9",  98.8, 220.0], ["M9",  98.8, 226.0],
               ["M9", 170.8, 214.0], ["M9", 170.8, 220.0], ["M9", 170.8, 226.0],
               ["M9", 176.8, 214.0], ["M9", 176.8, 220.0], ["M9", 176.8, 226.0],
               ["M9", 182.8, 214.0], ["M9", 182.8, 220.0], ["M9", 182.8, 226.0],
               ["M9",  50.8, 254.0], ["M9",  50.8, 260.0], ["M9",  50.8, 266.0],
               ["M9",  56.8, 254.0], ["M9",  56.8, 260.0], ["M9",  56.8, 266.0],
               ["M9",  62.8, 254.0], ["M9",  62.8, 260.0], ["M9",  62.8, 266.0],
               ["M9", 128.8, 254.0], ["M9", 128.8, 260.0], ["M9", 128.8, 266.0],
               ["M9", 134.8, 254.0], ["M9", 134.8, 260.0], ["M9", 134.8, 266.0],
               ["M9", 140.8, 254.0], ["M9", 140.8, 260.0], ["M9", 140.8, 266.0]]

# --------------------------------------------------------------
# Logic
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells and stitched during layout"

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

# The AHB-Lite port decodes ahb_haddr[7:0] and takes write data bits
# [7:0], which hold every writable field. ahb_htrans[0] only tells a
# sequential transfer from a non-sequential one, which the port takes
# alike (the Zingel-CDS interface, section 8.1).
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
          "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
          "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
          "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]",
          "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
          "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
          "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
          "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
          "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "ahb_htrans[0]"]
reason = "address bits above the register map, write data above the widest field, and the SEQ bit of htrans are not used"

# Bit 7 of bytes 1 to 3 of PAIR_STATUS is reserved and no other
# register has a field there (the Zingel-CDS interface, sections 8.2
# and 8.3).
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[15]", "ahb_hrdata[23]", "ahb_hrdata[31]"]
reason = "read data bits that no register drives read 0"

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
