# ==============================================================
# settings.tcl   Pair slice flow settings by stage
# ==============================================================

set design pair_slice

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

set utilization          0.45
set core_height          74.0
set sram_master          fakeregfile_64x64
set sram_orient          R0
set sram_pin_channel     6.0
set macro_halo           1.0
set sram_channel_density 50
set pin_layers_side      {M4 M6}
set pin_layers_north     {M5}
set pin_spacing          2

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set route_min            M2
set route_max            M6
set clock_route_min      M4

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

set grid_pin_layer       M6
set sram_strap_pitch     1.08
set supply_voltage       0.63
set sram_power_w         0.003

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

set scan_chains          {fclk 1}
set scan_skip            {*stage1*}
set scan_enable          scan_en
set scan_fanout          32
set scan_band            5.4

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# Spares go to the credit decision registers, which drive the
# request credit ports.
set place_density        0.60
set port_feedthrough     {}
set spare_anchor         {ports core*_req_credit}
set spare_kits           2
set spare_cells          {NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 OA21x2 XOR2x1 SDFHx1 SDFHx1}
