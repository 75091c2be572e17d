# ==============================================================
# settings.tcl   Top-level flow settings by stage
# ==============================================================

set design zingel_cds

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

set die_height           299.0
set spine_width          20.0
set sram_master          fakeregfile_64x64
set macro_halo           1.0
set pin_layers_side      {M4 M6}
set pin_layers_north     {M5 M7}
set pin_spacing          2

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set route_min            M2
set route_max            M7
set clock_route_min      M4

# The kit gives M8 and M9 no resistance, which the grid's drop
# analysis needs. Values are those of the kit's extraction rules.
set extra_layer_rc       {M8 8.4e-3 1.47e-1 M9 8.9e-3 1.47e-1}

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

set supply_voltage       0.63
set sram_power_w         0.003

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

set scan_chains          {fclk 1 sclk 1}
set scan_skip            {*stage1*}
set scan_enable          scan_en
set scan_fanout          32
set scan_band            5.4

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# Core and mesh ports meet the partition pins behind them, which
# carry the buffers. Spares go to the fclk side of the aggregator.
set place_density        0.60
set port_feedthrough     {core* mesh*}
set spare_anchor         {cells u_fault.u_fclk_side.*}
set spare_kits           2
set spare_cells          {NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 OA21x2 XOR2x1 SDFHx1 SDFHx1}
