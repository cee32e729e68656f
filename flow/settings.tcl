# floorplan
# die width and height in um, fixed at rtl freeze
set die_size {3780.00 945.00}
set utilization 0.53
set density_limit 0.40
set placed_density_limit 0.60
set aspect_ratio 4.0
# margins are whole sites and rows, so the core starts on the site grid
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78

# banks
set bank_spacing 9.6
set bank_halo_side 9.6
set bank_halo_pins 19.2

# pins
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set north_pins {dsp_* clk rst_n}
set south_pins {sm_*}
set west_pins {s_axi_* ctrl_clk ctrl_rst_n scan_* test_mode}

# layers
set signal_layer_top Metal5
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}

# scan
# chains of each clock, in port order, and the flops that stay out of them
set scan_chains {clk 15 ctrl_clk 1}
set scan_excluded {u_core_reset.u_sync.* u_ctrl_reset.u_sync.*}

# clock tree
set clock_leaf_size 8
set clock_leaf_diameter 40
set clock_buffer_distance 250
# a leaf net wider than this gets a buffer for each part, to hold the clock-pin slew
set clock_leaf_span 200
set clock_wire_length 400
# sram clock pins lead the registers, and their buffer is allowed for when a tap is picked
set clock_sram_lead 0.5
set clock_sram_buffer_delay 0.15
# gated groups are balanced by chains of this buffer ahead of their gates
set clock_balance_cell sg13g2_buf_1

# ties
set tie_share_span 30
set tie_share_fanout 8

# timing repair
# the margins cover the gap between the placement estimate and extraction. for hold it is
# the 99th percentile of that gap at the fast corner, and the eco stage repairs the rest.
set repair_setup_margin 0.2
set repair_hold_margin 0.10

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_ratio_margin 30
set antenna_route_rounds 4
