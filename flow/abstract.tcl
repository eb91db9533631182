# Views of a hardened block

source [file dirname [info script]]/common.tcl

open_stage 3_place
set design $::env(DESIGN)

# abstract LEF from the placed block
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# slow-corner timing model with ideal clocks
# It serves the top's placement only. Views for sign-off come from the routed
# block, one corner a session.
write_timing_model -library_name ${design}_ss $build_dir/${design}_ss.lib
puts "flow: wrote $design.lef and ${design}_ss.lib"
