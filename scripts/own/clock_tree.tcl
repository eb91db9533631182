# Clock arrivals at every register

source [file dirname [file normalize [info script]]]/load_flat.tcl

# time the tree without the OCV derates, as a physical delay
unset_timing_derate

# write each register clock pin's arrival
# The constraints were read without their driving cells, so an arrival
# counts from the clock port itself.
set table [open $::env(OWN_ARRIVALS) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $table "$clock_name\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    incr count
  }
  puts "own: $clock_name reaches $count register clock pins"
}
close $table
puts "own: wrote $::env(OWN_ARRIVALS)"
