# Netlist of a saved database

source [file dirname [info script]]/common.tcl

read_views
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
puts "flow: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DATABASE)"
