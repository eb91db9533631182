# Lane placement

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

open_stage 2_3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# let scan_en have a buffer tree
# The functional constraints hold scan_en at 0, and repair leaves the nets of
# such ports unbuffered. It drives every scan flop and clock gate, so the
# case analysis is lifted for the whole placement step.
unset_case_analysis [get_ports scan_en]

# let scan_clk have a port buffer
# The functional constraints hold it at 0, so port buffering would pass it
# by, and it would meet the clock muxes straight from the pin.
unset_case_analysis [get_ports scan_clk]

# place
global_placement -timing_driven -density $place_density

# stitch the scan chains by location
source $flow_dir/scan_stitch.tcl
global_connect
estimate_parasitics -placement

# buffer ports and repair slew, load and fanout
buffer_ports
if {$port_buffers_at_pins} {
  place_output_buffers_at_pins
}
repair_design
detailed_placement
if {$port_buffers_at_pins} {
  hold_output_buffers
}

# repair setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement

# report
estimate_parasitics -placement
report_stage_timing 3_place
report_vt_share 3_place
lassign [cell_area_summary] count placed_area
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "flow: placed %d cells, utilization %.1f%%" $count [expr {100.0 * $placed_area / $core_area}]]

save_stage 3_place
