# Top, scan shift, as the sign-off times it

# The sign-off's limits count the shift budgets from the mean scan_clk
# arrival at the registers. The layout is built against ssa_top_shift.sdc,
# which counts them from the port, as the integration notes give them, and
# differs only in the port delays below.

source /opt/signoff/sdc.tcl

# scan_clk
# The clock muxes at the roots of every domain select it, in the lanes too,
# so every scanned register shifts on it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode high selects scan_clk at every clock mux
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the chain input at every scan flop
set_case_analysis 1 [get_ports scan_en]

# functional clocks
# The tester stops the functional clocks in shift. Holding them low keeps
# the deselected mux inputs from standing as unconstrained inputs.
set_case_analysis 0 [get_ports {core_clk tx_clk dut_clk rx_clk_*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The kit gives the SRAMs a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# scan chains
# The tester drives and samples the chains with a third of the shift cycle
# on each side.
set_input_delay {*}[at_mean_arrival scan_clk] -max 3300 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3300 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# functional ports
# In shift every register runs on scan_clk, so the functional ports are timed
# against it too, with the scan ports' budget.
set functional_inputs [get_ports {phy*_rx_data[*] phy*_rx_ctrl[*] dut_in_data[*] dut_in_valid dut_out_ready}]
set functional_outputs [get_ports {phy*_tx_data[*] phy*_tx_ctrl[*] dut_in_ready dut_out_data[*] dut_out_valid}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3300 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3300 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs

# resets
# A reset asserts asynchronously at the synchronizers. The bound keeps the
# assertion inside half a shift cycle at every one of them.
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n_* dut_rst_n}]
set_max_delay 5000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
