# Worst clock-pin slew of each tree at TT

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_views TT
read_db $build_dir/final.odb
read_constraints
read_spef $build_dir/final.spef

# worst slew at the register and macro clock pins of each clock
set summary [open $report_dir/final.clock_slew_tt.txt w]
puts $summary [format "%-10s %8s %6s  %s" clock slew_ps pins "worst pin"]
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
  puts $summary [format "%-10s %8.1f %6d  %s" [get_name $clock] $worst $count $worst_pin]
  puts [format "flow: final TT %s worst clock-pin slew %.1f ps over %d pins at %s" [get_name $clock] $worst $count $worst_pin]
}
close $summary
