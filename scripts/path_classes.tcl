# Worst paths by class

source [file dirname [file normalize [info script]]]/../flow/common.tcl

set corner $::env(PATH_CLASSES_CORNER)
set level $::env(PATH_CLASSES_LEVEL)
set count 5

# read the routed level at one corner, with the given parasitics
set ::clock_tree_built 1
read_views $corner
read_db $::env(PATH_CLASSES_DB)
read_constraints
read_spef $::env(PATH_CLASSES_SPEF)

# functional mode, as sign-off times it
# The flow's constraints leave scan_en free, for hold repair of shift paths.
set_case_analysis 0 [get_ports scan_en]
puts "flow: path classes of $level at $corner from [file tail $::env(PATH_CLASSES_DB)] and $::env(PATH_CLASSES_SPEF)"

# pins of the SRAM macros
proc sram_pins {pattern direction} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
      if {[get_name [get_property $pin liberty_port]] ne "clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# classes as find_timing_paths arguments
set classes {}
if {$level eq "ssa_top"} {
  set banks {u_xbar.g_bank*.u_bank.u_sram.u_macro}
  set tag {u_tag_table.u_sram.u_macro}
  set descriptors {u_*_queue.u_sram.u_macro}
  set partitions [get_cells u_lane*]
  lappend classes staging_read [list -from [get_pins -quiet $banks/clk]]
  lappend classes crossbar_read [list -from [get_cells -quiet u_xbar.g_bank*.u_bank.read_data*]]
  lappend classes tag_decision [list -from [get_pins -quiet $tag/clk]]
  lappend classes descriptor_read [list -from [get_pins -quiet $descriptors/clk]]
  lappend classes bank_inputs [list -to [sram_pins $banks input]]
  lappend classes tag_inputs [list -to [sram_pins $tag input]]
  lappend classes descriptor_inputs [list -to [sram_pins $descriptors input]]
  lappend classes partition_inputs [list -to [get_pins -of_objects $partitions -filter "direction == input"]]
  lappend classes partition_outputs [list -from $partitions]
  lappend classes dut_inputs [list -from [get_ports dut_*]]
  lappend classes dut_outputs [list -to [get_ports dut_*]]
} else {
  lappend classes inputs [list -from [all_inputs]]
  lappend classes outputs [list -to [all_outputs]]
  foreach clock {core_clk tx_clk rx_clk} {
    lappend classes $clock [list -from [get_clocks $clock] -to [get_clocks $clock]]
  }
}

# worst endpoints of each class, setup or hold by corner
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set table [open $::env(PATH_CLASSES_OUT) w]
puts $table [format "# %s %s at %s, worst %d endpoints of each class, slack in ps" $level $check $corner $count]
puts $table [format "%-18s %9s  %-60s %s" class slack startpoint endpoint]
foreach {class arguments} $classes {
  set objects [lindex $arguments 1]
  if {![llength $objects]} {
    error "path class $class selects no object"
  }
  set paths [find_timing_paths -path_delay $delay {*}$arguments -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $table [format "%-18s %9s" $class none]
    puts "flow: $class $check none"
    continue
  }
  set shown 0
  foreach path [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
    if {$shown == $count} {
      break
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [format "%-18s %9.1f  %-60s %s" $class [get_property $path slack] $start $end]
    incr shown
  }
  puts [format "flow: %s %s worst %.1f ps" $class $check [get_property [lindex $paths 0] slack]]
}
close $table
