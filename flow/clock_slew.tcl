# Worst clock-pin slew of each tree at TT

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_views TT
read_db $build_dir/final.odb
read_constraints
read_spef $build_dir/final.spef

# worst slew at the register and macro clock pins of each clock
# The aim sits 5 ps under the TT limit of 60 ps, to leave the routed trees a
# margin.
set slew_aim 55.0
set summary [open $report_dir/final.clock_slew_tt.txt w]
puts $summary [format "%-10s %8s %6s %6s  %s" clock slew_ps pins aim "worst pin"]
foreach clock [all_clocks] {
  set worst 0.0
  set worst_pin none
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set verdict [expr {$worst <= $slew_aim ? "met" : "over"}]
  puts $summary [format "%-10s %8.1f %6d %6s  %s" [get_name $clock] $worst $count $verdict $worst_pin]
  puts [format "flow: final TT %s worst clock-pin slew %.1f ps over %d pins at %s, %s the %.0f ps aim" \
    [get_name $clock] $worst $count $worst_pin $verdict $slew_aim]
}
close $summary
