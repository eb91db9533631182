# Hand-off netlists

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

# open the final routed database
read_views
read_db $::env(HANDOFF_DB)

# write the netlist with and without supply pins
# Both come from the same database, so they differ only in VDD and VSS.
write_verilog $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
puts "flow: wrote $design.v and ${design}_pg.v from final"
