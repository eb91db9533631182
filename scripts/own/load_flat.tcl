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

# read the parasitics of each level under its instance, then the constraints
# The port budgets count from the mean clock arrival at the registers only
# once the tree is marked built, as in the routed flow. The constraints'
# helper measures that arrival when the SDC is read and keeps the register
# it chose as the budgets' reference, so the wires must be in by then, as in
# the sign-off's own timing runs. Read the other way round, the 1,300 MHz
# top's shift budgets took the tag table's clock pin from arrivals without
# wires, which lay 87 ps ahead of the top's chain heads at FF.
read_spef $::env(OWN_SPEF)
foreach instance $::env(OWN_PARTITIONS) {
  read_spef -path $instance $::env(OWN_PARTITION_SPEF)
}
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
puts "own: read parasitics for $::env(OWN_TOP) and [llength $::env(OWN_PARTITIONS)] partitions"
