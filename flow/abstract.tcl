# Views of a hardened block

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set stage $::env(VIEW_STAGE)
set view $::env(VIEW_CORNER)

# abstract LEF
if {$view eq "lef"} {
  open_stage $stage
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "flow: wrote $design.lef from $stage"
  exit
}

# one corner's timing view, alone in its session
# With several corners loaded, every view would take the slow corner's
# clock-to-output.
set corner [dict get {slow SS typical TT fast FF} $view]
read_views $corner
read_db $build_dir/$stage.odb

# constraints without the driving cells
# A driving cell on the clock port would count into every arc of the view,
# and the top drives the block's ports itself.
file mkdir $build_dir/views
set source_sdc [open $::env(FLOW_SDC)]
set view_sdc_file $build_dir/views/${design}_$view.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
set ::clock_tree_built 1
set ::env(FLOW_SDC) $view_sdc_file
read_constraints

# give the view the shift clock too
# The top times scan shift through the block, so its arcs must also count
# from scan_clk, which the functional constraints hold at 0. Both clocks then
# reach the registers through the clock muxes.
if {[llength [get_ports -quiet scan_clk]] && [llength [get_ports -quiet test_mode]]} {
  unset_case_analysis [get_ports {test_mode scan_clk}]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_groups -asynchronous -group scan_clk -group [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
}

# extract and write the view
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
puts "flow: wrote ${design}_$view.lib from $stage at $corner"
