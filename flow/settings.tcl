# floorplan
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
