# ==============================================================
# settings.tcl   Mesh port unit flow settings by stage
# ==============================================================

set design mesh_port_unit

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# The outline frozen with the RTL, 49.356 um wide, sized then at 45%
# utilization of the netlist
set core_sites           914
set core_height          296.0
set sram_master          fakeregfile_64x64
set sram_orient          R0
set sram_pin_channel     6.0
set macro_halo           1.0
set sram_channel_density 50
set pin_layers_side      {M4 M6}
set pin_layers_north     {M5}
set pin_spacing          2
set control_pin_span     12.0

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

set scan_chains          {fclk 2}
set scan_skip            {*stage1*}
set scan_enable          scan_en
set scan_fanout          32
set scan_band            5.4

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set place_density        0.60
set port_feedthrough     {}
set spare_kits           0

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and the tree
# routes on M4 to M6, so estimates take M5's 19 ohm/um. The slew aim
# stays below the 60 ps limit at typical, since the tree is built at
# the slow corner.
set clock_name           fclk
set clock_port           fclk
set case_ports           {scan_en test_mode}
set clock_wire_layer     M5
set sram_clock_pins      {wclk rclk}
set sram_clock_buffer    BUFx8_ASAP7_75t_L
set sram_clock_offset    3.0
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_sink_slew        50
set cts_max_skew         25

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# Hold keeps 10 ps in hand for the top's flat timing, which read
# hold inside a block some 5 ps worse than the block alone.
set setup_margin_cts     15
set setup_margin_route   5
set hold_margin          10

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# Setup at global route below the floor stops the run ahead of
# detailed routing.
set route_setup_floor    -20

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------

set fill_cells           {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
