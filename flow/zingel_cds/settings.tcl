# ==============================================================
# settings.tcl   Top-level flow settings by stage
# ==============================================================

set design zingel_cds

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# The die is 1.6 times as tall as it is wide. A port channel of 80
# sites along the west and east edges holds a buffer for every core
# and mesh port, which sign-off asks of each switching port and the
# partitions' abstracts cannot show. The spine column takes whatever
# width is left, and holds the top's logic.
set die_height           299.16
set die_aspect           1.6
set spine_min_width      20.0
set port_channel         4.32
set control_fence_size   {12.0 4.32}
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
set reset_sync_flops     {*rst*_sync*stage*}
set scan_enable          scan_en
set scan_fanout          32
set scan_band            5.4

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# Every port is buffered, the core and mesh ports in the port
# channels. Spares go to the fclk side of the aggregator.
set place_density        0.60
set port_feedthrough     {}
set spare_anchor         {cells u_fault.u_fclk_side.*}
set spare_kits           2
set spare_cells          {NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 OA21x2 XOR2x1 SDFHx1 SDFHx1}

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The partitions' clock pins join the fclk tree with the insertion
# delay of their views, and delay buffers then set each partition a
# little ahead of the top's registers. Estimates take M5's wire
# values, as in the partitions.
set clock_name           fclk
set clock_port           fclk
set case_ports           {scan_en test_mode}
set clock_wire_layer     M5
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_sink_slew        50
set cts_max_skew         25

# Delay cells for the partition branches, and the lead of the
# partitions' registers on the top's mean at the fast corner, which
# pays for the hold of the core inputs into the slices.
set cts_delay_cells      {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                          BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_SL}
set cts_balance_margin   12
set cts_delay_limit      3

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------

# The partitions take ctl_ and frst_sync_n 300 ps after their mean
# clock arrival. Their registers lead the top's mean by up to 12 ps
# after the clock balance, which comes off that budget.
set control_pins         {ctl_* frst_sync_n}
set control_budget       288

# Hold keeps 5 ps in hand. The partitions keep 10 for the paths inside
# them that flat timing reads worse than a partition alone, and the top's
# own paths are timed whole already. Each ps here costs hold buffers on
# every chip output, whose minimum output delay is 0.
set setup_margin_cts     15
set setup_margin_route   5
set hold_margin          5

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

set route_setup_floor    -20

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------

set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
