# Netlist and estimated parasitics of a placed level

source [file dirname [file normalize [info script]]]/../../flow/platform.tcl

# read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(OWN_BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat [corner_libraries SS] $macro_libs] {
  read_liberty $lib
}
read_def $::env(OWN_DEF)
puts "own: read $::env(OWN_DEF)"

# write the netlist
write_verilog $::env(OWN_NETLIST)
puts "own: wrote $::env(OWN_NETLIST)"

# write wire estimates from the placement where nothing is extracted yet
if {$::env(OWN_SPEF) ne ""} {
  set_wire_estimates
  estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
  puts "own: wrote estimated parasitics $::env(OWN_SPEF)"
}
