# Top ECO on the routed layout

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco.tcl

set ::clock_tree_built 1
open_stage 5_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
add_shift_scenes {SS FF}

# repair the last misses at both corners in both modes
eco_repair 5_eco 0 0 $hold_cells
save_stage 5_eco
