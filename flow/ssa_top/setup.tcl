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

# scan chains, stitched in bands of eight rows
set scan_band 2.16
set synchronizer_first_stages {*first_stage*}

# clock trees, LVT buffers
# The trunk runs on M6 and M7 with a buffer every trunk_step microns. The
# band's H-tree ends in 16 taps, one above and one below the band's middle
# under each partition, and the partitions take their own tree along the
# row under them.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40

# slew aim at the register pins, at SS
# The TT limit is 60 ps. At 60 ps at SS the builder aims at 48 to 54 ps, and
# TT edges come out near 40 ps, which leaves room for the SRAM clock buffers
# and the repairs after the tree.
set clock_max_sink_slew 60
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_step 80.0
set trunk_layers M6-M7
set tree_layers M4-M7
set band_tap_offset 56.0
set band_delay_buffers 0
set band_delay_buffer BUFx4_ASAP7_75t_L

# padding of the taps against the partitions' own trees
# The routed lane's registers have a mean core_clk arrival of 198 ps from
# its pin at SS.
set lane_core_insertion 198.0
set pad_buffer BUFx4_ASAP7_75t_L
set pad_rounds 8
set pad_tolerance 15.0
set lane_tree_gap 4.0
set strip_tree_gap 4.0
set rx_buffer BUFx8_ASAP7_75t_L
set scan_dut_stages 13
set scan_row_stages 4

# SRAM clock pins, each on a buffer of its own
# The staging banks and the tag table form the early group, which the clock
# schedule record gives with its paths and slack. The descriptor SRAMs stay
# with the registers, since their address paths from the agents leave too
# little setup slack at SS.
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_delay 18.0
set sram_early_groups {
  {u_xbar.g_bank*.u_bank.u_sram.u_macro 100.0}
  {u_tag_table.u_sram.u_macro 40.0}
}

# repair margins, ps
set setup_margin 20
set hold_margin 10

# delay cells for hold repair
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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
set corner_pins {core_clk scan_clk}
set corner_reach 20

# taps
set tap_distance 25

# placement
set place_density 0.66
set utilization_ceiling 85
