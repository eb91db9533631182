# Worst clock-pin slew of each tree at TT

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_views TT
read_db $build_dir/final.odb
read_constraints
read_spef $build_dir/final.spef

# collect the clock pins of registers, macros and partitions
# A partition's clock pin that no register check uses, such as the lane's
# rx_clk, is missing from all_registers, so the clock pins of every block
# instance are added.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {![$master isBlock]} {
    continue
  }
  set cells [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]" *]
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}

# sort the pins by the clocks that reach them
# Each pin goes to the clocks that timing finds on it under the functional
# case analysis. all_registers -clock does not do this at the top: it takes a
# partition for a register of any clock that reaches one of its pins, and then
# returns all of the partition's clock pins for that clock.
set clock_pins [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
  }
  foreach clock $clocks {
    dict lappend clock_pins [get_name $clock] $pin
  }
}
puts "flow: final TT [dict size $sinks] clock pins of registers, macros and partitions"
if {[llength $unclocked] > 0} {
  puts "flow: final TT [llength $unclocked] clock pins see no functional clock, such as [lindex [lsort $unclocked] 0]"
}

# worst slew at the pins of each clock
# The aim sits 5 ps under the TT limit of 60 ps, to leave the routed trees a
# margin. A clock that reaches no pin fails, since its tree is then missing
# from the report rather than met.
set slew_aim 55.0
set missing {}
set report $report_dir/final.clock_slew_tt.txt
set failed_report $report_dir/final.clock_slew_tt.failed.txt
file delete $report $failed_report
set summary [open $failed_report w]
puts $summary [format "%-10s %8s %6s %6s  %s" clock slew_ps pins aim "worst pin"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [expr {[dict exists $clock_pins $clock_name] ? [dict get $clock_pins $clock_name] : {}}]
  if {[llength $pins] == 0} {
    lappend missing $clock_name
    puts $summary [format "%-10s %8s %6d %6s  %s" $clock_name - 0 fail "no clock pin reached"]
    puts "flow: final TT $clock_name reaches no clock pin in the functional mode"
    continue
  }
  set worst 0.0
  set worst_pin none
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set count [llength $pins]
  set verdict [expr {$worst <= $slew_aim ? "met" : "over"}]
  puts $summary [format "%-10s %8.1f %6d %6s  %s" $clock_name $worst $count $verdict $worst_pin]
  puts [format "flow: final TT %s worst clock-pin slew %.1f ps over %d pins at %s, %s the %.0f ps aim" \
    $clock_name $worst $count $worst_pin $verdict $slew_aim]
}
close $summary

# fail on a clock without pins
# The report is written under a failed name and takes its own name only when
# every clock has pins, so that make never takes a failed or cut-off report for
# an up-to-date one.
if {[llength $missing] > 0} {
  puts "flow: final TT clock slew failed, no clock pin reached by [join $missing {, }] (see $failed_report)"
  exit 1
}
file rename $failed_report $report
