# Top settings

set design ssa_top

# floorplan
set core_utilization 0.62
set core_margin 1.08
set channel 2.16
set north_strip 8.1
set channel_max 10
set partition_pattern *u_lane*
set macro_orientations {R0 MY}
set macro_halo 1.08

# staging bank cluster
set bank_column 10.0
set crossbar_band 14.04

# east end: tag table and descriptor SRAMs, then the DUT logic by the edge
set east_logic 40.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# pins by edge, the first match counts
set north_pins {phy* rx_clk_* rx_rst_n_* tx_clk tx_rst_n}
set east_pins {dut_*}
set south_pins {*}
set corner_pins {core_clk}
set corner_reach 20

# taps
set tap_distance 25

# placement
set place_density 0.66
set utilization_ceiling 85
