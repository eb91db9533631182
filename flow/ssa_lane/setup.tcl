# Lane settings

set design ssa_lane

# floorplan
set core_utilization 0.68
set aspect_ratio 2.0
set core_margin 1.08
# A grade other than 1,200 MHz keeps the 1,200 MHz grade's core, and with it
# the outline and the pins, so that it drops into the same chip floorplan.
set grade_core {50.112 100.170}

# scan chains, stitched in bands of eight rows
set scan_band 2.16
set synchronizer_first_stages {*first_stage*}
# The configuration's first stages sample a static crossing, so a lockup
# latch may follow them.
set static_first_stages {*u_configuration.first_stage*}

# clock tree, LVT buffers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40

# repair margins, ps
# Hold is repaired 10 ps past the SDC's uncertainty, for the block's paths
# timed flat in the top, which read a few ps worse than here.
set setup_margin 20
set hold_margin 10

# delay cells for hold repair
# Most hold misses are on the scan chains' short hops. The kit's delay cells
# take about four fifths of a buffer's area there, and the chains' sparse
# pins leave them room on M1.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# buffer that the ECO puts back between a port and its loads
set eco_port_buffer BUFx4_ASAP7_75t_R

# delay cell that the ECO puts behind each scan input's port buffer
# Sign-off found scan_in[0] to its first flop 1.7 ps short of hold in shift at
# FF, where the flow had 10 ps: the budget counts from the routed tree's mean
# scan_clk arrival, which the flow only estimates.
set eco_scan_hold_cell HB1xp67_ASAP7_75t_R
# It also goes ahead of a load that is a delay cell already: sign-off of
# the 1,300 MHz lane found scan_in[1] through its hold cell 10.2 ps short of
# hold in shift at FF, and of the 1,200 MHz lane on release 1.2's pins
# 16.6 ps short, where the flow saw no miss. It goes straight behind the port
# where hold repair put a delay cell ahead of the port buffer (scan_in[2],
# 0.8 ps short in the 1,300 MHz lane, 15.1 ps in the 1,200 MHz lane).
set eco_scan_hold_every_input 1

# hold margin of the ECO at FF alone, ps
# Sign-off times each corner alone, and this pass does too, on the same
# extraction rules. The margin covers what the two extractions differ by.
set eco_fast_hold_margin 3
set eco_shift_input_hold 25

# output port buffers held at their pins
# The timing views leave the wire between an output's port buffer and its
# pin out of the clock-to-output arcs: their load axis starts at that wire's
# capacitance, and the top reads the axis as its own load. Placement leaves a
# port buffer anywhere on the line from its driver to its pin, which costs
# the same wire. In the 1,300 MHz lane phy_tx_data[38]'s buffer stood 7 um
# from its pin and made the view 5.2 ps fast at SS, and in the 1,200 MHz lane
# rxq_data[38]'s stood 6.7 um away as a delay cell after hold repair, 8.9 ps
# fast, both beyond the lane view check's 5 ps. Each output's port buffer is
# therefore moved to its pin after buffering and held there.
set port_buffers_at_pins 1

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
