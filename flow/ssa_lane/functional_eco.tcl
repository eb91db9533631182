# Lane functional ECO on the routed layout

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco.tcl
source [file dirname [info script]]/../functional_eco.tcl

# open the release's routed database, before fill
set ::clock_tree_built 1
read_views {SS FF}
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
add_shift_scenes {SS FF}
set scenes {SS FF shift_SS shift_FF}

# time the start at both corners in both modes
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set slacks_before [eco_scene_slacks $scenes]
puts "flow: functional ECO start, worst setup and hold by scene: $slacks_before"
set cells_before [eco_snapshot]
set wires_before [eco_wire_snapshot]

# apply the netlist edits
set eco_added {}
set eco_removed {}
set eco_scan_registers {}
set eco_clocked {}
source $::env(ECO_EDITS)
puts "flow: functional ECO added [llength $eco_added] cells and removed [llength $eco_removed]"

# place the new cells in free sites, every other cell held in place
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
eco_place_new_cells
detailed_placement
check_placement

# clock and chain the new registers from their placed neighbours
eco_hook_registers

# route the touched nets again
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco.drc.rpt
check_antennas

# time the result, and repair only what it misses
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set slacks_routed [eco_scene_slacks $scenes]
puts "flow: functional ECO routed, worst setup and hold by scene: $slacks_routed"
set repaired [eco_repair 5_eco_repair 0 0 $hold_cells]
set slacks_after [eco_scene_slacks $scenes]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# what changed, against the start
set cells_after [eco_snapshot]
set moved 0
set resized 0
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name]} {
    lassign $state master location
    lassign [dict get $cells_after $name] master_after location_after
    incr moved [expr {$location ne $location_after}]
    incr resized [expr {$master ne $master_after}]
  }
}
set repair_added [expr {[dict size $cells_after] - [dict size $cells_before] - [llength $eco_added] + [llength $eco_removed]}]
set wires_after [eco_wire_snapshot]
set rerouted 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}
set summary [open $report_dir/eco_changes.txt w]
puts $summary "added_cells [llength $eco_added]"
puts $summary "removed_cells [llength $eco_removed]"
puts $summary "moved_cells $moved"
puts $summary "resized_cells $resized"
puts $summary "repair_cells $repair_added"
puts $summary "rerouted_nets $rerouted"
foreach {scene setup hold} $slacks_before {
  puts $summary "before $scene setup $setup hold $hold"
}
foreach {scene setup hold} $slacks_after {
  puts $summary "after $scene setup $setup hold $hold"
}
foreach record $eco_register_records {
  puts $summary $record
}
foreach inst $eco_added {
  puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] && [lsearch -exact [lmap inst $eco_added {$inst getName}] $name] < 0} {
    puts $summary "added_by_repair $name [lindex $state 0]"
  }
}
foreach entry $eco_removed {
  puts $summary "removed [join $entry]"
}
close $summary
puts "flow: functional ECO: [llength $eco_added] cells added, [llength $eco_removed] removed, $moved moved,\
  $resized resized, $repair_added added by repair, $rerouted nets routed again"

# chains in their new order, for the scan shift check
eco_chain_report $report_dir/scan_chains.txt
save_stage 5_eco
