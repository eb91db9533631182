# Top routing

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage 4_cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
add_shift_scenes {SS FF}

# route globally and repair on the routes
global_route -congestion_report_file $report_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
repair_design
with_functional_scan_en {repair_timing -setup -setup_margin $setup_margin}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# route again where repair moved cells, and mend antennas
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_route.congestion.rpt
repair_antennas
check_antennas

# route in detail
detailed_route -output_drc $report_dir/5_route.drc.rpt
check_antennas

# report on the global routes' estimate
estimate_parasitics -global_routing
report_stage_timing 5_route
report_stage_clocks 5_route
save_stage 5_route
