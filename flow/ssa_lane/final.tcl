# Lane final database

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage 5_eco_fast {SS FF}

# fill the rows and connect every supply pin
filler_placement $fill_cells
global_connect
check_placement

# write the database, DEF and netlist ahead of extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "flow: saved final"

# time the extracted layout at both corners
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_stage_timing final
report_stage_clocks final
report_vt_share final
lassign [cell_area_summary] count placed_area
lassign [cells_of_masters {FILLER* DECAP* TAPCELL*}] filler_count filler_area

# hold cells by master, wherever repair placed them
lassign [cells_of_masters {HB*}] hold_count hold_area
set cell_area [expr {$placed_area - $filler_area}]
set summary [open $report_dir/final.hold_cells.txt w]
puts $summary [format "hold_cells %d\nhold_area_um2 %.2f\ncell_area_um2 %.2f\nhold_area_pct %.2f" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [format "flow: final %d hold cells, %.1f um2, %.2f%% of the cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "flow: final %d cells and %.1f um2 without fill, decap and taps, utilization %.1f%%" \
  [expr {$count - $filler_count}] [expr {$placed_area - $filler_area}] \
  [expr {100.0 * ($placed_area - $filler_area) / $core_area}]]
