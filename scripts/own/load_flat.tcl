# Flat design of a level at one corner

source [file dirname [file normalize [info script]]]/../../flow/platform.tcl

# read the cells of the corner and every netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries $::env(OWN_CORNER)] $macro_libs] {
  read_liberty $lib
}
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
# Keep the hierarchy, so that each partition's parasitics can be read under
# its instance.
link_design -hier $::env(OWN_TOP)
puts "own: linked $::env(OWN_TOP) at $::env(OWN_CORNER), [llength [get_cells -hierarchical *]] instances"

# read the constraints, then the parasitics of each level under its instance
# The port budgets count from the mean clock arrival at the registers only
# once the tree is marked built, as in the routed flow.
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OWN_SPEF)
foreach instance $::env(OWN_PARTITIONS) {
  read_spef -path $instance $::env(OWN_PARTITION_SPEF)
}
report_parasitic_annotation
puts "own: read parasitics for $::env(OWN_TOP) and [llength $::env(OWN_PARTITIONS)] partitions"
