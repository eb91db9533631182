# Top placement

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

open_stage 2_3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# let scan_en have a buffer tree
# The functional constraints hold scan_en at 0, and repair leaves the nets of
# such ports unbuffered. It drives every scan flop and clock gate, so the
# case analysis is lifted for the whole placement step.
unset_case_analysis [get_ports scan_en]

# place
global_placement -timing_driven -density $place_density

# stitch the top's own scan chains by location
# The lanes' chains pass through the partitions on their own scan ports,
# which the RTL already wires, so only scan_in[39:32] are free here.
source $flow_dir/scan_stitch.tcl
global_connect
estimate_parasitics -placement

# buffer ports and repair slew, load and fanout
buffer_ports
repair_design
detailed_placement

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
puts [format "flow: placed %d cells, %.0f um2 without the macros" $count $placed_area]

save_stage 3_place
