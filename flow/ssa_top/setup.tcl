# Top settings

set design ssa_top

# floorplan
set core_utilization 0.62
set core_margin 1.08
# A grade other than 1,200 MHz keeps the 1,200 MHz grade's core height; the
# width follows the partition row. The outline, the partition row and the
# pins then stay those of the 1,200 MHz grade.
set grade_core_height 268.110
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
set static_first_stages {}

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

# partition clock pins per leaf buffer of their trees
# Four pins on one buffer, 160 um from the first to the last, gave 61 ps of
# clock slew at TT on the last pin.
set partition_leaf_size 2
set band_delay_buffers 0
set band_delay_buffer BUFx4_ASAP7_75t_L

# padding of the taps against the partitions' own trees
# The routed lane's registers have a mean core_clk arrival of 138 ps from
# its pin at SS, without derates, since its clock mux became an AO22.
set lane_core_insertion 138.0

# partitions' registers ahead of the band's, ps
# At a grade other than 1,200 MHz the lanes' outputs into the agents missed
# setup by 4.8 ps at 769.2 ps on release 1.1's layout, while the agents'
# paths into the lanes kept 40.9 ps.
set partition_lead [expr {$ssa_grade == 1200 ? 0.0 : 20.0}]

# flow-only bound of the configuration crossing into the partitions, ps less
# The lane's timing view hides its tx_clk insertion behind the pin, which
# the crossing's bound ignores: release 1.1's layout timed lane 0's path at
# +233.5 ps through the view and +47.8 ps flat. At a grade other than
# 1,200 MHz the flow times the crossing that much tighter, so that repair
# sees it.
set cfg_view_margin [expr {$ssa_grade == 1200 ? 0 : 190}]
set pad_buffer BUFx4_ASAP7_75t_L
set pad_rounds 8
set pad_tolerance 15.0
set lane_tree_gap 4.0
set strip_tree_gap 4.0
set rx_buffer BUFx8_ASAP7_75t_L

# scan_clk chains to the dut_clk mux and to the partitions' row
# The row chain has a stage fewer than before the partitions' pin tree
# took pairs, so that shift still reaches the partitions when it did.
set scan_dut_stages 13
set scan_row_stages 3

# SRAM clock groups, offset from the registers' mean arrival, ps
# Each group is a subtree of its own with a buffer at every pin. The aims are
# set on placement estimates. Routed, the banks came out about 5 to 10 ps
# later and the tag table's long feed 10 to 15 ps earlier, and the tag table's
# built offset spread from -31 to -48 ps over two builds. The clock schedule
# record gives -100 and -60 ps. The descriptor SRAMs arrive with the registers,
# because their write data has the least setup slack at SS.
# At a grade other than 1,200 MHz the tag table aims 35 ps earlier, since
# its read into the one-cycle decision registers had 10.1 ps at 769.2 ps on
# release 1.1's layout.
set tag_table_aim [expr {$ssa_grade == 1200 ? -40.0 : -75.0}]
set sram_groups [list \
  {banks u_xbar.g_bank*.u_bank.u_sram.u_macro -100.0} \
  [list tag_table u_tag_table.u_sram.u_macro $tag_table_aim] \
  {descriptors u_*_queue.u_sram.u_macro 0.0}]
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_group_tolerance 10.0

# first guesses of the feed's delays, replaced by measured ones
set sram_subtree_delay 90.0
set sram_chain_stage_delay 20.0
set sram_chain_step 60.0

# trials of feed nets for a group, and root buffers tried to trim its arrival
set sram_feed_trials 6
set sram_trim_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set sram_pad_delay 25.0

# repair margins, ps
set setup_margin 20
set hold_margin 10

# setup repair with scan_en held at 0, at a grade other than 1,200 MHz
# The 1,300 MHz top's first layout missed setup by 8.1 ps in its final
# report and in flat timing on a path that setup repair, with scan_en free,
# had timed at +50.4 ps.
set setup_scan_en_held [expr {$ssa_grade != 1200}]

# delay cells for hold repair
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# buffer that the ECO puts back between a port and its loads
set eco_port_buffer BUFx4_ASAP7_75t_R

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
