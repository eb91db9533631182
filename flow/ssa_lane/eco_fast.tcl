# Lane hold ECO at FF alone

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco.tcl

# open the ECO's result with the fast corner alone
set ::clock_tree_built 1
open_stage 5_eco FF
define_scene FF -mode func -liberty [concat [corner_libraries FF] $macro_libs [block_libs FF]]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
add_shift_scenes FF

# repair each input's hold in shift past its budget
# The shift budgets count from the register nearest the mean scan_clk
# arrival. At FF the flow chose u_elastic.read_in_frame at 136.9 ps where
# sign-off chose u_elastic.u_fifo.g_entry[3].word[4] at 115.3 ps, so inputs
# that the flow saw 16.8 ps clear of hold missed by 3.3 ps at sign-off
# (cfg_credit_timeout[13]). Their hold is repaired eco_shift_input_hold ps
# past the budget here.
set_scene shift_FF
set shift_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] \
  {^(core_clk|rx_clk|tx_clk|scan_clk|test_mode|scan_en|core_rst_n|tx_rst_n|rx_rst_n)$}]
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$eco_shift_input_hold}] [get_ports $shift_inputs]
set_scene FF

# repair the hold misses left at FF
# The scan inputs got their delay cells in the first pass.
unset ::eco_scan_hold_cell
eco_repair 5_eco_fast 0 $eco_fast_hold_margin $hold_cells
save_stage 5_eco_fast
