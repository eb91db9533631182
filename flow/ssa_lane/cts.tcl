# Lane clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# build the trees from LVT buffers
# The gated branches of the word FIFO storage are balanced against the free
# ones, and the skew bound keeps the builder from trading skew for slack.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# read the constraints again with the tree in place
# The port budgets count from the mean arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# let scan_en stay free so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
add_shift_scenes {SS FF}

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# hold cells and their share of the cell area
# Hold cells are counted by master, since setup repair can place them too.
lassign [cells_of_masters {HB*}] hold_count hold_area
lassign [cell_area_summary] count placed_area
set hold_report [open $report_dir/4_cts.hold_cells.txt w]
puts $hold_report [format "hold_cells %d\nhold_area_um2 %.2f\ncell_area_um2 %.2f\nhold_area_pct %.2f" \
  $hold_count $hold_area $placed_area [expr {100.0 * $hold_area / $placed_area}]]
close $hold_report
puts [format "flow: hold repair added %d cells, %.1f um2, %.2f%% of the cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $placed_area}]]

# report
estimate_parasitics -placement
report_stage_timing 4_cts
report_stage_clocks 4_cts
report_vt_share 4_cts
save_stage 4_cts
