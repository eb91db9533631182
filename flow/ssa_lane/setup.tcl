# Lane settings

set design ssa_lane

# floorplan
set core_utilization 0.68
set aspect_ratio 2.0
set core_margin 1.08

# word FIFO storage in a band at mid-height, beside the tx_clk logic
set storage_pattern {u_rx_fifo.g_entry* u_tx_fifo.g_entry*}
set storage_density 0.80

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# pins by edge, the first match counts
set north_pins {rx_clk tx_clk rx_rst_n tx_rst_n phy_rx_data* phy_rx_ctrl* phy_tx_data* phy_tx_ctrl*}
set south_pins {*}

# taps
set tap_distance 25

# placement
set place_density 0.72
set utilization_ceiling 85
